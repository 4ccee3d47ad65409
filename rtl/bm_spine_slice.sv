// Spine registers and return FIFOs under one bank.
module bm_spine_slice
  import bm_pkg::*;
#(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  // FROM THE WRITE ENGINES
  input  logic [1:0]         write_valid,
  input  logic [1:0][1:0]    write_bank,
  input  logic [1:0]         write_half,
  input  logic [1:0][7:0]    write_row,
  input  logic [1:0][255:0]  write_data,
  output logic [1:0]         write_credit,
  input  logic [1:0]         link_write_valid,
  input  logic [1:0][1:0]    link_write_bank,
  input  logic [1:0][7:0]    link_write_index,
  input  logic [1:0][9:0]    link_write_next,

  // FROM AND TO THE READ ENGINES
  input  logic [1:0]         read_valid,
  input  logic [1:0][1:0]    read_bank,
  input  logic [1:0]         read_half,
  input  logic [1:0][7:0]    read_row,
  input  logic [1:0]         read_pop,
  output logic [1:0]         read_available,
  output logic [1:0][255:0]  read_data,
  input  logic [1:0]         link_read_valid,
  input  logic [1:0][1:0]    link_read_bank,
  input  logic [1:0][7:0]    link_read_index,
  input  logic [1:0][2:0]    link_read_tag,
  output logic [1:0]         link_return_valid,
  output logic [1:0][9:0]    link_return_next,
  output logic [1:0][2:0]    link_return_tag,
  input  logic [1:0]         free_valid,
  input  logic [1:0][1:0]    free_bank,
  input  logic [1:0][7:0]    free_index,
  output logic [1:0]         free_credit,

  // ALLOCATOR AND STATUS
  output logic               alloc_push,
  output logic [7:0]         alloc_push_index,
  input  logic               alloc_taken,
  output logic               bank_ready,
  output logic [8:0]         bank_free_count,

  // BANK PINS
  output logic               bank_rst_n,
  output logic [1:0]         bank_wr_valid,
  output logic [1:0]         bank_wr_half,
  output logic [1:0][7:0]    bank_wr_row,
  output logic [1:0][255:0]  bank_wr_data,
  input  logic [1:0]         bank_wr_credit,
  output logic [1:0]         bank_rd_valid,
  output logic [1:0]         bank_rd_half,
  output logic [1:0][7:0]    bank_rd_row,
  input  logic [1:0]         bank_rd_rvalid,
  input  logic [1:0][255:0]  bank_rd_rdata,
  output logic [1:0]         bank_link_wr_valid,
  output logic [1:0][7:0]    bank_link_wr_index,
  output logic [1:0][9:0]    bank_link_wr_next,
  output logic [1:0]         bank_link_rd_valid,
  output logic [1:0][7:0]    bank_link_rd_index,
  output logic [1:0][2:0]    bank_link_rd_tag,
  input  logic [1:0]         bank_link_rd_rvalid,
  input  logic [1:0][9:0]    bank_link_rd_rnext,
  input  logic [1:0][2:0]    bank_link_rd_rtag,
  output logic [1:0]         bank_free_valid,
  output logic [1:0][7:0]    bank_free_index,
  input  logic [1:0]         bank_free_credit,
  input  logic               bank_alloc_valid,
  input  logic [7:0]         bank_alloc_index,
  output logic               bank_alloc_credit,
  input  logic               bank_stat_ready,
  input  logic [8:0]         bank_stat_free_count
);

  // BANK RESET
  // The bank takes the synchronized core reset one edge late, as an ordinary input.
  always_ff @(posedge clk) begin
    bank_rst_n <= reset_n;
  end

  // REQUESTS TOWARD THE BANK
  // Each register gets a full cycle of wire from the edge column, equal for every bank.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_wr_valid <= '0;
      bank_rd_valid <= '0;
      bank_link_wr_valid <= '0;
      bank_link_rd_valid <= '0;
      bank_free_valid <= '0;
      bank_alloc_credit <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        bank_wr_valid[i] <= write_valid[i] & (write_bank[i] == BANK);
        bank_rd_valid[i] <= read_valid[i] & (read_bank[i] == BANK);
        bank_link_wr_valid[i] <= link_write_valid[i] & (link_write_bank[i] == BANK);
        bank_link_rd_valid[i] <= link_read_valid[i] & (link_read_bank[i] == BANK);
        bank_free_valid[i] <= free_valid[i] & (free_bank[i] == BANK);
      end
      bank_alloc_credit <= alloc_taken;
    end
  end

  always_ff @(posedge clk) begin
    bank_wr_half <= write_half;
    bank_wr_row <= write_row;
    bank_wr_data <= write_data;
    bank_rd_half <= read_half;
    bank_rd_row <= read_row;
    bank_link_wr_index <= link_write_index;
    bank_link_wr_next <= link_write_next;
    bank_link_rd_index <= link_read_index;
    bank_link_rd_tag <= link_read_tag;
    bank_free_index <= free_index;
  end

  // RETURNS FROM THE BANK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_credit <= '0;
      link_return_valid <= '0;
      free_credit <= '0;
      alloc_push <= 1'b0;
      bank_ready <= 1'b0;
    end else begin
      write_credit <= bank_wr_credit;
      link_return_valid <= bank_link_rd_rvalid;
      free_credit <= bank_free_credit;
      alloc_push <= bank_alloc_valid;
      bank_ready <= bank_stat_ready;
    end
  end

  always_ff @(posedge clk) begin
    link_return_next <= bank_link_rd_rnext;
    link_return_tag <= bank_link_rd_rtag;
    alloc_push_index <= bank_alloc_index;
    bank_free_count <= bank_stat_free_count;
  end

  // RETURN FIFOS
  for (genvar r = 0; r < 2; r++) begin : g_return
    bm_return_fifo u_fifo (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .write     (bank_rd_rvalid[r]),
      .write_data(bank_rd_rdata[r]),
      .pop       (read_pop[r]),
      .available (read_available[r]),
      .read_data (read_data[r])
    );
  end

endmodule
