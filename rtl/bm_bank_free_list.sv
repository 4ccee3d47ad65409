// Free list of the bank, from the initial fill to the pushes to the allocator.
module bm_bank_free_list
  import bm_pkg::*;
#(
  localparam int CREDIT_BITS = $clog2(ALLOC_CREDITS + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // FREE QUEUE HEAD
  input  logic                  free_valid,
  input  logic [INDEX_BITS-1:0] free_index,
  input  logic                  free_hold,
  output logic                  free_accept,

  // FREE FIFO
  output logic                  ram_read_enable,
  output logic [5:0]            ram_read_address,
  input  logic [63:0]           ram_read_data,
  output logic                  ram_write_enable,
  output logic [5:0]            ram_write_address,
  output logic [63:0]           ram_write_data,
  output logic [63:0]           ram_write_mask,

  // ALLOCATOR
  output logic                  alloc_valid,
  output logic [INDEX_BITS-1:0] alloc_index,
  input  logic                  alloc_credit,

  // STATUS
  output logic                  stat_ready,
  output logic [8:0]            stat_free_count
);

  logic                         initializing;
  logic [5:0]                   init_word;
  logic [63:0]                  init_data;
  logic [INDEX_BITS-1:0]        write_pointer;     // next slot to write
  logic [INDEX_BITS-1:0]        read_pointer;      // next slot to fetch
  logic [8:0]                   fifo_count;        // slots written and not fetched
  logic [8:0]                   fifo_added;
  logic [8:0]                   fifo_kept;
  logic [8:0]                   fifo_fetched;
  logic [8:0]                   free_added;
  logic                         fetch;
  logic [2:0]                   fetch_room;
  logic [2:0]                   fetch_take;
  logic                         fetch_pending;
  logic [1:0]                   fetch_start;
  logic [2:0]                   fetch_count;
  logic [3:0][INDEX_BITS-1:0]   prefetch_slot;
  logic [1:0]                   prefetch_pointer;
  logic [2:0]                   prefetch_count;
  logic                         prefetch_ending;
  logic                         push;
  logic                         credit_in;
  logic [CREDIT_BITS-1:0]       alloc_credits;

  // INITIAL FILL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      initializing <= 1'b1;
      init_word <= '0;
      stat_ready <= 1'b0;
    end else if (initializing) begin
      init_word <= init_word + 1'b1;
      if (init_word == 6'd63) begin
        initializing <= 1'b0;
        stat_ready <= 1'b1;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      init_data[16*k +: 16] = {8'd0, init_word, 2'(k)};
    end
  end

  // FREE FIFO WRITE PORT
  assign free_accept = free_valid & ~free_hold & stat_ready;

  assign ram_write_enable = initializing | free_accept;
  assign ram_write_address = initializing ? init_word : write_pointer[7:2];
  assign ram_write_data = initializing ? init_data : {4{8'd0, free_index}};
  assign ram_write_mask = initializing ? '1 : 64'(16'hffff) << (16 * write_pointer[1:0]);

  // FREE FIFO READ PORT
  // A fetch takes the slots from the read pointer to the end of its word, or to the write pointer if that
  // comes first. A slot written at the same edge is not counted yet, so the old word read then is enough.
  assign push = (prefetch_count != 3'd0) & (alloc_credits != '0);
  assign prefetch_ending = (prefetch_count == 3'd0) | (prefetch_count == 3'd1 & push);
  assign fetch = stat_ready & ~fetch_pending & (fifo_count != 9'd0) & prefetch_ending;
  assign fetch_room = 3'd4 - {1'b0, read_pointer[1:0]};
  assign fetch_take = (fifo_count < 9'(fetch_room)) ? fifo_count[2:0] : fetch_room;

  assign ram_read_enable = fetch;
  assign ram_read_address = read_pointer[7:2];

  // POINTERS AND COUNTS
  // Both results of a fetch are formed ahead, so the late fetch decision only selects one.
  assign fifo_added = initializing ? 9'd4 : 9'(free_accept);
  assign fifo_kept = fifo_count + fifo_added;
  assign fifo_fetched = fifo_kept - 9'(fetch_take);
  assign free_added = stat_free_count + fifo_added;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fifo_count <= '0;
      stat_free_count <= '0;
      fetch_pending <= 1'b0;
    end else begin
      write_pointer <= write_pointer + INDEX_BITS'(free_accept);
      if (fetch)
        read_pointer <= read_pointer + INDEX_BITS'(fetch_take);
      fifo_count <= fetch ? fifo_fetched : fifo_kept;
      stat_free_count <= push ? free_added - 1'b1 : free_added;
      fetch_pending <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_start <= read_pointer[1:0];
      fetch_count <= fetch_take;
    end
  end

  // PREFETCH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_pointer <= '0;
      prefetch_count <= '0;
    end else if (fetch_pending) begin
      prefetch_pointer <= fetch_start;
      prefetch_count <= fetch_count;
    end else if (push) begin
      prefetch_pointer <= prefetch_pointer + 1'b1;
      prefetch_count <= prefetch_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_pending) begin
      for (int k = 0; k < 4; k++) begin
        prefetch_slot[k] <= ram_read_data[16*k +: INDEX_BITS];
      end
    end
  end

  // PUSHES AND CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      credit_in <= 1'b0;
      alloc_credits <= CREDIT_BITS'(ALLOC_CREDITS);
    end else begin
      alloc_valid <= push;
      credit_in <= alloc_credit;
      alloc_credits <= alloc_credits - CREDIT_BITS'(push) + CREDIT_BITS'(credit_in);
    end
  end

  always_ff @(posedge clk) begin
    if (push)
      alloc_index <= prefetch_slot[prefetch_pointer];
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (32'(alloc_credits) + 32'(credit_in) <= ALLOC_CREDITS)
        else $error("more allocation credits returned than pushed");
      assert (!free_accept || fifo_count < 9'd256)
        else $error("free FIFO overflow");
      assert (!fetch_pending || prefetch_count == 3'd0)
        else $error("prefetch register loaded while holding indices");
    end
  end

endmodule
