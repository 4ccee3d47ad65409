// Four-state check that no port control output is unknown after reset.
`timescale 1ns/1ps
module xcheck_tb;
  logic clk = 0;
  logic hclk = 0;
  logic rst_n = 0;
  logic hresetn = 0;
  logic dmaw_ready, lnrx_ready, dmar_valid, lntx_valid, ahb_hreadyout, ahb_hresp;
  logic [255:0] dmar_data, lntx_data;
  logic dmar_sop, dmar_eop, lntx_sop, lntx_eop;
  logic [4:0] dmar_bytes, dmar_ring, lntx_bytes, lntx_ring;
  logic [31:0] ahb_hrdata;
  logic [20:0] scan_out;

  always #0.4715 clk = !clk;
  always #0.938 hclk = !hclk;

  burin_bm dut (
    .clk, .rst_n, .hclk, .hresetn,
    .dmaw_valid(1'b0), .dmaw_ready, .dmaw_data(256'd0), .dmaw_sop(1'b0), .dmaw_eop(1'b0), .dmaw_bytes(5'd0), .dmaw_ring(5'd0),
    .dmar_valid, .dmar_ready(1'b1), .dmar_data, .dmar_sop, .dmar_eop, .dmar_bytes, .dmar_ring,
    .lnrx_valid(1'b0), .lnrx_ready, .lnrx_data(256'd0), .lnrx_sop(1'b0), .lnrx_eop(1'b0), .lnrx_bytes(5'd0), .lnrx_ring(5'd0),
    .lntx_valid, .lntx_ready(1'b1), .lntx_data, .lntx_sop, .lntx_eop, .lntx_bytes, .lntx_ring,
    .ahb_hsel(1'b0), .ahb_haddr(12'd0), .ahb_htrans(2'd0), .ahb_hwrite(1'b0), .ahb_hsize(3'd2), .ahb_hwdata(32'd0),
    .ahb_hready(ahb_hreadyout), .ahb_hreadyout, .ahb_hrdata, .ahb_hresp,
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(21'd0), .scan_out
  );

  initial begin
    #20 rst_n = 1; hresetn = 1;
    #200;
    if ((^{dmaw_ready, lnrx_ready, dmar_valid, lntx_valid, ahb_hreadyout, ahb_hresp, scan_out}) === 1'bx)
      $display("XCHECK FAIL %b %b %b %b %b %b", dmaw_ready, lnrx_ready, dmar_valid, lntx_valid, ahb_hreadyout, ahb_hresp);
    else
      $display("XCHECK PASS ready %b %b", dmaw_ready, lnrx_ready);
    $finish;
  end
endmodule
