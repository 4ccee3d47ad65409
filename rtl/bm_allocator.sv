// Allocator: free indices pushed by the banks and a queue of candidate buffers for each writer.
module bm_allocator
  import bm_pkg::*;
(
  input  logic            clk,
  input  logic            reset_n,

  // BANK PUSHES
  input  logic [3:0]      push_valid,
  input  logic [3:0][7:0] push_index,
  output logic [3:0]      taken,

  // CANDIDATES, ONE QUEUE PER WRITER
  output logic [1:0][2:0]      candidate_count,
  output logic [1:0][3:0][9:0] candidate_id,
  input  logic [1:0]           candidate_consume,
  input  logic [1:0]           candidate_rotate,

  // STATUS
  output logic [3:0][3:0] held_count
);

  localparam int BANK_SLOTS = ALLOC_CREDITS;
  localparam int CANDIDATES = 4;

  logic [2:0] bank_count [4];
  logic [7:0] bank_head [4];
  logic [1:0] walk [2];
  logic [1:0] pick_valid;
  logic [1:0] pick_bank [2];

  // WALK
  // Each writer takes from the next bank in turn and skips banks with nothing to give.
  // The second writer also skips the bank that the first one takes in this cycle.
  for (genvar w = 0; w < 2; w++) begin : g_walk
    logic [3:0] offered;
    logic       valid;
    logic [1:0] bank_picked;

    // Writer 0 picks first, so writer 1 sees the banks that writer 0 leaves.
    if (w == 0) begin : g_first
      assign offered = '1;
    end else begin : g_second
      assign offered = ~(4'(g_walk[0].valid) << g_walk[0].bank_picked);
    end

    always_comb begin
      logic [1:0] bank;
      logic       found;
      found = 1'b0;
      bank_picked = walk[w];
      for (int step = 0; step < 4; step++) begin
        bank = walk[w] + 2'(step);
        if (!found && (bank_count[bank] != 3'd0) && offered[bank]) begin
          found = 1'b1;
          bank_picked = bank;
        end
      end
      valid = found & (candidate_count[w] != 3'(CANDIDATES));
    end

    assign pick_valid[w] = valid;
    assign pick_bank[w] = bank_picked;
  end

  always_comb begin
    taken = '0;
    for (int w = 0; w < 2; w++) begin
      if (pick_valid[w])
        taken[pick_bank[w]] = 1'b1;
    end
  end

  // BANK SLOTS
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] slot [BANK_SLOTS];
    logic [2:0] count;
    logic [1:0] tail;

    assign tail = 2'(count - 3'(taken[b]));

    always_ff @(posedge clk) begin
      if (!reset_n)
        count <= '0;
      else
        count <= count + 3'(push_valid[b]) - 3'(taken[b]);
    end

    always_ff @(posedge clk) begin
      if (taken[b]) begin
        for (int s = 0; s < BANK_SLOTS - 1; s++) begin
          slot[s] <= slot[s + 1];
        end
      end
      if (push_valid[b])
        slot[tail] <= push_index[b];
    end

    assign bank_count[b] = count;
    assign bank_head[b] = slot[0];

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(push_valid[b] && !taken[b] && (count == 3'(BANK_SLOTS)))) else $error("allocator slot overflow");
      end
    end
  end

  // CANDIDATE QUEUES
  // A rotate returns the head, reserved for a dropped packet, to the tail.
  for (genvar w = 0; w < 2; w++) begin : g_writer
    logic [9:0] entry [CANDIDATES];
    logic [9:0] shifted [CANDIDATES];
    logic [2:0] count;
    logic [2:0] count_after;
    logic [2:0] bank_holds [4];

    always_comb begin
      count_after = count - 3'(candidate_consume[w]);
      for (int c = 0; c < CANDIDATES; c++) begin
        shifted[c] = entry[c];
      end
      if (candidate_consume[w] || candidate_rotate[w]) begin
        for (int c = 0; c < CANDIDATES - 1; c++) begin
          shifted[c] = entry[c + 1];
        end
      end
      if (candidate_rotate[w])
        shifted[2'(count - 3'd1)] = entry[0];
      if (pick_valid[w])
        shifted[2'(count_after)] = {pick_bank[w], bank_head[pick_bank[w]]};
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        entry[c] <= shifted[c];
      end
      if (!reset_n) begin
        count <= '0;
        walk[w] <= 2'(2 * w);
      end else begin
        count <= count_after + 3'(pick_valid[w]);
        if (pick_valid[w])
          walk[w] <= pick_bank[w] + 2'd1;
      end
    end

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        bank_holds[b] = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
          if ((3'(c) < count) && (entry[c][9:8] == 2'(b)))
            bank_holds[b] = bank_holds[b] + 3'd1;
        end
      end
    end

    assign candidate_count[w] = count;
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_entry
      assign candidate_id[w][c] = entry[c];
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(candidate_consume[w] && candidate_rotate[w])) else $error("consume and rotate together");
        assert (!((candidate_consume[w] || candidate_rotate[w]) && (count == 3'd0))) else $error("candidate underflow");
      end
    end
  end

  // INDICES HELD AT THE TOP
  for (genvar b = 0; b < 4; b++) begin : g_held
    assign held_count[b] = 4'(bank_count[b]) + 4'(g_writer[0].bank_holds[b]) + 4'(g_writer[1].bank_holds[b]);
  end

endmodule
