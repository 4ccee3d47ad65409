// Input port stage with pin registers, a registered ready and a two-entry skid buffer.
module bm_input_stage (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,

  // PORT
  input  logic         port_valid,
  output logic         port_ready,
  input  logic [255:0] port_data,
  input  logic         port_sop,
  input  logic         port_eop,
  input  logic [4:0]   port_bytes,
  input  logic [4:0]   port_ring,

  // HEAD TO THE WRITE ENGINE
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic         head_sop,
  output logic         head_eop,
  output logic [4:0]   head_bytes,
  output logic [4:0]   head_ring,
  input  logic         head_take
);

  localparam int BEAT_WIDTH = 268;

  logic                  pin_valid;
  logic [BEAT_WIDTH-1:0] pin_beat;
  logic                  ready;            // the ready seen by the sender
  logic                  ready_presented;  // ready during the last transfer edge
  logic                  arrived;
  wire  [BEAT_WIDTH-1:0] skid_beat [2];
  logic [1:0]            skid_count;
  logic                  skid_read;
  logic                  skid_write;
  logic                  skid_push;
  logic                  skid_pop;
  logic [1:0]            skid_count_next;
  logic [BEAT_WIDTH-1:0] head_beat;
  logic [1:0]            skid_gated_clk;

  // PIN REGISTERS
  // Loaded every cycle with no logic in front, so the input delay budget goes to the wire.
  always_ff @(posedge clk) begin
    pin_valid <= port_valid;
    pin_beat <= {port_ring, port_bytes, port_eop, port_sop, port_data};
  end

  assign port_ready = ready & reset_n;
  assign arrived = pin_valid & ready_presented;

  // HEAD SELECT
  assign head_valid = (skid_count != 2'd0) | arrived;
  assign head_beat = (skid_count != 2'd0) ? skid_beat[skid_read] : pin_beat;
  assign head_data = head_beat[255:0];
  assign head_sop = head_beat[256];
  assign head_eop = head_beat[257];
  assign head_bytes = head_beat[262:258];
  assign head_ring = head_beat[267:263];

  // SKID CONTROL
  assign skid_push = arrived & !(head_take & (skid_count == 2'd0));
  assign skid_pop = head_take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  // A beat may land at this edge and another at the next one before the engine takes either.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
      ready_presented <= 1'b0;
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      ready <= enable & ((skid_count_next + 2'(ready)) <= 2'd1);
      ready_presented <= ready;
      skid_count <= skid_count_next;
      if (skid_pop)
        skid_read <= !skid_read;
      if (skid_push)
        skid_write <= !skid_write;
    end
  end

  // SKID STORAGE
  for (genvar i = 0; i < 2; i++) begin : g_skid
    bm_clock_gate u_gate (
      .clk        (clk),
      .enable     (skid_push & (skid_write == 1'(i))),
      .test_enable(scan_en),
      .gated_clk  (skid_gated_clk[i])
    );

    logic [BEAT_WIDTH-1:0] stored;

    always_ff @(posedge skid_gated_clk[i]) begin
      stored <= pin_beat;
    end

    assign skid_beat[i] = stored;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (skid_count <= 2'd2) else $error("skid buffer overflow");
    end
  end

endmodule
