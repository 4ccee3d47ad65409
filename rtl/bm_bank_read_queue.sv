// Read request queue of one reader, kept in arrival order with the head in entry 0.
module bm_bank_read_queue
  import bm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic                  push_half,
  input  logic [INDEX_BITS-1:0] push_row,
  input  logic                  pop,
  output logic                  head_valid,
  output logic                  head_half,
  output logic [INDEX_BITS-1:0] head_row
);

  logic [QUEUE_DEPTH-1:0]                 occupied;       // thermometer code, entry 0 first
  logic [QUEUE_DEPTH-1:0]                 occupied_hold;
  logic [QUEUE_DEPTH-1:0]                 occupied_pop;
  logic [QUEUE_DEPTH-1:0]                 load_hold;
  logic [QUEUE_DEPTH-1:0]                 load_pop;
  logic [QUEUE_DEPTH-1:0]                 half_pop;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] row_pop;
  logic [QUEUE_DEPTH-1:0]                 entry_half;
  logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] entry_row;

  // OCCUPANCY
  // The pop arrives late from the arbiter, so both next states are prepared and the pop selects one.
  assign load_hold[0] = push & ~occupied[0];
  assign load_pop[0] = push & ~occupied[1 % QUEUE_DEPTH];

  for (genvar e = 1; e < QUEUE_DEPTH; e++) begin : g_load
    assign load_hold[e] = push & ~occupied[e] & occupied[e-1];
    if (e < QUEUE_DEPTH - 1) begin : g_inner
      assign load_pop[e] = push & ~occupied[e+1] & occupied[e];
    end else begin : g_last
      assign load_pop[e] = push & occupied[e];
    end
  end

  assign occupied_hold = occupied | load_hold;
  assign occupied_pop = {1'b0, occupied[QUEUE_DEPTH-1:1]} | load_pop;

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else
      occupied <= pop ? occupied_pop : occupied_hold;
  end

  // ENTRIES
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_entry
    if (e < QUEUE_DEPTH - 1) begin : g_shift
      assign half_pop[e] = load_pop[e] ? push_half : entry_half[e+1];
      assign row_pop[e] = load_pop[e] ? push_row : entry_row[e+1];
    end else begin : g_last
      assign half_pop[e] = push_half;
      assign row_pop[e] = push_row;
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        entry_half[e] <= half_pop[e];
        entry_row[e] <= row_pop[e];
      end else if (load_hold[e]) begin
        entry_half[e] <= push_half;
        entry_row[e] <= push_row;
      end
    end
  end

  // HEAD
  assign head_valid = occupied[0];
  assign head_half = entry_half[0];
  assign head_row = entry_row[0];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || !occupied[QUEUE_DEPTH-1])
        else $error("read queue overflow");
      assert (!pop || head_valid)
        else $error("read queue popped while empty");
    end
  end

endmodule
