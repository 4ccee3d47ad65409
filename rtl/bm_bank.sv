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

endmodule
