// Resolve tree stages S3 to S5

module range_resolve #(
  parameter int PAIRS    = 32,
  parameter int KEY_BITS = 29
) (
  input  logic                           stage3_clk,
  input  logic                           stage4_clk,
  input  logic [PAIRS-1:0][KEY_BITS-1:0] pair_key,
  input  logic [PAIRS-1:0][7:0]          pair_group,
  output logic                           winner_match,
  output logic [7:0]                     winner_group
);

  localparam int STAGE3_NODES = PAIRS / 4;
  localparam int STAGE4_NODES = (STAGE3_NODES >= 4) ? STAGE3_NODES / 4 : 1;

  logic [STAGE3_NODES-1:0][KEY_BITS-1:0] stage3_key_next;
  logic [STAGE3_NODES-1:0][7:0]          stage3_group_next;
  logic [STAGE3_NODES-1:0][KEY_BITS-1:0] stage3_key;
  logic [STAGE3_NODES-1:0][7:0]          stage3_group;
  logic [STAGE4_NODES-1:0][KEY_BITS-1:0] stage4_key_next;
  logic [STAGE4_NODES-1:0][7:0]          stage4_group_next;
  logic [STAGE4_NODES-1:0][KEY_BITS-1:0] stage4_key;
  logic [STAGE4_NODES-1:0][7:0]          stage4_group;
  logic [0:0][KEY_BITS-1:0]              final_key;
  logic [0:0][7:0]                       final_group;

  // Stage S3, two levels
  resolve_tree #(
    .INPUTS   (PAIRS),
    .OUTPUTS  (STAGE3_NODES),
    .KEY_BITS (KEY_BITS)
  ) u_stage3 (
    .key_in    (pair_key),
    .group_in  (pair_group),
    .key_out   (stage3_key_next),
    .group_out (stage3_group_next)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_key   <= stage3_key_next;
    stage3_group <= stage3_group_next;
  end

  // Stage S4, two levels
  resolve_tree #(
    .INPUTS   (STAGE3_NODES),
    .OUTPUTS  (STAGE4_NODES),
    .KEY_BITS (KEY_BITS)
  ) u_stage4 (
    .key_in    (stage3_key),
    .group_in  (stage3_group),
    .key_out   (stage4_key_next),
    .group_out (stage4_group_next)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_key   <= stage4_key_next;
    stage4_group <= stage4_group_next;
  end

  // Stage S5, the remaining levels ahead of the header address register
  resolve_tree #(
    .INPUTS   (STAGE4_NODES),
    .OUTPUTS  (1),
    .KEY_BITS (KEY_BITS)
  ) u_stage5 (
    .key_in    (stage4_key),
    .group_in  (stage4_group),
    .key_out   (final_key),
    .group_out (final_group)
  );

  assign winner_match = final_key[0][KEY_BITS-1];
  assign winner_group = final_group[0];

endmodule
