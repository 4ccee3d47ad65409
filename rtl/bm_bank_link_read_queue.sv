// Two-entry queue of link reads from one reader.
module bm_bank_link_read_queue
  import bm_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     push,
  input  logic [INDEX_BITS-1:0]    push_index,
  input  logic [LINK_TAG_BITS-1:0] push_tag,
  input  logic                     pop,
  output logic                     head_valid,
  output logic [INDEX_BITS-1:0]    head_index,
  output logic [LINK_TAG_BITS-1:0] head_tag
);

  logic [1:0]                     count;
  logic                           push_position;
  logic [1:0][INDEX_BITS-1:0]     entry_index;
  logic [1:0][LINK_TAG_BITS-1:0]  entry_tag;

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 2'(push) - 2'(pop);
  end

  // ENTRIES
  assign push_position = pop ? 1'b0 : count[0];

  always_ff @(posedge clk) begin
    if (push && !push_position) begin
      entry_index[0] <= push_index;
      entry_tag[0] <= push_tag;
    end else if (pop) begin
      entry_index[0] <= entry_index[1];
      entry_tag[0] <= entry_tag[1];
    end
    if (push && push_position) begin
      entry_index[1] <= push_index;
      entry_tag[1] <= push_tag;
    end
  end

  // HEAD
  assign head_valid = count != 2'd0;
  assign head_index = entry_index[0];
  assign head_tag = entry_tag[0];

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!push || count < 2'd2)
        else $error("more than two link reads outstanding");
    end
  end

endmodule
