// Directed checks of the top level against a behavioral bank.
`timescale 1ns/1ps
module top_tb;

  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;

  always #0.4715 clk = !clk;
  always #0.938 hclk = !hclk;

  logic         dmaw_valid = 0, dmaw_ready, dmaw_sop = 0, dmaw_eop = 0;
  logic [255:0] dmaw_data = 0;
  logic [4:0]   dmaw_bytes = 0, dmaw_ring = 0;
  logic         lnrx_valid = 0, lnrx_ready, lnrx_sop = 0, lnrx_eop = 0;
  logic [255:0] lnrx_data = 0;
  logic [4:0]   lnrx_bytes = 0, lnrx_ring = 0;
  logic         dmar_valid, dmar_ready = 0, dmar_sop, dmar_eop;
  logic [255:0] dmar_data;
  logic [4:0]   dmar_bytes, dmar_ring;
  logic         lntx_valid, lntx_ready = 0, lntx_sop, lntx_eop;
  logic [255:0] lntx_data;
  logic [4:0]   lntx_bytes, lntx_ring;
  logic         ahb_hsel = 0, ahb_hwrite = 0;
  logic [11:0]  ahb_haddr = 0;
  logic [1:0]   ahb_htrans = 0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = 0, ahb_hrdata;
  logic         ahb_hreadyout, ahb_hresp;
  logic [20:0]  scan_out;

  burin_bm dut (
    .clk, .rst_n, .hclk, .hresetn,
    .dmaw_valid, .dmaw_ready, .dmaw_data, .dmaw_sop, .dmaw_eop, .dmaw_bytes, .dmaw_ring,
    .dmar_valid, .dmar_ready, .dmar_data, .dmar_sop, .dmar_eop, .dmar_bytes, .dmar_ring,
    .lnrx_valid, .lnrx_ready, .lnrx_data, .lnrx_sop, .lnrx_eop, .lnrx_bytes, .lnrx_ring,
    .lntx_valid, .lntx_ready, .lntx_data, .lntx_sop, .lntx_eop, .lntx_bytes, .lntx_ring,
    .ahb_hsel, .ahb_haddr, .ahb_htrans, .ahb_hwrite, .ahb_hsize, .ahb_hwdata,
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(21'd0), .scan_out
  );

  // EXPECTED BEATS
  typedef struct packed {
    logic [255:0] data;
    logic sop;
    logic eop;
    logic [4:0] bytes;
    logic [4:0] ring;
  } beat_t;

  beat_t expected [2][$];     // 0: dmar (from lnrx), 1: lntx (from dmaw)
  int    received [2];
  int    errors = 0;
  int    cycle = 0;
  int    input_stall = 0;
  int    output_stall = 0;
  int    first_in_cycle = -1;
  int    first_out_cycle = -1;
  int    beats_in [2];
  bit    ignore_output = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // The bench drives and samples at the falling edge, so every value is stable at the rising edge.
  realtime last_fall;

  always @(negedge clk) last_fall = $realtime;

  task automatic send_packet(input int port, input int beats, input int bytes, input int ring, input bit admitted);
    if ($realtime != last_fall) @(negedge clk);
    for (int i = 0; i < beats; i++) begin
      beat_t beat;
      beat.data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      beat.sop = i == 0;
      beat.eop = i == beats - 1;
      beat.bytes = (i == beats - 1) ? 5'(bytes) : 5'd0;
      beat.ring = 5'(ring);
      drive_beat(port, beat);
      if (admitted) expected[port == 0 ? 1 : 0].push_back(beat);
    end
  endtask

  task automatic drive_beat(input int port, input beat_t beat);
    if (port == 0) begin
      dmaw_valid = 1; dmaw_data = beat.data; dmaw_sop = beat.sop; dmaw_eop = beat.eop;
      dmaw_bytes = beat.bytes; dmaw_ring = beat.ring;
      while (!dmaw_ready) @(negedge clk);
      @(negedge clk);
      last_fall = $realtime;
      dmaw_valid = 0;
    end else begin
      lnrx_valid = 1; lnrx_data = beat.data; lnrx_sop = beat.sop; lnrx_eop = beat.eop;
      lnrx_bytes = beat.bytes; lnrx_ring = beat.ring;
      while (!lnrx_ready) @(negedge clk);
      @(negedge clk);
      last_fall = $realtime;
      lnrx_valid = 0;
    end
    if (first_in_cycle < 0) first_in_cycle = cycle;
    beats_in[port]++;
    while ((input_stall != 0) && ($urandom % 100 < input_stall)) begin
      @(negedge clk);
      last_fall = $realtime;
    end
  endtask

  // OUTPUT CHECK
  always @(negedge clk) begin
    if (rst_n) begin
      dmar_ready = (output_stall == 0) || ($urandom % 100 >= output_stall);
      lntx_ready = (output_stall == 0) || ($urandom % 100 >= output_stall);
    end
    if (dmar_valid && dmar_ready) check(0, {dmar_data, dmar_sop, dmar_eop, dmar_bytes, dmar_ring});
    if (lntx_valid && lntx_ready) check(1, {lntx_data, lntx_sop, lntx_eop, lntx_bytes, lntx_ring});
  end

  task automatic check(input int port, input beat_t got);
    beat_t want;
    if (ignore_output) return;
    if (expected[port].size() == 0) begin
      $display("ERROR port %0d: unexpected beat", port);
      errors++;
      return;
    end
    want = expected[port].pop_front();
    if (got !== want) begin
      $display("ERROR port %0d beat %0d: got sop %b eop %b bytes %0d ring %0d data %h, want sop %b eop %b bytes %0d ring %0d data %h",
               port, received[port], got.sop, got.eop, got.bytes, got.ring, got.data[31:0],
               want.sop, want.eop, want.bytes, want.ring, want.data[31:0]);
      errors++;
    end
    received[port]++;
    if (first_out_cycle < 0) first_out_cycle = cycle;
  endtask


  // AHB
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_hsel = 1; ahb_haddr = address; ahb_htrans = 2'b10; ahb_hwrite = write;
    while (!ahb_hreadyout) @(negedge hclk);
    @(negedge hclk);
    ahb_hsel = 0; ahb_htrans = 2'b00; ahb_hwdata = wdata;
    error = 0;
    while (!ahb_hreadyout) begin
      if (ahb_hresp) error = 1;
      @(negedge hclk);
    end
    if (ahb_hresp) error = 1;
    rdata = ahb_hrdata;
  endtask

  task automatic ahb_expect(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] rdata;
    bit error;
    ahb_access(0, address, 0, rdata, error);
    if (error || (rdata !== want)) begin
      $display("ERROR %s: read %h error %b, want %h", what, rdata, error, want);
      errors++;
    end
  endtask

  task automatic wait_idle();
    int quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      quiet = (expected[0].size() == 0 && expected[1].size() == 0) ? quiet + 1 : 0;
    end
  endtask

  // WATCHDOG
  initial begin
    #4000000;
    $display("ERROR watchdog");
    $fatal;
  end

  initial begin
    logic [31:0] rdata;
    bit error;
    int start;
    int free_total;
    logic [31:0] admitted_before;
    logic [31:0] dropped_before;

    // ACCESS IN RESET
    repeat (3) @(posedge hclk);
    hresetn <= 1;
    ahb_access(0, 12'h000, 0, rdata, error);
    if (!error) begin $display("ERROR no ERROR response in core reset"); errors++; end
    repeat (10) @(posedge clk);
    rst_n <= 1;

    // INITIALIZATION TIME
    start = cycle;
    while (!dmaw_ready) @(negedge clk);
    $display("ports ready %0d cycles after reset", cycle - start);

    ahb_expect(12'h000, 32'd1024, "TX quota after reset");

    // ONE PACKET EACH WAY, IDLE LATENCY
        first_in_cycle = -1; first_out_cycle = -1;
    @(negedge clk);
    send_packet(0, 1, 7, 3, 1);
    wait_idle();
    $display("idle latency %0d cycles", first_out_cycle - first_in_cycle);
    send_packet(1, 5, 0, 9, 1);
    wait_idle();

    // LONG PACKETS, BOTH DIRECTIONS AT ONCE
    fork
      for (int i = 0; i < 6; i++) send_packet(0, 1 + ($urandom % 128), $urandom % 32, $urandom % 32, 1);
      for (int i = 0; i < 6; i++) send_packet(1, 1 + ($urandom % 128), $urandom % 32, $urandom % 32, 1);
    join
    wait_idle();

    // THROUGHPUT OF SHORT PACKETS
    start = cycle;
    beats_in = '{0, 0};
    fork
      for (int i = 0; i < 300; i++) send_packet(0, 1 + ($urandom % 3), 0, $urandom % 32, 1);
      for (int i = 0; i < 300; i++) send_packet(1, 1 + ($urandom % 3), 0, $urandom % 32, 1);
    join
    $display("short packets: %0d and %0d beats in %0d cycles", beats_in[0], beats_in[1], cycle - start);
    wait_idle();

    // STALLS
    input_stall = 30;
    output_stall = 40;
    fork
      for (int i = 0; i < 40; i++) send_packet(0, 1 + ($urandom % 40), $urandom % 32, $urandom % 32, 1);
      for (int i = 0; i < 40; i++) send_packet(1, 1 + ($urandom % 40), $urandom % 32, $urandom % 32, 1);
    join
    input_stall = 0;
    output_stall = 0;
    wait_idle();

    // QUOTA: ring 4 gets 3 buffers, then packets over it are dropped while the output stalls
    ahb_access(1, 12'h010, 32'd3, rdata, error);
    ahb_expect(12'h010, 32'd3, "TX quota write");
    ahb_access(0, 12'h110, 0, admitted_before, error);
    ahb_access(0, 12'h210, 0, dropped_before, error);
    output_stall = 100;
    repeat (5) @(posedge clk);
    send_packet(0, 4, 0, 4, 1);   // 2 buffers, admitted at 0 in use
    send_packet(0, 2, 0, 4, 1);   // 1 buffer, admitted at 2 in use
    send_packet(0, 6, 0, 4, 0);   // dropped at 3 in use
    send_packet(0, 1, 0, 5, 1);   // other ring
    repeat (50) @(posedge clk);
    ahb_expect(12'h310, 32'd3, "TX usage ring 4");
    ahb_expect(12'h210, dropped_before + 1, "TX dropped ring 4");
    ahb_expect(12'h110, admitted_before + 2, "TX admitted ring 4");
    output_stall = 0;
    wait_idle();
    ahb_expect(12'h310, 32'd0, "TX usage ring 4 after drain");

    // FREE COUNTS ADD UP
    free_total = 0;
    for (int b = 0; b < 4; b++) begin
      ahb_access(0, 12'h400 + 12'(4 * b), 0, rdata, error);
      free_total += rdata;
    end
    if (free_total != 1024) begin $display("ERROR free total %0d", free_total); errors++; end
    ahb_expect(12'h410, 32'd0, "queue level");

    // TAIL WITHOUT SOP IS DISCARDED, 129-BEAT PACKET IS CUT
    begin
      beat_t junk;
      junk = '0;
      junk.eop = 1;
      junk.ring = 5'd2;
      @(negedge clk);
      drive_beat(1, junk);
    end
    for (int i = 0; i < 129; i++) begin
      beat_t beat;
      beat.data = {8{$urandom}};
      beat.sop = i == 0;
      beat.eop = 0;
      beat.bytes = 0;
      beat.ring = 5'd6;
      drive_beat(1, beat);
      if (i == 127) beat.eop = 1;
      if (i < 128) expected[0].push_back(beat);
    end
    send_packet(1, 2, 3, 7, 1);
    wait_idle();

    // CORE RESET IN TRAFFIC, THEN TRAFFIC AGAIN
    ignore_output = 1;
    fork
      begin
        repeat (300) @(posedge clk);
        @(negedge clk);
        rst_n = 0;
        #0.1;
        if (dmaw_ready || lnrx_ready || dmar_valid || lntx_valid) begin
          $display("ERROR port handshake high in reset"); errors++;
        end
        repeat (12) @(posedge clk);
        rst_n <= 1;
      end
      begin
        for (int i = 0; i < 20; i++) send_packet(0, 1 + ($urandom % 20), 0, 1, 0);
      end
    join
    repeat (200) @(posedge clk);
    expected[0].delete();
    expected[1].delete();
    ignore_output = 0;
    ahb_expect(12'h000, 32'd1024, "quota after core reset");
    fork
      for (int i = 0; i < 20; i++) send_packet(0, 1 + ($urandom % 20), 0, 1, 1);
      for (int i = 0; i < 20; i++) send_packet(1, 1 + ($urandom % 20), 0, 1, 1);
    join
    wait_idle();

    // AHB RESET ALONE
    hresetn <= 0;
    repeat (4) @(posedge hclk);
    hresetn <= 1;
    ahb_expect(12'h000, 32'd1024, "access right after hresetn");

    $display("received %0d and %0d beats", received[0], received[1]);
    if (errors == 0) $display("UNIT PASS");
    else $display("UNIT FAIL %0d errors", errors);
    $finish;
  end

endmodule
