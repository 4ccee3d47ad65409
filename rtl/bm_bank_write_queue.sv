// Write request queue of one writer.
module bm_bank_write_queue
  import bm_pkg::*;
#(
  localparam int COUNT_BITS = $clog2(QUEUE_DEPTH + 1)
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  // ENQUEUE FROM THE PINS
  input  logic                                   push,
  input  logic                                   push_half,
  input  logic [INDEX_BITS-1:0]                  push_row,
  input  logic [BEAT_BITS-1:0]                   push_data,

  // HEAD AND GRANT
  input  logic                                   pop,
  output logic                                   head_valid,
  output logic                                   head_half,
  output logic [INDEX_BITS-1:0]                  head_row,
  output logic [QUEUE_DEPTH-1:0]                 head_select,
  output logic                                   credit,

  // EVERY ENTRY, FOR THE HAZARD CHECK AND THE DATA MUXES
  output logic [QUEUE_DEPTH-1:0]                 entry_valid,
  output logic [QUEUE_DEPTH-1:0]                 entry_half,
  output logic [QUEUE_DEPTH-1:0][INDEX_BITS-1:0] entry_row,
  output logic [QUEUE_DEPTH-1:0][BEAT_BITS-1:0]  entry_data
);

  logic [COUNT_BITS-1:0]  count;                 // read by the arbiter in revision b0
  logic [QUEUE_DEPTH-1:0] tail_select;
  logic [QUEUE_DEPTH-1:0] push_mask;
  logic [QUEUE_DEPTH-1:0] pop_mask;
  logic [COUNT_BITS-1:0]  count_pushed;

  // POINTERS AND OCCUPANCY
  assign push_mask = push ? tail_select : '0;
  assign pop_mask = pop ? head_select : '0;
  assign count_pushed = count + COUNT_BITS'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_select <= QUEUE_DEPTH'(1);
      tail_select <= QUEUE_DEPTH'(1);
      entry_valid <= '0;
      count <= '0;
      credit <= 1'b0;
    end else begin
      if (push)
        tail_select <= {tail_select[QUEUE_DEPTH-2:0], tail_select[QUEUE_DEPTH-1]};
      if (pop)
        head_select <= {head_select[QUEUE_DEPTH-2:0], head_select[QUEUE_DEPTH-1]};
      entry_valid <= (entry_valid & ~pop_mask) | push_mask;
      count <= pop ? count_pushed - 1'b1 : count_pushed;
      credit <= pop;
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      if (push_mask[s]) begin
        entry_half[s] <= push_half;
        entry_row[s] <= push_row;
        entry_data[s] <= push_data;
      end
    end
  end

  // HEAD
  assign head_valid = count != '0;

  always_comb begin
    head_half = 1'b0;
    head_row = '0;
    for (int s = 0; s < QUEUE_DEPTH; s++) begin
      head_half = head_half | (head_select[s] & entry_half[s]);
      head_row = head_row | (head_select[s] ? entry_row[s] : '0);
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || count < COUNT_BITS'(QUEUE_DEPTH))
        else $error("write queue overflow");
      assert (!pop || head_valid)
        else $error("write queue popped while empty");
    end
  end

endmodule
