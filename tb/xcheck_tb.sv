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

  // CONTROL OUTPUTS
  // sop and eop qualify a beat, so they count only while their valid is high.
  wire [10:0] control = {dmaw_ready, lnrx_ready, dmar_valid, lntx_valid,
                         dmar_valid === 1'b0 ? 2'b00 : {dmar_sop, dmar_eop},
                         lntx_valid === 1'b0 ? 2'b00 : {lntx_sop, lntx_eop},
                         ahb_hreadyout, ahb_hresp, |scan_out};
  integer unknown_cycles = 0;
  integer checked_cycles = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking) begin
      checked_cycles = checked_cycles + 1;
      if (^control === 1'bx) begin
        unknown_cycles = unknown_cycles + 1;
        if (unknown_cycles < 5)
          $display("XCHECK unknown control output %b at %0t", control, $time);
      end
    end
  end

  // Registers start unknown; the resets must clear every control output. Checking starts two clock
  // edges after each reset is asserted, which covers the synchronizers' asynchronous assertion.
  initial begin
    #3.0;
    checking = 1'b1;
    #20 rst_n = 1; hresetn = 1;
    #300;
    rst_n = 0;
    #10 rst_n = 1;
    #200;
    if (checked_cycles < 500)
      $display("XCHECK FAIL only %0d cycles checked", checked_cycles);
    else if (unknown_cycles != 0)
      $display("XCHECK FAIL %0d cycles with an unknown control output", unknown_cycles);
    else
      $display("XCHECK PASS %0d cycles", checked_cycles);
    $finish;
  end
endmodule
