// Queue of the frees of both readers, waiting to enter the free FIFO.
module bm_bank_free_queue
  import bm_pkg::*;
#(
  localparam int SIZE = 2 * FREE_CREDITS
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [1:0]                 push,
  input  logic [1:0][INDEX_BITS-1:0] push_index,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [INDEX_BITS-1:0]      head_index,
  output logic [1:0]                 credit
);

  logic [SIZE-1:0]                  occupied;        // thermometer code, entry 0 first
  logic [SIZE-1:0]                  kept;
  logic [SIZE:0]                    below;           // entry below is occupied after the pop
  logic [SIZE-1:0]                  load_first;
  logic [SIZE-1:0]                  load_second;
  logic                             first_reader;
  logic [INDEX_BITS-1:0]            first_index;
  logic [SIZE-1:0]                  entry_reader;
  logic [SIZE-1:0][INDEX_BITS-1:0]  entry_index;

  // OCCUPANCY
  assign kept = pop ? {1'b0, occupied[SIZE-1:1]} : occupied;
  assign below = {kept, 1'b1};

  // Reader 0 goes first when both free in one cycle.
  always_comb begin
    for (int e = 0; e < SIZE; e++) begin
      load_first[e] = (|push) & ~kept[e] & below[e];
      if (e == 0)
        load_second[e] = 1'b0;
      else
        load_second[e] = (&push) & ~kept[e] & ~below[e] & below[(e + SIZE) % (SIZE + 1)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupied <= '0;
    else
      occupied <= kept | load_first | load_second;
  end

  // ENTRIES
  assign first_reader = ~push[0];
  assign first_index = push[0] ? push_index[0] : push_index[1];

  always_ff @(posedge clk) begin
    for (int e = 0; e < SIZE; e++) begin
      if (load_first[e]) begin
        entry_reader[e] <= first_reader;
        entry_index[e] <= first_index;
      end else if (load_second[e]) begin
        entry_reader[e] <= 1'b1;
        entry_index[e] <= push_index[1];
      end else if (pop && e < SIZE - 1) begin
        entry_reader[e] <= entry_reader[(e + 1) % SIZE];
        entry_index[e] <= entry_index[(e + 1) % SIZE];
      end
    end
  end

  // HEAD AND CREDITS
  assign head_valid = occupied[0];
  assign head_index = entry_index[0];

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit <= '0;
    else begin
      credit[0] <= pop & ~entry_reader[0];
      credit[1] <= pop & entry_reader[0];
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(|push && kept[SIZE-1]) && !(&push && kept[SIZE-2]))
        else $error("free queue overflow");
      assert (!pop || head_valid)
        else $error("free queue popped while empty");
    end
  end

endmodule
