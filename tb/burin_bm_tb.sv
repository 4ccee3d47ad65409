`timescale 1ns/1ps

module burin_bm_tb;

  // RUN OPTIONS
  string  test_name = "workload";
  string  current_test = "";
  int     seed = 1;
  real    clk_period = 0.943;
  real    hclk_period = 1.876;
  int     error_limit = 1;
  int     error_count = 0;
  longint watchdog_cycles = 200000;
  longint test_start_cycle = 0;

  // REGISTER MAP
  localparam logic [11:0] QUOTA_BASE = 12'h000;
  localparam logic [11:0] ADMITTED_BASE = 12'h100;
  localparam logic [11:0] DROPPED_BASE = 12'h200;
  localparam logic [11:0] USAGE_BASE = 12'h300;
  localparam logic [11:0] FREE_COUNT_BASE = 12'h400;
  localparam logic [11:0] QUEUE_LEVEL_ADDR = 12'h410;

  localparam int MAX_BEATS = 128;
  localparam int DROP_RING = 31;  // quota 0 where a test needs drops

  // Loop bounds are variables to keep the simulator from unrolling the loops around every call.
  int rings = 32;
  int directions = 2;
  int banks = 4;
  localparam int INIT_LIMIT = 102;  // 100 cycles of initialization and the ready register
  localparam int AHB_WAIT_LIMIT = 400;

  // CLOCKS
  logic   clk = 1'b0;
  logic   hclk = 1'b0;
  longint cycle = 0;
  longint hcycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // The AHB clock starts at an odd offset so that its edges slide across the core clock.
  initial begin
    #0.317;
    forever begin
      #(hclk_period / 2.0);
      hclk = ~hclk;
    end
  end

  // RESETS
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  bit   core_checks_on = 1'b0;
  bit   ahb_checks_on = 1'b0;
  longint core_reset_rise_cycle = 0;
  longint hreset_rise_edge = 0;
  int     hreset_edges = 0;  // hclk edges since hresetn fell

  // STREAM SIGNALS
  // Index 0 is the TX direction (dmaw_ in, lntx_ out) and 1 the RX direction (lnrx_ in, dmar_ out).
  logic [1:0]        in_valid = '0;
  logic [1:0][255:0] in_data = '0;
  logic [1:0]        in_sop = '0;
  logic [1:0]        in_eop = '0;
  logic [1:0][4:0]   in_bytes = '0;
  logic [1:0][4:0]   in_ring = '0;
  logic [1:0]        in_ready;
  logic [1:0]        out_valid;
  logic [1:0]        out_ready = '0;
  logic [1:0][255:0] out_data;
  logic [1:0]        out_sop;
  logic [1:0]        out_eop;
  logic [1:0][4:0]   out_bytes;
  logic [1:0][4:0]   out_ring;

  // AHB SIGNALS
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        ahb_data_active = 1'b0;
  logic [20:0] scan_out;

  // The bus ready is the selected slave's ready during its data phase and high otherwise.
  assign ahb_hready = ahb_data_active ? ahb_hreadyout : 1'b1;

  // DESIGN UNDER TEST
  burin_bm dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .dmaw_valid    (in_valid[0]),
    .dmaw_ready    (in_ready[0]),
    .dmaw_data     (in_data[0]),
    .dmaw_sop      (in_sop[0]),
    .dmaw_eop      (in_eop[0]),
    .dmaw_bytes    (in_bytes[0]),
    .dmaw_ring     (in_ring[0]),
    .dmar_valid    (out_valid[1]),
    .dmar_ready    (out_ready[1]),
    .dmar_data     (out_data[1]),
    .dmar_sop      (out_sop[1]),
    .dmar_eop      (out_eop[1]),
    .dmar_bytes    (out_bytes[1]),
    .dmar_ring     (out_ring[1]),
    .lnrx_valid    (in_valid[1]),
    .lnrx_ready    (in_ready[1]),
    .lnrx_data     (in_data[1]),
    .lnrx_sop      (in_sop[1]),
    .lnrx_eop      (in_eop[1]),
    .lnrx_bytes    (in_bytes[1]),
    .lnrx_ring     (in_ring[1]),
    .lntx_valid    (out_valid[0]),
    .lntx_ready    (out_ready[0]),
    .lntx_data     (out_data[0]),
    .lntx_sop      (out_sop[0]),
    .lntx_eop      (out_eop[0]),
    .lntx_bytes    (out_bytes[0]),
    .lntx_ring     (out_ring[0]),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (21'd0),
    .scan_out      (scan_out)
  );

  // ERRORS
  function automatic void fail(string message);
    $display("BENCH FAIL %s (cycle %0d, %0t)", message, cycle, $realtime);
    error_count++;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (cycle - test_start_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
      $finish;
    end
  end

  // SOURCES
  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   bytes;
    logic [4:0]   ring;
    int           gap;
  } beat_t;

  beat_t source_queue_0[$];
  beat_t source_queue_1[$];
  int    source_gap [2] = '{0, 0};
  bit    source_gap_loaded [2] = '{1'b0, 1'b0};

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  function automatic int source_size(int p);
    return p == 0 ? source_queue_0.size() : source_queue_1.size();
  endfunction

  function automatic beat_t source_head(int p);
    return p == 0 ? source_queue_0[0] : source_queue_1[0];
  endfunction

  function automatic void source_push(int p, beat_t beat);
    if (p == 0) source_queue_0.push_back(beat);
    else source_queue_1.push_back(beat);
  endfunction

  function automatic void source_pop(int p);
    if (p == 0) void'(source_queue_0.pop_front());
    else void'(source_queue_1.pop_front());
  endfunction

  // Each beat waits its gap with valid low. Fields carry noise whenever valid is low.
  always @(posedge clk) begin
    for (int p = 0; p < directions; p++) begin
      bit    fire;
      beat_t head;
      fire = in_valid[p] && in_ready[p];
      if (fire) begin
        source_pop(p);
        source_gap_loaded[p] = 1'b0;
      end
      if (!in_valid[p] || fire) begin
        if (source_size(p) != 0) begin
          head = source_head(p);
          if (!source_gap_loaded[p]) begin
            source_gap[p] = head.gap;
            source_gap_loaded[p] = 1'b1;
          end
        end
        if (source_size(p) != 0 && source_gap[p] == 0) begin
          in_valid[p] <= 1'b1;
          in_data[p] <= head.data;
          in_sop[p] <= head.sop;
          in_eop[p] <= head.eop;
          in_bytes[p] <= head.bytes;
          in_ring[p] <= head.ring;
        end else begin
          if (source_size(p) != 0) source_gap[p]--;
          in_valid[p] <= 1'b0;
          in_data[p] <= random_data();
          in_sop[p] <= 1'($urandom);
          in_eop[p] <= 1'($urandom);
          in_bytes[p] <= 5'($urandom);
          in_ring[p] <= 5'($urandom);
        end
      end
    end
  end

  // Beats of a packet, with optional gaps and noise on the fields that the block must ignore.
  int gap_percent = 0;
  int gap_max = 1;
  bit scramble = 1'b0;

  function automatic int next_gap();
    if (gap_percent != 0 && $urandom_range(99) < gap_percent) return $urandom_range(gap_max, 1);
    return 0;
  endfunction

  function automatic void queue_packet(int p, int ring, int beats, int last_bytes, bit with_eop = 1'b1);
    for (int i = 0; i < beats; i++) begin
      beat_t beat;
      bit    last;
      last = (i == beats - 1);
      beat.data = random_data();
      beat.sop = (i == 0) || (scramble && $urandom_range(7) == 0);
      beat.eop = last && with_eop;
      beat.ring = (i == 0 || !scramble) ? 5'(ring) : 5'($urandom);
      beat.bytes = last ? 5'(last_bytes) : (scramble ? 5'($urandom) : 5'd0);
      beat.gap = next_gap();
      source_push(p, beat);
    end
  endfunction

  function automatic void queue_stray(int p, int beats);
    for (int i = 0; i < beats; i++) begin
      beat_t beat;
      beat.data = random_data();
      beat.sop = 1'b0;
      beat.eop = 1'($urandom);
      beat.ring = 5'($urandom);
      beat.bytes = 5'($urandom);
      beat.gap = next_gap();
      source_push(p, beat);
    end
  endfunction

  // Mix 0 is the sustained workload, 1 short packets, 2 the full range evenly.
  function automatic int random_length(int mix);
    int roll;
    roll = $urandom_range(99);
    case (mix)
      0: begin
        if (roll < 25) return 1;
        if (roll < 40) return 2;
        if (roll < 60) return $urandom_range(16, 3);
        if (roll < 80) return $urandom_range(127, 17);
        return 128;
      end
      1: return $urandom_range(4, 1);
      default: return $urandom_range(128, 1);
    endcase
  endfunction

  function automatic void queue_random_packet(int p, int mix, int ring = -1);
    int r;
    r = ring < 0 ? int'($urandom_range(31)) : ring;
    queue_packet(p, r, random_length(mix), int'($urandom_range(31)));
  endfunction

  // SINKS
  // Ready modes: 0 stalled, 1 always ready, 2 random with ready_percent, 3 one cycle in ready_period.
  int sink_mode [2] = '{1, 1};
  int ready_percent [2] = '{100, 100};
  int ready_period = 1;

  always @(posedge clk) begin
    for (int q = 0; q < directions; q++) begin
      case (sink_mode[q])
        0: out_ready[q] <= 1'b0;
        1: out_ready[q] <= 1'b1;
        2: out_ready[q] <= ($urandom_range(99) < ready_percent[q]);
        default: out_ready[q] <= (cycle % ready_period == 0);
      endcase
    end
  end

  // REFERENCE MODEL
  typedef struct {
    logic [255:0] data;
    logic         sop;
    logic         eop;
    logic [4:0]   bytes;
    logic [4:0]   ring;
  } expected_t;

  expected_t expected_0[$];
  expected_t expected_1[$];
  logic [4:0] pending_0[$];  // admitted packets whose first beat has not left, in order
  logic [4:0] pending_1[$];
  longint     free_log_0[$];  // cycle * 32 + ring of each freed buffer
  longint     free_log_1[$];
  longint     count_log_0[$];  // cycle * 64 + admitted * 32 + ring of each first beat
  longint     count_log_1[$];

  int quota [2][32];
  int quota_alternative [2][32];
  bit quota_either [2][32];
  int admitted [2][32];
  int dropped [2][32];
  int in_use [2][32];

  bit         engine_inside [2] = '{1'b0, 1'b0};
  bit         engine_admit [2] = '{1'b0, 1'b0};
  int         engine_beats [2] = '{0, 0};
  logic [4:0] engine_ring [2] = '{5'd0, 5'd0};
  int         out_index [2] = '{0, 0};
  int         packets_out [2] = '{0, 0};

  longint accepted_beats [2] = '{0, 0};
  longint sent_beats [2] = '{0, 0};
  longint last_output_cycle [2] = '{0, 0};
  longint last_input_cycle [2] = '{0, 0};
  longint last_sop_in_cycle [2] = '{0, 0};
  longint last_sop_out_cycle [2] = '{0, 0};

  bit         hold_valid [2] = '{1'b0, 1'b0};
  expected_t  hold_beat [2];

  function automatic int expected_size(int d);
    return d == 0 ? expected_0.size() : expected_1.size();
  endfunction

  function automatic int pending_size(int d);
    return d == 0 ? pending_0.size() : pending_1.size();
  endfunction

  function automatic int pending_ring(int d, int i);
    return d == 0 ? int'(pending_0[i]) : int'(pending_1[i]);
  endfunction

  function automatic void model_reset();
    for (int d = 0; d < directions; d++) begin
      for (int r = 0; r < rings; r++) begin
        quota[d][r] = 1024;
        quota_either[d][r] = 1'b0;
        admitted[d][r] = 0;
        dropped[d][r] = 0;
        in_use[d][r] = 0;
      end
      engine_inside[d] = 1'b0;
      out_index[d] = 0;
      hold_valid[d] = 1'b0;
    end
    expected_0.delete();
    expected_1.delete();
    pending_0.delete();
    pending_1.delete();
    free_log_0.delete();
    free_log_1.delete();
    count_log_0.delete();
    count_log_1.delete();
  endfunction

  function automatic int recent_frees(int d, int ring, longint since);
    int count;
    count = 0;
    if (d == 0) begin
      foreach (free_log_0[i]) if (free_log_0[i] / 32 > since && free_log_0[i] % 32 == ring) count++;
    end else begin
      foreach (free_log_1[i]) if (free_log_1[i] / 32 > since && free_log_1[i] % 32 == ring) count++;
    end
    return count;
  endfunction

  function automatic int recent_counts(int d, int ring, bit was_admitted, longint since);
    int count;
    longint entry;
    count = 0;
    for (int i = 0; i < (d == 0 ? count_log_0.size() : count_log_1.size()); i++) begin
      entry = d == 0 ? count_log_0[i] : count_log_1[i];
      if (entry / 64 > since && entry % 32 == ring && ((entry / 32) % 2 == 1) == was_admitted) count++;
    end
    return count;
  endfunction

  function automatic void trim_logs();
    while (free_log_0.size() != 0 && free_log_0[0] / 32 < cycle - 256) void'(free_log_0.pop_front());
    while (free_log_1.size() != 0 && free_log_1[0] / 32 < cycle - 256) void'(free_log_1.pop_front());
    while (count_log_0.size() != 0 && count_log_0[0] / 64 < cycle - 256) void'(count_log_0.pop_front());
    while (count_log_1.size() != 0 && count_log_1[0] / 64 < cycle - 256) void'(count_log_1.pop_front());
  endfunction

  // Admission against the model's buffers in use. A buffer freed in the last cycles may still be counted by the
  // block, so a quota inside that window has no single answer, and a test that lands there is a bench error.
  function automatic bit admit(int d, int ring);
    int  low;
    int  high;
    bit  decision;
    low = in_use[d][ring];
    high = low + recent_frees(d, ring, cycle - 64);
    if (quota[d][ring] >= 1024) decision = 1'b1;
    else if (high < quota[d][ring]) decision = 1'b1;
    else if (low >= quota[d][ring]) decision = 1'b0;
    else begin
      fail($sformatf("bench: admission of ring %0d direction %0d depends on free timing", ring, d));
      decision = 1'b1;
    end
    if (quota_either[d][ring]) begin
      bit other;
      other = quota_alternative[d][ring] >= 1024 || low < quota_alternative[d][ring];
      if (other != decision) fail($sformatf("bench: quota of ring %0d direction %0d not read back", ring, d));
    end
    return decision;
  endfunction

  function automatic void model_input(int d, logic [255:0] data, logic sop, logic eop, logic [4:0] bytes,
                                      logic [4:0] ring);
    bit        last;
    expected_t beat;
    accepted_beats[d]++;
    last_input_cycle[d] = cycle;
    if (!engine_inside[d]) begin
      if (!sop) return;
      engine_inside[d] = 1'b1;
      engine_beats[d] = 0;
      engine_ring[d] = ring;
      engine_admit[d] = admit(d, ring);
      last_sop_in_cycle[d] = cycle;
      if (engine_admit[d]) begin
        admitted[d][ring] = (admitted[d][ring] + 1) % (1 << 19);
        if (d == 0) pending_0.push_back(ring);
        else pending_1.push_back(ring);
      end else begin
        dropped[d][ring] = (dropped[d][ring] + 1) % (1 << 16);
      end
      if (d == 0) count_log_0.push_back(cycle * 64 + engine_admit[d] * 32 + ring);
      else count_log_1.push_back(cycle * 64 + engine_admit[d] * 32 + ring);
    end
    engine_beats[d]++;
    last = eop || engine_beats[d] == MAX_BEATS;
    if (engine_admit[d]) begin
      if (engine_beats[d] % 2 == 1) in_use[d][engine_ring[d]]++;
      beat.data = data;
      beat.sop = engine_beats[d] == 1;
      beat.eop = last;
      beat.bytes = (last && eop) ? bytes : 5'd0;
      beat.ring = engine_ring[d];
      if (d == 0) expected_0.push_back(beat);
      else expected_1.push_back(beat);
    end
    if (last) engine_inside[d] = 1'b0;
  endfunction

  function automatic void model_output(int d);
    expected_t beat;
    string     port;
    port = d == 0 ? "lntx" : "dmar";
    sent_beats[d]++;
    last_output_cycle[d] = cycle;
    if (expected_size(d) == 0) begin
      fail($sformatf("%s beat with no packet expected", port));
      return;
    end
    beat = d == 0 ? expected_0.pop_front() : expected_1.pop_front();
    if (out_data[d] !== beat.data) fail($sformatf("%s data of beat %0d of packet %0d: %h, expected %h", port,
                                                 out_index[d], packets_out[d], out_data[d], beat.data));
    if (out_sop[d] !== beat.sop || out_eop[d] !== beat.eop || out_bytes[d] !== beat.bytes
        || out_ring[d] !== beat.ring)
      fail($sformatf("%s beat %0d of packet %0d: sop %b eop %b bytes %0d ring %0d, expected %b %b %0d %0d", port,
                     out_index[d], packets_out[d], out_sop[d], out_eop[d], out_bytes[d], out_ring[d], beat.sop,
                     beat.eop, beat.bytes, beat.ring));
    if (beat.sop) begin
      out_index[d] = 0;
      last_sop_out_cycle[d] = cycle;
      if (pending_size(d) == 0 || pending_ring(d, 0) != beat.ring) fail("bench: pending packet list");
      else if (d == 0) void'(pending_0.pop_front());
      else void'(pending_1.pop_front());
    end else begin
      out_index[d]++;
    end
    if (out_index[d] % 2 == 1 || beat.eop) begin
      in_use[d][beat.ring]--;
      if (d == 0) free_log_0.push_back(cycle * 32 + beat.ring);
      else free_log_1.push_back(cycle * 32 + beat.ring);
    end
    if (beat.eop) packets_out[d]++;
  endfunction

  // SCOREBOARD
  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
      if (core_checks_on && (in_ready != 2'b00 || out_valid != 2'b00))
        fail($sformatf("ready %b or valid %b high in core reset", in_ready, out_valid));
    end else begin
      for (int p = 0; p < directions; p++) begin
        if (in_valid[p] && in_ready[p]) model_input(p, in_data[p], in_sop[p], in_eop[p], in_bytes[p], in_ring[p]);
      end
      for (int d = 0; d < directions; d++) begin
        if (hold_valid[d]) begin
          if (out_valid[d] !== 1'b1) fail($sformatf("%s valid fell before the beat was taken", d ? "dmar" : "lntx"));
          else if (out_data[d] !== hold_beat[d].data || out_sop[d] !== hold_beat[d].sop
                   || out_eop[d] !== hold_beat[d].eop || out_bytes[d] !== hold_beat[d].bytes
                   || out_ring[d] !== hold_beat[d].ring)
            fail($sformatf("%s beat changed before it was taken", d ? "dmar" : "lntx"));
        end
        hold_valid[d] = out_valid[d] === 1'b1 && !out_ready[d];
        hold_beat[d].data = out_data[d];
        hold_beat[d].sop = out_sop[d];
        hold_beat[d].eop = out_eop[d];
        hold_beat[d].bytes = out_bytes[d];
        hold_beat[d].ring = out_ring[d];
        if (out_valid[d] && out_ready[d]) model_output(d);
      end
      if (cycle % 64 == 0) trim_logs();
    end
    cycle = cycle + 1;
  end

  // Stream handshakes must drop with rst_n itself, before any clock edge.
  always @(negedge rst_n) begin
    #0.01;
    if (core_checks_on && (in_ready != 2'b00 || out_valid != 2'b00))
      fail($sformatf("ready %b or valid %b still high after rst_n fell", in_ready, out_valid));
  end

  // AHB MASTER
  // Accesses are queued by the test, presented at the falling edge of hclk and sampled at the rising edge.
  // States: 0 queued, 1 address phase, 2 data phase, 3 done, 4 abandoned by hresetn.
  int          ahb_queue[$];
  int          ahb_next_id = 0;
  bit          ahb_is_write [int];
  logic [11:0] ahb_addr_of [int];
  logic [31:0] ahb_wdata_of [int];
  logic [31:0] ahb_rdata_of [int];
  bit          ahb_error_of [int];
  int          ahb_state_of [int];
  longint      ahb_start_cycle [int];
  longint      ahb_taken_edge [int];
  int          ahb_waits_of [int];
  int          ahb_address_id = -1;
  int          ahb_data_id = -1;
  bit          ahb_error_first = 1'b0;
  int          ahb_waits = 0;
  bit          ahb_hold = 1'b0;  // keeps queued accesses back
  bit          ahb_manual = 1'b0;  // the test drives the bus itself
  logic [255:0] core_reset_history = '0;  // bit i: rst_n low at the AHB edge i edges ago
  int          ahb_okay_count = 0;
  int          ahb_error_count = 0;
  int          ahb_max_waits = 0;

  function automatic void quota_effect(int id, bit certain);
    logic [11:0] addr;
    int          d;
    int          r;
    addr = ahb_addr_of[id];
    if (addr[11:8] != 4'h0) return;
    d = addr[7];
    r = addr[6:2];
    if (certain) begin
      quota[d][r] = ahb_wdata_of[id][10:0];
      quota_either[d][r] = 1'b0;
    end else begin
      quota_alternative[d][r] = ahb_wdata_of[id][10:0];
      quota_either[d][r] = 1'b1;
    end
  endfunction

  // ERROR must come when rst_n was low in the data phase early enough to cross the synchronizer, and may come when
  // rst_n was low anywhere near the access.
  function automatic void ahb_complete(int id, bit error);
    int  span;
    bit  error_required;
    bit  error_allowed;
    span = int'(hcycle - ahb_taken_edge[id]);
    error_required = 1'b0;
    error_allowed = 1'b0;
    for (int i = 0; i <= span + 4 && i < 256; i++) begin
      if (core_reset_history[i]) begin
        error_allowed = 1'b1;
        if (i >= 4 && i <= span) error_required = 1'b1;
      end
    end
    if (error && !error_allowed)
      fail($sformatf("AHB ERROR for %0s of %h with the core running", ahb_is_write[id] ? "write" : "read",
                     ahb_addr_of[id]));
    if (!error && error_required)
      fail($sformatf("AHB OKAY for %0s of %h across a core reset", ahb_is_write[id] ? "write" : "read",
                     ahb_addr_of[id]));
    ahb_error_of[id] = error;
    ahb_rdata_of[id] = ahb_hrdata;
    ahb_waits_of[id] = ahb_waits;
    ahb_state_of[id] = 3;
    if (error) ahb_error_count++;
    else ahb_okay_count++;
    if (ahb_waits > ahb_max_waits && !error) ahb_max_waits = ahb_waits;
    if (ahb_is_write[id]) quota_effect(id, !error);
  endfunction

  always @(hclk) begin
    if (hclk) begin
      hcycle++;
      core_reset_history = {core_reset_history[254:0], ~rst_n};
      if (!hresetn) begin
        hreset_edges++;
        if (ahb_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail($sformatf("ahb_hreadyout %b and ahb_hresp %b at edge %0d of AHB reset", ahb_hreadyout, ahb_hresp,
                         hreset_edges));
        if (ahb_data_id >= 0) begin
          ahb_state_of[ahb_data_id] = 4;
          if (ahb_is_write[ahb_data_id]) quota_effect(ahb_data_id, 1'b0);
        end
        if (ahb_address_id >= 0) begin
          ahb_state_of[ahb_address_id] = 0;
          ahb_queue.push_front(ahb_address_id);
        end
        ahb_data_id = -1;
        ahb_address_id = -1;
        ahb_error_first = 1'b0;
        ahb_data_active <= 1'b0;
      end else begin
        bit bus_ready;
        hreset_edges = 0;
        bus_ready = ahb_data_id >= 0 ? ahb_hreadyout : 1'b1;
        if (ahb_data_id >= 0) begin
          if (ahb_hreadyout !== 1'b1) begin
            if (ahb_hresp === 1'b1) begin
              if (ahb_error_first) fail("ERROR response with more than one waited cycle");
              ahb_error_first = 1'b1;
            end else if (ahb_error_first) begin
              fail("ERROR response not completed in its second cycle");
            end
            ahb_waits++;
            if (ahb_waits > AHB_WAIT_LIMIT) fail($sformatf("AHB access to %h never completes",
                                                           ahb_addr_of[ahb_data_id]));
          end else begin
            if (ahb_hresp !== ahb_error_first) fail("ERROR response must take two cycles");
            ahb_complete(ahb_data_id, ahb_hresp === 1'b1);
            ahb_error_first = 1'b0;
            ahb_data_id = -1;
          end
        end else if (ahb_checks_on && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
          fail("AHB wait or ERROR with no transfer");
        end
        if (bus_ready && ahb_address_id >= 0) begin
          ahb_data_id = ahb_address_id;
          ahb_address_id = -1;
          ahb_state_of[ahb_data_id] = 2;
          ahb_taken_edge[ahb_data_id] = hcycle;
          ahb_waits = 0;
        end
        ahb_data_active <= ahb_data_id >= 0;
      end
    end else if (!ahb_manual) begin
      if (!hresetn) begin
        ahb_hsel <= 1'($urandom);
        ahb_htrans <= 2'b00;
        ahb_haddr <= 12'($urandom);
        ahb_hwrite <= 1'($urandom);
        ahb_hwdata <= $urandom;
      end else begin
        if (ahb_address_id < 0 && ahb_queue.size() != 0 && !ahb_hold) begin
          ahb_address_id = ahb_queue.pop_front();
          ahb_state_of[ahb_address_id] = 1;
        end
        if (ahb_address_id >= 0) begin
          ahb_hsel <= 1'b1;
          ahb_htrans <= ($urandom_range(3) == 0) ? 2'b11 : 2'b10;
          ahb_haddr <= {ahb_addr_of[ahb_address_id][11:2], 2'($urandom)};
          ahb_hwrite <= ahb_is_write[ahb_address_id];
          ahb_hsize <= 3'($urandom);
        end else begin

          // idle cycles carry IDLE, BUSY and transfers to other slaves
          int kind;
          kind = $urandom_range(3);
          ahb_haddr <= 12'($urandom);
          ahb_hwrite <= 1'($urandom);
          ahb_hsize <= 3'($urandom);
          if (kind == 0 && ahb_data_id < 0) begin
            ahb_hsel <= 1'b0;
            ahb_htrans <= 2'b10;
          end else if (kind == 1) begin
            ahb_hsel <= 1'b1;
            ahb_htrans <= 2'b01;
          end else begin
            ahb_hsel <= 1'($urandom);
            ahb_htrans <= 2'b00;
          end
        end
        if (ahb_data_id >= 0 && ahb_is_write[ahb_data_id]) ahb_hwdata <= ahb_wdata_of[ahb_data_id];
        else ahb_hwdata <= $urandom;
      end
    end
  end

  function automatic int ahb_issue(bit write, logic [11:0] addr, logic [31:0] wdata = 32'd0);
    int id;
    id = ahb_next_id++;
    ahb_is_write[id] = write;
    ahb_addr_of[id] = addr;
    ahb_wdata_of[id] = wdata;
    ahb_rdata_of[id] = 32'd0;
    ahb_error_of[id] = 1'b0;
    ahb_state_of[id] = 0;
    ahb_start_cycle[id] = cycle;
    ahb_taken_edge[id] = 0;
    ahb_queue.push_back(id);
    return id;
  endfunction

  task automatic ahb_wait(int id);
    int edges;
    edges = 0;
    while (ahb_state_of[id] < 3) begin
      @(posedge hclk);
      edges++;
      if (edges > 20000) begin
        fail($sformatf("AHB access %0d to %h stuck in state %0d", id, ahb_addr_of[id], ahb_state_of[id]));
        return;
      end
    end
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data, output bit error);
    int id;
    id = ahb_issue(1'b0, addr);
    ahb_wait(id);
    data = ahb_rdata_of[id];
    error = ahb_error_of[id];
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data, output bit error);
    int id;
    id = ahb_issue(1'b1, addr, data);
    ahb_wait(id);
    error = ahb_error_of[id];
  endtask

  task automatic write_quota(int d, int ring, int value);
    bit error;
    ahb_write(QUOTA_BASE + 12'(128 * d + 4 * ring), 32'(value), error);
    if (error) fail($sformatf("ERROR on quota write of ring %0d direction %0d", ring, d));
  endtask

  function automatic logic [11:0] register_addr(logic [11:0] base, int d, int ring);
    return base + 12'(128 * d + 4 * ring);
  endfunction

  // REGISTER CHECKS
  // Checked when the ports are quiet: quotas, counts and buffers in use exactly, the packets queued against the
  // order of the pending packets, and the free counts against the buffers in use. A nonzero selection reads only
  // the rings that it marks.
  task automatic check_registers(bit all_rings = 1'b1, logic [1:0][31:0] selected = '0);
    int          ids [int];
    logic [31:0] value;
    int          level [2];
    int          free_total;
    int          use_total;
    logic [11:0] addr;
    bit          used [2][32];
    int          arriving [2];
    int          slack [2];

    for (int d = 0; d < directions; d++) begin
      for (int r = 0; r < rings; r++) begin
        used[d][r] = all_rings || quota[d][r] != 1024 || admitted[d][r] != 0 || dropped[d][r] != 0
                     || in_use[d][r] != 0 || $urandom_range(7) == 0;
        if (selected != '0) used[d][r] = selected[d][r];
      end
    end
    for (int d = 0; d < directions; d++) begin
      for (int r = 0; r < rings; r++) begin
        if (!used[d][r]) continue;
        addr = register_addr(QUOTA_BASE, d, r);
        ids[addr] = ahb_issue(1'b0, addr);
        addr = register_addr(ADMITTED_BASE, d, r);
        ids[addr] = ahb_issue(1'b0, addr);
        addr = register_addr(DROPPED_BASE, d, r);
        ids[addr] = ahb_issue(1'b0, addr);
        addr = register_addr(USAGE_BASE, d, r);
        ids[addr] = ahb_issue(1'b0, addr);
      end
    end
    for (int b = 0; b < banks; b++) ids[FREE_COUNT_BASE + 12'(4 * b)] = ahb_issue(1'b0, FREE_COUNT_BASE + 12'(4 * b));
    ids[QUEUE_LEVEL_ADDR] = ahb_issue(1'b0, QUEUE_LEVEL_ADDR);
    foreach (ids[a]) ahb_wait(ids[a]);
    foreach (ids[a]) begin
      if (ahb_error_of[ids[a]]) fail($sformatf("ERROR reading %h", a));
    end

    value = ahb_rdata_of[ids[QUEUE_LEVEL_ADDR]];
    level[0] = value[7:0];
    level[1] = value[23:16];
    if (value & 32'hff00_ff00) fail($sformatf("QUEUE_LEVEL reserved bits set: %h", value));
    // A packet still arriving is counted as queued from its first beat but has no descriptor yet. When an input is
    // blocked, its last beats may wait in the port stage before the admission stage counts their buffers.
    for (int d = 0; d < directions; d++) begin
      int taken;
      arriving[d] = engine_inside[d] && engine_admit[d];
      slack[d] = arriving[d] && source_size(d) != 0 ? 4 : 0;
      taken = pending_size(d) - level[d] - arriving[d];
      if (taken < 0) fail($sformatf("QUEUE_LEVEL %0d above the %0d packets pending, direction %0d", level[d],
                                     pending_size(d), d));
      for (int r = 0; r < rings; r++) begin
        int queued;
        if (!used[d][r]) continue;
        queued = 0;
        for (int i = taken < 0 ? 0 : taken; i < pending_size(d); i++) if (pending_ring(d, i) == r) queued++;
        value = ahb_rdata_of[ids[register_addr(QUOTA_BASE, d, r)]];
        if (quota_either[d][r] && value == 32'(quota_alternative[d][r])) begin
          quota[d][r] = quota_alternative[d][r];
          quota_either[d][r] = 1'b0;
        end
        if (value != 32'(quota[d][r])) fail($sformatf("QUOTA ring %0d direction %0d: %h, expected %h", r, d, value,
                                                      quota[d][r]));
        quota_either[d][r] = 1'b0;
        value = ahb_rdata_of[ids[register_addr(ADMITTED_BASE, d, r)]];
        if (value != 32'(admitted[d][r])) fail($sformatf("ADMITTED ring %0d direction %0d: %0d, expected %0d", r, d,
                                                         value, admitted[d][r]));
        value = ahb_rdata_of[ids[register_addr(DROPPED_BASE, d, r)]];
        if (value != 32'(dropped[d][r])) fail($sformatf("DROPPED ring %0d direction %0d: %0d, expected %0d", r, d,
                                                        value, dropped[d][r]));
        value = ahb_rdata_of[ids[register_addr(USAGE_BASE, d, r)]];
        if (value[31:11] != {8'd0, 8'(queued), 5'd0} || value[10:0] > 11'(in_use[d][r])
            || int'(value[10:0]) < in_use[d][r] - (r == engine_ring[d] ? slack[d] : 0))
          fail($sformatf("USAGE ring %0d direction %0d: in use %0d queued %0d (%h), expected %0d and %0d", r, d,
                         value[10:0], value[23:16], value, in_use[d][r], queued));
      end
    end
    free_total = 0;
    use_total = 0;
    for (int b = 0; b < banks; b++) begin
      value = ahb_rdata_of[ids[FREE_COUNT_BASE + 12'(4 * b)]];
      if (value > 256) fail($sformatf("FREE_COUNT bank %0d: %h", b, value));
      free_total += value;
    end
    for (int d = 0; d < directions; d++) for (int r = 0; r < rings; r++) use_total += in_use[d][r];
    // A buffer returns to its free list when its last beat enters the output stage, up to four beats before the port.
    for (int d = 0; d < directions; d++) if (expected_size(d) != 0) slack[d] += 4;
    if (free_total < 1024 - use_total || free_total > 1024 - use_total + slack[0] + slack[1])
      fail($sformatf("free counts add up to %0d with %0d buffers in use", free_total, use_total));
  endtask

  // TEST STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Resets change half way between clock edges so that no edge sees them change.
  task automatic assert_core_reset();
    @(negedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(negedge clk);
    rst_n = 1'b1;
    core_reset_rise_cycle = cycle;
  endtask

  task automatic assert_ahb_reset();
    @(negedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b0;
  endtask

  // hresetn rises early in an hclk cycle, so that an access queued before is presented in that cycle.
  task automatic release_ahb_reset();
    @(posedge hclk);
    #(hclk_period / 8.0);
    hresetn = 1'b1;
    hreset_rise_edge = hcycle;
  endtask

  task automatic wait_core_ready();
    int count;
    count = 0;
    while (!(in_ready[0] === 1'b1 && in_ready[1] === 1'b1)) begin
      @(posedge clk);
      count++;
      if (count > INIT_LIMIT + 10) begin
        fail("input readies never rise after core reset");
        return;
      end
    end
    if (cycle - core_reset_rise_cycle > INIT_LIMIT)
      fail($sformatf("input readies rise %0d cycles after rst_n", cycle - core_reset_rise_cycle));
  endtask

  // The design's own checks wait for the first reset. In a gate-level run the registers start at random, and the
  // bank takes its reset from a spine register that holds its start value until the core reset reaches it.
  initial $assertoff;

  task automatic start_up();
    #0.05;
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.05;
    core_checks_on = 1'b1;
    ahb_checks_on = 1'b1;
    wait_cycles(12);
    $asserton;
    fork
      release_core_reset();
      release_ahb_reset();
    join
    wait_core_ready();
    $display("init: readies high %0d cycles after rst_n rose", cycle - core_reset_rise_cycle);
  endtask

  // Quiet means no beat left to send or to receive and no transfer for a while.
  task automatic drain(int limit = 20000);
    longint start;
    start = cycle;
    while (source_queue_0.size() != 0 || source_queue_1.size() != 0 || expected_size(0) != 0
           || expected_size(1) != 0 || cycle - last_output_cycle[0] < 40 || cycle - last_output_cycle[1] < 40
           || cycle - last_input_cycle[0] < 40 || cycle - last_input_cycle[1] < 40) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no drain: %0d and %0d beats to send, %0d and %0d expected", source_queue_0.size(),
                       source_queue_1.size(), expected_size(0), expected_size(1)));
        return;
      end
    end
  endtask

  // Waits until no beat has moved for a while. The outputs may be stalled and the inputs blocked.
  task automatic settle(int limit = 20000);
    longint start;
    start = cycle;
    while (cycle - start < 60 || cycle - last_input_cycle[0] < 60
           || cycle - last_input_cycle[1] < 60 || cycle - last_output_cycle[0] < 60
           || cycle - last_output_cycle[1] < 60) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("inputs never settle");
        return;
      end
    end
  endtask

  task automatic set_sinks(int mode, int percent = 100);
    sink_mode = '{mode, mode};
    ready_percent = '{percent, percent};
  endtask

  task automatic pace_sinks(int period);
    sink_mode = '{3, 3};
    ready_period = period;
  endtask

  function automatic void print_rate(string name, real rate);
    $display("FIGURE %s %0.4f", name, rate);
  endfunction

  // Latency from the first beat of a packet at an idle input to its first beat at the output.
  int idle_latency = 0;

  task automatic measure_idle_latency();
    int latency [2];
    set_sinks(1);
    drain();
    for (int d = 0; d < directions; d++) begin
      queue_packet(d, 3 + d, 1, 7);
      drain();
      latency[d] = int'(last_sop_out_cycle[d] - last_sop_in_cycle[d]);
      $display("idle latency %s: %0d cycles", d ? "lnrx to dmar" : "dmaw to lntx", latency[d]);
    end
    idle_latency = latency[0] > latency[1] ? latency[0] : latency[1];
    $display("FIGURE idle_latency_cycles %0d", idle_latency);
  endtask

  // Sustained traffic with rates measured over a window after warm-up.
  real   rate [4];
  string rate_names [4] = '{"dmaw", "lnrx", "dmar", "lntx"};

  task automatic measure_rates(string prefix, int warm_up, int window, output real minimum);
    longint in_start [2];
    longint out_start [2];
    wait_cycles(warm_up);
    for (int i = 0; i < 2; i++) begin
      in_start[i] = accepted_beats[i];
      out_start[i] = sent_beats[i];
    end
    wait_cycles(window);
    rate[0] = real'(accepted_beats[0] - in_start[0]) / window;
    rate[1] = real'(accepted_beats[1] - in_start[1]) / window;
    rate[2] = real'(sent_beats[1] - out_start[1]) / window;
    rate[3] = real'(sent_beats[0] - out_start[0]) / window;
    minimum = 1.0;
    for (int i = 0; i < 4; i++) begin
      $display("%s rate %s %0.4f beats per cycle", prefix, rate_names[i], rate[i]);
      if (rate[i] < minimum) minimum = rate[i];
    end
  endtask

  // Fixed lengths on one input, enough beats to keep it valid for the given number of cycles.
  function automatic void queue_fixed(int p, int beats, int cycles);
    for (int total = 0; total < cycles; total += beats) queue_packet(p, 6 + 16 * p, beats, int'($urandom_range(31)));
  endfunction

  // Keeps the beats up to the end of the packet at the head of a source and drops the rest.
  function automatic void cut_queue(ref beat_t queue[$]);
    int keep;
    keep = 0;
    while (keep < queue.size() && !queue[keep].eop) keep++;
    while (queue.size() > keep + 1) void'(queue.pop_back());
  endfunction

  task automatic cut_and_drain();
    cut_queue(source_queue_0);
    cut_queue(source_queue_1);
    set_sinks(1);
    drain();
  endtask

  task automatic read_free_counts(output int total, output string counts);
    logic [31:0] value;
    bit          error;
    total = 0;
    counts = "";
    for (int b = 0; b < banks; b++) begin
      ahb_read(FREE_COUNT_BASE + 12'(4 * b), value, error);
      if (error) fail($sformatf("ERROR reading FREE_COUNT bank %0d", b));
      total += int'(value);
      counts = {counts, $sformatf(" %0d", value)};
    end
  endtask

  // READY WATCH
  bit     ready_watch [2] = '{1'b0, 1'b0};
  longint ready_low [2] = '{0, 0};

  always @(posedge clk) begin
    for (int p = 0; p < directions; p++) if (ready_watch[p] && in_valid[p] && !in_ready[p]) ready_low[p]++;
  end

  // One input streams long packets alone while its output is stalled. The reader stops once its return FIFOs are
  // full, so every write queue drains as fast as it fills, and with buffers and descriptors to spare ready has no
  // reason to fall. A wrong write credit loses cycles here only from some states of its counter, so the packets come
  // as two streams 40 cycles apart, which start the counter from different states.
  task automatic check_lone_input(int p);
    string port;
    port = p == 0 ? "dmaw" : "lnrx";
    set_sinks(0);
    ready_low[p] = 0;
    ready_watch[p] = 1'b1;
    for (int i = 0; i < 8; i++) begin
      int first;
      first = source_size(p);
      queue_packet(p, int'($urandom_range(31)), MAX_BEATS, int'($urandom_range(31)));
      if (i == 4 && p == 0) source_queue_0[first].gap = 40;
      if (i == 4 && p == 1) source_queue_1[first].gap = 40;
    end
    while (source_size(p) != 0) @(posedge clk);
    ready_watch[p] = 1'b0;
    $display("%s alone: ready low in %0d cycles", port, ready_low[p]);
    if (ready_low[p] != 0) fail($sformatf("%s ready low in %0d cycles with buffers, descriptors and queues to spare",
                                          port, ready_low[p]));
    set_sinks(1);
    drain();
  endtask

  // TESTS
  task automatic test_workload();
    real minimum;
    watchdog_cycles = 40000;
    start_up();
    measure_idle_latency();
    set_sinks(1);
    for (int p = 0; p < directions; p++) begin
      int beats;
      beats = 0;
      while (beats < 8000) begin
        int length;
        length = random_length(0);
        queue_packet(p, int'($urandom_range(31)), length, int'($urandom_range(31)));
        beats += length;
      end
    end
    fork
      measure_rates("workload", 500, 5000, minimum);
      repeat (12) begin
        logic [31:0] value;
        bit          error;
        wait_cycles(300);
        ahb_read(register_addr(ADMITTED_BASE, $urandom_range(1), $urandom_range(31)), value, error);
        if (error) fail("ERROR on a counter read under traffic");
      end
    join
    print_rate("port_rate_min", minimum);
    if (minimum < 0.9) fail($sformatf("port rate %0.4f below 0.9 beats per cycle", minimum));
    drain();
    check_registers();

    // each input alone, with its output stalled
    for (int p = 0; p < directions; p++) check_lone_input(p);
    check_registers();
  endtask

  task automatic test_stalls();
    watchdog_cycles = 60000;
    start_up();
    gap_percent = 20;
    gap_max = 6;
    scramble = 1'b1;
    set_sinks(2, 70);

    // random stalls with odd packets
    for (int p = 0; p < directions; p++) begin
      for (int i = 0; i < 60; i++) begin
        if ($urandom_range(9) == 0) queue_stray(p, $urandom_range(3, 1));
        queue_random_packet(p, 2);
      end
      queue_packet(p, 9, 131, 5);
      queue_packet(p, 10, 3, 0);
      queue_packet(p, 11, 129, 0, 1'b0);
      queue_packet(p, 12, 1, 17);
    end
    fork
      begin
        wait_cycles(1500);
        sink_mode[0] = 0;
        wait_cycles(700);
        sink_mode[0] = 2;
        sink_mode[1] = 0;
        wait_cycles(500);
        sink_mode[1] = 2;
      end
      begin
        repeat (8) begin
          logic [31:0] value;
          bit          error;
          wait_cycles(250);
          ahb_read(register_addr(USAGE_BASE, $urandom_range(1), $urandom_range(31)), value, error);
          if (error || value[10:0] > 1024 || value[23:16] > 128) fail($sformatf("USAGE under traffic: %h", value));
        end
      end
    join
    drain();
    check_registers(1'b0);

    // long stall of both outputs until the buffer pool runs out
    set_sinks(0);
    gap_percent = 0;
    for (int p = 0; p < directions; p++) for (int i = 0; i < 12; i++) queue_packet(p, $urandom_range(31), 128, 0);
    wait_cycles(1600);
    settle();
    check_registers(1'b0);
    gap_percent = 20;
    set_sinks(2, 60);
    for (int p = 0; p < directions; p++) for (int i = 0; i < 20; i++) queue_random_packet(p, 0);
    drain();
    check_registers();
  endtask

  // Admission with the outputs stalled, so that the buffers in use follow the counting rule exactly.
  task automatic test_quota();
    int plan [2][8];
    watchdog_cycles = 100000;
    start_up();
    scramble = 1'b1;
    plan[0] = '{0, 1, 3, 1024, 5, 64, 2047, 2};
    plan[1] = '{2, 0, 1, 7, 1024, 33, 1, 1536};
    for (int round = 0; round < 3; round++) begin
      set_sinks(0);
      for (int d = 0; d < directions; d++) for (int k = 0; k < 8; k++) write_quota(d, 4 * k + round, plan[d][k]);

      // boundary packets on ring 2 plus a random mix on the planned rings
      for (int d = 0; d < directions; d++) begin
        for (int i = 0; i < 4; i++) queue_packet(d, 4 * 2 + round, 1, 3);
        queue_packet(d, 4 * 2 + round, 6, 0);
        queue_packet(d, 4 * 2 + round, 1, 1);
        for (int i = 0; i < 28; i++) begin
          int k;
          k = $urandom_range(7);
          if ($urandom_range(5) == 0) queue_stray(d, 2);
          queue_packet(d, 4 * k + round, $urandom_range(i < 4 ? 128 : 12, 1), $urandom_range(31));
        end
        if (round == 1) queue_packet(d, 4 * 5 + round, 140, 9);
      end
      settle();
      check_registers(1'b0);

      // drain, then more packets that see the freed buffers
      set_sinks(2, 50);
      drain();
      wait_cycles(40);
      set_sinks(0);
      for (int d = 0; d < directions; d++) for (int i = 0; i < 6; i++) queue_packet(d, 4 * $urandom_range(7) + round,
                                                                           $urandom_range(8, 1), 0);
      settle();
      check_registers(1'b0);
      set_sinks(1);
      drain();
    end

    // Deep queues on single rings with the outputs stalled. Each round one ring of each direction gets 64 to 68
    // packets and another 34 to 38, so over the 32 rounds every ring passes 32 and 64 packets queued. A third ring
    // leads with ten packets of 4 beats, so that the packets which the read engine takes while its output is
    // stalled come from it. The direction then holds at most 116 descriptors, within the queue's 128. The deep
    // ring's quota is exactly its packets' buffers, so one more packet behind them is dropped.
    for (int round = 0; round < rings; round++) begin
      logic [1:0][31:0] selected;
      int               buffers;
      selected = '0;
      buffers = round % 4 + 1;
      set_sinks(0);
      for (int d = 0; d < directions; d++) begin
        int deep;
        int shallow;
        int lead;
        int deep_packets;
        int shallow_packets;
        deep = (round + 8 * d) % 32;
        shallow = (deep + 16) % 32;
        lead = (deep + 8) % 32;
        selected[d][deep] = 1'b1;
        selected[d][shallow] = 1'b1;
        selected[d][lead] = 1'b1;
        deep_packets = $urandom_range(68, 64);
        shallow_packets = $urandom_range(38, 34);
        write_quota(d, deep, deep_packets * buffers);
        write_quota(d, shallow, 1024);
        write_quota(d, lead, 1024);
        for (int i = 0; i < 10; i++) queue_packet(d, lead, 4, $urandom_range(31));
        for (int i = 0; i < shallow_packets; i++) queue_packet(d, shallow, $urandom_range(2, 1), $urandom_range(31));
        for (int i = 0; i < deep_packets; i++) queue_packet(d, deep, $urandom_range(2 * buffers, 2 * buffers - 1),
                                                            $urandom_range(31));
        queue_packet(d, deep, 1, 0);
      end
      settle();
      check_registers(1'b0, selected);
      set_sinks(1);
      drain();
    end
    check_registers();
  endtask

  // Short packets with open outputs, so that reads come right behind their writes.
  task automatic test_raw();
    watchdog_cycles = 30000;
    start_up();
    measure_idle_latency();
    set_sinks(1);
    for (int p = 0; p < directions; p++) for (int i = 0; i < 900; i++) queue_random_packet(p, 1);
    fork
      begin
        wait_cycles(1200);
        set_sinks(2, 90);
        wait_cycles(600);
        set_sinks(1);
      end
    join
    drain();
    for (int p = 0; p < directions; p++) for (int i = 0; i < 300; i++) queue_packet(p, i % 32, i % 2 + 1, i % 32);
    drain();
    check_registers(1'b0);

    // Dropped packets between admitted ones change the order in which a writer takes its buffers, so a long packet
    // can start with two buffers of one bank. Its link reads then reach that bank back to back and wait behind the
    // other reader's. A lead-in of 0 to 3 short packets moves the pattern across the banks.
    write_quota(0, DROP_RING, 0);
    write_quota(1, DROP_RING, 0);
    for (int offset = 0; offset < 4; offset++) begin
      for (int i = 0; i < offset; i++) queue_packet(0, 5, 1, 0);
      for (int i = 0; i < 60; i++) begin
        queue_packet(0, i % 31, 1, i % 32);
        queue_packet(0, DROP_RING, 1, 0);
        queue_packet(0, (i + 7) % 31, 17, i % 32);
        queue_packet(0, DROP_RING, 1, 0);
        queue_packet(0, DROP_RING, 1, 0);
      end
      for (int i = 0; i < 100; i++) begin
        queue_packet(1, DROP_RING, 1, 0);
        queue_packet(1, DROP_RING, 1, 0);
        queue_packet(1, i % 31, 17, i % 32);
      end
      drain();
    end
    check_registers();
  endtask

  task automatic test_short();
    real minimum;
    watchdog_cycles = 30000;
    start_up();
    set_sinks(1);
    for (int i = 0; i < 3000; i++) begin
      queue_packet(0, 7, 1, i % 32);
      queue_packet(1, 19, 1, i % 32);
    end
    measure_rates("short", 300, 2400, minimum);
    print_rate("short_rate_min", minimum);
    if (minimum < 0.9) fail($sformatf("1-beat packet rate %0.4f below 0.9 beats per cycle", minimum));
    drain();
    if (admitted[0][7] != 3000 || admitted[1][19] != 3000) fail("bench: 1-beat packet count");
    check_registers(1'b0);
  endtask

  // Core reset in mid-packet on both directions, with AHB accesses around it.
  task automatic test_reset_core();
    logic [31:0] value;
    bit          error;
    int          id;
    watchdog_cycles = 60000;
    start_up();
    write_quota(0, 3, 2047);
    write_quota(1, 30, 500);
    scramble = 1'b1;
    for (int round = 0; round < directions; round++) begin
      set_sinks(round == 0 ? 2 : 0, 80);
      for (int p = 0; p < directions; p++) for (int i = 0; i < 40; i++) queue_random_packet(p, 2);
      wait_cycles(round == 0 ? 900 : 300);
      while (!(engine_inside[0] && engine_inside[1] && expected_size(0) != 0 && expected_size(1) != 0))
        @(posedge clk);

      // access in flight when rst_n falls
      id = ahb_issue(1'b0, register_addr(ADMITTED_BASE, 0, 3));
      while (ahb_state_of[id] < 2) @(posedge hclk);
      wait_hclk(1);
      assert_core_reset();
      ahb_wait(id);
      if (!ahb_error_of[id]) fail("access in flight when rst_n fell did not end with ERROR");
      wait_cycles(6);

      // access while the core is in reset
      ahb_read(register_addr(QUOTA_BASE, 1, 30), value, error);
      if (!error) fail("access during core reset did not end with ERROR");
      wait_cycles(10);

      // quota write in the first cycle after rst_n rises, repeated until it is taken
      ahb_hold = 1'b1;
      id = ahb_issue(1'b1, register_addr(QUOTA_BASE, 0, 31), 32'h0ab + round);
      @(posedge hclk);
      #(hclk_period / 8.0);
      rst_n = 1'b1;
      core_reset_rise_cycle = cycle + 1;
      ahb_hold = 1'b0;
      ahb_wait(id);
      while (ahb_error_of[id]) begin
        id = ahb_issue(1'b1, register_addr(QUOTA_BASE, 0, 31), 32'h0ab + round);
        ahb_wait(id);
      end
      $display("quota write after rst_n: %0d wait states", ahb_waits_of[id]);
      wait_core_ready();
      ahb_read(register_addr(QUOTA_BASE, 0, 31), value, error);
      if (error || value != 32'h0ab + round) fail($sformatf("quota written at core start reads %h", value));
      ahb_read(register_addr(QUOTA_BASE, 0, 3), value, error);
      if (error || value != 32'd1024) fail($sformatf("quota after core reset reads %h", value));

      // the tails of the cut packets are discarded, then full-rate traffic on every ring
      set_sinks(1);
      for (int p = 0; p < directions; p++) for (int r = 0; r < rings; r++) queue_packet(p, r, random_length(0), 0);
      drain();
      check_registers();
    end
  endtask

  // hresetn alone during a read and during a write, with traffic running.
  task automatic test_reset_ahb();
    logic [31:0] value;
    bit          error;
    int          id;
    watchdog_cycles = 60000;
    start_up();
    for (int r = 0; r < rings; r++) begin
      write_quota(0, r, 1100 + r);
      write_quota(1, r, 1500 + r);
    end
    set_sinks(2, 85);
    gap_percent = 10;
    gap_max = 3;
    for (int p = 0; p < directions; p++) for (int i = 0; i < 90; i++) queue_random_packet(p, 0);
    for (int offset = 0; offset < 8; offset++) begin
      int ring;
      ring = offset * 4 + 1;

      // read cut by hresetn, then a read of another register in the first cycle after it
      id = ahb_issue(1'b0, register_addr(QUOTA_BASE, 0, ring));
      while (ahb_state_of[id] < 2) @(posedge hclk);
      wait_hclk(offset);
      if (ahb_state_of[id] == 2) begin
        assert_ahb_reset();
        wait_hclk(4);
        ahb_hold = 1'b1;
        id = ahb_issue(1'b0, register_addr(QUOTA_BASE, 1, ring));
        release_ahb_reset();
        ahb_hold = 1'b0;
        ahb_wait(id);
        if (ahb_taken_edge[id] != hreset_rise_edge + 1 || ahb_error_of[id] || ahb_rdata_of[id] != 1500 + ring)
          fail($sformatf("read after hresetn: %h error %b", ahb_rdata_of[id], ahb_error_of[id]));
      end

      // write cut by hresetn, then a write in the first cycle after it
      id = ahb_issue(1'b1, register_addr(QUOTA_BASE, 1, ring + 1), 32'h5a5);
      while (ahb_state_of[id] < 2) @(posedge hclk);
      wait_hclk(offset);
      assert_ahb_reset();
      wait_hclk(4);
      ahb_hold = 1'b1;
      id = ahb_issue(1'b1, register_addr(QUOTA_BASE, 1, ring + 1), 32'h400 + ring);
      release_ahb_reset();
      ahb_hold = 1'b0;
      ahb_wait(id);
      if (ahb_error_of[id] || ahb_taken_edge[id] != hreset_rise_edge + 1) fail("write after hresetn not served");
      wait_hclk(20);
      ahb_read(register_addr(QUOTA_BASE, 1, ring + 1), value, error);
      if (error || value != 32'h400 + ring) fail($sformatf("quota after hresetn reads %h", value));
    end
    drain();
    check_registers();
  endtask

  // Both resets at their minimum length, alone and together, landing in every cycle of an AHB access.
  task automatic test_reset_min();
    real         shortest;
    logic [31:0] value;
    bit          error;
    int          id;
    int          kind;
    watchdog_cycles = 120000;
    shortest = 8 * clk_period > 4 * hclk_period ? 8 * clk_period : 4 * hclk_period;
    start_up();
    scramble = 1'b1;
    for (int step = 0; step < 30; step++) begin
      kind = step % 3;
      set_sinks(2, 75);
      for (int p = 0; p < directions; p++) for (int i = 0; i < 4; i++) queue_random_packet(p, 2);
      wait_cycles($urandom_range(200, 20));

      id = ahb_issue(step % 2, register_addr(QUOTA_BASE, step % 2, step % 32), 32'h300 + step);
      while (ahb_state_of[id] < 2) @(posedge hclk);
      repeat (step / 3) @(posedge clk);
      #($urandom_range(900) / 1000.0);
      if (kind != 1) rst_n = 1'b0;
      if (kind != 0) hresetn = 1'b0;
      #(shortest);
      if (kind != 1) begin
        rst_n = 1'b1;
        core_reset_rise_cycle = cycle + 1;
      end
      if (kind != 0) begin
        ahb_hold = 1'b1;
        @(posedge hclk);
        #(hclk_period / 8.0);
        hresetn = 1'b1;
      end
      if (ahb_state_of[id] < 3) begin
        if (ahb_state_of[id] != 4) ahb_wait(id);
        ahb_state_of[id] = 4;
      end

      // first access after the reset
      id = ahb_issue(1'b0, register_addr(QUOTA_BASE, 0, 0));
      ahb_hold = 1'b0;
      ahb_wait(id);
      while (ahb_error_of[id] && kind != 1) begin
        id = ahb_issue(1'b0, register_addr(QUOTA_BASE, 0, 0));
        ahb_wait(id);
      end
      if (ahb_error_of[id]) fail("ERROR after AHB reset alone");
      if (kind != 1) wait_core_ready();
      set_sinks(1);
      drain();
      if (step % 10 == 9) check_registers(1'b0);
    end
    for (int p = 0; p < directions; p++) for (int i = 0; i < 30; i++) queue_random_packet(p, 0);
    drain();
    check_registers();
  endtask

  // Register map, responses around core reset, and quota writes followed at once by packets.
  task automatic test_ahb();
    logic [31:0] value;
    bit          error;
    int          ids [$];
    logic [11:0] addr;
    watchdog_cycles = 80000;
    start_up();

    // reset values and unmapped reads
    check_registers();
    for (int i = 0; i < 16; i++) begin
      addr = i < 8 ? 12'h414 + 12'(4 * i) : 12'($urandom_range(12'hfff, 12'h420));
      ahb_write(addr, $urandom, error);
      if (error) fail($sformatf("ERROR writing unmapped %h", addr));
      ahb_read(addr, value, error);
      if (error || value != 0) fail($sformatf("unmapped %h reads %h", addr, value));
    end

    // quota read and write, read-only registers ignore writes
    for (int d = 0; d < directions; d++) for (int r = 0; r < rings; r++) begin
      value = $urandom;
      ahb_write(register_addr(QUOTA_BASE, d, r), value, error);
      quota[d][r] = value[10:0];
    end
    for (int i = 0; i < 24; i++) begin
      addr = 12'h100 + 12'(4 * $urandom_range(191));
      ahb_write(addr, $urandom, error);
      if (error) fail($sformatf("ERROR writing read-only %h", addr));
    end
    for (int b = 0; b < 5; b++) ahb_write(FREE_COUNT_BASE + 12'(4 * b), $urandom, error);
    check_registers();

    // pipelined accesses
    for (int i = 0; i < 20; i++) ids.push_back(ahb_issue(1'b1, register_addr(QUOTA_BASE, i % 2, i), 32'h100 + i));
    for (int i = 0; i < 20; i++) ids.push_back(ahb_issue(1'b0, register_addr(QUOTA_BASE, i % 2, i)));
    foreach (ids[i]) ahb_wait(ids[i]);
    for (int i = 0; i < 20; i++) begin
      if (ahb_error_of[ids[20 + i]] || ahb_rdata_of[ids[20 + i]] != 32'h100 + i)
        fail($sformatf("pipelined read %0d: %h", i, ahb_rdata_of[ids[20 + i]]));
    end
    ids.delete();

    // quota write then packets on another ring and on the written ring, back to back
    for (int d = 0; d < directions; d++) for (int r = 0; r < rings; r++) write_quota(d, r, 1024);
    set_sinks(1);
    for (int trial = 0; trial < 8; trial++) begin
      int d;
      int ring_a;
      int ring_b;
      int value_a;
      d = trial % 2;
      ring_a = 8 + trial;
      ring_b = 20 + trial;
      value_a = trial < 4 ? 0 : 1;
      write_quota(d, ring_a, value_a);
      queue_packet(d, ring_b, 1, 4);
      queue_packet(d, ring_a, 1, 5);
      queue_packet(d, ring_a, 2, 6);
      queue_packet(d, ring_b, 1, 7);
      drain();
      ahb_read(register_addr(QUOTA_BASE, d, ring_a), value, error);
      if (value != value_a) fail($sformatf("quota written before packets reads %h", value));
    end
    check_registers(1'b0);

    // counters read under traffic are snapshots between the start and the end of the access
    for (int p = 0; p < directions; p++) for (int i = 0; i < 200; i++) queue_packet(p, i % 4, random_length(1), 0);
    for (int i = 0; i < 40; i++) begin
      int     d;
      int     r;
      int     id;
      logic [11:0] base;
      int     high;
      int     low;
      d = $urandom_range(1);
      r = $urandom_range(3);
      base = i % 2 ? ADMITTED_BASE : DROPPED_BASE;
      id = ahb_issue(1'b0, register_addr(base, d, r));
      ahb_wait(id);
      high = base == ADMITTED_BASE ? admitted[d][r] : dropped[d][r];
      low = high - recent_counts(d, r, base == ADMITTED_BASE, ahb_start_cycle[id] - 64);
      if (ahb_error_of[id] || int'(ahb_rdata_of[id]) < low || int'(ahb_rdata_of[id]) > high)
        fail($sformatf("counter %h read %0d under traffic, expected %0d to %0d", register_addr(base, d, r),
                       ahb_rdata_of[id], low, high));
    end
    drain();

    // core reset: access in flight, access during reset, access while initializing
    for (int k = 0; k < 3; k++) begin
      int id;
      id = ahb_issue(k == 1, register_addr(QUOTA_BASE, 1, k), 32'h7);
      while (ahb_state_of[id] < 2) @(posedge hclk);
      wait_hclk(k);
      assert_core_reset();
      ahb_wait(id);
      if (!ahb_error_of[id]) fail("access in flight when rst_n fell did not end with ERROR");
      wait_cycles(10);
      ahb_read(register_addr(ADMITTED_BASE, 0, 0), value, error);
      if (!error) fail("access during core reset did not end with ERROR");
      ahb_write(register_addr(QUOTA_BASE, 0, 0), 32'h3, error);
      if (!error) fail("write during core reset did not end with ERROR");
      release_core_reset();
      ahb_write(register_addr(QUOTA_BASE, 0, 5), 32'h11, error);
      if (error) begin
        ahb_write(register_addr(QUOTA_BASE, 0, 5), 32'h11, error);
        if (error) fail("ERROR on a write while the core initializes");
      end
      wait_core_ready();
      check_registers(1'b0);
    end
  endtask

  // Short packets written, read, freed and written again for a long time, with output bursts.
  task automatic test_freehold();
    watchdog_cycles = 60000;
    start_up();
    for (int p = 0; p < directions; p++) for (int i = 0; i < 4500; i++) queue_packet(p, i % 32, $urandom_range(2, 1),
                                                                            $urandom_range(31));
    fork
      begin
        while (source_queue_0.size() > 400 || source_queue_1.size() > 400) begin
          set_sinks(0);
          wait_cycles($urandom_range(40, 8));
          set_sinks(1);
          wait_cycles($urandom_range(120, 30));
        end
      end
    join
    set_sinks(1);
    drain();
    check_registers();
  endtask

  // Both outputs stalled until the buffer pool runs out, then released slowly with short packets behind. Buffers
  // freed near exhaustion go straight back to the waiting writers, so a long packet can take two buffers of one bank
  // in a row and its link reads queue up behind the other reader's.
  task automatic test_exhaust();
    watchdog_cycles = 60000;
    start_up();

    // fill the pool with packets on every ring
    set_sinks(0);
    for (int p = 0; p < directions; p++) for (int i = 0; i < 100; i++) queue_packet(p, (i + 22 - 5 * p) % 32, 16, 0);
    settle();
    if (in_ready != 2'b00) fail($sformatf("input ready %b with the buffer pool exhausted", in_ready));
    check_registers();

    // slow release, then full rate
    for (int p = 0; p < directions; p++) for (int i = 0; i < 1500; i++) queue_packet(p, i % 32, 1, 1);
    set_sinks(2, 10);
    wait_cycles(3000);
    set_sinks(1);
    drain();
    check_registers();

    // Packets queued on every ring, one to three each, read back while the read engines take a few at a time.
    set_sinks(0);
    for (int p = 0; p < directions; p++) for (int i = 0; i < 4; i++) queue_packet(p, 31 - i, 2, 0);
    settle();
    for (int k = 0; k < 3; k++) for (int r = 0; r < rings; r++) for (int p = 0; p < directions; p++)
      if (k <= (r + p) % 3) queue_packet(p, r, 1, 0);
    settle();
    check_registers();
    for (int step = 0; step < 2; step++) begin
      set_sinks(1);
      wait_cycles(5 + 7 * step);
      set_sinks(0);
      settle();
      check_registers();
    end
    set_sinks(1);
    drain();
    check_registers();
  endtask

  // Port traffic of the protocol models' counterexamples.
  int queued_packets [2] = '{0, 0};

  function automatic void queue_counted(int p, int ring, int beats, int last_bytes);
    queue_packet(p, ring, beats, last_bytes);
    queued_packets[p]++;
  endfunction

  task automatic wait_packet_out(int d, int count);
    longint start;
    start = cycle;
    while (packets_out[d] < count) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        fail($sformatf("packet %0d never leaves %s", count, d ? "dmar" : "lntx"));
        return;
      end
    end
  endtask

  task automatic test_models();
    watchdog_cycles = 60000;
    start_up();
    set_sinks(1);

    // lost free without free credits
    for (int i = 0; i < 1200; i++) for (int p = 0; p < directions; p++) queue_counted(p, i % 32, 1, i % 32);
    wait_cycles(600);
    for (int i = 0; i < 300; i++) for (int p = 0; p < directions; p++) queue_counted(p, (i + 5) % 32, 1, 3);
    drain();
    check_registers();

    // stale write after reuse, a one-beat packet written just after another has left the other direction
    for (int round = 0; round < 2; round++) begin
      int a_port;
      a_port = round == 0 ? 1 : 0;
      for (int trial = 0; trial < 24; trial++) begin
        for (int p = 0; p < directions; p++) for (int i = 0; i < 3; i++) queue_counted(p, 3, $urandom_range(4, 1), 0);
        queue_counted(a_port, 9, 1, 5);
        wait_packet_out(a_port, queued_packets[a_port]);
        wait_cycles(trial % 4);
        queue_counted(1 - a_port, 10, 1, 6);
      end
      drain();
    end
    check_registers();

    // free before the link read, long packets with output bursts against one-beat packets at full rate
    for (int round = 0; round < 2; round++) begin
      int long_port;
      long_port = round;
      for (int i = 0; i < 120; i++) begin
        queue_counted(long_port, i % 32, $urandom_range(16, 9), $urandom_range(31));
        for (int k = 0; k < 12; k++) queue_counted(1 - long_port, (i + k) % 32, 1, k);
      end
      while (source_size(long_port) > 200) begin
        sink_mode[long_port] = 0;
        wait_cycles($urandom_range(24, 4));
        sink_mode[long_port] = 1;
        wait_cycles($urandom_range(40, 8));
      end
      sink_mode[long_port] = 1;
      drain();
    end
    check_registers();
  endtask

  // hresetn falls a third of a cycle after the edge that starts the address phase of a quota access, so the slave
  // sees the access only at edges with hresetn low. The AHB checks cover every edge of the reset, the power-up one
  // included. The access does nothing, and the one in the first cycle after hresetn rises is served.
  task automatic test_ahb_in_reset();
    logic [31:0] value;
    bit          error;
    int          id;
    watchdog_cycles = 30000;
    start_up();
    for (int r = 0; r < 8; r++) write_quota(1, r, 32'h100 + r);
    for (int trial = 0; trial < 16; trial++) begin
      int          ring;
      logic [11:0] addr;
      bit          write_after;
      ring = trial % 8;
      addr = register_addr(QUOTA_BASE, 1, ring);
      write_after = trial % 4 >= 2;

      // access in the address phase as hresetn falls
      ahb_hold = 1'b1;
      while (ahb_address_id >= 0 || ahb_data_id >= 0) @(posedge hclk);
      @(posedge hclk);
      ahb_manual = 1'b1;
      #0.05;
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= addr;
      ahb_hwrite <= trial % 2;
      #(hclk_period / 3.0 - 0.05);
      hresetn = 1'b0;
      @(posedge hclk);
      #0.05;
      ahb_htrans <= 2'b00;
      ahb_hwdata <= 32'h2a0 + 32'(trial);
      wait_hclk(4 + trial % 4);
      ahb_manual = 1'b0;

      // access in the first cycle after hresetn rises
      if (write_after) id = ahb_issue(1'b1, register_addr(QUOTA_BASE, 0, ring), 32'h200 + 32'(trial));
      else id = ahb_issue(1'b0, register_addr(QUOTA_BASE, 1, (ring + 1) % 8));
      release_ahb_reset();
      ahb_hold = 1'b0;
      ahb_wait(id);
      if (ahb_taken_edge[id] != hreset_rise_edge + 1 || ahb_error_of[id]
          || (!write_after && ahb_rdata_of[id] != 32'h100 + 32'((ring + 1) % 8)))
        fail($sformatf("%s in the first cycle after hresetn: taken %0d edges after, error %b, data %h",
                       write_after ? "write" : "read", ahb_taken_edge[id] - hreset_rise_edge, ahb_error_of[id],
                       ahb_rdata_of[id]));
      ahb_read(addr, value, error);
      if (error || value != 32'h100 + 32'(ring))
        fail($sformatf("%s of RX_QUOTA[%0d] in AHB reset: quota reads %h", trial % 2 ? "write" : "read", ring,
                       value));
    end
    check_registers(1'b0);
  endtask

  // With one output stalled its input fills all but eight buffers of the pool, then the other input offers a packet
  // that needs those eight. A writer waits only while no free buffer is left for it, so the packet goes through.
  task automatic test_starve();
    int     total;
    string  counts;
    longint start;
    longint beats;
    int     held;
    watchdog_cycles = 90000;
    start_up();
    for (int p = 0; p < directions; p++) begin
      int q;
      int count;
      string name;
      q = 1 - p;
      name = q == 0 ? "dmaw" : "lnrx";
      sink_mode[p] = 0;
      sink_mode[q] = 1;
      for (int i = 0; i < 16; i++) queue_packet(p, i, i < 15 ? MAX_BEATS : 112, 0);
      start = cycle;
      while (source_size(p) != 0 && cycle - start < 5000) @(posedge clk);
      if (source_size(p) != 0) fail($sformatf("%0d of 2032 beats left on %s", source_size(p), p ? "lnrx" : "dmaw"));
      wait_cycles(300);

      count = packets_out[q];
      beats = accepted_beats[q];
      queue_packet(q, 20, 16, 0);
      start = cycle;
      while (packets_out[q] == count && cycle - start < 5000) @(posedge clk);
      if (packets_out[q] == count) begin
        read_free_counts(total, counts);
        fail($sformatf("%s packet of 16 beats not out after 5000 cycles, %0d beats taken, FREE_COUNT%s", name,
                       accepted_beats[q] - beats, counts));
      end else begin
        $display("%s packet out %0d cycles after it was offered", name, cycle - start);
      end
      check_registers(1'b0);
      set_sinks(1);
      drain();
    end

    // Each input alone with its output stalled takes the whole pool, and buffers freed ahead of the port as well.
    for (int p = 0; p < directions; p++) begin
      sink_mode[p] = 0;
      sink_mode[1 - p] = 1;
      for (int i = 0; i < 20; i++) queue_packet(p, i, MAX_BEATS, 0);
      settle();
      read_free_counts(total, counts);
      held = 0;
      for (int r = 0; r < rings; r++) held += in_use[p][r];
      $display("%s alone: %0d buffers taken, FREE_COUNT%s", p ? "lnrx" : "dmaw", held, counts);
      if (total != 0 || held < 1024)
        fail($sformatf("%s alone waits with %0d buffers taken, FREE_COUNT%s", p ? "lnrx" : "dmaw", held, counts));
      check_registers(1'b0);
      set_sinks(1);
      drain();
    end
    check_registers(1'b0);
  endtask

  // The pool fills while lntx is stalled, then every output is ready again and each port must return to full rate.
  task automatic test_rx_share();
    real minimum;
    watchdog_cycles = 60000;
    start_up();
    set_sinks(1);
    queue_fixed(0, 40, 26600);
    queue_fixed(1, 60, 26600);
    fork
      measure_rates("rx_share", 6500, 20000, minimum);
      begin
        wait_cycles(1500);
        sink_mode[0] = 0;
        wait_cycles(3000);
        sink_mode[0] = 1;
      end
    join
    print_rate("rx_share_rate_min", minimum);
    if (minimum < 0.9) fail($sformatf("port rate %0.4f below 0.9 beats per cycle after the lntx stall", minimum));
    cut_and_drain();
    check_registers(1'b0);
  endtask

  // Outputs ready one cycle in a period, inputs always valid. Writers that wait are served in turn, so each
  // direction gets at least half of the buffers handed out once the pool is full. One output always runs at its
  // rate, so a port moves at least half of it times its packets' beats per buffer over the other direction's.
  // The bound keeps the tenth that the rate rule allows.
  function automatic real beats_per_buffer(int beats);
    return real'(beats) / ((beats + 1) / 2);
  endfunction

  task automatic test_half_rate();
    int  plan [3][4];  // TX beats, RX beats, ready period, cycles from the first TX beat to the first RX beat
    real minimum;
    real lowest;
    real share [2];
    watchdog_cycles = 120000;
    start_up();
    plan = '{'{128, 100, 2, 3}, '{23, 3, 3, 0}, '{23, 3, 4, 0}};
    lowest = 1.0;
    for (int k = 0; k < 3; k++) begin
      string name;
      name = $sformatf("half_rate %0d/%0d 1 in %0d", plan[k][0], plan[k][1], plan[k][2]);
      pace_sinks(plan[k][2]);
      queue_fixed(0, plan[k][0], 23100);
      wait_cycles(plan[k][3]);
      queue_fixed(1, plan[k][1], 23100);
      measure_rates(name, 3000, 20000, minimum);
      for (int d = 0; d < directions; d++)
        share[d] = 0.9 / plan[k][2] * beats_per_buffer(plan[k][d]) / (2.0 * beats_per_buffer(plan[k][1 - d]));
      for (int i = 0; i < 4; i++) begin
        int d;
        d = i == 0 || i == 3 ? 0 : 1;
        if (rate[i] < share[d])
          fail($sformatf("%s: %s moves %0.4f beats per cycle, below %0.4f", name, rate_names[i], rate[i], share[d]));
        if (rate[i] / share[d] < lowest) lowest = rate[i] / share[d];
      end
      cut_and_drain();
    end
    print_rate("half_rate_over_bound_min", lowest);
    check_registers(1'b0);
  endtask

  // Full rate with 1-beat packets on one input against 15 to 21 beats on the other.
  task automatic test_one_beat();
    int  plan [8][2];  // dmaw beats, lnrx beats
    real minimum;
    real lowest;
    watchdog_cycles = 220000;
    start_up();
    set_sinks(1);
    plan = '{'{1, 15}, '{1, 16}, '{1, 17}, '{1, 18}, '{1, 19}, '{1, 20}, '{1, 21}, '{15, 1}};
    lowest = 1.0;
    for (int k = 0; k < 8; k++) begin
      string name;
      name = $sformatf("one_beat %0d/%0d", plan[k][0], plan[k][1]);
      queue_fixed(0, plan[k][0], 23100);
      queue_fixed(1, plan[k][1], 23100);
      measure_rates(name, 3000, 20000, minimum);
      if (minimum < 0.9) fail($sformatf("%s: port rate %0.4f below 0.9 beats per cycle", name, minimum));
      if (minimum < lowest) lowest = minimum;
      cut_and_drain();
    end
    print_rate("one_beat_rate_min", lowest);
    check_registers(1'b0);
  endtask

  // With both outputs stalled one input fills the pool to a few buffers and stops, then the other offers 1-beat
  // packets, each of which needs a new buffer at its only beat, until it has to wait. A writer waits only while no
  // free buffer is left for it, so every FREE_COUNT must read 0 while an input waits, the indices held for the idle
  // writer included. The second input starts after the first has settled, 40 beats before its end, or with it and
  // spread out, and then the first is left waiting. Gaps stay below the 60 quiet cycles of settling, so that an input
  // in a gap is not taken for one that waits.
  task automatic test_last_free();
    int    left [3] = '{6, 37, 68};  // buffers the filling input leaves
    int    total;
    string counts;
    watchdog_cycles = 90000;
    start_up();
    for (int p = 0; p < directions; p++) begin
      for (int k = 0; k < 3; k++) begin
        int    w;
        int    beats;
        string name;
        string waiting;
        w = 1 - p;
        name = $sformatf("%s %0d buffers left, %s", p ? "lnrx" : "dmaw", left[k],
                         k == 0 ? "after" : (k == 1 ? "overlapped" : "together"));
        set_sinks(0);
        beats = 2 * (1024 - left[k]);
        for (int i = 0; beats > 0; i++) begin
          queue_packet(p, i % 32, beats < MAX_BEATS ? beats : MAX_BEATS, $urandom_range(31));
          beats -= MAX_BEATS;
        end
        if (k == 0) settle();
        if (k == 1) while (source_size(p) > 40) @(posedge clk);
        if (k == 2) begin
          gap_percent = 100;
          gap_max = 40;
        end
        for (int i = 0; i < left[k] + 30; i++) begin
          if (i == left[k]) gap_percent = 0;
          queue_packet(w, (i + 7) % 32, 1, $urandom_range(31));
        end
        gap_percent = 0;
        settle();

        read_free_counts(total, counts);
        waiting = "";
        for (int d = 0; d < directions; d++) if (source_size(d) != 0)
          waiting = {waiting, $sformatf(" %s with %0d beats", d ? "lnrx" : "dmaw", source_size(d))};
        $display("last_free %s: waiting%s, FREE_COUNT%s", name, waiting, counts);
        if (waiting == "") fail($sformatf("%s: no input waits, the pool never ran out", name));
        else if (total != 0) fail($sformatf("%s: input waits,%s, FREE_COUNT%s", name, waiting, counts));
        set_sinks(1);
        drain();
        check_registers(1'b0);
      end
    end
  endtask

  // FREE_COUNT[b] counts every buffer of a bank that holds no packet, the indices that the bank is handing to the top
  // and those that the top holds for a writer included, so it reads 256 at any moment once the core is initialized.
  // After a core reset of the minimum length, with no packet sent, the banks hand their first indices to the top as
  // the core becomes ready, and reads that wait through the initialization are served in those cycles. Each reset
  // places four reads, one a bank, one clk cycle later than the reset before, so that the reads are served over the
  // first cycles of the core's ready and some cycles after.
  task automatic test_free_after_reset();
    real         shortest;
    int          ids [4];
    int          bank;
    logic [31:0] value;
    watchdog_cycles = 40000;
    shortest = 8 * clk_period > 4 * hclk_period ? 8 * clk_period : 4 * hclk_period;
    start_up();
    for (int offset = 0; offset < 48; offset++) begin
      wait_cycles(20);
      assert_core_reset();
      #(shortest);
      rst_n = 1'b1;
      core_reset_rise_cycle = cycle + 1;
      ahb_hold = 1'b1;
      for (int i = 0; i < banks; i++) begin
        bank = (offset + i) % banks;
        ids[i] = ahb_issue(1'b0, FREE_COUNT_BASE + 12'(4 * bank));
      end
      wait_cycles(40 + offset);
      ahb_hold = 1'b0;
      for (int i = 0; i < banks; i++) begin
        bank = (offset + i) % banks;
        ahb_wait(ids[i]);
        value = ahb_rdata_of[ids[i]];
        if (ahb_error_of[ids[i]] || value != 32'd256)
          fail($sformatf("FREE_COUNT bank %0d read %0d clk cycles after rst_n rose: error %b, %0d, %0d wait states",
                         bank, 40 + offset, ahb_error_of[ids[i]], value, ahb_waits_of[ids[i]]));
      end
      if (!(in_ready[0] === 1'b1 && in_ready[1] === 1'b1))
        fail($sformatf("input readies low %0d cycles after rst_n rose", cycle - core_reset_rise_cycle));
    end
    check_registers();
  endtask

  // A later test of a list starts from both resets, with the sources, the AHB queue and the bench settings cleared.
  task automatic restart();
    assert_core_reset();
    hresetn = 1'b0;
    wait_hclk(2);
    source_queue_0.delete();
    source_queue_1.delete();
    in_valid <= '0;
    source_gap_loaded = '{1'b0, 1'b0};
    ahb_queue.delete();
    ahb_hold = 1'b0;
    ahb_manual = 1'b0;
    gap_percent = 0;
    gap_max = 1;
    scramble = 1'b0;
    set_sinks(1);
    ready_watch = '{1'b0, 1'b0};
    test_start_cycle = cycle;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "stalls": test_stalls();
      "quota": test_quota();
      "raw": test_raw();
      "short": test_short();
      "reset_core": test_reset_core();
      "reset_ahb": test_reset_ahb();
      "reset_min": test_reset_min();
      "ahb": test_ahb();
      "freehold": test_freehold();
      "exhaust": test_exhaust();
      "models": test_models();
      "ahb_in_reset": test_ahb_in_reset();
      "starve": test_starve();
      "rx_share": test_rx_share();
      "half_rate": test_half_rate();
      "one_beat": test_one_beat();
      "last_free": test_last_free();
      "free_after_reset": test_free_after_reset();
      default: fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // MAIN
  // A run takes one test or a list separated by commas. A list goes on past a failed test, up to its error limit.
  initial begin
    string tests [$];
    int    start;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    start = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        tests.push_back(test_name.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (tests.size() > 1) error_limit = 50;
    void'($value$plusargs("errors=%d", error_limit));
    void'($urandom(seed));
    model_reset();
    $display("test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, hclk_period);
    foreach (tests[k]) begin
      int errors;
      errors = error_count;
      current_test = tests[k];
      if (k != 0) restart();
      if (tests.size() > 1) $display("test %s from cycle %0d", current_test, cycle);
      run_test(current_test);
      if (tests.size() > 1) $display("test %s: %0d errors", current_test, error_count - errors);
    end
    wait_cycles(4);
    $display("FIGURE cycles %0d", cycle);
    $display("AHB accesses: %0d OKAY, %0d ERROR, at most %0d wait states", ahb_okay_count, ahb_error_count,
             ahb_max_waits);
    if (error_count != 0) $display("BENCH FAIL %0d errors", error_count);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
