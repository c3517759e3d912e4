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

  localparam int WAYS = INPUTS / OUTPUTS;

  if (WAYS == 1) begin : g_pass
    assign key_out   = key_in;
    assign group_out = group_in;
  end else if (WAYS == 2) begin : g_two
    // Keep the left input on a tie, so the lower entry number wins
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_node
      logic right_wins;

      assign right_wins   = key_in[2*o+1] > key_in[2*o];
      assign key_out[o]   = right_wins ? key_in[2*o+1] : key_in[2*o];
      assign group_out[o] = right_wins ? group_in[2*o+1] : group_in[2*o];
    end
  end else begin : g_four
    // Compare all six pairs at once, so that two levels cost one compare
    for (genvar o = 0; o < OUTPUTS; o++) begin : g_node
      logic [3:0][KEY_BITS-1:0] key;
      logic [3:0][7:0]          group;
      logic [3:0]               wins;
      logic ge_01;
      logic ge_02;
      logic ge_03;
      logic ge_12;
      logic ge_13;
      logic ge_23;

      assign key   = key_in[4*o +: 4];
      assign group = group_in[4*o +: 4];

      assign ge_01 = key[0] >= key[1];
      assign ge_02 = key[0] >= key[2];
      assign ge_03 = key[0] >= key[3];
      assign ge_12 = key[1] >= key[2];
      assign ge_13 = key[1] >= key[3];
      assign ge_23 = key[2] >= key[3];

      // A tie goes to the lower input
      assign wins[0] = ge_01 & ge_02 & ge_03;
      assign wins[1] = ~ge_01 & ge_12 & ge_13;
      assign wins[2] = ~ge_02 & ~ge_12 & ge_23;
      assign wins[3] = ~ge_03 & ~ge_13 & ~ge_23;

      always_comb begin
        key_out[o]   = '0;
        group_out[o] = '0;
        for (int i = 0; i < 4; i++) begin
          key_out[o]   = key_out[o] | ({KEY_BITS{wins[i]}} & key[i]);
          group_out[o] = group_out[o] | ({8{wins[i]}} & group[i]);
        end
      end
    end
  end

endmodule
