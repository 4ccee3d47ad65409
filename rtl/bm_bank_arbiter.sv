// Bank arbiter, granting at most one access per half and one request per queue head each cycle.
module bm_bank_arbiter
  import bm_pkg::*;
#(
  localparam int SLOTS = 2 * QUEUE_DEPTH
) (
  input  logic                                  clk,
  input  logic                                  rst_n,

  // READ HEADS AND THEIR MATCHES
  input  logic [1:0]                            read_valid,
  input  logic [1:0]                            read_half,
  input  logic [1:0][INDEX_BITS-1:0]            read_row,
  input  logic [1:0][SLOTS-1:0]                 read_match,
  output logic [1:0]                            read_pop,

  // WRITE HEADS
  input  logic [1:0]                            write_valid,
  input  logic [1:0]                            write_half,
  input  logic [1:0][INDEX_BITS-1:0]            write_row,
  input  logic [1:0][QUEUE_DEPTH-1:0]           write_head_select,
  output logic [1:0]                            write_pop,

  // REGISTERED GRANT, PER HALF
  output logic [1:0]                            access_enable,
  output logic [1:0]                            access_write,
  output logic [1:0][INDEX_BITS-1:0]            access_row,
  output logic [1:0][SLOTS-1:0]                 access_write_select,

  // REGISTERED GRANT, PER READER
  output logic [1:0]                            grant_read,
  output logic [1:0]                            grant_forward,
  output logic [1:0]                            grant_half,
  output logic [1:0][SLOTS-1:0]                 grant_forward_select
);

  logic [1:0]            forward;
  logic [1:0][1:0]       read_request;           // [half][reader]
  logic [1:0][1:0]       read_win;
  logic [1:0]            half_taken;
  logic [1:0][1:0]       write_request;          // [half][writer]
  logic [1:0][1:0]       write_win;
  logic [1:0]            read_priority;          // reader favoured on each half
  logic [1:0]            write_priority;         // writer favoured on each half
  logic [1:0][SLOTS-1:0] write_slot;
  logic [1:0][INDEX_BITS-1:0] read_row_pick;
  logic [1:0][INDEX_BITS-1:0] write_row_pick;
  logic [1:0][INDEX_BITS-1:0] row_next;

  // FORWARDED READS
  for (genvar r = 0; r < 2; r++) begin : g_forward
    assign forward[r] = read_valid[r] & (|read_match[r]);
  end

  // READS ON THE HALVES, THEN WRITES ON THE HALVES LEFT
  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar q = 0; q < 2; q++) begin : g_port
      assign read_request[h][q] = read_valid[q] & ~forward[q] & (read_half[q] == 1'(h));
      assign write_request[h][q] = write_valid[q] & (write_half[q] == 1'(h)) & ~half_taken[h];
    end

    assign read_win[h][0] = read_request[h][0] & (~read_request[h][1] | ~read_priority[h]);
    assign read_win[h][1] = read_request[h][1] & (~read_request[h][0] | read_priority[h]);
    assign half_taken[h] = read_request[h][0] | read_request[h][1];
    assign write_win[h][0] = write_request[h][0] & (~write_request[h][1] | ~write_priority[h]);
    assign write_win[h][1] = write_request[h][1] & (~write_request[h][0] | write_priority[h]);

    // ACCESS ROW AND WRITE SLOT
    // The write row is picked without the read grant, which only selects between the two picks at the end.
    assign write_slot[h] = {write_win[h][1] ? write_head_select[1] : '0,
                            write_win[h][0] ? write_head_select[0] : '0};
    assign read_row_pick[h] = read_win[h][1] ? read_row[1] : read_row[0];
    assign write_row_pick[h] = write_valid[1] & (write_half[1] == 1'(h))
                               & (~write_valid[0] | (write_half[0] != 1'(h)) | write_priority[h])
                               ? write_row[1] : write_row[0];
    assign row_next[h] = half_taken[h] ? read_row_pick[h] : write_row_pick[h];

    // GRANT REGISTERS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_priority[h] <= 1'b0;
        write_priority[h] <= 1'b0;
        access_enable[h] <= 1'b0;
        access_write[h] <= 1'b0;
        access_write_select[h] <= '0;
      end else begin
        if (read_request[h][0] & read_request[h][1])
          read_priority[h] <= ~read_priority[h];
        if (write_request[h][0] & write_request[h][1])
          write_priority[h] <= ~write_priority[h];
        access_enable[h] <= half_taken[h] | write_win[h][0] | write_win[h][1];
        access_write[h] <= write_win[h][0] | write_win[h][1];
        if (write_win[h][0] | write_win[h][1])
          access_write_select[h] <= write_slot[h];
      end
    end

    // The row has no reset because the registered enable qualifies every use.
    always_ff @(posedge clk) begin
      if (half_taken[h] | write_win[h][0] | write_win[h][1])
        access_row[h] <= row_next[h];
    end
  end

  // POPS AND READ GRANTS
  for (genvar q = 0; q < 2; q++) begin : g_queue
    assign read_pop[q] = forward[q] | read_win[0][q] | read_win[1][q];
    assign write_pop[q] = write_win[0][q] | write_win[1][q];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_read[q] <= 1'b0;
        grant_forward[q] <= 1'b0;
        grant_forward_select[q] <= '0;
      end else begin
        grant_read[q] <= read_pop[q];
        grant_forward[q] <= forward[q];
        if (forward[q])
          grant_forward_select[q] <= read_match[q];
      end
    end

    always_ff @(posedge clk) begin
      if (read_pop[q])
        grant_half[q] <= read_half[q];
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert ((read_match[0] & (read_match[0] - 1'b1)) == '0)
        else $error("read 0 matches more than one queued write");
      assert ((read_match[1] & (read_match[1] - 1'b1)) == '0)
        else $error("read 1 matches more than one queued write");
    end
  end

endmodule
