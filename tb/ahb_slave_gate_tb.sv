// Gate-level check of the AHB slave against resets that fall at any moment, with metastable flops.
`timescale 1ns/1ps
module ahb_slave_gate_tb;

  localparam real CLK_PERIOD = 0.943;
  localparam real HCLK_PERIOD = 1.876;
  localparam real WINDOW = 0.020;       // data changes this close before an edge resolve at random
  localparam real CLOCK_TO_Q = 0.020;
  localparam real RESET_LENGTH = 8 * CLK_PERIOD > 4 * HCLK_PERIOD ? 8 * CLK_PERIOD : 4 * HCLK_PERIOD;
  localparam int  OFFSETS = 121;        // rst_n falls from 60 ps before to 60 ps after an hclk edge, 1 ps apart
  localparam int  PASSES = 3;
  localparam int  WAIT_LIMIT = 200;     // hclk edges before an access counts as hung
  localparam int  CORE_INIT = 30;       // clk cycles after the core side leaves reset before it serves
  localparam int  CORE_DELAY = 6;       // clk cycles from a request to its acknowledge

  // RANDOM
  logic [31:0] random_state = 32'h2545f491;
  int          resolved = 0;            // flop updates resolved at random
  event        power_up;

  function automatic logic coin();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state[7];
  endfunction

  function automatic logic resolve();
    resolved++;
    return coin();
  endfunction

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    #(0.3);
    forever #(CLK_PERIOD / 2) clk = !clk;
  end

  always #(HCLK_PERIOD / 2) hclk = !hclk;

  // DEVICE
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic        data_phase = 1'b0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         request_toggle;
  wire  [9:0]  request_address;
  wire         request_write;
  wire  [31:0] request_wdata;
  logic        acknowledge_toggle = 1'b0;
  logic [31:0] response_data = '0;

  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  bm_ahb_slave dut (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data)
  );

  // CORE SIDE
  // The core side of the handshake as the top builds it: both resets through the reset crossing, the request toggle
  // through two flops, and an acknowledge after a fixed delay unless the test holds it back. A reset clears the
  // acknowledge toggle but not the read data.
  wire core_reset_n;
  wire request_first;
  wire request_sync;

  bm_reset_crossing u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n & hresetn),
    .scan_mode  (1'b0),
    .reset_n_out(core_reset_n)
  );

  \$_DFF_P_ u_request_first (.C(clk), .D(request_toggle), .Q(request_first));
  \$_DFF_P_ u_request_sync (.C(clk), .D(request_first), .Q(request_sync));

  bit          core_hold = 1'b0;
  int          core_ready_count = 0;
  bit          core_busy = 1'b0;
  int          core_count = 0;
  logic [9:0]  core_address;
  int          served = 0;
  logic [9:0]  served_address;
  logic [31:0] served_data;

  always @(posedge clk) begin
    if (core_reset_n !== 1'b1) begin
      core_ready_count = 0;
      core_busy = 1'b0;
      #(CLOCK_TO_Q) acknowledge_toggle = 1'b0;
    end else if (core_ready_count < CORE_INIT) begin
      core_ready_count++;
    end else if (!core_busy && request_sync !== acknowledge_toggle) begin
      core_busy = 1'b1;
      core_count = 0;
      core_address = request_address;
    end else if (core_busy && !core_hold && ++core_count >= CORE_DELAY) begin
      core_busy = 1'b0;
      served++;
      served_address = core_address;
      served_data = {served[21:0], core_address};
      #(CLOCK_TO_Q);
      response_data = served_data;
      acknowledge_toggle = request_sync;
    end
  end

  // CHECKS
  int hclk_edges = 0;
  int reset_edges = 0;    // edges seen with hresetn low, in a row

  task automatic fail(string message);
    $display("AHB RESET RACE FAIL: %0s at %0t", message, $time);
    $finish;
  endtask

  // While hresetn is low the slave must show a ready, OKAY bus at every edge, and from the third edge on its request
  // toggle must rest, which it would not if a transfer were taken.
  always @(posedge hclk) begin
    hclk_edges++;
    if (hresetn !== 1'b1) begin
      reset_edges++;
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("hreadyout %b hresp %b at edge %0d of hresetn", ahb_hreadyout, ahb_hresp, reset_edges));
      if (reset_edges >= 3 && request_toggle !== 1'b0)
        fail($sformatf("request toggle %b at edge %0d of hresetn", request_toggle, reset_edges));
    end else begin
      reset_edges = 0;
      if (!data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("hreadyout %b hresp %b with no transfer", ahb_hreadyout, ahb_hresp));
    end
  end

  // AHB MASTER
  // A read is presented in the cycle after the call, from just after an hclk edge, and waits for its response.
  // An ERROR must take exactly two cycles.
  logic [9:0] next_address = '0;

  task automatic read(output bit completed, output bit error, output logic [31:0] data, output logic [9:0] address);
    int  waits;
    bit  error_first;
    address = next_address;
    next_address++;
    completed = 1'b0;
    error = 1'b0;
    data = 'x;
    @(posedge hclk);
    #(HCLK_PERIOD / 8);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {address, 2'b00};
    ahb_hwrite = 1'b0;
    @(posedge hclk);
    data_phase = 1'b1;
    #(HCLK_PERIOD / 8);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waits = 0;
    error_first = 1'b0;
    while (!completed && waits < WAIT_LIMIT) begin
      @(posedge hclk);
      if (ahb_hreadyout === 1'b1) begin
        completed = 1'b1;
        error = ahb_hresp;
        data = ahb_hrdata;
        if (error !== error_first) fail("ERROR response without its first cycle");
      end else begin
        if (error_first) fail("ERROR response longer than two cycles");
        error_first = ahb_hresp === 1'b1;
        waits++;
      end
    end
    #(CLOCK_TO_Q);
    data_phase = 1'b0;
  endtask

  // A read after a reset may get ERROR while the slave still sees the core reset, and is then repeated.
  task automatic read_served(string after);
    bit          completed;
    bit          error;
    logic [31:0] data;
    logic [9:0]  address;
    int          tries;
    error = 1'b1;
    tries = 0;
    while (error && tries < 8) begin
      read(completed, error, data, address);
      if (!completed) fail($sformatf("read after %0s never completes", after));
      tries++;
    end
    if (error) fail($sformatf("read after %0s still ERROR after %0d tries", after, tries));
    if (served_address !== address || data !== served_data)
      fail($sformatf("read of %h after %0s returned %h, the core served %h for %h", address, after, data,
                     served_data, served_address));
  endtask

  // RESETS
  // Both resets fall together from a random state with the master idle, as at power-up.
  task automatic start_up();
    rst_n = 1'b0;
    hresetn = 1'b0;
    -> power_up;
    repeat (6) @(posedge hclk);
    #(HCLK_PERIOD / 8);
    hresetn = 1'b1;
    #(HCLK_PERIOD / 3);
    rst_n = 1'b1;
    read_served("power-up");
  endtask

  // A read waits for its acknowledge, which the core side holds back, and rst_n falls at the given offset from an
  // hclk edge. The read must end with ERROR, and after the shortest reset a new read must get its own data.
  int cut_reads = 0;

  task automatic core_reset_in_read(real offset);
    bit          completed;
    bit          error;
    logic [31:0] data;
    logic [9:0]  address;
    core_hold = 1'b1;
    fork
      read(completed, error, data, address);
      begin
        repeat (8) @(posedge hclk);
        #(HCLK_PERIOD + offset);
        rst_n = 1'b0;
        #(RESET_LENGTH + 0.001 * $urandom_range(1000));
        rst_n = 1'b1;
      end
    join
    if (!completed) fail($sformatf("hreadyout stuck low after rst_n fell %0.3f ns from an hclk edge", offset));
    if (!error)
      fail($sformatf("OKAY with data %h for a read cut by rst_n %0.3f ns from an hclk edge", data, offset));
    cut_reads++;
    core_hold = 1'b0;
    read_served("a core reset");
  endtask

  // A master that keeps the bus shows a NONSEQ read when hresetn falls a third of a period after an edge, and again
  // at the next edge. Nothing may be taken, and a read in the first cycle after hresetn rises must be served.
  int ahb_resets = 0;

  task automatic ahb_reset_in_address_phase();
    @(posedge hclk);
    #(HCLK_PERIOD / 8);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = {next_address, 2'b00};
    ahb_hwrite = 1'b0;
    #(HCLK_PERIOD / 3 - HCLK_PERIOD / 8);
    hresetn = 1'b0;
    @(posedge hclk);
    #(HCLK_PERIOD / 8);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (4) @(posedge hclk);
    #(HCLK_PERIOD / 8);
    hresetn = 1'b1;
    ahb_resets++;
    read_served("hresetn");
  endtask

  // RUN
  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) random_state = random_state ^ seed;
    for (int pass = 0; pass < PASSES; pass++) begin
      for (int step = 0; step < OFFSETS; step++) begin
        if (step % 20 == 0) start_up();
        core_reset_in_read(0.001 * (step - OFFSETS / 2));
        if (step % 10 == 5) ahb_reset_in_address_phase();
      end
    end
    $display("AHB RESET RACE PASS: %0d reads cut by rst_n, %0d hresetn cases, %0d flop updates resolved at random",
             cut_reads, ahb_resets, resolved);
    $finish;
  end

  initial begin
    #(2_000_000);
    fail("time-out");
  end

endmodule
