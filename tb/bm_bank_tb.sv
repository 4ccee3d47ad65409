`timescale 1ns / 1ps
// Unit test of one bank against a reference model of its pins.
module bm_bank_tb;
  import bm_pkg::*;

  localparam real PERIOD = 0.943;
  localparam int ROWS = 16;                   // rows used by random traffic, kept few for collisions
  localparam int LINKS = 32;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [1:0]   wr_valid;
  logic [1:0]   wr_half;
  logic [7:0]   wr_row [2];
  logic [255:0] wr_data [2];
  logic [1:0]   wr_credit;
  logic [1:0]   rd_valid;
  logic [1:0]   rd_half;
  logic [7:0]   rd_row [2];
  logic [1:0]   rd_rvalid;
  logic [255:0] rd_rdata [2];
  logic [1:0]   link_wr_valid;
  logic [7:0]   link_wr_index [2];
  logic [9:0]   link_wr_next [2];
  logic [1:0]   link_rd_valid;
  logic [7:0]   link_rd_index [2];
  logic [2:0]   link_rd_tag [2];
  logic [1:0]   link_rd_rvalid;
  logic [9:0]   link_rd_rnext [2];
  logic [2:0]   link_rd_rtag [2];
  logic [1:0]   free_valid;
  logic [7:0]   free_index [2];
  logic [1:0]   free_credit;
  logic         alloc_valid;
  logic [7:0]   alloc_index;
  logic         alloc_credit;
  logic         stat_ready;
  logic [8:0]   stat_free_count;
  logic [3:0]   scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // DEVICE UNDER TEST
  bm_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .wr0_valid      (wr_valid[0]),
    .wr0_half       (wr_half[0]),
    .wr0_row        (wr_row[0]),
    .wr0_data       (wr_data[0]),
    .wr0_credit     (wr_credit[0]),
    .wr1_valid      (wr_valid[1]),
    .wr1_half       (wr_half[1]),
    .wr1_row        (wr_row[1]),
    .wr1_data       (wr_data[1]),
    .wr1_credit     (wr_credit[1]),
    .rd0_valid      (rd_valid[0]),
    .rd0_half       (rd_half[0]),
    .rd0_row        (rd_row[0]),
    .rd0_rvalid     (rd_rvalid[0]),
    .rd0_rdata      (rd_rdata[0]),
    .rd1_valid      (rd_valid[1]),
    .rd1_half       (rd_half[1]),
    .rd1_row        (rd_row[1]),
    .rd1_rvalid     (rd_rvalid[1]),
    .rd1_rdata      (rd_rdata[1]),
    .link_wr0_valid (link_wr_valid[0]),
    .link_wr0_index (link_wr_index[0]),
    .link_wr0_next  (link_wr_next[0]),
    .link_wr1_valid (link_wr_valid[1]),
    .link_wr1_index (link_wr_index[1]),
    .link_wr1_next  (link_wr_next[1]),
    .link_rd0_valid (link_rd_valid[0]),
    .link_rd0_index (link_rd_index[0]),
    .link_rd0_tag   (link_rd_tag[0]),
    .link_rd0_rvalid(link_rd_rvalid[0]),
    .link_rd0_rnext (link_rd_rnext[0]),
    .link_rd0_rtag  (link_rd_rtag[0]),
    .link_rd1_valid (link_rd_valid[1]),
    .link_rd1_index (link_rd_index[1]),
    .link_rd1_tag   (link_rd_tag[1]),
    .link_rd1_rvalid(link_rd_rvalid[1]),
    .link_rd1_rnext (link_rd_rnext[1]),
    .link_rd1_rtag  (link_rd_rtag[1]),
    .free_rd0_valid (free_valid[0]),
    .free_rd0_index (free_index[0]),
    .free_rd0_credit(free_credit[0]),
    .free_rd1_valid (free_valid[1]),
    .free_rd1_index (free_index[1]),
    .free_rd1_credit(free_credit[1]),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .alloc_credit   (alloc_credit),
    .stat_ready     (stat_ready),
    .stat_free_count(stat_free_count),
    .scan_en        (1'b0),
    .scan_in        (4'd0),
    .scan_out       (scan_out)
  );

  // REFERENCE MODEL
  logic [255:0] model_data [2][256];
  bit           model_written [2][256];
  int           pending_write [2][256];
  int           outstanding_read [2][256];
  logic [8:0]   write_order [2][$];
  logic [255:0] read_expect [2][$];
  longint       read_issue [2][$];
  logic [8:0]   read_access [2][$];
  int           write_credits [2];
  int           reads_out [2];
  int           last_latency [2];
  logic [9:0]   link_model [256];
  bit           link_written [256];
  longint       link_write_cycle [256];
  int           link_reads_pending [256];
  logic [20:0]  link_expect [2][$];
  int           link_out [2];
  logic [8:0]   free_order [$];
  longint       free_due [$];                 // credit cycle of a lone free with no write to hold it
  bit           free_held [$];                // a write to the row was queued at the request
  longint       write_release [256];          // last write credit of each row, either half
  longint       last_free_credit;
  int           frees_out [2];
  int           freeing [256];
  logic [7:0]   alloc_expect [$];
  logic [7:0]   owned [$];
  int           credits_owed;
  bit           ready_seen;
  longint       release_cycle;
  longint       cycle = 0;
  int           errors = 0;
  int           reads_checked = 0;
  int           reads_done [2] = '{0, 0};
  longint       link_return_cycle [2][$];
  longint       write_grant_cycle [2][$];
  int           links_checked = 0;
  int           frees_checked = 0;
  int           allocs_checked = 0;

  task automatic fail(string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  task automatic clear_model();
    for (int h = 0; h < 2; h++) begin
      for (int row = 0; row < 256; row++) begin
        model_written[h][row] = 1'b0;
        pending_write[h][row] = 0;
        outstanding_read[h][row] = 0;
      end
      write_order[h].delete();
      read_expect[h].delete();
      read_issue[h].delete();
      read_access[h].delete();
      link_expect[h].delete();
      write_credits[h] = QUEUE_DEPTH;
      reads_out[h] = 0;
      link_out[h] = 0;
      frees_out[h] = 0;
    end
    for (int i = 0; i < 256; i++) begin
      link_written[i] = 1'b0;
      link_reads_pending[i] = 0;
      freeing[i] = 0;
    end
    free_order.delete();
    free_due.delete();
    free_held.delete();
    last_free_credit = 0;
    alloc_expect.delete();
    owned.delete();
    credits_owed = 0;
    ready_seen = 1'b0;
  endtask

  // MONITOR
  // Samples the pins at each rising edge, so outputs show the previous cycle and inputs the request taken now.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      clear_model();
      release_cycle = cycle;
    end else if (!ready_seen) begin
      if (wr_valid != 0 || rd_valid != 0 || link_wr_valid != 0 || link_rd_valid != 0 || free_valid != 0)
        fail("request before stat_ready");
      if (stat_ready) begin
        ready_seen = 1'b1;
        if (cycle - release_cycle > 70)
          fail($sformatf("initial fill took %0d cycles", cycle - release_cycle));
        for (int i = 0; i < 256; i++)
          alloc_expect.push_back(8'(i));
      end
    end else begin
      // free credits first, so that a write granted in the same cycle still counts as queued
      for (int r = 0; r < 2; r++) begin
        if (free_credit[r]) begin
          logic [8:0] head;
          longint due;
          bit held;
          if (free_order.size() == 0) begin
            fail("free credit with no free outstanding");
          end else begin
            head = free_order.pop_front();
            due = free_due.pop_front();
            held = free_held.pop_front();
            if (head[8] != r[0])
              fail($sformatf("free credit on reader %0d, expected reader %0d", r, head[8]));
            if (pending_write[0][head[7:0]] != 0 || pending_write[1][head[7:0]] != 0)
              fail($sformatf("index %0d entered the free FIFO with a write still queued", head[7:0]));

            // Frees enter one a cycle and in order, two cycles after the request or one after the last write
            // credit of the row.
            if (last_free_credit + 1 > due)
              due = last_free_credit + 1;
            if (held && write_release[head[7:0]] + 1 > due)
              due = write_release[head[7:0]] + 1;
            if (cycle != due)
              fail($sformatf("free of index %0d entered the free FIFO at cycle %0d, expected %0d", head[7:0], cycle,
                             due));
            last_free_credit = cycle;
            alloc_expect.push_back(head[7:0]);
            freeing[head[7:0]]--;
            frees_out[r]--;
            frees_checked++;
          end
        end
      end

      // write grants
      for (int w = 0; w < 2; w++) begin
        if (wr_credit[w]) begin
          logic [8:0] access;
          if (write_order[w].size() == 0) begin
            fail($sformatf("write credit %0d with no write queued", w));
          end else begin
            access = write_order[w].pop_front();
            pending_write[access[8]][access[7:0]]--;
            write_release[access[7:0]] = cycle;
            write_credits[w]++;
            write_grant_cycle[w].push_back(cycle);
          end
        end
      end

      // read returns
      for (int r = 0; r < 2; r++) begin
        if (rd_rvalid[r]) begin
          if (read_expect[r].size() == 0) begin
            fail($sformatf("unexpected return on reader %0d", r));
          end else begin
            logic [255:0] expected;
            longint issued;
            logic [8:0] access;
            expected = read_expect[r].pop_front();
            issued = read_issue[r].pop_front();
            access = read_access[r].pop_front();
            outstanding_read[access[8]][access[7:0]]--;
            last_latency[r] = int'(cycle - issued - 1);
            if (rd_rdata[r] !== expected)
              fail($sformatf("reader %0d data %h, expected %h", r, rd_rdata[r], expected));
            reads_out[r]--;
            reads_checked++;
            reads_done[r]++;
          end
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (read_expect[r].size() != read_issue[r].size())
          fail("model queues out of step");
      end

      // write and read requests
      for (int w = 0; w < 2; w++) begin
        if (wr_valid[w]) begin
          model_data[wr_half[w]][wr_row[w]] = wr_data[w];
          model_written[wr_half[w]][wr_row[w]] = 1'b1;
          pending_write[wr_half[w]][wr_row[w]]++;
          write_order[w].push_back({wr_half[w], wr_row[w]});
          write_credits[w]--;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (rd_valid[r]) begin
          read_expect[r].push_back(model_data[rd_half[r]][rd_row[r]]);
          read_issue[r].push_back(cycle);
          read_access[r].push_back({rd_half[r], rd_row[r]});
          outstanding_read[rd_half[r]][rd_row[r]]++;
          reads_out[r]++;
        end
      end

      // link entries
      for (int r = 0; r < 2; r++) begin
        if (link_rd_rvalid[r]) begin
          if (link_expect[r].size() == 0) begin
            fail($sformatf("unexpected link return on reader %0d", r));
          end else begin
            logic [20:0] expected;
            expected = link_expect[r].pop_front();
            if (link_rd_rnext[r] !== expected[12:3] || link_rd_rtag[r] !== expected[2:0])
              fail($sformatf("link reader %0d returned %0d tag %0d, expected %0d tag %0d", r,
                             link_rd_rnext[r], link_rd_rtag[r], expected[12:3], expected[2:0]));
            link_reads_pending[expected[20:13]]--;
            link_out[r]--;
            links_checked++;
            link_return_cycle[r].push_back(cycle);
          end
        end
      end
      for (int w = 0; w < 2; w++) begin
        if (link_wr_valid[w]) begin
          link_model[link_wr_index[w]] = link_wr_next[w];
          link_written[link_wr_index[w]] = 1'b1;
          link_write_cycle[link_wr_index[w]] = cycle;
        end
      end
      for (int r = 0; r < 2; r++) begin
        if (link_rd_valid[r]) begin
          link_expect[r].push_back({link_rd_index[r], link_model[link_rd_index[r]], link_rd_tag[r]});
          link_reads_pending[link_rd_index[r]]++;
          link_out[r]++;
        end
      end

      // frees and allocation
      for (int r = 0; r < 2; r++) begin
        if (free_valid[r]) begin
          free_order.push_back({r[0], free_index[r]});
          free_due.push_back(cycle + 2);
          free_held.push_back(pending_write[0][free_index[r]] != 0 || pending_write[1][free_index[r]] != 0);
          freeing[free_index[r]]++;
          frees_out[r]++;
        end
      end
      if (alloc_valid) begin
        if (alloc_expect.size() == 0) begin
          fail("push with an empty free list");
        end else begin
          logic [7:0] expected;
          expected = alloc_expect.pop_front();
          if (alloc_index !== expected)
            fail($sformatf("pushed index %0d, expected %0d", alloc_index, expected));
          owned.push_back(alloc_index);
          credits_owed++;
          allocs_checked++;
        end
      end
      if (alloc_credit)
        credits_owed--;
      if (stat_free_count != 9'(alloc_expect.size()))
        fail($sformatf("stat_free_count %0d, expected %0d", stat_free_count, alloc_expect.size()));
    end
  end

  // DRIVER
  bit random_on = 1'b0;
  bit link_written_now [256];
  longint last_link_write [2] = '{-10, -10};

  always @(negedge clk) begin
    bit read_now [2][256];
    wr_valid = '0;
    rd_valid = '0;
    link_wr_valid = '0;
    link_rd_valid = '0;
    free_valid = '0;
    alloc_credit = 1'b0;
    if (rst_n && stat_ready && ready_seen) begin
      if (credits_owed > 0 && $urandom_range(3) != 0)
        alloc_credit = 1'b1;
      if (random_on) begin
        for (int h = 0; h < 2; h++)
          for (int row = 0; row < ROWS; row++)
            read_now[h][row] = 1'b0;

        // data reads, then writes to rows with no read outstanding
        for (int r = 0; r < 2; r++) begin
          int half;
          int row;
          half = $urandom_range(1);
          row = $urandom_range(ROWS - 1);
          if (reads_out[r] < QUEUE_DEPTH && $urandom_range(99) < 70 && model_written[half][row]) begin
            rd_valid[r] = 1'b1;
            rd_half[r] = half[0];
            rd_row[r] = 8'(row);
            read_now[half][row] = 1'b1;
          end
        end
        for (int w = 0; w < 2; w++) begin
          int half;
          int row;
          half = $urandom_range(1);
          row = $urandom_range(ROWS - 1);
          // A row being freed is never written, as in the block where its buffer is not allocated.
          if (write_credits[w] > 0 && $urandom_range(99) < 60 && pending_write[half][row] == 0 && freeing[row] == 0
              && outstanding_read[half][row] == 0 && !read_now[half][row]
              && !(w == 1 && wr_valid[0] && wr_half[0] == half[0] && wr_row[0] == 8'(row))) begin
            wr_valid[w] = 1'b1;
            wr_half[w] = half[0];
            wr_row[w] = 8'(row);
            wr_data[w] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
          end
        end

        // link reads of settled entries, then link writes to entries nobody reads
        for (int i = 0; i < LINKS; i++)
          link_written_now[i] = 1'b0;
        for (int r = 0; r < 2; r++) begin
          int index;
          index = $urandom_range(LINKS - 1);
          if (link_out[r] < 2 && $urandom_range(99) < 50 && link_written[index]
              && cycle - link_write_cycle[index] >= 4) begin
            link_rd_valid[r] = 1'b1;
            link_rd_index[r] = 8'(index);
            link_rd_tag[r] = 3'($urandom);
            link_written_now[index] = 1'b1;
          end
        end
        for (int w = 0; w < 2; w++) begin
          int index;
          index = $urandom_range(LINKS - 1);
          if (cycle - last_link_write[w] >= 2 && $urandom_range(99) < 70 && link_reads_pending[index] == 0
              && !link_written_now[index]) begin
            link_wr_valid[w] = 1'b1;
            link_wr_index[w] = 8'(index);
            link_wr_next[w] = 10'($urandom);
            link_written_now[index] = 1'b1;
            last_link_write[w] = cycle;
          end
        end

        // frees of indices held by the test
        for (int r = 0; r < 2; r++) begin
          if (frees_out[r] < FREE_CREDITS && owned.size() > 0 && $urandom_range(99) < 30) begin
            int pick;
            pick = $urandom_range(owned.size() - 1);
            if ((wr_valid[0] && wr_row[0] == owned[pick]) || (wr_valid[1] && wr_row[1] == owned[pick]))
              continue;
            free_valid[r] = 1'b1;
            free_index[r] = owned[pick];
            owned.delete(pick);
          end
        end
      end
    end
  end

  // DIRECTED STEPS
  task automatic next_cycle();
    @(negedge clk);
    #0.01;
  endtask

  task automatic write_beat(int w, int half, int row, logic [255:0] data);
    wr_valid[w] = 1'b1;
    wr_half[w] = half[0];
    wr_row[w] = 8'(row);
    wr_data[w] = data;
  endtask

  task automatic read_beat(int r, int half, int row);
    rd_valid[r] = 1'b1;
    rd_half[r] = half[0];
    rd_row[r] = 8'(row);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((reads_out[0] + reads_out[1] + link_out[0] + link_out[1] + frees_out[0] + frees_out[1] != 0
            || write_order[0].size() + write_order[1].size() != 0) && waited < limit) begin
      next_cycle();
      waited++;
    end
    if (waited >= limit)
      fail("bank did not drain");
  endtask

  task automatic free_buffer(int r, int index);
    for (int k = 0; k < owned.size(); k++) begin
      if (owned[k] == 8'(index)) begin
        owned.delete(k);
        break;
      end
    end
    free_valid[r] = 1'b1;
    free_index[r] = 8'(index);
  endtask

  // Both readers keep one half busy, so the writes of both writers wait and must then be granted in turn.
  task automatic contend(int half);
    int done [2];
    int last_reader;
    int turn;
    longint last_grant;

    write_beat(0, half, 101, {8{32'h0f0f_3c3c ^ 32'(half)}});
    write_beat(1, half, 102, {8{32'h3c3c_0f0f ^ 32'(half)}});
    next_cycle();
    wait_idle(50);
    write_grant_cycle[0].delete();
    write_grant_cycle[1].delete();
    done = reads_done;
    last_reader = -1;
    for (int i = 0; i < 24; i++) begin
      if (reads_out[0] < QUEUE_DEPTH)
        read_beat(0, half, 101);
      if (reads_out[1] < QUEUE_DEPTH)
        read_beat(1, half, 102);
      if (i >= 6 && i < 10) begin
        write_beat(0, half, 110 + i, {8{32'(i)}});
        write_beat(1, half, 120 + i, {8{32'(i + 100)}});
      end
      if (i == 12)
        free_buffer(half, 140 + half);
      next_cycle();

      // read returns alternate while both queues are backlogged
      if (reads_done[0] != done[0] && reads_done[1] != done[1])
        fail($sformatf("both readers granted half %0d in one cycle", half));
      for (int r = 0; r < 2; r++) begin
        if (reads_done[r] != done[r]) begin
          if (r == last_reader)
            fail($sformatf("reader %0d granted half %0d twice in a row under contention", r, half));
          last_reader = r;
        end
      end
      done = reads_done;
    end
    if (frees_out[half] != 0)
      fail($sformatf("free of index %0d held by writes to other rows", 140 + half));
    if (write_grant_cycle[0].size() + write_grant_cycle[1].size() != 0)
      fail($sformatf("write granted on half %0d while reads keep it busy", half));
    wait_idle(50);

    // one write a cycle, alternating between the writers
    if (write_grant_cycle[0].size() != 4 || write_grant_cycle[1].size() != 4) begin
      fail($sformatf("half %0d granted %0d and %0d writes", half, write_grant_cycle[0].size(),
                     write_grant_cycle[1].size()));
    end else begin
      turn = write_grant_cycle[0][0] < write_grant_cycle[1][0] ? 0 : 1;
      last_grant = write_grant_cycle[turn][0] - 1;
      for (int k = 0; k < 8; k++) begin
        if (write_grant_cycle[turn][k / 2] != last_grant + 1)
          fail($sformatf("write %0d of writer %0d on half %0d granted at cycle %0d, expected %0d", k / 2, turn, half,
                         write_grant_cycle[turn][k / 2], last_grant + 1));
        last_grant = write_grant_cycle[turn][k / 2];
        turn = 1 - turn;
      end
    end

    for (int i = 6; i < 10; i++) begin
      read_beat(0, half, 110 + i);
      read_beat(1, half, 120 + i);
      next_cycle();
    end
    wait_idle(50);
  endtask

  task automatic wait_ready();
    while (!ready_seen)
      next_cycle();
  endtask

  initial begin
    logic [255:0] first;
    logic [255:0] second;
    int stalled;
    int shared [2];
    wr_valid = '0;
    rd_valid = '0;
    link_wr_valid = '0;
    link_rd_valid = '0;
    free_valid = '0;
    alloc_credit = 1'b0;
    clear_model();
    repeat (8) next_cycle();
    rst_n = 1'b1;
    wait_ready();

    // idle latency
    repeat (4) next_cycle();
    first = {8{32'h1234_5678}};
    write_beat(0, 0, 1, first);
    next_cycle();
    wait_idle(50);
    repeat (2) next_cycle();
    read_beat(0, 0, 1);
    next_cycle();
    wait_idle(50);
    if (last_latency[0] != 3)
      fail($sformatf("idle read took %0d cycles in the bank", last_latency[0]));

    // take every index once, in order
    while (alloc_expect.size() != 0 || credits_owed != 0)
      next_cycle();
    if (allocs_checked != 256)
      fail($sformatf("%0d indices pushed after the fill", allocs_checked));

    // forwarding: a read of half 1 holds the write, and the following read is served from the queue
    second = {8{32'h0bad_cafe}};
    write_beat(1, 1, 100, {8{32'h5555_aaaa}});
    next_cycle();
    wait_idle(50);
    read_beat(1, 1, 100);
    write_beat(0, 1, 50, second);
    next_cycle();
    read_beat(0, 1, 50);
    next_cycle();
    wait_idle(50);
    if (last_latency[0] != 3)
      fail($sformatf("forwarded read took %0d cycles in the bank", last_latency[0]));

    // free hold: both readers keep half 1 busy, so the write waits and its row may not be freed
    stalled = 0;
    shared[0] = reads_done[0];
    shared[1] = reads_done[1];
    for (int i = 0; i < 40; i++) begin
      if (reads_out[0] < QUEUE_DEPTH)
        read_beat(0, 1, 100);
      if (reads_out[1] < QUEUE_DEPTH)
        read_beat(1, 1, 100);
      if (i == 6)
        write_beat(0, 1, 50, ~second);
      if (i == 8)
        free_buffer(0, 50);
      if (i > 10 && frees_out[0] == 1 && pending_write[1][50] == 1)
        stalled++;
      next_cycle();
    end
    if (stalled < 20)
      fail($sformatf("write and free held for only %0d cycles under reads", stalled));
    for (int r = 0; r < 2; r++) begin
      if (reads_done[r] - shared[r] < 15)
        fail($sformatf("reader %0d got %0d of half 1 under contention", r, reads_done[r] - shared[r]));
    end
    wait_idle(100);
    read_beat(1, 1, 50);
    next_cycle();
    wait_idle(50);

    // both halves under reads of both readers, with writes and a free waiting
    contend(0);
    contend(1);

    // link writes of both writers in one cycle, to the two entries of one word, read back once drained
    for (int k = 0; k < 5; k++) begin
      if (k < 4) begin
        for (int w = 0; w < 2; w++) begin
          link_wr_valid[w] = 1'b1;
          link_wr_index[w] = 8'(208 + 2 * k + w);
          link_wr_next[w] = 10'(16 * k + 5 * w + 300);
        end
      end
      if (k > 0) begin
        for (int r = 0; r < 2; r++) begin
          link_rd_valid[r] = 1'b1;
          link_rd_index[r] = 8'(208 + 2 * (k - 1) + r);
          link_rd_tag[r] = 3'(k + r);
        end
      end
      next_cycle();
      next_cycle();
    end
    wait_idle(50);

    // link reads: two from each reader at once are served alternately
    for (int i = 0; i < 4; i++) begin
      link_wr_valid[i % 2] = 1'b1;
      link_wr_index[i % 2] = 8'(200 + i);
      link_wr_next[i % 2] = 10'(700 + i);
      next_cycle();
      next_cycle();
    end
    repeat (4) next_cycle();
    link_return_cycle[0].delete();
    link_return_cycle[1].delete();
    for (int i = 0; i < 2; i++) begin
      for (int r = 0; r < 2; r++) begin
        link_rd_valid[r] = 1'b1;
        link_rd_index[r] = 8'(200 + 2 * r + i);
        link_rd_tag[r] = 3'(4 * r + i);
      end
      next_cycle();
    end
    wait_idle(50);
    if (link_return_cycle[0].size() != 2 || link_return_cycle[1].size() != 2
        || link_return_cycle[1][0] > link_return_cycle[0][1] || link_return_cycle[0][0] > link_return_cycle[1][1])
      fail("link reads of the two readers were not served alternately");

    // random traffic
    random_on = 1'b1;
    repeat (4000) next_cycle();
    random_on = 1'b0;
    wait_idle(200);
    repeat (10) next_cycle();
    if (owned.size() + alloc_expect.size() != 256)
      fail($sformatf("indices lost: %0d held, %0d in the bank", owned.size(), alloc_expect.size()));

    // core reset in mid-traffic, then traffic again
    random_on = 1'b1;
    repeat (300) next_cycle();
    rst_n = 1'b0;
    repeat (8) next_cycle();
    rst_n = 1'b1;
    wait_ready();
    random_on = 1'b1;
    repeat (1500) next_cycle();
    random_on = 1'b0;
    wait_idle(200);
    repeat (10) next_cycle();

    $display("reads %0d, link reads %0d, frees %0d, pushes %0d", reads_checked, links_checked, frees_checked,
             allocs_checked);
    if (reads_checked < 1000 || links_checked < 500 || frees_checked < 300)
      fail("too little traffic checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #(PERIOD * 100000);
    $fatal(1, "watchdog");
  end

endmodule
