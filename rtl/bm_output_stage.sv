// Output port stage: a short buffer behind a clock-gated output register.
module bm_output_stage #(
  parameter int DEPTH = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // FROM THE DRAIN
  input  logic         push,
  input  logic [255:0] push_data,
  input  logic         push_sop,
  input  logic         push_eop,
  input  logic [4:0]   push_bytes,
  input  logic [4:0]   push_ring,
  input  logic         push_frees,
  output logic         pop,

  // LAST BEAT OF A BUFFER SENT
  output logic         sent_free,
  output logic [4:0]   sent_ring,

  // PORT
  output logic         port_valid,
  input  logic         port_ready,
  output logic [255:0] port_data,
  output logic         port_sop,
  output logic         port_eop,
  output logic [4:0]   port_bytes,
  output logic [4:0]   port_ring
);

  localparam int BEAT_WIDTH = 269;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  wire  [BEAT_WIDTH-1:0]   entry [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    ready_registered;
  logic                    previous_valid;
  logic                    presented;
  logic                    loaded;
  logic [POINTER_BITS-1:0] head_pointer;
  logic [COUNT_BITS-1:0]   head_count;
  logic                    head_valid;
  logic                    output_valid;
  logic [BEAT_WIDTH-1:0]   output_beat;
  logic                    output_enable;
  logic                    output_clk;
  logic [DEPTH-1:0]        entry_gated_clk;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // READY
  // The incoming ready feeds only this register and the gate enable below.
  always_ff @(posedge clk) begin
    ready_registered <= port_ready;
  end

  // An entry was consumed when the output register loaded at the last edge and was shown a valid beat.
  assign loaded = ready_registered | !previous_valid;
  assign pop = loaded & presented;
  assign head_pointer = pop ? advance(read_pointer) : read_pointer;
  assign head_count = count - COUNT_BITS'(pop);
  assign head_valid = head_count != '0;

  // BUFFER CONTROL
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      presented <= 1'b0;
      count <= '0;
      read_pointer <= '0;
      write_pointer <= '0;
    end else begin
      previous_valid <= output_valid;
      presented <= head_valid;
      count <= head_count + COUNT_BITS'(push);
      read_pointer <= head_pointer;
      if (push)
        write_pointer <= advance(write_pointer);
    end
  end

  // BUFFER STORAGE
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bm_clock_gate u_gate (
      .clk        (clk),
      .enable     (push & (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (entry_gated_clk[i])
    );

    logic [BEAT_WIDTH-1:0] stored;

    always_ff @(posedge entry_gated_clk[i]) begin
      stored <= {push_frees, push_ring, push_bytes, push_eop, push_sop, push_data};
    end

    assign entry[i] = stored;
  end

  // OUTPUT REGISTER
  // The gate opens in reset so that the valid flop sees its synchronous reset.
  assign output_enable = port_ready | !output_valid | !reset_n;

  bm_clock_gate u_output_gate (
    .clk        (clk),
    .enable     (output_enable),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!reset_n)
      output_valid <= 1'b0;
    else
      output_valid <= head_valid;
    output_beat <= entry[head_pointer];
  end

  assign port_valid = output_valid & reset_n;
  assign port_data = output_beat[255:0];
  assign port_sop = output_beat[256];
  assign port_eop = output_beat[257];
  assign port_bytes = output_beat[262:258];
  assign port_ring = output_beat[267:263];

  // SENT BEATS
  // The output register has already reloaded when a transfer is known, so its frees flag and ring
  // are kept one more cycle.
  logic       previous_frees;
  logic [4:0] previous_ring;

  always_ff @(posedge clk) begin
    previous_frees <= output_beat[268];
    previous_ring <= output_beat[267:263];
  end

  assign sent_free = ready_registered & previous_valid & previous_frees;
  assign sent_ring = previous_ring;

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(push && (head_count == COUNT_BITS'(DEPTH)))) else $error("output buffer overflow");
    end
  end

endmodule
