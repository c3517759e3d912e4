// Member choice stages S8 to S12

module member_select (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stage8_clk,
  input  logic         stage9_clk,
  input  logic         stage10_clk,
  input  logic         stage11_clk,
  input  logic [255:0] bank_data,
  input  logic         lookup,
  input  logic         group_enable,
  input  logic [3:0]   member_count,
  input  logic [5:0]   ingress_neighbor,
  input  logic [15:0]  hash,
  input  logic         result_valid,
  input  logic [19:0]  result_index,
  output logic         winner_valid,
  output logic         winner_drop,
  output logic [15:0]  winner_adjacency,
  output logic [5:0]   winner_neighbor,
  output logic [19:0]  winner_index
);

  logic [7:0][7:0]   stage8_weight;
  logic [7:0][15:0]  stage8_adjacency;
  logic [7:0][5:0]   stage8_neighbor;
  logic [7:0][10:0]  stage9_running;
  logic [7:0][15:0]  stage9_adjacency;
  logic [7:0][5:0]   stage9_neighbor;
  logic [7:0][10:0]  stage10_running;
  logic [7:0][15:0]  stage10_adjacency;
  logic [7:0][5:0]   stage10_neighbor;
  logic [26:0]       stage10_row_sum;
  logic [26:0]       stage10_row_carry;
  logic [7:0][10:0]  stage11_running;
  logic [7:0][15:0]  stage11_adjacency;
  logic [7:0][5:0]   stage11_neighbor;
  logic [10:0]       stage11_pick;

  // S8: eligibility of each member beside the banks
  for (genvar m = 0; m < 8; m++) begin : g_member
    logic [31:0] word;
    logic        eligible;

    assign word     = bank_data[32*m +: 32];
    assign eligible = lookup & group_enable & (member_count > 4'(m)) & word[31] & (word[29:24] != ingress_neighbor);

    always_ff @(posedge stage8_clk) begin
      stage8_weight[m]    <= {8{eligible}} & word[23:16];
      stage8_adjacency[m] <= word[15:0];
      stage8_neighbor[m]  <= word[29:24];
    end
  end

  // S9: prefix sums. The total goes through a carry-save tree, and the other
  // sums stay as two addends until S10 to keep this stage at two adder levels.
  logic [8:0]  pair_01;
  logic [8:0]  pair_23;
  logic [8:0]  pair_45;
  logic [9:0]  pair_45_6;
  logic [9:0]  quad_03;
  logic [10:0] total_sum;
  logic [10:0] total_carry;

  assign pair_01   = stage8_weight[0] + stage8_weight[1];
  assign pair_23   = stage8_weight[2] + stage8_weight[3];
  assign pair_45   = stage8_weight[4] + stage8_weight[5];
  assign pair_45_6 = 10'(pair_45) + 10'(stage8_weight[6]);
  assign quad_03   = pair_01 + pair_23;

  carry_save_tree u_total (
    .weight (stage8_weight),
    .sum    (total_sum),
    .carry  (total_carry)
  );

  logic [10:0] stage9_first;
  logic [10:0] stage9_pair;
  logic [10:0] stage9_quad;
  logic [10:0] stage9_total;
  logic [7:0]  stage9_weight_2;
  logic [7:0]  stage9_weight_4;
  logic [8:0]  stage9_pair_45;
  logic [9:0]  stage9_pair_45_6;

  always_ff @(posedge stage9_clk) begin
    stage9_first     <= 11'(stage8_weight[0]);
    stage9_pair      <= 11'(pair_01);
    stage9_quad      <= 11'(quad_03);
    stage9_total     <= total_sum + total_carry;
    stage9_weight_2  <= stage8_weight[2];
    stage9_weight_4  <= stage8_weight[4];
    stage9_pair_45   <= pair_45;
    stage9_pair_45_6 <= pair_45_6;
    stage9_adjacency <= stage8_adjacency;
    stage9_neighbor  <= stage8_neighbor;
  end

  // Finish the running sums beside the multiplier
  assign stage9_running[0] = stage9_first;
  assign stage9_running[1] = stage9_pair;
  assign stage9_running[2] = stage9_pair + 11'(stage9_weight_2);
  assign stage9_running[3] = stage9_quad;
  assign stage9_running[4] = stage9_quad + 11'(stage9_weight_4);
  assign stage9_running[5] = stage9_quad + 11'(stage9_pair_45);
  assign stage9_running[6] = stage9_quad + 11'(stage9_pair_45_6);
  assign stage9_running[7] = stage9_total;

  // S10: partial products down to two rows
  logic [26:0] row_sum;
  logic [26:0] row_carry;

  pick_multiplier u_multiplier (
    .hash      (hash),
    .total     (stage9_running[7]),
    .row_sum   (row_sum),
    .row_carry (row_carry)
  );

  always_ff @(posedge stage10_clk) begin
    stage10_row_sum   <= row_sum;
    stage10_row_carry <= row_carry;
    stage10_running   <= stage9_running;
    stage10_adjacency <= stage9_adjacency;
    stage10_neighbor  <= stage9_neighbor;
  end

  // S11: final add, keeping the upper bits as the pick
  logic [26:0] product;

  assign product = stage10_row_sum + stage10_row_carry;

  always_ff @(posedge stage11_clk) begin
    stage11_pick      <= product[26:16];
    stage11_running   <= stage10_running;
    stage11_adjacency <= stage10_adjacency;
    stage11_neighbor  <= stage10_neighbor;
  end

  // S12: first member whose running weight exceeds the pick
  logic [7:0]  above;
  logic [7:0]  chosen;
  logic [15:0] chosen_adjacency;
  logic [5:0]  chosen_neighbor;
  logic        forward;

  always_comb begin
    for (int m = 0; m < 8; m++) begin
      above[m] = stage11_running[m] > stage11_pick;
    end
  end

  assign chosen = above & ~{above[6:0], 1'b0};

  always_comb begin
    chosen_adjacency = '0;
    chosen_neighbor  = '0;
    for (int m = 0; m < 8; m++) begin
      chosen_adjacency = chosen_adjacency | ({16{chosen[m]}} & stage11_adjacency[m]);
      chosen_neighbor  = chosen_neighbor | ({6{chosen[m]}} & stage11_neighbor[m]);
    end
  end

  // A total of zero covers every drop ahead of this stage
  assign forward = result_valid & (stage11_running[7] != 11'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      winner_valid     <= 1'b0;
      winner_drop      <= 1'b0;
      winner_adjacency <= '0;
      winner_neighbor  <= '0;
      winner_index     <= '0;
    end else begin
      winner_valid     <= result_valid;
      winner_drop      <= result_valid & ~forward;
      winner_adjacency <= {16{forward}} & chosen_adjacency;
      winner_neighbor  <= {6{forward}} & chosen_neighbor;
      winner_index     <= {20{forward}} & result_index;
    end
  end

endmodule
