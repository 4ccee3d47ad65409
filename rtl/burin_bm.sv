// Shared packet buffer manager of a USB4 host router.
module burin_bm
  import bm_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  // DMA WRITE, WEST
  input  logic         dmaw_valid,
  output logic         dmaw_ready,
  input  logic [255:0] dmaw_data,
  input  logic         dmaw_sop,
  input  logic         dmaw_eop,
  input  logic [4:0]   dmaw_bytes,
  input  logic [4:0]   dmaw_ring,

  // DMA READ, WEST
  output logic         dmar_valid,
  input  logic         dmar_ready,
  output logic [255:0] dmar_data,
  output logic         dmar_sop,
  output logic         dmar_eop,
  output logic [4:0]   dmar_bytes,
  output logic [4:0]   dmar_ring,

  // LINK RECEIVE, EAST
  input  logic         lnrx_valid,
  output logic         lnrx_ready,
  input  logic [255:0] lnrx_data,
  input  logic         lnrx_sop,
  input  logic         lnrx_eop,
  input  logic [4:0]   lnrx_bytes,
  input  logic [4:0]   lnrx_ring,

  // LINK TRANSMIT, EAST
  output logic         lntx_valid,
  input  logic         lntx_ready,
  output logic [255:0] lntx_data,
  output logic         lntx_sop,
  output logic         lntx_eop,
  output logic [4:0]   lntx_bytes,
  output logic [4:0]   lntx_ring,

  // AHB-LITE SLAVE, SOUTH
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // SCAN, SOUTH
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);


  // ---------------------------------------------------------------------------------------------
  // RESETS
  // ---------------------------------------------------------------------------------------------

  // Copies of the core reset, one per unit
  localparam int RESET_INPUT_DMAW  = 0;
  localparam int RESET_INPUT_LNRX  = 1;
  localparam int RESET_WRITE_TX    = 2;
  localparam int RESET_WRITE_RX    = 3;
  localparam int RESET_USAGE_TX    = 4;
  localparam int RESET_USAGE_RX    = 5;
  localparam int RESET_ALLOCATOR   = 6;
  localparam int RESET_QUEUE_TX    = 7;
  localparam int RESET_QUEUE_RX    = 8;
  localparam int RESET_READ_DMAR   = 9;
  localparam int RESET_OUTPUT_DMAR = 10;
  localparam int RESET_READ_LNTX   = 11;
  localparam int RESET_OUTPUT_LNTX = 12;
  localparam int RESET_SPINE       = 13;   // four, one per slice
  localparam int RESET_CENTRAL     = 17;
  localparam int UNIT_RESETS       = 18;

  logic                   core_reset_sync_n;   // rst_n in clk, at the synchronizer
  logic [UNIT_RESETS-1:0] unit_reset_n;
  logic core_reset_n;        // rst_n in clk, for the logic in the middle of the spine
  logic ahb_core_reset_n;    // rst_n and hresetn in clk, for the core side of the AHB handshake

  bm_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .scan_mode  (scan_mode),
    .reset_n_out(core_reset_sync_n)
  );

  // The units lie across the whole die, so each takes the core reset from a register of its own, placed beside it.
  // Every unit is released in the same cycle, one after the synchronizer, and asserted with rst_n itself.
  for (genvar u = 0; u < UNIT_RESETS; u++) begin : g_unit_reset
    bm_reset_stage u_stage (
      .clk         (clk),
      .reset_n_in  (rst_n),
      .reset_n_sync(core_reset_sync_n),
      .scan_mode   (scan_mode),
      .reset_n_out (unit_reset_n[u])
    );
  end

  assign core_reset_n = unit_reset_n[RESET_CENTRAL];

  // The AHB slave brings both resets into hclk itself. The core side of the handshake takes them through a reset
  // crossing in clk, so that its acknowledge toggle, which a core reset clears, changes at least a clk cycle after
  // rst_n has reached the slave's own crossing. The slave then never sees that change before the reset itself.
  bm_reset_crossing u_ahb_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n & hresetn),
    .scan_mode  (scan_mode),
    .reset_n_out(ahb_core_reset_n)
  );

  // ---------------------------------------------------------------------------------------------
  // SIGNALS
  // ---------------------------------------------------------------------------------------------

  // Writers: 0 DMA write (TX direction), 1 link receive (RX direction).
  // Readers: 0 DMA read (RX direction), 1 link transmit (TX direction).

  logic                   core_ready;
  logic [1:0]             initialized;

  logic [1:0]             head_valid;
  logic [1:0][255:0]      head_data;
  logic [1:0]             head_sop;
  logic [1:0]             head_eop;
  logic [1:0][4:0]        head_bytes;
  logic [1:0][4:0]        head_ring;
  logic [1:0]             head_take;

  logic [1:0]             table_read_enable;
  logic [1:0][4:0]        table_read_address;
  logic [1:0][45:0]       table_read_data;
  logic [1:0]             table_write_enable;
  logic [1:0][4:0]        table_write_address;
  logic [1:0][45:0]       table_write_data;

  logic [1:0][10:0]       admission_in_use;
  logic [1:0]             in_use_increment;
  logic [1:0]             queued_increment;
  logic [1:0][4:0]        usage_ring;
  logic [1:0][4:0]        admission_ring;

  logic [1:0]             access_valid;
  logic                   access_write;
  logic [4:0]             access_ring;
  logic [10:0]            access_quota;
  logic [1:0]             access_accept;
  logic [1:0]             access_done;
  logic [1:0][45:0]       access_word;

  logic [1:0][2:0]        candidate_count;
  logic [1:0][3:0][9:0]   candidate_id;
  logic [1:0]             candidate_consume;
  logic [1:0]             candidate_rotate;
  logic [1:0][1:0]        candidate_reserved;
  logic [1:0]             candidate_demand;
  logic [3:0]             alloc_taken;
  logic [3:0][3:0]        held_count;

  logic [1:0][3:0]        write_credit_return;
  logic [1:0]             descriptor_write;
  logic [1:0][63:0]       descriptor;

  logic [1:0]             write_valid;
  logic [1:0][1:0]        write_bank;
  logic [1:0]             write_half;
  logic [1:0][7:0]        write_row;
  logic [1:0][255:0]      write_data;
  logic [1:0]             link_write_valid;
  logic [1:0][1:0]        link_write_bank;
  logic [1:0][7:0]        link_write_index;
  logic [1:0][9:0]        link_write_next;

  logic [1:0][7:0]        queue_level;
  logic [1:0]             descriptor_read;
  logic [1:0]             queue_read;
  logic [1:0]             queue_regfile_read_enable;
  logic [1:0][6:0]        queue_regfile_read_address;
  logic [1:0][63:0]       queue_regfile_read_data;
  logic [1:0]             queue_regfile_write_enable;
  logic [1:0][6:0]        queue_regfile_write_address;
  logic [1:0][63:0]       queue_regfile_write_data;
  logic [1:0][63:0]       queue_regfile_write_mask;

  logic [1:0]             queued_decrement;
  logic [1:0][4:0]        queued_ring;
  logic [1:0]             read_valid;
  logic [1:0][1:0]        read_bank;
  logic [1:0]             read_half;
  logic [1:0][7:0]        read_row;
  logic [1:0]             link_read_valid;
  logic [1:0][1:0]        link_read_bank;
  logic [1:0][7:0]        link_read_index;
  logic [1:0][2:0]        link_read_tag;
  logic [1:0][3:0]        link_return_valid;
  logic [1:0][3:0][9:0]   link_return_next;
  logic [1:0][3:0][2:0]   link_return_tag;
  logic [1:0][3:0]        return_available;
  logic [1:0][3:0]        return_pop;
  logic [1:0]             free_valid;
  logic [1:0][1:0]        free_bank;
  logic [1:0][7:0]        free_index;
  logic [1:0][3:0]        free_credit_return;
  logic [1:0]             drain_valid;
  logic [1:0]             drain_sop;
  logic [1:0]             drain_eop;
  logic [1:0][4:0]        drain_bytes;
  logic [1:0][4:0]        drain_ring;
  logic [1:0]             drain_frees;
  logic [1:0][255:0]      drain_data;
  logic [1:0]             output_pop;
  logic [1:0]             sent_free;
  logic [1:0][4:0]        sent_ring;

  logic [3:0][1:0]        spine_write_credit;
  logic [3:0][1:0]        spine_read_pop;
  logic [3:0][1:0]        spine_read_available;
  logic [3:0][1:0][255:0] spine_read_data;
  logic [3:0][1:0]        spine_link_return_valid;
  logic [3:0][1:0][9:0]   spine_link_return_next;
  logic [3:0][1:0][2:0]   spine_link_return_tag;
  logic [3:0][1:0]        spine_free_credit;
  logic [3:0]             alloc_push;
  logic [3:0][7:0]        alloc_push_index;
  logic [3:0]             bank_ready;
  logic [3:0][8:0]        bank_free_count;

  logic [3:0]             bank_rst_n;
  logic [3:0][1:0]        bank_wr_valid;
  logic [3:0][1:0]        bank_wr_half;
  logic [3:0][1:0][7:0]   bank_wr_row;
  logic [3:0][1:0][255:0] bank_wr_data;
  logic [3:0][1:0]        bank_wr_credit;
  logic [3:0][1:0]        bank_rd_valid;
  logic [3:0][1:0]        bank_rd_half;
  logic [3:0][1:0][7:0]   bank_rd_row;
  logic [3:0][1:0]        bank_rd_rvalid;
  logic [3:0][1:0][255:0] bank_rd_rdata;
  logic [3:0][1:0]        bank_link_wr_valid;
  logic [3:0][1:0][7:0]   bank_link_wr_index;
  logic [3:0][1:0][9:0]   bank_link_wr_next;
  logic [3:0][1:0]        bank_link_rd_valid;
  logic [3:0][1:0][7:0]   bank_link_rd_index;
  logic [3:0][1:0][2:0]   bank_link_rd_tag;
  logic [3:0][1:0]        bank_link_rd_rvalid;
  logic [3:0][1:0][9:0]   bank_link_rd_rnext;
  logic [3:0][1:0][2:0]   bank_link_rd_rtag;
  logic [3:0][1:0]        bank_free_valid;
  logic [3:0][1:0][7:0]   bank_free_index;
  logic [3:0][1:0]        bank_free_credit;
  logic [3:0]             bank_alloc_valid;
  logic [3:0][7:0]        bank_alloc_index;
  logic [3:0]             bank_alloc_credit;
  logic [3:0]             bank_stat_ready;
  logic [3:0][8:0]        bank_stat_free_count;

  // CORE READY
  // Ports open once both ring-state tables are written and every bank has filled its free list.
  always_ff @(posedge clk) begin
    if (!core_reset_n)
      core_ready <= 1'b0;
    else
      core_ready <= (&initialized) & (&bank_ready);
  end

  // ---------------------------------------------------------------------------------------------
  // INPUT PORTS
  // ---------------------------------------------------------------------------------------------

  bm_input_stage u_input_dmaw (
    .clk       (clk),
    .reset_n   (unit_reset_n[RESET_INPUT_DMAW]),
    .scan_en   (scan_en),
    .enable    (core_ready),
    .port_valid(dmaw_valid),
    .port_ready(dmaw_ready),
    .port_data (dmaw_data),
    .port_sop  (dmaw_sop),
    .port_eop  (dmaw_eop),
    .port_bytes(dmaw_bytes),
    .port_ring (dmaw_ring),
    .head_valid(head_valid[0]),
    .head_data (head_data[0]),
    .head_sop  (head_sop[0]),
    .head_eop  (head_eop[0]),
    .head_bytes(head_bytes[0]),
    .head_ring (head_ring[0]),
    .head_take (head_take[0])
  );

  bm_input_stage u_input_lnrx (
    .clk       (clk),
    .reset_n   (unit_reset_n[RESET_INPUT_LNRX]),
    .scan_en   (scan_en),
    .enable    (core_ready),
    .port_valid(lnrx_valid),
    .port_ready(lnrx_ready),
    .port_data (lnrx_data),
    .port_sop  (lnrx_sop),
    .port_eop  (lnrx_eop),
    .port_bytes(lnrx_bytes),
    .port_ring (lnrx_ring),
    .head_valid(head_valid[1]),
    .head_data (head_data[1]),
    .head_sop  (head_sop[1]),
    .head_eop  (head_eop[1]),
    .head_bytes(head_bytes[1]),
    .head_ring (head_ring[1]),
    .head_take (head_take[1])
  );

  // ---------------------------------------------------------------------------------------------
  // WRITE ENGINES AND RING-STATE TABLES
  // ---------------------------------------------------------------------------------------------

  bm_write_engine u_write_engine_tx (
    .clk                   (clk),
    .reset_n               (unit_reset_n[RESET_WRITE_TX]),
    .initialized           (initialized[0]),
    .head_valid            (head_valid[0]),
    .head_data             (head_data[0]),
    .head_sop              (head_sop[0]),
    .head_eop              (head_eop[0]),
    .head_bytes            (head_bytes[0]),
    .head_ring             (head_ring[0]),
    .head_take             (head_take[0]),
    .table_read_enable     (table_read_enable[0]),
    .table_read_address    (table_read_address[0]),
    .table_read_data       (table_read_data[0]),
    .table_write_enable    (table_write_enable[0]),
    .table_write_address   (table_write_address[0]),
    .table_write_data      (table_write_data[0]),
    .admission_in_use      (admission_in_use[0]),
    .in_use_increment      (in_use_increment[0]),
    .queued_increment      (queued_increment[0]),
    .usage_ring            (usage_ring[0]),
    .admission_ring        (admission_ring[0]),
    .access_valid          (access_valid[0]),
    .access_write          (access_write),
    .access_ring           (access_ring),
    .access_quota          (access_quota),
    .access_accept         (access_accept[0]),
    .access_done           (access_done[0]),
    .access_word           (access_word[0]),
    .candidate_count       (candidate_count[0]),
    .candidate_id          (candidate_id[0]),
    .candidate_consume     (candidate_consume[0]),
    .candidate_rotate      (candidate_rotate[0]),
    .candidate_reserved    (candidate_reserved[0]),
    .candidate_demand      (candidate_demand[0]),
    .write_credit_return   (write_credit_return[0]),
    .descriptor_slot_return(queue_read[0]),
    .descriptor_valid      (descriptor_write[0]),
    .descriptor            (descriptor[0]),
    .write_valid           (write_valid[0]),
    .write_bank            (write_bank[0]),
    .write_half            (write_half[0]),
    .write_row             (write_row[0]),
    .write_data            (write_data[0]),
    .link_valid            (link_write_valid[0]),
    .link_bank             (link_write_bank[0]),
    .link_index            (link_write_index[0]),
    .link_next             (link_write_next[0])
  );

  bm_write_engine u_write_engine_rx (
    .clk                   (clk),
    .reset_n               (unit_reset_n[RESET_WRITE_RX]),
    .initialized           (initialized[1]),
    .head_valid            (head_valid[1]),
    .head_data             (head_data[1]),
    .head_sop              (head_sop[1]),
    .head_eop              (head_eop[1]),
    .head_bytes            (head_bytes[1]),
    .head_ring             (head_ring[1]),
    .head_take             (head_take[1]),
    .table_read_enable     (table_read_enable[1]),
    .table_read_address    (table_read_address[1]),
    .table_read_data       (table_read_data[1]),
    .table_write_enable    (table_write_enable[1]),
    .table_write_address   (table_write_address[1]),
    .table_write_data      (table_write_data[1]),
    .admission_in_use      (admission_in_use[1]),
    .in_use_increment      (in_use_increment[1]),
    .queued_increment      (queued_increment[1]),
    .usage_ring            (usage_ring[1]),
    .admission_ring        (admission_ring[1]),
    .access_valid          (access_valid[1]),
    .access_write          (access_write),
    .access_ring           (access_ring),
    .access_quota          (access_quota),
    .access_accept         (access_accept[1]),
    .access_done           (access_done[1]),
    .access_word           (access_word[1]),
    .candidate_count       (candidate_count[1]),
    .candidate_id          (candidate_id[1]),
    .candidate_consume     (candidate_consume[1]),
    .candidate_rotate      (candidate_rotate[1]),
    .candidate_reserved    (candidate_reserved[1]),
    .candidate_demand      (candidate_demand[1]),
    .write_credit_return   (write_credit_return[1]),
    .descriptor_slot_return(queue_read[1]),
    .descriptor_valid      (descriptor_write[1]),
    .descriptor            (descriptor[1]),
    .write_valid           (write_valid[1]),
    .write_bank            (write_bank[1]),
    .write_half            (write_half[1]),
    .write_row             (write_row[1]),
    .write_data            (write_data[1]),
    .link_valid            (link_write_valid[1]),
    .link_bank             (link_write_bank[1]),
    .link_index            (link_write_index[1]),
    .link_next             (link_write_next[1])
  );

  bm_regfile_32x46 u_ring_table_tx (
    .clk          (clk),
    .read_enable  (table_read_enable[0]),
    .read_address (table_read_address[0]),
    .read_data    (table_read_data[0]),
    .write_enable (table_write_enable[0]),
    .write_address(table_write_address[0]),
    .write_data   (table_write_data[0]),
    .write_mask   ({46{1'b1}})
  );

  bm_regfile_32x46 u_ring_table_rx (
    .clk          (clk),
    .read_enable  (table_read_enable[1]),
    .read_address (table_read_address[1]),
    .read_data    (table_read_data[1]),
    .write_enable (table_write_enable[1]),
    .write_address(table_write_address[1]),
    .write_data   (table_write_data[1]),
    .write_mask   ({46{1'b1}})
  );

  // RING USAGE
  // TX rings are counted up by the DMA writer and down by the link transmit reader, RX the reverse.
  logic [1:0][10:0] status_in_use;
  logic [1:0][7:0]  status_queued;
  logic [1:0][4:0]  status_ring;

  bm_ring_usage u_ring_usage_tx (
    .clk                  (clk),
    .reset_n              (unit_reset_n[RESET_USAGE_TX]),
    .scan_en              (scan_en),
    .in_use_increment     (in_use_increment[0]),
    .queued_increment     (queued_increment[0]),
    .increment_ring       (usage_ring[0]),
    .admission_ring       (admission_ring[0]),
    .admission_in_use     (admission_in_use[0]),
    .in_use_decrement     (sent_free[1]),
    .in_use_decrement_ring(sent_ring[1]),
    .queued_decrement     (queued_decrement[1]),
    .queued_decrement_ring(queued_ring[1]),
    .status_ring          (status_ring[0]),
    .status_in_use        (status_in_use[0]),
    .status_queued        (status_queued[0])
  );

  bm_ring_usage u_ring_usage_rx (
    .clk                  (clk),
    .reset_n              (unit_reset_n[RESET_USAGE_RX]),
    .scan_en              (scan_en),
    .in_use_increment     (in_use_increment[1]),
    .queued_increment     (queued_increment[1]),
    .increment_ring       (usage_ring[1]),
    .admission_ring       (admission_ring[1]),
    .admission_in_use     (admission_in_use[1]),
    .in_use_decrement     (sent_free[0]),
    .in_use_decrement_ring(sent_ring[0]),
    .queued_decrement     (queued_decrement[0]),
    .queued_decrement_ring(queued_ring[0]),
    .status_ring          (status_ring[1]),
    .status_in_use        (status_in_use[1]),
    .status_queued        (status_queued[1])
  );

  // ---------------------------------------------------------------------------------------------
  // ALLOCATOR
  // ---------------------------------------------------------------------------------------------

  bm_allocator u_allocator (
    .clk              (clk),
    .reset_n          (unit_reset_n[RESET_ALLOCATOR]),
    .push_valid       (alloc_push),
    .push_index       (alloc_push_index),
    .taken            (alloc_taken),
    .candidate_count  (candidate_count),
    .candidate_id     (candidate_id),
    .candidate_consume(candidate_consume),
    .candidate_rotate (candidate_rotate),
    .candidate_reserved(candidate_reserved),
    .candidate_demand (candidate_demand),
    .held_count       (held_count)
  );

  // ---------------------------------------------------------------------------------------------
  // DESCRIPTOR QUEUES
  // ---------------------------------------------------------------------------------------------

  // The TX queue runs from the DMA writer to the link transmit reader, the RX queue from the link
  // receive writer to the DMA reader.
  assign queue_read[0] = descriptor_read[1];
  assign queue_read[1] = descriptor_read[0];

  bm_descriptor_queue u_desc_control_tx (
    .clk                  (clk),
    .reset_n              (unit_reset_n[RESET_QUEUE_TX]),
    .write_valid          (descriptor_write[0]),
    .write_descriptor     (descriptor[0]),
    .read_request         (queue_read[0]),
    .level                (queue_level[0]),
    .regfile_read_enable  (queue_regfile_read_enable[0]),
    .regfile_read_address (queue_regfile_read_address[0]),
    .regfile_write_enable (queue_regfile_write_enable[0]),
    .regfile_write_address(queue_regfile_write_address[0]),
    .regfile_write_data   (queue_regfile_write_data[0]),
    .regfile_write_mask   (queue_regfile_write_mask[0])
  );

  bm_descriptor_queue u_desc_control_rx (
    .clk                  (clk),
    .reset_n              (unit_reset_n[RESET_QUEUE_RX]),
    .write_valid          (descriptor_write[1]),
    .write_descriptor     (descriptor[1]),
    .read_request         (queue_read[1]),
    .level                (queue_level[1]),
    .regfile_read_enable  (queue_regfile_read_enable[1]),
    .regfile_read_address (queue_regfile_read_address[1]),
    .regfile_write_enable (queue_regfile_write_enable[1]),
    .regfile_write_address(queue_regfile_write_address[1]),
    .regfile_write_data   (queue_regfile_write_data[1]),
    .regfile_write_mask   (queue_regfile_write_mask[1])
  );

  bm_regfile_128x64 u_desc_queue_tx (
    .clk          (clk),
    .read_enable  (queue_regfile_read_enable[0]),
    .read_address (queue_regfile_read_address[0]),
    .read_data    (queue_regfile_read_data[0]),
    .write_enable (queue_regfile_write_enable[0]),
    .write_address(queue_regfile_write_address[0]),
    .write_data   (queue_regfile_write_data[0]),
    .write_mask   (queue_regfile_write_mask[0])
  );

  bm_regfile_128x64 u_desc_queue_rx (
    .clk          (clk),
    .read_enable  (queue_regfile_read_enable[1]),
    .read_address (queue_regfile_read_address[1]),
    .read_data    (queue_regfile_read_data[1]),
    .write_enable (queue_regfile_write_enable[1]),
    .write_address(queue_regfile_write_address[1]),
    .write_data   (queue_regfile_write_data[1]),
    .write_mask   (queue_regfile_write_mask[1])
  );

  // ---------------------------------------------------------------------------------------------
  // READ ENGINES AND OUTPUT PORTS
  // ---------------------------------------------------------------------------------------------

  localparam int OUTPUT_DEPTH = 3;  // covers the credit loop from drain to output register

  bm_read_engine #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_read_engine_dmar (
    .clk               (clk),
    .reset_n           (unit_reset_n[RESET_READ_DMAR]),
    .scan_en           (scan_en),
    .descriptor_level  (queue_level[1]),
    .descriptor_read   (descriptor_read[0]),
    .descriptor_data   (queue_regfile_read_data[1]),
    .queued_decrement  (queued_decrement[0]),
    .queued_ring       (queued_ring[0]),
    .read_valid        (read_valid[0]),
    .read_bank         (read_bank[0]),
    .read_half         (read_half[0]),
    .read_row          (read_row[0]),
    .link_valid        (link_read_valid[0]),
    .link_bank         (link_read_bank[0]),
    .link_index        (link_read_index[0]),
    .link_tag          (link_read_tag[0]),
    .link_return_valid (link_return_valid[0]),
    .link_return_next  (link_return_next[0]),
    .link_return_tag   (link_return_tag[0]),
    .return_available  (return_available[0]),
    .return_pop        (return_pop[0]),
    .free_valid        (free_valid[0]),
    .free_bank         (free_bank[0]),
    .free_index        (free_index[0]),
    .free_credit_return(free_credit_return[0]),
    .drain_valid       (drain_valid[0]),
    .drain_sop         (drain_sop[0]),
    .drain_eop         (drain_eop[0]),
    .drain_bytes       (drain_bytes[0]),
    .drain_ring        (drain_ring[0]),
    .drain_frees       (drain_frees[0]),
    .output_pop        (output_pop[0])
  );

  bm_output_stage #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_output_dmar (
    .clk       (clk),
    .reset_n   (unit_reset_n[RESET_OUTPUT_DMAR]),
    .scan_en   (scan_en),
    .push      (drain_valid[0]),
    .push_data (drain_data[0]),
    .push_sop  (drain_sop[0]),
    .push_eop  (drain_eop[0]),
    .push_bytes(drain_bytes[0]),
    .push_ring (drain_ring[0]),
    .push_frees(drain_frees[0]),
    .pop       (output_pop[0]),
    .sent_free (sent_free[0]),
    .sent_ring (sent_ring[0]),
    .port_valid(dmar_valid),
    .port_ready(dmar_ready),
    .port_data (dmar_data),
    .port_sop  (dmar_sop),
    .port_eop  (dmar_eop),
    .port_bytes(dmar_bytes),
    .port_ring (dmar_ring)
  );

  bm_read_engine #(
    .OUTPUT_DEPTH(OUTPUT_DEPTH)
  ) u_read_engine_lntx (
    .clk               (clk),
    .reset_n           (unit_reset_n[RESET_READ_LNTX]),
    .scan_en           (scan_en),
    .descriptor_level  (queue_level[0]),
    .descriptor_read   (descriptor_read[1]),
    .descriptor_data   (queue_regfile_read_data[0]),
    .queued_decrement  (queued_decrement[1]),
    .queued_ring       (queued_ring[1]),
    .read_valid        (read_valid[1]),
    .read_bank         (read_bank[1]),
    .read_half         (read_half[1]),
    .read_row          (read_row[1]),
    .link_valid        (link_read_valid[1]),
    .link_bank         (link_read_bank[1]),
    .link_index        (link_read_index[1]),
    .link_tag          (link_read_tag[1]),
    .link_return_valid (link_return_valid[1]),
    .link_return_next  (link_return_next[1]),
    .link_return_tag   (link_return_tag[1]),
    .return_available  (return_available[1]),
    .return_pop        (return_pop[1]),
    .free_valid        (free_valid[1]),
    .free_bank         (free_bank[1]),
    .free_index        (free_index[1]),
    .free_credit_return(free_credit_return[1]),
    .drain_valid       (drain_valid[1]),
    .drain_sop         (drain_sop[1]),
    .drain_eop         (drain_eop[1]),
    .drain_bytes       (drain_bytes[1]),
    .drain_ring        (drain_ring[1]),
    .drain_frees       (drain_frees[1]),
    .output_pop        (output_pop[1])
  );

  bm_output_stage #(
    .DEPTH(OUTPUT_DEPTH)
  ) u_output_lntx (
    .clk       (clk),
    .reset_n   (unit_reset_n[RESET_OUTPUT_LNTX]),
    .scan_en   (scan_en),
    .push      (drain_valid[1]),
    .push_data (drain_data[1]),
    .push_sop  (drain_sop[1]),
    .push_eop  (drain_eop[1]),
    .push_bytes(drain_bytes[1]),
    .push_ring (drain_ring[1]),
    .push_frees(drain_frees[1]),
    .pop       (output_pop[1]),
    .sent_free (sent_free[1]),
    .sent_ring (sent_ring[1]),
    .port_valid(lntx_valid),
    .port_ready(lntx_ready),
    .port_data (lntx_data),
    .port_sop  (lntx_sop),
    .port_eop  (lntx_eop),
    .port_bytes(lntx_bytes),
    .port_ring (lntx_ring)
  );

  // ---------------------------------------------------------------------------------------------
  // SPINE
  // ---------------------------------------------------------------------------------------------

  // Returns from bank b to engine e are regrouped by engine.
  for (genvar b = 0; b < 4; b++) begin : g_regroup
    for (genvar e = 0; e < 2; e++) begin : g_engine
      assign write_credit_return[e][b] = spine_write_credit[b][e];
      assign return_available[e][b] = spine_read_available[b][e];
      assign spine_read_pop[b][e] = return_pop[e][b];
      assign link_return_valid[e][b] = spine_link_return_valid[b][e];
      assign link_return_next[e][b] = spine_link_return_next[b][e];
      assign link_return_tag[e][b] = spine_link_return_tag[b][e];
      assign free_credit_return[e][b] = spine_free_credit[b][e];
    end
  end

  // RETURN BUS
  // Only the popped FIFO drives its data, so the bus is an OR of the four banks.
  assign drain_data = spine_read_data[0] | spine_read_data[1] | spine_read_data[2] | spine_read_data[3];

  for (genvar b = 0; b < 4; b++) begin : g_spine
    bm_spine_slice #(
      .BANK(2'(b))
    ) u_slice (
      .clk                 (clk),
      .reset_n             (unit_reset_n[RESET_SPINE + b]),
      .scan_en             (scan_en),
      .write_valid         (write_valid),
      .write_bank          (write_bank),
      .write_half          (write_half),
      .write_row           (write_row),
      .write_data          (write_data),
      .write_credit        (spine_write_credit[b]),
      .link_write_valid    (link_write_valid),
      .link_write_bank     (link_write_bank),
      .link_write_index    (link_write_index),
      .link_write_next     (link_write_next),
      .read_valid          (read_valid),
      .read_bank           (read_bank),
      .read_half           (read_half),
      .read_row            (read_row),
      .read_pop            (spine_read_pop[b]),
      .read_available      (spine_read_available[b]),
      .read_data           (spine_read_data[b]),
      .link_read_valid     (link_read_valid),
      .link_read_bank      (link_read_bank),
      .link_read_index     (link_read_index),
      .link_read_tag       (link_read_tag),
      .link_return_valid   (spine_link_return_valid[b]),
      .link_return_next    (spine_link_return_next[b]),
      .link_return_tag     (spine_link_return_tag[b]),
      .free_valid          (free_valid),
      .free_bank           (free_bank),
      .free_index          (free_index),
      .free_credit         (spine_free_credit[b]),
      .alloc_push          (alloc_push[b]),
      .alloc_push_index    (alloc_push_index[b]),
      .alloc_taken         (alloc_taken[b]),
      .bank_ready          (bank_ready[b]),
      .bank_free_count     (bank_free_count[b]),
      .bank_rst_n          (bank_rst_n[b]),
      .bank_wr_valid       (bank_wr_valid[b]),
      .bank_wr_half        (bank_wr_half[b]),
      .bank_wr_row         (bank_wr_row[b]),
      .bank_wr_data        (bank_wr_data[b]),
      .bank_wr_credit      (bank_wr_credit[b]),
      .bank_rd_valid       (bank_rd_valid[b]),
      .bank_rd_half        (bank_rd_half[b]),
      .bank_rd_row         (bank_rd_row[b]),
      .bank_rd_rvalid      (bank_rd_rvalid[b]),
      .bank_rd_rdata       (bank_rd_rdata[b]),
      .bank_link_wr_valid  (bank_link_wr_valid[b]),
      .bank_link_wr_index  (bank_link_wr_index[b]),
      .bank_link_wr_next   (bank_link_wr_next[b]),
      .bank_link_rd_valid  (bank_link_rd_valid[b]),
      .bank_link_rd_index  (bank_link_rd_index[b]),
      .bank_link_rd_tag    (bank_link_rd_tag[b]),
      .bank_link_rd_rvalid (bank_link_rd_rvalid[b]),
      .bank_link_rd_rnext  (bank_link_rd_rnext[b]),
      .bank_link_rd_rtag   (bank_link_rd_rtag[b]),
      .bank_free_valid     (bank_free_valid[b]),
      .bank_free_index     (bank_free_index[b]),
      .bank_free_credit    (bank_free_credit[b]),
      .bank_alloc_valid    (bank_alloc_valid[b]),
      .bank_alloc_index    (bank_alloc_index[b]),
      .bank_alloc_credit   (bank_alloc_credit[b]),
      .bank_stat_ready     (bank_stat_ready[b]),
      .bank_stat_free_count(bank_stat_free_count[b])
    );
  end

  // ---------------------------------------------------------------------------------------------
  // BANKS
  // ---------------------------------------------------------------------------------------------

  bm_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .wr0_valid       (bank_wr_valid[0][0]),
    .wr0_half        (bank_wr_half[0][0]),
    .wr0_row         (bank_wr_row[0][0]),
    .wr0_data        (bank_wr_data[0][0]),
    .wr0_credit      (bank_wr_credit[0][0]),
    .wr1_valid       (bank_wr_valid[0][1]),
    .wr1_half        (bank_wr_half[0][1]),
    .wr1_row         (bank_wr_row[0][1]),
    .wr1_data        (bank_wr_data[0][1]),
    .wr1_credit      (bank_wr_credit[0][1]),
    .rd0_valid       (bank_rd_valid[0][0]),
    .rd0_half        (bank_rd_half[0][0]),
    .rd0_row         (bank_rd_row[0][0]),
    .rd0_rvalid      (bank_rd_rvalid[0][0]),
    .rd0_rdata       (bank_rd_rdata[0][0]),
    .rd1_valid       (bank_rd_valid[0][1]),
    .rd1_half        (bank_rd_half[0][1]),
    .rd1_row         (bank_rd_row[0][1]),
    .rd1_rvalid      (bank_rd_rvalid[0][1]),
    .rd1_rdata       (bank_rd_rdata[0][1]),
    .link_wr0_valid  (bank_link_wr_valid[0][0]),
    .link_wr0_index  (bank_link_wr_index[0][0]),
    .link_wr0_next   (bank_link_wr_next[0][0]),
    .link_wr1_valid  (bank_link_wr_valid[0][1]),
    .link_wr1_index  (bank_link_wr_index[0][1]),
    .link_wr1_next   (bank_link_wr_next[0][1]),
    .link_rd0_valid  (bank_link_rd_valid[0][0]),
    .link_rd0_index  (bank_link_rd_index[0][0]),
    .link_rd0_tag    (bank_link_rd_tag[0][0]),
    .link_rd0_rvalid (bank_link_rd_rvalid[0][0]),
    .link_rd0_rnext  (bank_link_rd_rnext[0][0]),
    .link_rd0_rtag   (bank_link_rd_rtag[0][0]),
    .link_rd1_valid  (bank_link_rd_valid[0][1]),
    .link_rd1_index  (bank_link_rd_index[0][1]),
    .link_rd1_tag    (bank_link_rd_tag[0][1]),
    .link_rd1_rvalid (bank_link_rd_rvalid[0][1]),
    .link_rd1_rnext  (bank_link_rd_rnext[0][1]),
    .link_rd1_rtag   (bank_link_rd_rtag[0][1]),
    .free_rd0_valid  (bank_free_valid[0][0]),
    .free_rd0_index  (bank_free_index[0][0]),
    .free_rd0_credit (bank_free_credit[0][0]),
    .free_rd1_valid  (bank_free_valid[0][1]),
    .free_rd1_index  (bank_free_index[0][1]),
    .free_rd1_credit (bank_free_credit[0][1]),
    .alloc_valid     (bank_alloc_valid[0]),
    .alloc_index     (bank_alloc_index[0]),
    .alloc_credit    (bank_alloc_credit[0]),
    .stat_ready      (bank_stat_ready[0]),
    .stat_free_count (bank_stat_free_count[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0])
  );

  bm_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .wr0_valid       (bank_wr_valid[1][0]),
    .wr0_half        (bank_wr_half[1][0]),
    .wr0_row         (bank_wr_row[1][0]),
    .wr0_data        (bank_wr_data[1][0]),
    .wr0_credit      (bank_wr_credit[1][0]),
    .wr1_valid       (bank_wr_valid[1][1]),
    .wr1_half        (bank_wr_half[1][1]),
    .wr1_row         (bank_wr_row[1][1]),
    .wr1_data        (bank_wr_data[1][1]),
    .wr1_credit      (bank_wr_credit[1][1]),
    .rd0_valid       (bank_rd_valid[1][0]),
    .rd0_half        (bank_rd_half[1][0]),
    .rd0_row         (bank_rd_row[1][0]),
    .rd0_rvalid      (bank_rd_rvalid[1][0]),
    .rd0_rdata       (bank_rd_rdata[1][0]),
    .rd1_valid       (bank_rd_valid[1][1]),
    .rd1_half        (bank_rd_half[1][1]),
    .rd1_row         (bank_rd_row[1][1]),
    .rd1_rvalid      (bank_rd_rvalid[1][1]),
    .rd1_rdata       (bank_rd_rdata[1][1]),
    .link_wr0_valid  (bank_link_wr_valid[1][0]),
    .link_wr0_index  (bank_link_wr_index[1][0]),
    .link_wr0_next   (bank_link_wr_next[1][0]),
    .link_wr1_valid  (bank_link_wr_valid[1][1]),
    .link_wr1_index  (bank_link_wr_index[1][1]),
    .link_wr1_next   (bank_link_wr_next[1][1]),
    .link_rd0_valid  (bank_link_rd_valid[1][0]),
    .link_rd0_index  (bank_link_rd_index[1][0]),
    .link_rd0_tag    (bank_link_rd_tag[1][0]),
    .link_rd0_rvalid (bank_link_rd_rvalid[1][0]),
    .link_rd0_rnext  (bank_link_rd_rnext[1][0]),
    .link_rd0_rtag   (bank_link_rd_rtag[1][0]),
    .link_rd1_valid  (bank_link_rd_valid[1][1]),
    .link_rd1_index  (bank_link_rd_index[1][1]),
    .link_rd1_tag    (bank_link_rd_tag[1][1]),
    .link_rd1_rvalid (bank_link_rd_rvalid[1][1]),
    .link_rd1_rnext  (bank_link_rd_rnext[1][1]),
    .link_rd1_rtag   (bank_link_rd_rtag[1][1]),
    .free_rd0_valid  (bank_free_valid[1][0]),
    .free_rd0_index  (bank_free_index[1][0]),
    .free_rd0_credit (bank_free_credit[1][0]),
    .free_rd1_valid  (bank_free_valid[1][1]),
    .free_rd1_index  (bank_free_index[1][1]),
    .free_rd1_credit (bank_free_credit[1][1]),
    .alloc_valid     (bank_alloc_valid[1]),
    .alloc_index     (bank_alloc_index[1]),
    .alloc_credit    (bank_alloc_credit[1]),
    .stat_ready      (bank_stat_ready[1]),
    .stat_free_count (bank_stat_free_count[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4])
  );

  bm_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .wr0_valid       (bank_wr_valid[2][0]),
    .wr0_half        (bank_wr_half[2][0]),
    .wr0_row         (bank_wr_row[2][0]),
    .wr0_data        (bank_wr_data[2][0]),
    .wr0_credit      (bank_wr_credit[2][0]),
    .wr1_valid       (bank_wr_valid[2][1]),
    .wr1_half        (bank_wr_half[2][1]),
    .wr1_row         (bank_wr_row[2][1]),
    .wr1_data        (bank_wr_data[2][1]),
    .wr1_credit      (bank_wr_credit[2][1]),
    .rd0_valid       (bank_rd_valid[2][0]),
    .rd0_half        (bank_rd_half[2][0]),
    .rd0_row         (bank_rd_row[2][0]),
    .rd0_rvalid      (bank_rd_rvalid[2][0]),
    .rd0_rdata       (bank_rd_rdata[2][0]),
    .rd1_valid       (bank_rd_valid[2][1]),
    .rd1_half        (bank_rd_half[2][1]),
    .rd1_row         (bank_rd_row[2][1]),
    .rd1_rvalid      (bank_rd_rvalid[2][1]),
    .rd1_rdata       (bank_rd_rdata[2][1]),
    .link_wr0_valid  (bank_link_wr_valid[2][0]),
    .link_wr0_index  (bank_link_wr_index[2][0]),
    .link_wr0_next   (bank_link_wr_next[2][0]),
    .link_wr1_valid  (bank_link_wr_valid[2][1]),
    .link_wr1_index  (bank_link_wr_index[2][1]),
    .link_wr1_next   (bank_link_wr_next[2][1]),
    .link_rd0_valid  (bank_link_rd_valid[2][0]),
    .link_rd0_index  (bank_link_rd_index[2][0]),
    .link_rd0_tag    (bank_link_rd_tag[2][0]),
    .link_rd0_rvalid (bank_link_rd_rvalid[2][0]),
    .link_rd0_rnext  (bank_link_rd_rnext[2][0]),
    .link_rd0_rtag   (bank_link_rd_rtag[2][0]),
    .link_rd1_valid  (bank_link_rd_valid[2][1]),
    .link_rd1_index  (bank_link_rd_index[2][1]),
    .link_rd1_tag    (bank_link_rd_tag[2][1]),
    .link_rd1_rvalid (bank_link_rd_rvalid[2][1]),
    .link_rd1_rnext  (bank_link_rd_rnext[2][1]),
    .link_rd1_rtag   (bank_link_rd_rtag[2][1]),
    .free_rd0_valid  (bank_free_valid[2][0]),
    .free_rd0_index  (bank_free_index[2][0]),
    .free_rd0_credit (bank_free_credit[2][0]),
    .free_rd1_valid  (bank_free_valid[2][1]),
    .free_rd1_index  (bank_free_index[2][1]),
    .free_rd1_credit (bank_free_credit[2][1]),
    .alloc_valid     (bank_alloc_valid[2]),
    .alloc_index     (bank_alloc_index[2]),
    .alloc_credit    (bank_alloc_credit[2]),
    .stat_ready      (bank_stat_ready[2]),
    .stat_free_count (bank_stat_free_count[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8])
  );

  bm_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .wr0_valid       (bank_wr_valid[3][0]),
    .wr0_half        (bank_wr_half[3][0]),
    .wr0_row         (bank_wr_row[3][0]),
    .wr0_data        (bank_wr_data[3][0]),
    .wr0_credit      (bank_wr_credit[3][0]),
    .wr1_valid       (bank_wr_valid[3][1]),
    .wr1_half        (bank_wr_half[3][1]),
    .wr1_row         (bank_wr_row[3][1]),
    .wr1_data        (bank_wr_data[3][1]),
    .wr1_credit      (bank_wr_credit[3][1]),
    .rd0_valid       (bank_rd_valid[3][0]),
    .rd0_half        (bank_rd_half[3][0]),
    .rd0_row         (bank_rd_row[3][0]),
    .rd0_rvalid      (bank_rd_rvalid[3][0]),
    .rd0_rdata       (bank_rd_rdata[3][0]),
    .rd1_valid       (bank_rd_valid[3][1]),
    .rd1_half        (bank_rd_half[3][1]),
    .rd1_row         (bank_rd_row[3][1]),
    .rd1_rvalid      (bank_rd_rvalid[3][1]),
    .rd1_rdata       (bank_rd_rdata[3][1]),
    .link_wr0_valid  (bank_link_wr_valid[3][0]),
    .link_wr0_index  (bank_link_wr_index[3][0]),
    .link_wr0_next   (bank_link_wr_next[3][0]),
    .link_wr1_valid  (bank_link_wr_valid[3][1]),
    .link_wr1_index  (bank_link_wr_index[3][1]),
    .link_wr1_next   (bank_link_wr_next[3][1]),
    .link_rd0_valid  (bank_link_rd_valid[3][0]),
    .link_rd0_index  (bank_link_rd_index[3][0]),
    .link_rd0_tag    (bank_link_rd_tag[3][0]),
    .link_rd0_rvalid (bank_link_rd_rvalid[3][0]),
    .link_rd0_rnext  (bank_link_rd_rnext[3][0]),
    .link_rd0_rtag   (bank_link_rd_rtag[3][0]),
    .link_rd1_valid  (bank_link_rd_valid[3][1]),
    .link_rd1_index  (bank_link_rd_index[3][1]),
    .link_rd1_tag    (bank_link_rd_tag[3][1]),
    .link_rd1_rvalid (bank_link_rd_rvalid[3][1]),
    .link_rd1_rnext  (bank_link_rd_rnext[3][1]),
    .link_rd1_rtag   (bank_link_rd_rtag[3][1]),
    .free_rd0_valid  (bank_free_valid[3][0]),
    .free_rd0_index  (bank_free_index[3][0]),
    .free_rd0_credit (bank_free_credit[3][0]),
    .free_rd1_valid  (bank_free_valid[3][1]),
    .free_rd1_index  (bank_free_index[3][1]),
    .free_rd1_credit (bank_free_credit[3][1]),
    .alloc_valid     (bank_alloc_valid[3]),
    .alloc_index     (bank_alloc_index[3]),
    .alloc_credit    (bank_alloc_credit[3]),
    .stat_ready      (bank_stat_ready[3]),
    .stat_free_count (bank_stat_free_count[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12])
  );
  // ---------------------------------------------------------------------------------------------
  // AHB-LITE SLAVE
  // ---------------------------------------------------------------------------------------------

  logic        request_toggle;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge_toggle;
  logic [31:0] response_data;
  logic [3:0][8:0] free_count;

  bm_ahb_slave u_ahb_slave (
    .hclk              (hclk),
    .hresetn           (hresetn),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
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

  // Free buffers of a bank include the indices that the allocator holds for it.
  for (genvar b = 0; b < 4; b++) begin : g_free_count
    assign free_count[b] = bank_free_count[b] + 9'(held_count[b]);
  end

  bm_ahb_core u_ahb_core (
    .clk               (clk),
    .reset_n           (ahb_core_reset_n),
    .core_ready        (core_ready),
    .request_toggle    (request_toggle),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_wdata     (request_wdata),
    .acknowledge_toggle(acknowledge_toggle),
    .response_data     (response_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_ring       (access_ring),
    .access_quota      (access_quota),
    .access_accept     (access_accept),
    .access_done       (access_done),
    .access_word       (access_word),
    .status_ring       (status_ring),
    .status_in_use     (status_in_use),
    .status_queued     (status_queued),
    .free_count        (free_count),
    .queue_level       (queue_level)
  );

  // ---------------------------------------------------------------------------------------------
  // SCAN
  // ---------------------------------------------------------------------------------------------

  // The top chains are stitched in synthesis, and every access is a whole word.
  assign scan_out[20:16] = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^{ahb_hsize, scan_in[20:16]};
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------------------------
  // CHECKS
  // ---------------------------------------------------------------------------------------------

  // READ LATENCY
  // A read issued to an idle reader must be at its port within nine cycles unless its bank
  // returned it late because of contention there.
  logic [1:0] port_valid;

  assign port_valid = {lntx_valid, dmar_valid};

  for (genvar r = 0; r < 2; r++) begin : g_latency
    logic [5:0] outstanding;
    logic       watching;
    logic [3:0] age;
    logic [1:0] bank;
    logic [3:0] returned;

    for (genvar b = 0; b < 4; b++) begin : g_returned
      assign returned[b] = bank_rd_rvalid[b][r];
    end

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        outstanding <= '0;
        watching <= 1'b0;
        age <= '0;
        bank <= '0;
      end else begin
        outstanding <= outstanding + 6'(read_valid[r]) - 6'(output_pop[r]);
        if (watching)
          age <= age + 4'd1;
        if (!watching && read_valid[r] && (outstanding == '0) && !port_valid[r]) begin
          watching <= 1'b1;
          age <= 4'd1;
          bank <= read_bank[r];
        end else if (watching && (port_valid[r] || (age == 4'hf) || ((age == 4'd5) && !returned[bank]))) begin
          watching <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_reset_n && watching && port_valid[r]) begin
        assert (age <= 4'd9) else $error("read latency above nine cycles");
      end
    end
  end

endmodule
