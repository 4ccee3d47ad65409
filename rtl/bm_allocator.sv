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
  input  logic [1:0][1:0]      candidate_reserved,  // head entries held by beats in flight
  input  logic [1:0]           candidate_demand,    // head beat would reserve an entry now

  // STATUS
  output logic [3:0][3:0] held_count
);

  localparam int BANK_SLOTS = ALLOC_CREDITS;
  localparam int CANDIDATES = 4;

  logic [2:0] bank_count [4];
  logic [7:0] bank_slot [4][BANK_SLOTS];
  logic [9:0] entry [2][CANDIDATES];
  logic [2:0] count [2];
  logic [1:0] walk [2];
  logic       offered;
  logic [1:0] wants;
  logic [2:0] unreserved [2];
  logic [1:0] short;
  logic [1:0] spare;
  logic [1:0] pick_valid;
  logic [1:0] pick_bank [2];
  logic [1:0] give;
  logic [9:0] give_id [2];
  logic       turn;

  // WALK
  // Each writer looks for the next bank in turn that has an index.
  always_comb begin
    offered = 1'b0;
    for (int b = 0; b < 4; b++) begin
      offered = offered | (bank_count[b] != 3'd0);
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_walk
    always_comb begin
      logic [1:0] bank;
      logic       found;
      found = 1'b0;
      pick_bank[w] = walk[w];
      for (int step = 0; step < 4; step++) begin
        bank = walk[w] + 2'(step);
        if (!found && (bank_count[bank] != 3'd0)) begin
          found = 1'b1;
          pick_bank[w] = bank;
        end
      end
    end

    assign wants[w] = offered & (candidate_count[w] != 3'(CANDIDATES));
  end

  // WAITING WRITERS
  // A writer is short when its head beat needs an entry and every entry it holds is reserved. Entries that the other
  // writer neither holds for a beat in flight nor may reserve in this cycle are spare and go to a short writer one at a
  // time, from the tail of the queue, while no bank has an index.
  for (genvar w = 0; w < 2; w++) begin : g_need
    assign unreserved[w] = candidate_count[w] - 3'(candidate_reserved[w]);
    assign short[w] = candidate_demand[w] & (unreserved[w] == 3'd0);
    assign spare[w] = unreserved[w] > 3'(candidate_demand[w]);
  end

  assign give[0] = spare[0] & short[1] & !offered;
  assign give[1] = spare[1] & short[0] & !offered;

  // PICKS
  // When both writers want one bank, the one with fewer unreserved entries takes its index, and on a tie they take
  // turns. The other keeps its place in the walk and tries again in the next cycle, so that each writer spreads its
  // buffers over the banks in order.
  logic collision;
  logic winner;

  assign collision = wants[0] & wants[1] & (pick_bank[0] == pick_bank[1]);
  assign winner = (unreserved[0] == unreserved[1]) ? turn : (unreserved[1] < unreserved[0]);

  for (genvar w = 0; w < 2; w++) begin : g_pick
    assign pick_valid[w] = wants[w] & !(collision && (winner != 1'(w)));
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      turn <= 1'b0;
    else if (collision)
      turn <= !winner;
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
    logic [1:0] tail;

    assign tail = 2'(bank_count[b] - 3'(taken[b]));

    always_ff @(posedge clk) begin
      if (!reset_n)
        bank_count[b] <= '0;
      else
        bank_count[b] <= bank_count[b] + 3'(push_valid[b]) - 3'(taken[b]);
    end

    always_ff @(posedge clk) begin
      if (taken[b]) begin
        for (int s = 0; s < BANK_SLOTS - 1; s++) begin
          bank_slot[b][s] <= bank_slot[b][s + 1];
        end
      end
      if (push_valid[b])
        bank_slot[b][tail] <= push_index[b];
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(push_valid[b] && !taken[b] && (bank_count[b] == 3'(BANK_SLOTS))))
          else $error("allocator slot overflow");
      end
    end
  end

  // CANDIDATE QUEUES
  // A rotate returns the head, reserved for a dropped packet, to the tail.
  for (genvar w = 0; w < 2; w++) begin : g_writer
    logic [9:0] shifted [CANDIDATES];
    logic [2:0] count_after;
    logic       receive;
    logic [9:0] incoming;
    logic [2:0] bank_holds [4];

    assign give_id[w] = entry[w][2'(count[w] - 3'd1)];
    assign receive = give[1 - w];
    assign incoming = receive ? give_id[1 - w] : {pick_bank[w], bank_slot[pick_bank[w]][0]};

    always_comb begin
      count_after = count[w] - 3'(candidate_consume[w]) - 3'(give[w]);
      for (int c = 0; c < CANDIDATES; c++) begin
        shifted[c] = entry[w][c];
      end
      if (candidate_consume[w] || candidate_rotate[w]) begin
        for (int c = 0; c < CANDIDATES - 1; c++) begin
          shifted[c] = entry[w][c + 1];
        end
      end
      if (candidate_rotate[w])
        shifted[2'(count[w] - 3'd1 - 3'(give[w]))] = entry[w][0];
      if (pick_valid[w] || receive)
        shifted[2'(count_after)] = incoming;
    end

    always_ff @(posedge clk) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        entry[w][c] <= shifted[c];
      end
      if (!reset_n) begin
        count[w] <= '0;
        walk[w] <= 2'(2 * w);
      end else begin
        count[w] <= count_after + 3'(pick_valid[w] | receive);
        if (pick_valid[w])
          walk[w] <= pick_bank[w] + 2'd1;
      end
    end

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        bank_holds[b] = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
          if ((3'(c) < count[w]) && (entry[w][c][9:8] == 2'(b)))
            bank_holds[b] = bank_holds[b] + 3'd1;
        end
      end
    end

    assign candidate_count[w] = count[w];
    for (genvar c = 0; c < CANDIDATES; c++) begin : g_entry
      assign candidate_id[w][c] = entry[w][c];
    end

    always_ff @(posedge clk) begin
      if (reset_n) begin
        assert (!(candidate_consume[w] && candidate_rotate[w])) else $error("consume and rotate together");
        assert (!((candidate_consume[w] || candidate_rotate[w]) && (count[w] == 3'd0)))
          else $error("candidate underflow");
        assert (count[w] >= 3'(candidate_reserved[w])) else $error("reserved candidate taken from its writer");
        assert (!(pick_valid[w] && receive)) else $error("pick and transfer into one queue together");
      end
    end
  end

  // INDICES HELD AT THE TOP
  // A pushed index counts from the cycle in which the push is at this input, since the bank's own count has dropped
  // by then; the bank's slots hold it from the next cycle.
  for (genvar b = 0; b < 4; b++) begin : g_held
    assign held_count[b] = 4'(bank_count[b]) + 4'(push_valid[b]) + 4'(g_writer[0].bank_holds[b])
      + 4'(g_writer[1].bank_holds[b]);
  end

  // CHECKS
  localparam int HELD = 4 * BANK_SLOTS + 2 * CANDIDATES;

  logic [HELD-1:0] held_valid;
  logic [9:0]      held_id [HELD];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int s = 0; s < BANK_SLOTS; s++) begin
        held_valid[BANK_SLOTS * b + s] = 3'(s) < bank_count[b];
        held_id[BANK_SLOTS * b + s] = {2'(b), bank_slot[b][s]};
      end
    end
    for (int w = 0; w < 2; w++) begin
      for (int c = 0; c < CANDIDATES; c++) begin
        held_valid[4 * BANK_SLOTS + CANDIDATES * w + c] = 3'(c) < count[w];
        held_id[4 * BANK_SLOTS + CANDIDATES * w + c] = entry[w][c];
      end
    end
  end

  // Every index is held once. No bank gives one index to both writers, and the indices held at the top change only
  // by pushes in and consumes out.
  logic [5:0] held_total;
  logic [5:0] held_expected;

  always_comb begin
    held_total = 6'(count[0]) + 6'(count[1]);
    for (int b = 0; b < 4; b++) begin
      held_total = held_total + 6'(bank_count[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      held_expected <= '0;
    else
      held_expected <= held_total + 6'($countones(push_valid)) - 6'(candidate_consume[0]) - 6'(candidate_consume[1]);
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(pick_valid[0] && pick_valid[1] && (pick_bank[0] == pick_bank[1])))
        else $error("one bank taken by both writers");
      assert (!(give[0] && give[1])) else $error("transfers both ways together");
      assert (held_total == held_expected) else $error("index lost or duplicated at the top");
      for (int i = 0; i < HELD; i++) begin
        for (int j = i + 1; j < HELD; j++) begin
          assert (!(held_valid[i] && held_valid[j] && (held_id[i] == held_id[j])))
            else $error("index held twice");
        end
      end
    end
  end

endmodule
