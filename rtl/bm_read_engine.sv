// Read engine: descriptor fetch, chain walk by link reads, beat reads in order and the drain of the return FIFOs.
module bm_read_engine
  import bm_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 3
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // DESCRIPTOR QUEUE
  input  logic [7:0]   descriptor_level,
  output logic         descriptor_read,
  input  logic [63:0]  descriptor_data,

  // RING USAGE
  output logic         queued_decrement,
  output logic [4:0]   queued_ring,

  // BEAT READS
  output logic         read_valid,
  output logic [1:0]   read_bank,
  output logic         read_half,
  output logic [7:0]   read_row,

  // LINK READS
  output logic         link_valid,
  output logic [1:0]   link_bank,
  output logic [7:0]   link_index,
  output logic [2:0]   link_tag,
  input  logic [3:0]       link_return_valid,
  input  logic [3:0][9:0]  link_return_next,
  input  logic [3:0][2:0]  link_return_tag,

  // RETURN FIFOS
  input  logic [3:0]   return_available,
  output logic [3:0]   return_pop,

  // FREES
  output logic         free_valid,
  output logic [1:0]   free_bank,
  output logic [7:0]   free_index,
  input  logic [3:0]   free_credit_return,

  // OUTPUT STAGE
  output logic         drain_valid,
  output logic         drain_sop,
  output logic         drain_eop,
  output logic [4:0]   drain_bytes,
  output logic [4:0]   drain_ring,
  output logic         drain_frees,
  input  logic         output_pop
);

  localparam int CREDIT_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int SEQUENCE_DEPTH = BANKS * QUEUE_DEPTH;
  localparam int SEQUENCE_BITS = $clog2(SEQUENCE_DEPTH);
  localparam int FETCH_DEPTH = 3;
  localparam int OUTPUT_CREDIT_BITS = $clog2(OUTPUT_DEPTH + 1);

  // ---------------------------------------------------------------------------------------------
  // DESCRIPTOR FETCH
  // ---------------------------------------------------------------------------------------------

  logic                         read_pending;
  logic                         landing_valid;
  descriptor_t                  landing;
  descriptor_t [FETCH_DEPTH-1:0] fetched;
  logic [1:0]                   fetched_count;
  logic [1:0]                   fetched_after;
  logic                         context_load;

  assign fetched_after = fetched_count - 2'(context_load) + 2'(landing_valid);
  assign descriptor_read = (descriptor_level != 8'd0)
                           & ((3'(fetched_after) + 3'(read_pending)) < 3'(FETCH_DEPTH));

  // The register file output is registered with nothing in front.
  always_ff @(posedge clk) begin
    landing <= descriptor_t'(descriptor_data);
    if (!reset_n) begin
      read_pending <= 1'b0;
      landing_valid <= 1'b0;
      fetched_count <= '0;
    end else begin
      read_pending <= descriptor_read;
      landing_valid <= read_pending;
      fetched_count <= fetched_after;
    end
  end

  always_ff @(posedge clk) begin
    logic [1:0] tail;
    tail = fetched_count - 2'(context_load);
    if (context_load) begin
      for (int i = 0; i < FETCH_DEPTH - 1; i++) begin
        fetched[i] <= fetched[i + 1];
      end
    end
    if (landing_valid)
      fetched[tail] <= landing;
  end

  assign queued_decrement = landing_valid;
  assign queued_ring = landing.ring;

  // ---------------------------------------------------------------------------------------------
  // PACKET CONTEXT AND CHAIN WALK
  // ---------------------------------------------------------------------------------------------

  logic                 context_valid;
  logic [4:0]           context_ring;
  logic [4:0]           context_bytes;
  logic [6:0]           context_last_beat;
  logic [6:0]           issue_beat;
  logic [7:0][9:0]      slot_id;
  logic [7:0]           slot_valid;
  logic [6:0]           link_buffer;
  logic [3:0][1:0]      link_outstanding;
  logic [3:0][CREDIT_BITS-1:0] read_credit;

  logic [5:0] issue_buffer;
  logic [2:0] issue_slot;
  logic [9:0] issue_id;
  logic [1:0] issue_bank;
  logic       issue;
  logic       issue_last;
  logic       issue_frees;
  logic       issue_link_done;
  logic [2:0] link_source_slot;
  logic [2:0] link_target_slot;
  logic [9:0] link_source_id;
  logic       link_issue;

  // DATA ISSUE
  assign issue_buffer = issue_beat[6:1];
  assign issue_slot = issue_buffer[2:0];
  assign issue_id = slot_id[issue_slot];
  assign issue_bank = issue_id[9:8];
  assign issue_last = issue_beat == context_last_beat;
  assign issue_frees = issue_last | issue_beat[0];

  // The beat that frees a buffer waits until the read of that buffer's own link entry has been issued. The read
  // then reaches the bank's link queue well ahead of the free, so a writer can never reuse the buffer and rewrite
  // the entry first. The last four buffers of a packet have no link read of their own.
  assign issue_link_done = (({1'b0, issue_buffer} + 7'd4) > {1'b0, context_last_beat[6:1]})
                           | (link_buffer > ({1'b0, issue_buffer} + 7'd4));
  assign issue = context_valid & slot_valid[issue_slot] & (read_credit[issue_bank] != '0)
                 & (!issue_frees | issue_link_done);
  assign context_load = (!context_valid | (issue & issue_last)) & (fetched_count != 2'd0);

  // LINK ISSUE
  // Buffer k is named by the link entry of buffer k - 4, and its slot is free once buffer k - 8
  // has been issued in full.
  assign link_source_slot = link_buffer[2:0] - 3'd4;
  assign link_target_slot = link_buffer[2:0];
  assign link_source_id = slot_id[link_source_slot];
  assign link_issue = context_valid
                      & (link_buffer <= {1'b0, context_last_beat[6:1]})
                      & (link_buffer < ({1'b0, issue_buffer} + 7'd8))
                      & slot_valid[link_source_slot]
                      & (link_outstanding[link_source_id[9:8]] != 2'd2);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      context_valid <= 1'b0;
      slot_valid <= '0;
      link_outstanding <= '0;
    end else begin
      if (context_load) begin
        context_valid <= 1'b1;
        slot_valid <= 8'h0f;
      end else begin
        if (issue && issue_last)
          context_valid <= 1'b0;
        if (link_issue)
          slot_valid[link_target_slot] <= 1'b0;
        for (int b = 0; b < 4; b++) begin
          if (link_return_valid[b])
            slot_valid[link_return_tag[b]] <= 1'b1;
        end
      end
      for (int b = 0; b < 4; b++) begin
        link_outstanding[b] <= link_outstanding[b]
                               + 2'(link_issue && (link_source_id[9:8] == 2'(b)))
                               - 2'(link_return_valid[b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (context_load) begin
      context_ring <= fetched[0].ring;
      context_bytes <= fetched[0].length_minus_one[4:0] + 5'd1;
      context_last_beat <= fetched[0].length_minus_one[11:5];
      issue_beat <= '0;
      link_buffer <= 7'd4;
      slot_id[0] <= fetched[0].buffer0;
      slot_id[1] <= fetched[0].buffer1;
      slot_id[2] <= fetched[0].buffer2;
      slot_id[3] <= fetched[0].buffer3;
    end else begin
      if (issue)
        issue_beat <= issue_beat + 7'd1;
      if (link_issue)
        link_buffer <= link_buffer + 7'd1;
      for (int b = 0; b < 4; b++) begin
        if (link_return_valid[b])
          slot_id[link_return_tag[b]] <= link_return_next[b];
      end
    end
  end

  // READ AND LINK REQUESTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      link_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      link_valid <= link_issue;
    end
    read_bank <= issue_bank;
    read_half <= issue_beat[0];
    read_row <= issue_id[7:0];
    link_bank <= link_source_id[9:8];
    link_index <= link_source_id[7:0];
    link_tag <= link_target_slot;
  end

  // ---------------------------------------------------------------------------------------------
  // ISSUE ORDER AND DRAIN
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0] bank;
    logic       sop;
    logic       eop;
    logic [4:0] bytes;
    logic [4:0] ring;
    logic       frees;
    logic [7:0] index;
  } issued_t;

  issued_t                       sequence_entry [SEQUENCE_DEPTH];
  issued_t                       issued;
  logic [SEQUENCE_BITS-1:0]      sequence_read;
  logic [SEQUENCE_BITS-1:0]      sequence_write;
  logic [SEQUENCE_BITS:0]        sequence_count;
  logic [3:0][CREDIT_BITS-1:0]   free_credit;
  logic [OUTPUT_CREDIT_BITS-1:0] output_credit;
  issued_t                       head;
  logic                          drain;
  logic                          drain_free_pending;
  logic [1:0]                    drain_bank;
  logic [7:0]                    drain_index;

  // QUEUE_DEPTH need not be a power of two, so the pointers wrap by hand.
  function automatic logic [SEQUENCE_BITS-1:0] sequence_next(input logic [SEQUENCE_BITS-1:0] pointer);
    return (pointer == SEQUENCE_BITS'(SEQUENCE_DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  assign issued.bank = issue_bank;
  assign issued.sop = issue_beat == 7'd0;
  assign issued.eop = issue_last;
  assign issued.bytes = issue_last ? context_bytes : 5'd0;
  assign issued.ring = context_ring;
  assign issued.frees = issue_frees;
  assign issued.index = issue_id[7:0];

  for (genvar i = 0; i < SEQUENCE_DEPTH; i++) begin : g_sequence
    logic    gated_clk;
    issued_t stored;

    bm_clock_gate u_gate (
      .clk        (clk),
      .enable     (issue & (sequence_write == SEQUENCE_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= issued;
    end

    assign sequence_entry[i] = stored;
  end

  // HEAD OF THE ISSUE ORDER
  // The oldest entry is kept in a register of its own, loaded with the next entry as the head drains, so that the
  // drain decision starts from registers and not from the select across the entries. An entry written in the same
  // cycle comes straight from the issue.
  always_ff @(posedge clk) begin
    if (drain && (sequence_count > (SEQUENCE_BITS+1)'(1)))
      head <= sequence_entry[sequence_next(sequence_read)];
    else if (issue && ((sequence_count == '0) || (drain && (sequence_count == (SEQUENCE_BITS+1)'(1)))))
      head <= issued;
  end

  // A beat leaving a return FIFO needs a place in the output stage, and a beat that ends a buffer
  // also needs a free credit of its bank.
  assign drain = (sequence_count != '0)
                 & return_available[head.bank]
                 & ((output_credit != '0) | output_pop)
                 & (!head.frees | (free_credit[head.bank] != '0));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sequence_read <= '0;
      sequence_write <= '0;
      sequence_count <= '0;
      read_credit <= {4{CREDIT_BITS'(QUEUE_DEPTH)}};
      free_credit <= {4{CREDIT_BITS'(FREE_CREDITS)}};
      output_credit <= OUTPUT_CREDIT_BITS'(OUTPUT_DEPTH);
      return_pop <= '0;
      drain_valid <= 1'b0;
      drain_free_pending <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      if (issue)
        sequence_write <= sequence_next(sequence_write);
      if (drain)
        sequence_read <= sequence_next(sequence_read);
      sequence_count <= sequence_count + (SEQUENCE_BITS+1)'(issue) - (SEQUENCE_BITS+1)'(drain);
      for (int b = 0; b < 4; b++) begin
        read_credit[b] <= read_credit[b]
                          - CREDIT_BITS'(issue && (issue_bank == 2'(b)))
                          + CREDIT_BITS'(return_pop[b]);
        free_credit[b] <= free_credit[b]
                          - CREDIT_BITS'(drain && head.frees && (head.bank == 2'(b)))
                          + CREDIT_BITS'(free_credit_return[b]);
        return_pop[b] <= drain & (head.bank == 2'(b));
      end
      output_credit <= output_credit - OUTPUT_CREDIT_BITS'(drain) + OUTPUT_CREDIT_BITS'(output_pop);
      drain_valid <= drain;
      drain_free_pending <= drain & head.frees;
      free_valid <= drain_free_pending;
    end
    drain_sop <= head.sop;
    drain_eop <= head.eop;
    drain_bytes <= head.bytes;
    drain_ring <= head.ring;
    drain_frees <= head.frees;
    drain_bank <= head.bank;
    drain_index <= head.index;
    free_bank <= drain_bank;
    free_index <= drain_index;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (reset_n) begin
      assert (!(issue && (sequence_count == (SEQUENCE_BITS+1)'(SEQUENCE_DEPTH)))) else $error("issue order overflow");
      assert (!(drain && !output_pop && (output_credit == '0))) else $error("output credit below zero");
      assert (!((sequence_count != '0) && (head != sequence_entry[sequence_read]))) else $error("head register stale");
      assert (!(output_pop && !drain && (output_credit == OUTPUT_CREDIT_BITS'(OUTPUT_DEPTH)))) else $error("output credit above its start");
      for (int b = 0; b < 4; b++) begin
        assert (read_credit[b] <= CREDIT_BITS'(QUEUE_DEPTH)) else $error("read credit above its start");
        assert (free_credit[b] <= CREDIT_BITS'(FREE_CREDITS)) else $error("free credit above its start");
        assert (link_outstanding[b] <= 2'd2) else $error("more than two link reads outstanding");
      end
    end
  end

endmodule
