// Range compare and first resolve level

module range_match #(
  parameter int ENTRIES = 64,
  parameter int LEAVES  = 64,
  parameter int COPIES  = 8,
  parameter int KEY_BITS = 29
) (
  input  logic                            stage_clk,
  input  logic [COPIES-1:0][19:0]         index_copy,
  input  logic [ENTRIES-1:0]              entry_valid,
  input  logic [ENTRIES-1:0][19:0]        entry_start,
  input  logic [ENTRIES-1:0][19:0]        entry_end,
  input  logic [ENTRIES-1:0][7:0]         entry_preference,
  input  logic [ENTRIES-1:0][7:0]         entry_group,
  output logic [LEAVES/2-1:0][KEY_BITS-1:0] pair_key,
  output logic [LEAVES/2-1:0][7:0]        pair_group
);

  localparam int ENTRIES_PER_COPY = 8;

  logic [LEAVES-1:0]                match;
  logic [LEAVES-1:0][KEY_BITS-2:0]  rank;
  logic [LEAVES-1:0][7:0]           group;

  // Compare the index against every range
  for (genvar e = 0; e < LEAVES; e++) begin : g_leaf
    if (e < ENTRIES) begin : g_entry
      logic [19:0] index;

      assign index    = index_copy[e / ENTRIES_PER_COPY];
      assign match[e] = entry_valid[e] & (entry_start[e] <= index) & (index <= entry_end[e]);
      assign rank[e]  = {entry_preference[e], ~entry_start[e]};
      assign group[e] = entry_group[e];
    end else begin : g_pad
      assign match[e] = 1'b0;
      assign rank[e]  = '0;
      assign group[e] = '0;
    end
  end

  // Resolve each pair, the rank compare running beside the range compare
  for (genvar p = 0; p < LEAVES / 2; p++) begin : g_pair
    logic left_match;
    logic right_match;
    logic right_wins;
    logic [KEY_BITS-1:0] left_key;
    logic [KEY_BITS-1:0] right_key;

    assign left_match  = match[2*p];
    assign right_match = match[2*p+1];
    assign right_wins  = right_match & (~left_match | (rank[2*p+1] > rank[2*p]));

    // Gate every field by its match so that unwritten entries stay out
    assign left_key  = {KEY_BITS{left_match}} & {1'b1, rank[2*p]};
    assign right_key = {KEY_BITS{right_match}} & {1'b1, rank[2*p+1]};

    always_ff @(posedge stage_clk) begin
      if (right_wins) begin
        pair_key[p]   <= right_key;
        pair_group[p] <= {8{right_match}} & group[2*p+1];
      end else begin
        pair_key[p]   <= left_key;
        pair_group[p] <= {8{left_match}} & group[2*p];
      end
    end
  end

endmodule
