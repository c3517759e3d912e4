// Resolve tree levels

module resolve_tree #(
  parameter int INPUTS   = 8,
  parameter int OUTPUTS  = 2,
  parameter int KEY_BITS = 29
) (
  input  logic [INPUTS-1:0][KEY_BITS-1:0]  key_in,
  input  logic [INPUTS-1:0][7:0]           group_in,
  output logic [OUTPUTS-1:0][KEY_BITS-1:0] key_out,
  output logic [OUTPUTS-1:0][7:0]          group_out
);

  // Nodes numbered as a heap: node n has children 2n and 2n+1, leaves from INPUTS
  logic [KEY_BITS-1:0] node_key   [OUTPUTS:2*INPUTS-1];
  logic [7:0]          node_group [OUTPUTS:2*INPUTS-1];

  for (genvar n = INPUTS; n < 2 * INPUTS; n++) begin : g_leaf
    assign node_key[n]   = key_in[n - INPUTS];
    assign node_group[n] = group_in[n - INPUTS];
  end

  // Keep the left child on a tie, so the lower entry number wins
  for (genvar n = OUTPUTS; n < INPUTS; n++) begin : g_node
    logic right_wins;

    assign right_wins    = node_key[2*n+1] > node_key[2*n];
    assign node_key[n]   = right_wins ? node_key[2*n+1] : node_key[2*n];
    assign node_group[n] = right_wins ? node_group[2*n+1] : node_group[2*n];
  end

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_out
    assign key_out[o]   = node_key[OUTPUTS + o];
    assign group_out[o] = node_group[OUTPUTS + o];
  end

endmodule
