// Read return of one reader, through the forwarded data register and the bank return register.
module bm_bank_return
  import bm_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // REGISTERED GRANT
  input  logic                 grant_read,
  input  logic                 grant_forward,
  input  logic                 grant_half,
  input  logic [BEAT_BITS-1:0] forward_data,

  // MACRO OUTPUTS
  input  logic [BEAT_BITS-1:0] half0_data,
  input  logic [BEAT_BITS-1:0] half1_data,

  // RETURN PINS
  output logic                 rvalid,
  output logic [BEAT_BITS-1:0] rdata
);

  logic                 access_valid;
  logic                 access_forward;
  logic                 access_half;
  logic [BEAT_BITS-1:0] forward_hold;

  // ACCESS STAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_forward <= 1'b0;
    end else begin
      access_valid <= grant_read;
      access_forward <= grant_forward;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_read)
      access_half <= grant_half;
    if (grant_read & grant_forward)
      forward_hold <= forward_data;
  end

  // RETURN REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      rvalid <= 1'b0;
    else
      rvalid <= access_valid;
  end

  always_ff @(posedge clk) begin
    if (access_valid) begin
      if (access_forward)
        rdata <= forward_hold;
      else if (access_half)
        rdata <= half1_data;
      else
        rdata <= half0_data;
    end
  end

endmodule
