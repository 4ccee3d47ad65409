// One bank of the packet buffer: data macros, request queues, arbiter, link and free ports.
module bm_bank
  import bm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,                 // synchronous, registered at the top

  // WRITE REQUESTS, DMA WRITE (0) AND LINK RECEIVE (1)
  input  logic         wr0_valid,
  input  logic         wr0_half,
  input  logic [7:0]   wr0_row,
  input  logic [255:0] wr0_data,
  output logic         wr0_credit,
  input  logic         wr1_valid,
  input  logic         wr1_half,
  input  logic [7:0]   wr1_row,
  input  logic [255:0] wr1_data,
  output logic         wr1_credit,

  // READ REQUESTS AND RETURN, DMA READ (0) AND LINK TRANSMIT (1)
  input  logic         rd0_valid,
  input  logic         rd0_half,
  input  logic [7:0]   rd0_row,
  output logic         rd0_rvalid,
  output logic [255:0] rd0_rdata,
  input  logic         rd1_valid,
  input  logic         rd1_half,
  input  logic [7:0]   rd1_row,
  output logic         rd1_rvalid,
  output logic [255:0] rd1_rdata,

  // LINK ENTRIES
  input  logic         link_wr0_valid,
  input  logic [7:0]   link_wr0_index,
  input  logic [9:0]   link_wr0_next,
  input  logic         link_wr1_valid,
  input  logic [7:0]   link_wr1_index,
  input  logic [9:0]   link_wr1_next,
  input  logic         link_rd0_valid,
  input  logic [7:0]   link_rd0_index,
  input  logic [2:0]   link_rd0_tag,
  output logic         link_rd0_rvalid,
  output logic [9:0]   link_rd0_rnext,
  output logic [2:0]   link_rd0_rtag,
  input  logic         link_rd1_valid,
  input  logic [7:0]   link_rd1_index,
  input  logic [2:0]   link_rd1_tag,
  output logic         link_rd1_rvalid,
  output logic [9:0]   link_rd1_rnext,
  output logic [2:0]   link_rd1_rtag,

  // FREE BUFFERS
  input  logic         free_rd0_valid,
  input  logic [7:0]   free_rd0_index,
  output logic         free_rd0_credit,
  input  logic         free_rd1_valid,
  input  logic [7:0]   free_rd1_index,
  output logic         free_rd1_credit,
  output logic         alloc_valid,
  output logic [7:0]   alloc_index,
  input  logic         alloc_credit,

  // STATUS
  output logic         stat_ready,
  output logic [8:0]   stat_free_count,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SLOTS = 2 * QUEUE_DEPTH;

  logic [1:0]                                  write_head_valid;
  logic [1:0]                                  write_head_half;
  logic [1:0][INDEX_BITS-1:0]                  write_head_row;
  logic [1:0][QUEUE_DEPTH-1:0]                 write_head_select;
  logic [1:0]                                  write_pop;
  logic [1:0][QUEUE_DEPTH-1:0]                 write_entry_valid;
  logic [1:0][QUEUE_DEPTH-1:0]                 write_entry_half;
  logic [1:0][QUEUE_DEPTH-1:0][INDEX_BITS-1:0] write_entry_row;
  logic [1:0][QUEUE_DEPTH-1:0][BEAT_BITS-1:0]  write_entry_data;
  logic [1:0]                                  read_head_valid;
  logic [1:0]                                  read_head_half;
  logic [1:0][INDEX_BITS-1:0]                  read_head_row;
  logic [1:0]                                  read_pop;
  logic [1:0][SLOTS-1:0]                       read_match;
  logic [1:0]                                  access_enable;
  logic [1:0]                                  access_write;
  logic [1:0][INDEX_BITS-1:0]                  access_row;
  logic [1:0][SLOTS-1:0]                       access_write_select;
  logic [1:0][BEAT_BITS-1:0]                   access_write_data;
  logic [1:0][BEAT_BITS-1:0]                   access_read_data;
  logic [1:0]                                  grant_read;
  logic [1:0]                                  grant_forward;
  logic [1:0]                                  grant_half;
  logic [1:0][SLOTS-1:0]                       grant_forward_select;
  logic [1:0][BEAT_BITS-1:0]                   forward_data;
  logic                                        free_head_valid;
  logic [INDEX_BITS-1:0]                       free_head_index;
  logic                                        free_hold;
  logic                                        free_accept;
  logic [1:0]                                  free_credit;
  logic [1:0]                                  link_return_valid;
  logic [1:0][BUFFER_ID_BITS-1:0]              link_return_next;
  logic [1:0][LINK_TAG_BITS-1:0]               link_return_tag;
  logic                                        link_read_enable;
  logic [6:0]                                  link_read_address;
  logic [63:0]                                 link_read_data;
  logic                                        link_write_enable;
  logic [6:0]                                  link_write_address;
  logic [63:0]                                 link_write_data;
  logic [63:0]                                 link_write_mask;
  logic                                        fifo_read_enable;
  logic [5:0]                                  fifo_read_address;
  logic [63:0]                                 fifo_read_data;
  logic                                        fifo_write_enable;
  logic [5:0]                                  fifo_write_address;
  logic [63:0]                                 fifo_write_data;
  logic [63:0]                                 fifo_write_mask;

  // WRITE QUEUES
  bm_bank_write_queue u_write_queue_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (wr0_valid),
    .push_half  (wr0_half),
    .push_row   (wr0_row),
    .push_data  (wr0_data),
    .pop        (write_pop[0]),
    .head_valid (write_head_valid[0]),
    .head_half  (write_head_half[0]),
    .head_row   (write_head_row[0]),
    .head_select(write_head_select[0]),
    .credit     (wr0_credit),
    .entry_valid(write_entry_valid[0]),
    .entry_half (write_entry_half[0]),
    .entry_row  (write_entry_row[0]),
    .entry_data (write_entry_data[0])
  );

  bm_bank_write_queue u_write_queue_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .push       (wr1_valid),
    .push_half  (wr1_half),
    .push_row   (wr1_row),
    .push_data  (wr1_data),
    .pop        (write_pop[1]),
    .head_valid (write_head_valid[1]),
    .head_half  (write_head_half[1]),
    .head_row   (write_head_row[1]),
    .head_select(write_head_select[1]),
    .credit     (wr1_credit),
    .entry_valid(write_entry_valid[1]),
    .entry_half (write_entry_half[1]),
    .entry_row  (write_entry_row[1]),
    .entry_data (write_entry_data[1])
  );

  // READ QUEUES
  bm_bank_read_queue u_read_queue_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rd0_valid),
    .push_half (rd0_half),
    .push_row  (rd0_row),
    .pop       (read_pop[0]),
    .head_valid(read_head_valid[0]),
    .head_half (read_head_half[0]),
    .head_row  (read_head_row[0])
  );

  bm_bank_read_queue u_read_queue_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (rd1_valid),
    .push_half (rd1_half),
    .push_row  (rd1_row),
    .pop       (read_pop[1]),
    .head_valid(read_head_valid[1]),
    .head_half (read_head_half[1]),
    .head_row  (read_head_row[1])
  );

  // READ-AFTER-WRITE CHECK AND FREE HOLD
  bm_bank_hazard u_hazard (
    .write_valid(write_entry_valid),
    .write_half (write_entry_half),
    .write_row  (write_entry_row),
    .read_valid (read_head_valid),
    .read_half  (read_head_half),
    .read_row   (read_head_row),
    .read_match (read_match),
    .free_row   (free_head_index),
    .free_hold  (free_hold)
  );

  // ARBITER
  bm_bank_arbiter u_arbiter (
    .clk                 (clk),
    .rst_n               (rst_n),
    .read_valid          (read_head_valid),
    .read_half           (read_head_half),
    .read_row            (read_head_row),
    .read_match          (read_match),
    .read_pop            (read_pop),
    .write_valid         (write_head_valid),
    .write_half          (write_head_half),
    .write_row           (write_head_row),
    .write_head_select   (write_head_select),
    .write_pop           (write_pop),
    .access_enable       (access_enable),
    .access_write        (access_write),
    .access_row          (access_row),
    .access_write_select (access_write_select),
    .grant_read          (grant_read),
    .grant_forward       (grant_forward),
    .grant_half          (grant_half),
    .grant_forward_select(grant_forward_select)
  );

  // DATA MACROS
  bm_bank_slot_mux u_write_mux_h0 (
    .select    (access_write_select[0]),
    .entry_data(write_entry_data),
    .data      (access_write_data[0])
  );

  bm_bank_slot_mux u_write_mux_h1 (
    .select    (access_write_select[1]),
    .entry_data(write_entry_data),
    .data      (access_write_data[1])
  );

  bm_sram_256x128 u_data_h0_w (
    .clk       (clk),
    .enable    (access_enable[0]),
    .write     (access_write[0]),
    .address   (access_row[0]),
    .write_data(access_write_data[0][127:0]),
    .read_data (access_read_data[0][127:0])
  );

  bm_sram_256x128 u_data_h0_e (
    .clk       (clk),
    .enable    (access_enable[0]),
    .write     (access_write[0]),
    .address   (access_row[0]),
    .write_data(access_write_data[0][255:128]),
    .read_data (access_read_data[0][255:128])
  );

  bm_sram_256x128 u_data_h1_w (
    .clk       (clk),
    .enable    (access_enable[1]),
    .write     (access_write[1]),
    .address   (access_row[1]),
    .write_data(access_write_data[1][127:0]),
    .read_data (access_read_data[1][127:0])
  );

  bm_sram_256x128 u_data_h1_e (
    .clk       (clk),
    .enable    (access_enable[1]),
    .write     (access_write[1]),
    .address   (access_row[1]),
    .write_data(access_write_data[1][255:128]),
    .read_data (access_read_data[1][255:128])
  );

  // READ RETURN
  bm_bank_slot_mux u_forward_mux_0 (
    .select    (grant_forward_select[0]),
    .entry_data(write_entry_data),
    .data      (forward_data[0])
  );

  bm_bank_slot_mux u_forward_mux_1 (
    .select    (grant_forward_select[1]),
    .entry_data(write_entry_data),
    .data      (forward_data[1])
  );

  bm_bank_return u_return_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_read   (grant_read[0]),
    .grant_forward(grant_forward[0]),
    .grant_half   (grant_half[0]),
    .forward_data (forward_data[0]),
    .half0_data   (access_read_data[0]),
    .half1_data   (access_read_data[1]),
    .rvalid       (rd0_rvalid),
    .rdata        (rd0_rdata)
  );

  bm_bank_return u_return_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .grant_read   (grant_read[1]),
    .grant_forward(grant_forward[1]),
    .grant_half   (grant_half[1]),
    .forward_data (forward_data[1]),
    .half0_data   (access_read_data[0]),
    .half1_data   (access_read_data[1]),
    .rvalid       (rd1_rvalid),
    .rdata        (rd1_rdata)
  );

  // LINK PORT
  bm_bank_link u_link (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_valid      ({link_wr1_valid, link_wr0_valid}),
    .write_index      ({link_wr1_index, link_wr0_index}),
    .write_next       ({link_wr1_next, link_wr0_next}),
    .read_valid       ({link_rd1_valid, link_rd0_valid}),
    .read_index       ({link_rd1_index, link_rd0_index}),
    .read_tag         ({link_rd1_tag, link_rd0_tag}),
    .return_valid     (link_return_valid),
    .return_next      (link_return_next),
    .return_tag       (link_return_tag),
    .ram_read_enable  (link_read_enable),
    .ram_read_address (link_read_address),
    .ram_read_data    (link_read_data),
    .ram_write_enable (link_write_enable),
    .ram_write_address(link_write_address),
    .ram_write_data   (link_write_data),
    .ram_write_mask   (link_write_mask)
  );

  bm_regfile_128x64 u_link_ram (
    .clk          (clk),
    .read_enable  (link_read_enable),
    .read_address (link_read_address),
    .read_data    (link_read_data),
    .write_enable (link_write_enable),
    .write_address(link_write_address),
    .write_data   (link_write_data),
    .write_mask   (link_write_mask)
  );

  assign link_rd0_rvalid = link_return_valid[0];
  assign link_rd0_rnext = link_return_next[0];
  assign link_rd0_rtag = link_return_tag[0];
  assign link_rd1_rvalid = link_return_valid[1];
  assign link_rd1_rnext = link_return_next[1];
  assign link_rd1_rtag = link_return_tag[1];

  // FREE PORT AND ALLOCATION
  bm_bank_free_queue u_free_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      ({free_rd1_valid, free_rd0_valid}),
    .push_index({free_rd1_index, free_rd0_index}),
    .pop       (free_accept),
    .head_valid(free_head_valid),
    .head_index(free_head_index),
    .credit    (free_credit)
  );

  assign free_rd0_credit = free_credit[0];
  assign free_rd1_credit = free_credit[1];

  bm_bank_free_list u_free_list (
    .clk              (clk),
    .rst_n            (rst_n),
    .free_valid       (free_head_valid),
    .free_index       (free_head_index),
    .free_hold        (free_hold),
    .free_accept      (free_accept),
    .ram_read_enable  (fifo_read_enable),
    .ram_read_address (fifo_read_address),
    .ram_read_data    (fifo_read_data),
    .ram_write_enable (fifo_write_enable),
    .ram_write_address(fifo_write_address),
    .ram_write_data   (fifo_write_data),
    .ram_write_mask   (fifo_write_mask),
    .alloc_valid      (alloc_valid),
    .alloc_index      (alloc_index),
    .alloc_credit     (alloc_credit),
    .stat_ready       (stat_ready),
    .stat_free_count  (stat_free_count)
  );

  bm_regfile_64x64 u_free_fifo (
    .clk          (clk),
    .read_enable  (fifo_read_enable),
    .read_address (fifo_read_address),
    .read_data    (fifo_read_data),
    .write_enable (fifo_write_enable),
    .write_address(fifo_write_address),
    .write_data   (fifo_write_data),
    .write_mask   (fifo_write_mask)
  );

  // SCAN
  // Chains are stitched after synthesis, which also connects scan_en and scan_in.
  assign scan_out = '0;

  // CHECKS
  always @(posedge clk) begin
    if (rst_n && !stat_ready) begin
      assert (!(wr0_valid || wr1_valid || rd0_valid || rd1_valid))
        else $error("data request before the bank is ready");
      assert (!(link_wr0_valid || link_wr1_valid || link_rd0_valid || link_rd1_valid))
        else $error("link request before the bank is ready");
      assert (!(free_rd0_valid || free_rd1_valid || alloc_credit))
        else $error("free or allocation credit before the bank is ready");
    end
  end

endmodule
