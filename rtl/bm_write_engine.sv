// Write engine: packet framing, admission against the ring quota, reservation of buffers and credits, bank writes.
module bm_write_engine
  import bm_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  output logic         initialized,

  // INPUT STAGE HEAD
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic         head_sop,
  input  logic         head_eop,
  input  logic [4:0]   head_bytes,
  input  logic [4:0]   head_ring,
  output logic         head_take,

  // RING STATE TABLE
  output logic         table_read_enable,
  output logic [4:0]   table_read_address,
  input  logic [45:0]  table_read_data,
  output logic         table_write_enable,
  output logic [4:0]   table_write_address,
  output logic [45:0]  table_write_data,

  // RING USAGE
  input  logic [10:0]  admission_in_use,
  output logic         in_use_increment,
  output logic         queued_increment,
  output logic [4:0]   usage_ring,
  output logic [4:0]   admission_ring,     // ring of the beat in stage A, looked up a cycle ahead

  // REGISTER ACCESS
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [4:0]   access_ring,
  input  logic [10:0]  access_quota,
  output logic         access_accept,
  output logic         access_done,
  output logic [45:0]  access_word,

  // ALLOCATOR
  input  logic [2:0]       candidate_count,
  input  logic [3:0][9:0]  candidate_id,
  output logic             candidate_consume,
  output logic             candidate_rotate,
  output logic [1:0]       candidate_reserved,
  output logic             candidate_demand,

  // CREDITS
  input  logic [3:0]   write_credit_return,
  input  logic         descriptor_slot_return,

  // DESCRIPTOR QUEUE
  output logic         descriptor_valid,
  output logic [63:0]  descriptor,

  // BANK WRITES
  output logic         write_valid,
  output logic [1:0]   write_bank,
  output logic         write_half,
  output logic [7:0]   write_row,
  output logic [255:0] write_data,
  output logic         link_valid,
  output logic [1:0]   link_bank,
  output logic [7:0]   link_index,
  output logic [9:0]   link_next
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam ring_state_t INITIAL_STATE = {16'd0, 19'd0, 11'd1024};  // quota 1024, counts zero

  // TABLE INITIALIZATION
  logic [5:0] initialize_count;

  assign initialized = initialize_count[5];

  always_ff @(posedge clk) begin
    if (!reset_n)
      initialize_count <= '0;
    else if (!initialized)
      initialize_count <= initialize_count + 6'd1;
  end

  // ---------------------------------------------------------------------------------------------
  // TAKE STAGE
  // ---------------------------------------------------------------------------------------------

  logic                        in_packet;
  logic [6:0]                  beat_count;
  logic                        packet_decided;
  logic                        packet_admitted;
  logic [1:0]                  current_bank;
  logic [3:0][CREDIT_BITS-1:0] credit;
  logic [7:0]                  descriptor_credit;

  logic       access_insert;
  logic       starting;
  logic       reserving;
  logic       buffer_start;
  logic [6:0] beat_index;
  logic       beat_last;
  logic [1:0] pending;
  logic [1:0] next_bank;
  logic [1:0] reserve_bank;
  logic       resources_ready;
  logic       reserve;

  // Stage registers, declared here because the reservation count reads them.
  logic         a_valid;
  logic         a_access;
  logic         a_access_write;
  logic [10:0]  a_quota;
  logic         a_first;
  logic         a_last;
  logic         a_eop;
  logic [4:0]   a_bytes;
  logic [6:0]   a_index;
  logic [4:0]   a_ring;
  logic         a_buffer_start;
  logic [1:0]   a_bank;
  logic [255:0] a_data;

  logic         b_valid;
  logic         b_access;
  logic         b_access_write;
  logic [10:0]  b_quota;
  logic         b_first;
  logic         b_last;
  logic         b_eop;
  logic [4:0]   b_bytes;
  logic [6:0]   b_index;
  logic [4:0]   b_ring;
  logic         b_buffer_start;
  logic [1:0]   b_bank;
  logic [255:0] b_data;
  logic [45:0]  b_word;

  logic         admit;
  logic         release_beat;

  // A register access takes the slot of one beat.
  assign access_insert = access_valid & initialized;
  assign access_accept = access_insert;

  assign starting = !in_packet & head_sop;
  assign reserving = starting | (in_packet & !(packet_decided & !packet_admitted));
  assign beat_index = starting ? 7'd0 : beat_count;
  assign buffer_start = !beat_index[0];
  assign beat_last = head_eop | (beat_index == 7'(MAX_BEATS - 1));

  // Buffers reserved by beats in stages A and B stay at the head of the candidate queue.
  assign pending = 2'(a_valid && !a_access && a_buffer_start) + 2'(b_valid && !b_access && b_buffer_start);
  logic [1:0] candidate_bank [4];

  for (genvar k = 0; k < 4; k++) begin : g_candidate_bank
    assign candidate_bank[k] = candidate_id[k][9:8];
  end

  assign next_bank = candidate_bank[pending];
  assign reserve_bank = buffer_start ? next_bank : current_bank;

  // The allocator may pass the entries beyond these to the other writer.
  assign candidate_reserved = pending;
  assign candidate_demand = head_valid & reserving & buffer_start & !(starting && (descriptor_credit == 8'd0));

  always_comb begin
    resources_ready = credit[reserve_bank] != '0;
    if (buffer_start && (candidate_count <= 3'(pending)))
      resources_ready = 1'b0;
    if (starting && (descriptor_credit == 8'd0))
      resources_ready = 1'b0;
  end

  assign head_take = head_valid & initialized & !access_insert & (!reserving | resources_ready);
  assign reserve = head_take & reserving;

  // Only the first beat carries the ring, so later beats take it from here.
  logic [4:0] packet_ring;

  always_ff @(posedge clk) begin
    if (head_take && starting)
      packet_ring <= head_ring;
  end

  // FRAMING
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_packet <= 1'b0;
      beat_count <= '0;
      packet_decided <= 1'b0;
      packet_admitted <= 1'b0;
      current_bank <= '0;
    end else begin
      if (head_take && (starting || in_packet)) begin
        in_packet <= !beat_last;
        beat_count <= beat_index + 7'd1;
      end
      if (reserve && buffer_start)
        current_bank <= next_bank;
      if (head_take && starting) begin
        packet_decided <= 1'b0;
      end else if (b_valid && !b_access && b_first && !(a_valid && !a_access && a_first)) begin
        packet_decided <= 1'b1;
        packet_admitted <= admit;
      end
    end
  end

  // CREDITS
  // Returns come from the banks' spine slices and the descriptor queue, away from the engine. They are registered
  // on arrival, so that the counters stay beside the take logic that reads them.
  logic [3:0] credit_returned;
  logic       descriptor_slot_returned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_returned <= '0;
      descriptor_slot_returned <= 1'b0;
    end else begin
      credit_returned <= write_credit_return;
      descriptor_slot_returned <= descriptor_slot_return;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit <= {4{CREDIT_BITS'(QUEUE_DEPTH)}};
      descriptor_credit <= 8'd128;
    end else begin
      for (int k = 0; k < 4; k++) begin
        credit[k] <= credit[k]
                     - CREDIT_BITS'(reserve && (reserve_bank == 2'(k)))
                     + CREDIT_BITS'(credit_returned[k])
                     + CREDIT_BITS'(release_beat && (b_bank == 2'(k)));
      end
      descriptor_credit <= descriptor_credit
                           - 8'(reserve && starting)
                           + 8'(descriptor_slot_returned)
                           + 8'(release_beat && b_first);
    end
  end

  // TABLE READ
  // The word is read for the first beat of a packet and for a register access.
  assign table_read_enable = access_insert | (head_take & starting);
  assign table_read_address = access_insert ? access_ring : head_ring;

  // ---------------------------------------------------------------------------------------------
  // STAGE A
  // ---------------------------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n)
      a_valid <= 1'b0;
    else
      a_valid <= reserve | access_insert;
    a_access <= access_insert;
    a_access_write <= access_write;
    a_quota <= access_quota;
    a_first <= starting;
    a_last <= beat_last;
    a_eop <= head_eop;
    a_bytes <= head_bytes;
    a_index <= beat_index;
    a_ring <= access_insert ? access_ring : (starting ? head_ring : packet_ring);
    a_buffer_start <= buffer_start;
    a_bank <= reserve_bank;
    a_data <= head_data;
  end

  // ---------------------------------------------------------------------------------------------
  // STAGE B: ADMISSION
  // ---------------------------------------------------------------------------------------------

  logic         c_update;
  logic [4:0]   c_ring;
  logic [45:0]  c_word;
  logic         d_update;
  logic [4:0]   d_ring;
  logic [45:0]  d_word;
  logic         e_update;
  logic [4:0]   e_ring;
  logic [45:0]  e_word;

  logic         admitted_packet;
  logic [9:0]   current_buffer;
  logic [3:0][9:0] first_buffers;
  logic [3:0][9:0] recent_buffers;

  ring_state_t  state;
  ring_state_t  next_state;
  logic         b_beat;
  logic         store;
  logic [5:0]   buffer_number;
  logic [9:0]   buffer_id;
  logic [3:0][9:0] descriptor_buffers;
  logic         update;

  // The table macro output is registered with nothing in front.
  always_ff @(posedge clk) begin
    if (!reset_n)
      b_valid <= 1'b0;
    else
      b_valid <= a_valid;
    b_access <= a_access;
    b_access_write <= a_access_write;
    b_quota <= a_quota;
    b_first <= a_first;
    b_last <= a_last;
    b_eop <= a_eop;
    b_bytes <= a_bytes;
    b_index <= a_index;
    b_ring <= a_ring;
    b_buffer_start <= a_buffer_start;
    b_bank <= a_bank;
    b_data <= a_data;
    b_word <= table_read_data;
  end

  // FORWARDING
  // Updates written at or after the edge of this read are still in C, D or E; the youngest wins.
  always_comb begin
    state = ring_state_t'(b_word);
    if (e_update && (e_ring == b_ring))
      state = ring_state_t'(e_word);
    if (d_update && (d_ring == b_ring))
      state = ring_state_t'(d_word);
    if (c_update && (c_ring == b_ring))
      state = ring_state_t'(c_word);
  end

  assign admit = state.quota[10] | (admission_in_use < state.quota);

  assign b_beat = b_valid & !b_access;
  assign store = b_beat & (b_first ? admit : admitted_packet);
  assign release_beat = b_beat & !(b_first ? admit : admitted_packet);
  assign buffer_number = b_index[6:1];
  assign buffer_id = b_buffer_start ? candidate_id[0] : current_buffer;

  assign candidate_consume = store & b_buffer_start;
  assign candidate_rotate = release_beat & b_buffer_start;
  assign in_use_increment = store & b_buffer_start;
  assign queued_increment = store & b_first;
  assign usage_ring = b_ring;
  assign admission_ring = a_ring;

  // TABLE UPDATE
  always_comb begin
    next_state = state;
    if (b_access)
      next_state.quota = b_quota;
    else if (admit)
      next_state.admitted = state.admitted + 19'd1;
    else
      next_state.dropped = state.dropped + 16'd1;
  end

  assign update = (b_beat & b_first) | (b_access & b_access_write);

  // BUFFERS OF THE PACKET
  always_comb begin
    descriptor_buffers = b_first ? '0 : first_buffers;
    if (b_buffer_start && (buffer_number < 6'd4))
      descriptor_buffers[buffer_number[1:0]] = candidate_id[0];
  end

  always_ff @(posedge clk) begin
    if (b_beat && b_first)
      admitted_packet <= admit;
    if (candidate_consume) begin
      current_buffer <= candidate_id[0];
      first_buffers <= descriptor_buffers;
      recent_buffers <= {recent_buffers[2:0], candidate_id[0]};
    end
  end

  // ---------------------------------------------------------------------------------------------
  // STAGE C: BANK WRITES AND TABLE WRITE
  // ---------------------------------------------------------------------------------------------

  logic        c_access_done;
  logic [45:0] c_access_word;
  logic        c_descriptor_valid;
  descriptor_t c_descriptor;
  logic        d_descriptor_valid;
  logic [63:0] d_descriptor;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      link_valid <= 1'b0;
      c_update <= 1'b0;
      c_access_done <= 1'b0;
      c_descriptor_valid <= 1'b0;
    end else begin
      write_valid <= store;
      link_valid <= candidate_consume & (buffer_number >= 6'd4);
      c_update <= update;
      c_access_done <= b_valid & b_access;
      c_descriptor_valid <= store & b_last;
    end
    write_bank <= buffer_id[9:8];
    write_half <= b_index[0];
    write_row <= buffer_id[7:0];
    write_data <= b_data;
    link_bank <= recent_buffers[3][9:8];
    link_index <= recent_buffers[3][7:0];
    link_next <= candidate_id[0];
    c_ring <= b_ring;
    c_word <= next_state;
    c_access_word <= state;
    c_descriptor.reserved <= '0;
    c_descriptor.ring <= b_ring;
    c_descriptor.length_minus_one <= {b_index, b_eop ? (b_bytes - 5'd1) : 5'd31};
    c_descriptor.buffer3 <= descriptor_buffers[3];
    c_descriptor.buffer2 <= descriptor_buffers[2];
    c_descriptor.buffer1 <= descriptor_buffers[1];
    c_descriptor.buffer0 <= descriptor_buffers[0];
  end

  assign access_done = c_access_done;
  assign access_word = c_access_word;

  // TABLE WRITE
  assign table_write_enable = initialized ? c_update : 1'b1;
  assign table_write_address = initialized ? c_ring : initialize_count[4:0];
  assign table_write_data = initialized ? c_word : INITIAL_STATE;

  // UPDATE HISTORY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_update <= 1'b0;
      e_update <= 1'b0;
    end else begin
      d_update <= c_update;
      e_update <= d_update;
    end
    d_ring <= c_ring;
    d_word <= c_word;
    e_ring <= d_ring;
    e_word <= d_word;
  end

  // DESCRIPTOR POST
  // The last write of the packet enters its bank queue two edges after stage C, so the descriptor
  // is written one edge after that.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_descriptor_valid <= 1'b0;
      descriptor_valid <= 1'b0;
    end else begin
      d_descriptor_valid <= c_descriptor_valid;
      descriptor_valid <= d_descriptor_valid;
    end
    d_descriptor <= c_descriptor;
    descriptor <= d_descriptor;
  end

  // CHECKS
  logic       previous_link_valid;
  logic [1:0] previous_link_bank;

  always_ff @(posedge clk) begin
    previous_link_valid <= link_valid & reset_n;
    previous_link_bank <= link_bank;
  end

  always_ff @(posedge clk) begin
    if (reset_n) begin
      for (int k = 0; k < 4; k++) begin
        assert (credit[k] <= CREDIT_BITS'(QUEUE_DEPTH)) else $error("write credit above its start");
        assert (!(reserve && (reserve_bank == 2'(k)) && (credit[k] == '0))) else $error("write credit below zero");
      end
      assert (descriptor_credit <= 8'd128) else $error("descriptor credit above its start");
      assert (!(link_valid && previous_link_valid && (link_bank == previous_link_bank)))
        else $error("two link writes to one bank in consecutive cycles");
    end
  end

endmodule
