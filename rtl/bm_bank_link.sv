// Link port with its write queue, the link reads of both readers and the link RAM pins.
module bm_bank_link
  import bm_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // LINK WRITES
  input  logic [1:0]                    write_valid,
  input  logic [1:0][INDEX_BITS-1:0]    write_index,
  input  logic [1:0][BUFFER_ID_BITS-1:0] write_next,

  // LINK READS
  input  logic [1:0]                    read_valid,
  input  logic [1:0][INDEX_BITS-1:0]    read_index,
  input  logic [1:0][LINK_TAG_BITS-1:0] read_tag,
  output logic [1:0]                    return_valid,
  output logic [1:0][BUFFER_ID_BITS-1:0] return_next,
  output logic [1:0][LINK_TAG_BITS-1:0] return_tag,

  // LINK RAM
  output logic                          ram_read_enable,
  output logic [6:0]                    ram_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]                   ram_read_data,   // bits 9:0 and 41:32 are read
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                          ram_write_enable,
  output logic [6:0]                    ram_write_address,
  output logic [63:0]                   ram_write_data,
  output logic [63:0]                   ram_write_mask
);

  localparam int ENTRY_PAD = 32 - BUFFER_ID_BITS;

  logic [1:0]                     queue_count;
  logic                           queue_shift;
  logic [1:0][INDEX_BITS-1:0]     queue_index;
  logic [1:0][BUFFER_ID_BITS-1:0] queue_next;
  logic [INDEX_BITS-1:0]          first_index;
  logic [BUFFER_ID_BITS-1:0]      first_next;
  logic [1:0]                     head_valid;
  logic [1:0][INDEX_BITS-1:0]     head_index;
  logic [1:0][LINK_TAG_BITS-1:0]  head_tag;
  logic [1:0]                     serve;
  logic                           read_priority;
  logic [INDEX_BITS-1:0]          served_index;
  logic                           pending_valid;
  logic                           pending_reader;
  logic                           pending_upper;
  logic [LINK_TAG_BITS-1:0]       pending_tag;
  logic [BUFFER_ID_BITS-1:0]      ram_entry;

  // LINK WRITE QUEUE
  // The head drains every cycle, so two entries hold the worst case of both writers in one cycle.
  assign queue_shift = queue_count == 2'd2;
  assign first_index = write_valid[0] ? write_index[0] : write_index[1];
  assign first_next = write_valid[0] ? write_next[0] : write_next[1];

  always_ff @(posedge clk) begin
    if (!rst_n)
      queue_count <= '0;
    else
      queue_count <= 2'(queue_shift) + 2'(write_valid[0]) + 2'(write_valid[1]);
  end

  always_ff @(posedge clk) begin
    if (queue_shift) begin
      queue_index[0] <= queue_index[1];
      queue_next[0] <= queue_next[1];
    end else if (|write_valid) begin
      queue_index[0] <= first_index;
      queue_next[0] <= first_next;
    end
    if (queue_shift && |write_valid) begin
      queue_index[1] <= first_index;
      queue_next[1] <= first_next;
    end else if (!queue_shift && &write_valid) begin
      queue_index[1] <= write_index[1];
      queue_next[1] <= write_next[1];
    end
  end

  // LINK RAM WRITE PORT
  assign ram_write_enable = queue_count != 2'd0;
  assign ram_write_address = queue_index[0][INDEX_BITS-1:1];
  assign ram_write_data = {2{ENTRY_PAD'(0), queue_next[0]}};
  assign ram_write_mask = queue_index[0][0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  // LINK READ QUEUES
  for (genvar r = 0; r < 2; r++) begin : g_read_queue
    bm_bank_link_read_queue u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (read_valid[r]),
      .push_index(read_index[r]),
      .push_tag  (read_tag[r]),
      .pop       (serve[r]),
      .head_valid(head_valid[r]),
      .head_index(head_index[r]),
      .head_tag  (head_tag[r])
    );
  end

  // ROUND ROBIN ON THE READ PORT
  assign serve[1] = head_valid[1] & (~head_valid[0] | read_priority);
  assign serve[0] = head_valid[0] & ~serve[1];
  assign served_index = serve[1] ? head_index[1] : head_index[0];

  assign ram_read_enable = |head_valid;
  assign ram_read_address = served_index[INDEX_BITS-1:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_priority <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      if (&head_valid)
        read_priority <= ~read_priority;
      pending_valid <= |head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (|head_valid) begin
      pending_reader <= serve[1];
      pending_upper <= served_index[0];
      pending_tag <= serve[1] ? head_tag[1] : head_tag[0];
    end
  end

  // RETURN REGISTERS
  assign ram_entry = pending_upper ? ram_read_data[32 +: BUFFER_ID_BITS] : ram_read_data[0 +: BUFFER_ID_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid[0] <= pending_valid & ~pending_reader;
      return_valid[1] <= pending_valid & pending_reader;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 2; r++) begin
      if (pending_valid && pending_reader == r[0]) begin
        return_next[r] <= ram_entry;
        return_tag[r] <= pending_tag;
      end
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(queue_shift && &write_valid))
        else $error("link write queue overflow");
      assert (!ram_read_enable
              || (!(queue_count != 2'd0 && queue_index[0] == served_index)
                  && !(queue_count == 2'd2 && queue_index[1] == served_index)))
        else $error("link read of index %0d meets a queued link write", served_index);
    end
  end

endmodule
