// Pointers and level of one descriptor queue held in a 128x64 register file.
module bm_descriptor_queue (
  input  logic        clk,
  input  logic        reset_n,

  // WRITER
  input  logic        write_valid,
  input  logic [63:0] write_descriptor,

  // READER
  input  logic        read_request,
  output logic [7:0]  level,

  // REGISTER FILE
  output logic        regfile_read_enable,
  output logic [6:0]  regfile_read_address,
  output logic        regfile_write_enable,
  output logic [6:0]  regfile_write_address,
  output logic [63:0] regfile_write_data,
  output logic [63:0] regfile_write_mask
);

  logic [6:0] read_pointer;
  logic [6:0] write_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      level <= '0;
    end else begin
      if (read_request)
        read_pointer <= read_pointer + 7'd1;
      if (write_valid)
        write_pointer <= write_pointer + 7'd1;
      level <= level + 8'(write_valid) - 8'(read_request);
    end
  end

  assign regfile_read_enable = read_request;
  assign regfile_read_address = read_pointer;
  assign regfile_write_enable = write_valid;
  assign regfile_write_address = write_pointer;
  assign regfile_write_data = write_descriptor;
  assign regfile_write_mask = '1;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write_valid && !read_request && (level == 8'd128))) else $error("descriptor queue overflow");
      assert (!(read_request && (level == 8'd0))) else $error("descriptor queue underflow");
    end
  end

endmodule
