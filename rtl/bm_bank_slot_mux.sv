// Selects one write queue entry by a one-hot slot select.
module bm_bank_slot_mux
  import bm_pkg::*;
#(
  localparam int SLOTS = 2 * QUEUE_DEPTH
) (
  input  logic [SLOTS-1:0]                select,
  input  logic [SLOTS-1:0][BEAT_BITS-1:0] entry_data,
  output logic [BEAT_BITS-1:0]            data
);

  always_comb begin
    data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      data = data | (select[s] ? entry_data[s] : '0);
    end
  end

endmodule
