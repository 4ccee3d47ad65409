// Behavioral bank with fixed latency, compiled in place of the real bank by the top-level unit test.
module bm_bank
  import bm_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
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
  input  logic         free_rd0_valid,
  input  logic [7:0]   free_rd0_index,
  output logic         free_rd0_credit,
  input  logic         free_rd1_valid,
  input  logic [7:0]   free_rd1_index,
  output logic         free_rd1_credit,
  output logic         alloc_valid,
  output logic [7:0]   alloc_index,
  input  logic         alloc_credit,
  output logic         stat_ready,
  output logic [8:0]   stat_free_count,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic [255:0] memory [2][256];
  logic [9:0]   link [256];
  logic [7:0]   free_list [256];
  logic [8:0]   free_head;
  logic [8:0]   free_tail;
  logic [8:0]   fill;
  logic [2:0]   alloc_credits;
  logic [1:0][3:0]       read_valid_pipe [4];
  logic [1:0][8:0]       read_address_pipe [4];
  logic [1:0]            link_valid_pipe [3];
  logic [1:0][7:0]       link_index_pipe [3];
  logic [1:0][2:0]       link_tag_pipe [3];
  logic [255:0] read_data_stage [2];
  logic [1:0]   read_valid_stage;

  assign scan_out = '0;
  assign stat_free_count = free_tail - free_head;

  // Reads: queue edge 1, macro at 3, return register at 4.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      free_head <= '0;
      free_tail <= '0;
      stat_ready <= 1'b0;
      alloc_credits <= 3'(ALLOC_CREDITS);
      alloc_valid <= 1'b0;
      wr0_credit <= 1'b0;
      wr1_credit <= 1'b0;
      rd0_rvalid <= 1'b0;
      rd1_rvalid <= 1'b0;
      link_rd0_rvalid <= 1'b0;
      link_rd1_rvalid <= 1'b0;
      free_rd0_credit <= 1'b0;
      free_rd1_credit <= 1'b0;
      for (int i = 0; i < 3; i++) begin
        link_valid_pipe[i] <= '0;
      end
      read_valid_stage <= '0;
      for (int i = 0; i < 4; i++) begin
        read_valid_pipe[i] <= '0;
      end
    end else begin
      // free list fill
      if (!fill[8]) begin
        for (int i = 0; i < 4; i++) begin
          free_list[fill[7:0] + 8'(i)] = fill[7:0] + 8'(i);
        end
        fill <= fill + 9'd4;
        free_tail <= fill + 9'd4;
      end
      stat_ready <= fill[8];

      // writes
      if (wr0_valid) memory[wr0_half][wr0_row] = wr0_data;
      if (wr1_valid) memory[wr1_half][wr1_row] = wr1_data;
      wr0_credit <= wr0_valid;
      wr1_credit <= wr1_valid;
      if (link_wr0_valid) link[link_wr0_index] = link_wr0_next;
      if (link_wr1_valid) link[link_wr1_index] = link_wr1_next;

      // reads
      read_valid_pipe[0] <= {3'd0, rd1_valid, 3'd0, rd0_valid};
      read_address_pipe[0] <= {rd1_half, rd1_row, rd0_half, rd0_row};
      read_valid_pipe[1] <= read_valid_pipe[0];
      read_address_pipe[1] <= read_address_pipe[0];
      for (int r = 0; r < 2; r++) begin
        read_valid_stage[r] <= read_valid_pipe[1][r][0];
        read_data_stage[r] <= memory[read_address_pipe[1][r][8]][read_address_pipe[1][r][7:0]];
      end
      rd0_rvalid <= read_valid_stage[0];
      rd0_rdata <= read_data_stage[0];
      rd1_rvalid <= read_valid_stage[1];
      rd1_rdata <= read_data_stage[1];

      // link reads
      link_valid_pipe[0] <= {link_rd1_valid, link_rd0_valid};
      link_index_pipe[0] <= {link_rd1_index, link_rd0_index};
      link_tag_pipe[0] <= {link_rd1_tag, link_rd0_tag};
      link_valid_pipe[1] <= link_valid_pipe[0];
      link_index_pipe[1] <= link_index_pipe[0];
      link_tag_pipe[1] <= link_tag_pipe[0];
      link_rd0_rvalid <= link_valid_pipe[1][0];
      link_rd0_rnext <= link[link_index_pipe[1][0]];
      link_rd0_rtag <= link_tag_pipe[1][0];
      link_rd1_rvalid <= link_valid_pipe[1][1];
      link_rd1_rnext <= link[link_index_pipe[1][1]];
      link_rd1_rtag <= link_tag_pipe[1][1];

      // frees and allocation
      begin
        logic [8:0] tail;
        logic [8:0] head;
        tail = fill[8] ? free_tail : fill + 9'd4;
        head = free_head;
        if (free_rd0_valid) begin
          free_list[tail[7:0]] = free_rd0_index;
          tail = tail + 9'd1;
        end
        if (free_rd1_valid) begin
          free_list[tail[7:0]] = free_rd1_index;
          tail = tail + 9'd1;
        end
        alloc_valid <= 1'b0;
        if (stat_ready && (alloc_credits != 0) && (tail != head)) begin
          alloc_valid <= 1'b1;
          alloc_index <= free_list[head[7:0]];
          head = head + 9'd1;
        end
        alloc_credits <= alloc_credits
                         - 3'(stat_ready && (alloc_credits != 0) && (tail != free_head))
                         + 3'(alloc_credit);
        if (fill[8])
          free_tail <= tail;
        free_head <= head;
      end
      free_rd0_credit <= free_rd0_valid;
      free_rd1_credit <= free_rd1_valid;
    end
  end

endmodule
