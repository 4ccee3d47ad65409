// Reset of another clock domain, held by a reset synchronizer and read through two plain flops.
module bm_reset_crossing (
  input  logic clk,
  input  logic reset_n_in,
  input  logic scan_mode,
  output logic reset_n_out
);

  logic held_n;
  logic level_n;

  // The reset synchronizer holds a reset that came while clk was stopped until clk runs again. Its output falls at
  // any moment, so it reaches logic only after the plain synchronizer, which has no asynchronous clear.
  bm_reset_sync u_hold_sync (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .scan_mode  (scan_mode),
    .reset_n_out(held_n)
  );

  bm_sync u_level_sync (
    .clk     (clk),
    .data_in (held_n),
    .data_out(level_n)
  );

  // Scan capture must not see a reset that the tester cannot control.
  assign reset_n_out = level_n | scan_mode;

endmodule
