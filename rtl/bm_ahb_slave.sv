// AHB-Lite slave, hclk side: address and data phases and the request toggle toward the core.
module bm_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        rst_n,           // core reset, from the clk domain
  input  logic        scan_mode,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // HANDSHAKE
  output logic        request_toggle,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_toggle,
  input  logic [31:0] response_data
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    ERROR,
    DONE
  } state_t;

  state_t     state;
  logic       reset_n;         // hresetn, synchronized
  logic       core_reset_n;    // rst_n, synchronized into hclk
  logic       taken;
  logic [9:0] address;
  logic       write;
  logic       accept;
  logic       hresp;
  logic       acknowledge_sync;

  // RESETS
  bm_reset_sync u_reset_sync (
    .clk        (hclk),
    .reset_n_in (hresetn),
    .scan_mode  (scan_mode),
    .reset_n_out(reset_n)
  );

  // The core reset steers the state machine, so it enters only through a synchronizer without asynchronous clear.
  bm_reset_crossing u_core_reset_sync (
    .clk        (hclk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(core_reset_n)
  );

  bm_sync u_acknowledge_sync (
    .clk     (hclk),
    .data_in (acknowledge_toggle),
    .data_out(acknowledge_sync)
  );

  // Transfers act on whole words, and BUSY is taken as IDLE.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{ahb_haddr[1:0], ahb_htrans[0]};
  /* verilator lint_on UNUSEDSIGNAL */

  // ADDRESS PHASE
  // taken is cleared by hresetn itself rather than by the synchronized reset, so that nothing is taken in reset and
  // a transfer in the first cycle after hresetn rises still is. The master drives IDLE in reset, so D is low when
  // the clear is released.
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn)
      taken <= 1'b0;
    else
      taken <= ahb_hsel & ahb_hready & ahb_htrans[1];
  end

  always_ff @(posedge hclk) begin
    if (ahb_hsel && ahb_hready && ahb_htrans[1]) begin
      address <= ahb_haddr[11:2];
      write <= ahb_hwrite;
    end
  end

  // DATA PHASE
  // A taken transfer is accepted even in the two cycles in which the synchronized reset is still
  // low after hresetn rises.
  assign accept = (state == IDLE) & taken;

  always_ff @(posedge hclk) begin
    if (accept) begin
      if (!core_reset_n) begin
        state <= ERROR;
        hresp <= 1'b1;
      end else begin
        state <= WAIT;
        request_toggle <= !request_toggle;
        request_address <= address;
        request_write <= write;
        request_wdata <= ahb_hwdata;
      end
    end else if (!reset_n) begin
      state <= IDLE;
      hresp <= 1'b0;
      request_toggle <= 1'b0;
    end else begin
      if (!core_reset_n)
        request_toggle <= 1'b0;
      case (state)
        WAIT: begin
          if (!core_reset_n) begin
            state <= ERROR;
            hresp <= 1'b1;
          end else if (acknowledge_sync == request_toggle) begin
            state <= DONE;
            ahb_hrdata <= response_data;
          end
        end
        ERROR: begin
          state <= DONE;
        end
        DONE: begin
          state <= IDLE;
          hresp <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  // RESPONSE
  assign ahb_hreadyout = (reset_n & (state == DONE)) | (!taken & ((state == IDLE) | !reset_n));
  assign ahb_hresp = hresp & reset_n;

endmodule
