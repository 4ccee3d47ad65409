// Buffers in use and packets queued for each ring of one direction.
module bm_ring_usage
  import bm_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  // WRITER
  input  logic        in_use_increment,
  input  logic        queued_increment,
  input  logic [4:0]  increment_ring,     // ring of the beat under admission
  input  logic [4:0]  admission_ring,     // ring of the beat behind it
  output logic [10:0] admission_in_use,

  // READER
  input  logic        in_use_decrement,
  input  logic [4:0]  in_use_decrement_ring,
  input  logic        queued_decrement,
  input  logic [4:0]  queued_decrement_ring,

  // REGISTER READ
  input  logic [4:0]  status_ring,
  output logic [10:0] status_in_use,
  output logic [7:0]  status_queued
);

  wire  [10:0]            in_use [RINGS];
  wire  [7:0]             queued [RINGS];
  logic [RINGS-1:0]       in_use_gated_clk;
  logic [RINGS-1:0]       queued_gated_clk;
  logic                   decrement_sent;
  logic [4:0]             decrement_sent_ring;
  logic                   decrement_pending;
  logic [4:0]             decrement_ring;
  logic                   queued_sent;
  logic [4:0]             queued_sent_ring;
  logic                   queued_pending;
  logic [4:0]             queued_pending_ring;
  logic                   in_use_increment_pending;
  logic                   queued_increment_pending;
  logic [4:0]             increment_pending_ring;
  logic [10:0]            lookahead_count;
  logic                   lookahead_increment;

  // The reader's decrements come from the opposite edge of the die. Each passes two registers and is applied two
  // cycles later, so that one cycle carries the wire across the die and the next the decode into the 32 counters.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decrement_sent <= 1'b0;
      decrement_pending <= 1'b0;
      queued_sent <= 1'b0;
      queued_pending <= 1'b0;
    end else begin
      decrement_sent <= in_use_decrement;
      decrement_pending <= decrement_sent;
      queued_sent <= queued_decrement;
      queued_pending <= queued_sent;
    end
  end

  always_ff @(posedge clk) begin
    decrement_sent_ring <= in_use_decrement_ring;
    decrement_ring <= decrement_sent_ring;
    queued_sent_ring <= queued_decrement_ring;
    queued_pending_ring <= queued_sent_ring;
  end

  // The writer's increments are registered here and applied a cycle later, so that the decode into the counters
  // starts from registers beside them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_use_increment_pending <= 1'b0;
      queued_increment_pending <= 1'b0;
    end else begin
      in_use_increment_pending <= in_use_increment;
      queued_increment_pending <= queued_increment;
    end
    increment_pending_ring <= increment_ring;
  end

  // ADMISSION LOOKAHEAD
  // The count for the next beat's ring is read a cycle early and corrected by that cycle's own updates and by the
  // increment still in its register, so the admission compare starts from registers and not from the 32-way select.
  always_ff @(posedge clk) begin
    lookahead_count <= in_use[admission_ring]
                       - 11'(decrement_pending && (decrement_ring == admission_ring))
                       + 11'(in_use_increment_pending && (increment_pending_ring == admission_ring));
    lookahead_increment <= in_use_increment && (increment_ring == admission_ring);
  end

  assign admission_in_use = lookahead_count + 11'(lookahead_increment);

  // COUNTERS
  // Each counter steps by one on its own, so that no shared adder ties the counters to the writer's compare.
  // A ring hit by both an increment and a decrement keeps its count.
  for (genvar r = 0; r < RINGS; r++) begin : g_ring
    logic in_use_hit_up;
    logic in_use_hit_down;
    logic queued_hit_up;
    logic queued_hit_down;
    logic [10:0] in_use_count;
    logic [7:0]  queued_count;

    assign in_use_hit_up = in_use_increment_pending & (increment_pending_ring == 5'(r));
    assign in_use_hit_down = decrement_pending & (decrement_ring == 5'(r));
    assign queued_hit_up = queued_increment_pending & (increment_pending_ring == 5'(r));
    assign queued_hit_down = queued_pending & (queued_pending_ring == 5'(r));

    // The gates open in reset so that the counts see their synchronous reset.
    bm_clock_gate u_in_use_gate (
      .clk        (clk),
      .enable     ((in_use_hit_up ^ in_use_hit_down) | !reset_n),
      .test_enable(scan_en),
      .gated_clk  (in_use_gated_clk[r])
    );

    bm_clock_gate u_queued_gate (
      .clk        (clk),
      .enable     ((queued_hit_up ^ queued_hit_down) | !reset_n),
      .test_enable(scan_en),
      .gated_clk  (queued_gated_clk[r])
    );

    always_ff @(posedge in_use_gated_clk[r]) begin
      if (!reset_n)
        in_use_count <= '0;
      else
        in_use_count <= in_use_hit_up ? in_use_count + 11'd1 : in_use_count - 11'd1;
    end

    always_ff @(posedge queued_gated_clk[r]) begin
      if (!reset_n)
        queued_count <= '0;
      else
        queued_count <= queued_hit_up ? queued_count + 8'd1 : queued_count - 8'd1;
    end

    assign in_use[r] = in_use_count;
    assign queued[r] = queued_count;
  end

  // STATUS
  // The ring number comes from the register block in the middle of the die. It is registered here first, and the
  // selected counts are registered again before they travel back.
  logic [4:0] status_ring_registered;

  always_ff @(posedge clk) begin
    status_ring_registered <= status_ring;
    status_in_use <= in_use[status_ring_registered];
    status_queued <= queued[status_ring_registered];
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(decrement_pending && (in_use[decrement_ring] == 11'd0)
                && !(in_use_increment_pending && (increment_pending_ring == decrement_ring))))
        else $error("buffers in use below zero");
      assert (!(queued_pending && (queued[queued_pending_ring] == 8'd0)
                && !(queued_increment_pending && (increment_pending_ring == queued_pending_ring))))
        else $error("packets queued below zero");
    end
  end

endmodule
