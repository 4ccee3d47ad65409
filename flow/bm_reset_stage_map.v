// The kit's flop with asynchronous set has an inverted output only, so the stage holds the reset's complement.
module bm_reset_stage (
  input  clk,
  input  reset_n_in,
  input  reset_n_sync,
  input  scan_mode,
  output reset_n_out
);

  wire reset_sync;
  wire stage_n;

  INVx1_ASAP7_75t_L invert (
    .A(reset_n_sync),
    .Y(reset_sync)
  );

  DFFASRHQNx1_ASAP7_75t_L stage (
    .CLK   (clk),
    .D     (reset_sync),
    .SETN  (reset_n_in),
    .RESETN(1'b1),
    .QN    (stage_n)
  );

  OR2x2_ASAP7_75t_L release_or_scan (
    .A(stage_n),
    .B(scan_mode),
    .Y(reset_n_out)
  );

endmodule
