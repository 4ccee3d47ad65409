// Reset distribution register, asserted with the reset input and released a cycle after the synchronizer.
module bm_reset_stage (
  input  logic clk,
  input  logic reset_n_in,      // asynchronous reset input
  input  logic reset_n_sync,    // the synchronizer's output
  input  logic scan_mode,
  output logic reset_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in)
      stage <= 1'b0;
    else
      stage <= reset_n_sync;
  end

  assign reset_n_out = stage | scan_mode;

endmodule
