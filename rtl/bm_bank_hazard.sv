// Compares the read heads and the free head with every queued write.
module bm_bank_hazard
  import bm_pkg::*;
#(
  localparam int SLOTS = 2 * QUEUE_DEPTH
) (
  // QUEUED WRITES OF BOTH WRITERS
  input  logic [SLOTS-1:0]                 write_valid,
  input  logic [SLOTS-1:0]                 write_half,
  input  logic [SLOTS-1:0][INDEX_BITS-1:0] write_row,

  // READ HEADS
  input  logic [1:0]                       read_valid,
  input  logic [1:0]                       read_half,
  input  logic [1:0][INDEX_BITS-1:0]       read_row,
  output logic [1:0][SLOTS-1:0]            read_match,

  // FREE HEAD
  input  logic [INDEX_BITS-1:0]            free_row,
  output logic                             free_hold
);

  logic [SLOTS-1:0] free_match;

  // READ AFTER WRITE
  for (genvar r = 0; r < 2; r++) begin : g_read
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign read_match[r][s] = read_valid[r]
                                & write_valid[s]
                                & (write_half[s] == read_half[r])
                                & (write_row[s] == read_row[r]);
    end
  end

  // FREE HOLD, EITHER HALF
  for (genvar s = 0; s < SLOTS; s++) begin : g_free
    assign free_match[s] = write_valid[s] & (write_row[s] == free_row);
  end

  assign free_hold = |free_match;

endmodule
