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

endmodule
