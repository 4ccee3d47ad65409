// Return FIFO of one read port under one bank.
module bm_return_fifo
  import bm_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // BANK RETURN
  input  logic         write,
  input  logic [255:0] write_data,

  // DRAIN
  input  logic         pop,          // registered drain select, the head leaves at the next edge
  output logic         available,    // a beat the drain has not yet claimed
  output logic [255:0] read_data     // the head while popped, else zero for the return bus
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1);

  wire  [255:0]            entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]  read_select;      // one-hot read pointer
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [QUEUE_DEPTH-1:0]  entry_gated_clk;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(QUEUE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // A beat arriving now can be claimed now, since it is in the FIFO before the claimed read.
  assign available = (count + COUNT_BITS'(write)) > COUNT_BITS'(pop);
  // The bus from the four banks is an OR, so each FIFO drives zero unless popped.
  always_comb begin
    read_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      read_data = read_data | (entry[i] & {256{pop & read_select[i]}});
    end
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      read_select <= QUEUE_DEPTH'(1);
      write_pointer <= '0;
    end else begin
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
      if (pop)
        read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
      if (write)
        write_pointer <= advance(write_pointer);
    end
  end

  // STORAGE
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    bm_clock_gate u_gate (
      .clk        (clk),
      .enable     (write & (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_gated_clk[i])
    );

    logic [255:0] stored;

    always_ff @(posedge entry_gated_clk[i]) begin
      stored <= write_data;
    end

    assign entry[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(write && !pop && (count == COUNT_BITS'(QUEUE_DEPTH)))) else $error("return FIFO overflow");
      assert (!(pop && (count == '0))) else $error("return FIFO underflow");
    end
  end

endmodule
