// AHB-Lite slave, core side: register decode and accesses through the write engines.
module bm_ahb_core
  import bm_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,         // core reset and AHB reset, both synchronized into clk
  input  logic        core_ready,

  // HANDSHAKE
  input  logic        request_toggle,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_wdata,
  output logic        acknowledge_toggle,
  output logic [31:0] response_data,

  // RING STATE ACCESS, TX (0) AND RX (1)
  output logic [1:0]       access_valid,
  output logic             access_write,
  output logic [4:0]       access_ring,
  output logic [10:0]      access_quota,
  input  logic [1:0]       access_accept,
  input  logic [1:0]       access_done,
  input  logic [1:0][45:0] access_word,

  // STATUS
  output logic [1:0][4:0]  status_ring,
  input  logic [1:0][10:0] status_in_use,
  input  logic [1:0][7:0]  status_queued,
  input  logic [3:0][8:0]  free_count,
  input  logic [1:0][7:0]  queue_level
);

  // Regions of 32 words: TX and RX quotas, admitted and dropped counts, usage, then status.
  localparam logic [4:0] REGION_LAST_ENGINE = 5'd5;
  localparam logic [4:0] REGION_TX_USAGE = 5'd6;
  localparam logic [4:0] REGION_RX_USAGE = 5'd7;
  localparam logic [4:0] REGION_STATUS = 5'd8;

  logic        request_sync;
  logic        request_held;
  logic [9:0]  held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        request_new;
  logic [3:0]  request_settled;    // held for four cycles, so the status read below has passed its registers
  logic [31:0] direct_registered;
  logic [4:0]  region;
  logic        direction;
  logic        through_engine;
  logic        engine_busy;
  logic [1:0]  field;
  logic [31:0] direct_data;
  logic [1:0]       done_registered;
  logic [1:0][18:0] word_registered;
  logic [1:0][1:0]  engine_field;      // the field asked of each engine, loaded only for its direction
  logic [1:0]       done_moved;
  logic [1:0][18:0] word_moved;
  logic [18:0] returned;
  logic        engine_returned;    // the engine's word is in returned

  bm_sync u_request_sync (
    .clk     (clk),
    .data_in (request_toggle),
    .data_out(request_sync)
  );

  // Quotas are 11 bits wide.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_wdata;
  assign unused_wdata = ^held_wdata[31:11];
  /* verilator lint_on UNUSEDSIGNAL */

  // DECODE
  assign region = held_address[9:5];
  assign direction = region[0];
  assign field = region[2:1];

  // Quotas are read and written through the engine; admitted and dropped counts are only read.
  assign through_engine = (region <= REGION_LAST_ENGINE) & (!held_write | (region <= 5'd1));
  assign request_new = request_held & request_settled[3] & core_ready & !engine_busy;

  // CAPTURE
  // The request fields come from the hclk domain and are held steady until acknowledged. They are
  // taken into this domain only once the synchronized toggle shows a new request.
  always_ff @(posedge clk) begin
    if (!reset_n)
      request_held <= 1'b0;
    else if ((request_sync != acknowledge_toggle) && !request_held)
      request_held <= 1'b1;
    else if (request_new && !through_engine)
      request_held <= 1'b0;
    else if (engine_returned)
      request_held <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if ((request_sync != acknowledge_toggle) && !request_held) begin
      held_address <= request_address;
      held_write <= request_write;
      held_wdata <= request_wdata;
    end
  end

  always_comb begin
    direct_data = '0;
    if ((region == REGION_TX_USAGE) || (region == REGION_RX_USAGE)) begin
      direct_data[10:0] = status_in_use[direction];
      direct_data[23:16] = status_queued[direction];
    end else if ((region == REGION_STATUS) && (held_address[4:2] == 3'd0)) begin
      direct_data[8:0] = free_count[held_address[1:0]];
    end else if ((region == REGION_STATUS) && (held_address[4:0] == 5'd4)) begin
      direct_data[7:0] = queue_level[0];
      direct_data[23:16] = queue_level[1];
    end
  end

  // STATUS READ
  // The usage counters, free counts and queue levels lie across the die. Each direction's counters get the ring
  // number from a register of their own, loaded only for their region, so that synthesis cannot merge the two and
  // share one decode across the die. The counters register it again and then their selected count at their own
  // place, and this block registers the selected word, so an access waits four more cycles.
  always_ff @(posedge clk) begin
    if (!reset_n)
      request_settled <= '0;
    else
      request_settled <= {request_settled[2:0] & {3{request_held}}, request_held};
  end

  always_ff @(posedge clk) begin
    if (request_held && (region == REGION_TX_USAGE))
      status_ring[0] <= held_address[4:0];
    if (request_held && (region == REGION_RX_USAGE))
      status_ring[1] <= held_address[4:0];
  end

  always_ff @(posedge clk) begin
    if (request_held)
      direct_registered <= direct_data;
  end

  // ENGINE WORD
  // The two write engines sit at the tops of the opposite edge columns. Each engine gets the field asked for from a
  // register of its own, loaded with the access, so that synthesis keeps the two apart. The field is taken from the
  // engine's word beside the engine, where it is registered, cleared unless that engine is done. Each word is
  // registered once more on its way to the middle, and the two are merged there by an OR rather than chosen by
  // direction. Only the engine with the access can be done.
  function automatic logic [18:0] field_of(input logic [45:0] word, input logic [1:0] select);
    ring_state_t state;
    state = ring_state_t'(word);
    case (select)
      2'd0: return 19'(state.quota);
      2'd1: return 19'(state.admitted);
      default: return 19'(state.dropped);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n)
      done_registered <= '0;
    else
      done_registered <= access_done;
    for (int d = 0; d < 2; d++)
      word_registered[d] <= access_done[d] ? field_of(access_word[d], engine_field[d]) : '0;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (request_new && through_engine && (direction == 1'(d)))
        engine_field[d] <= field;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      done_moved <= '0;
    else
      done_moved <= done_registered;
    word_moved <= word_registered;
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      engine_returned <= 1'b0;
    else
      engine_returned <= engine_busy & (|done_moved) & !engine_returned;
  end

  always_ff @(posedge clk) begin
    if (engine_busy && (|done_moved))
      returned <= word_moved[0] | word_moved[1];
  end

  // SERVE

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      acknowledge_toggle <= 1'b0;
      access_valid <= '0;
      engine_busy <= 1'b0;
    end else begin
      access_valid <= access_valid & ~access_accept;
      if (request_new) begin
        if (through_engine) begin
          access_valid[direction] <= 1'b1;
          engine_busy <= 1'b1;
        end else begin
          response_data <= held_write ? 32'd0 : direct_registered;
          acknowledge_toggle <= request_sync;
        end
      end
      if (engine_returned) begin
        engine_busy <= 1'b0;
        acknowledge_toggle <= request_sync;
        response_data <= held_write ? 32'd0 : 32'(returned);
      end
    end
    access_write <= held_write;
    access_ring <= held_address[4:0];
    access_quota <= held_wdata[10:0];
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(access_valid[0] && access_valid[1])) else $error("two ring state accesses at once");
      assert (!(done_registered[0] && done_registered[1])) else $error("two engines done at once");
      assert (!(engine_busy && (|done_registered) && !done_registered[direction]))
        else $error("an engine without the access is done");
    end
  end

endmodule
