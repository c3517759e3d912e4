// Hash times total in two rows

module pick_multiplier (
  input  logic [15:0] hash,
  input  logic [10:0] total,
  output logic [26:0] row_sum,
  output logic [26:0] row_carry
);

  logic [10:0][26:0] partial;
  logic [26:0] sum_1a;
  logic [26:0] carry_1a;
  logic [26:0] sum_1b;
  logic [26:0] carry_1b;
  logic [26:0] sum_1c;
  logic [26:0] carry_1c;
  logic [26:0] sum_2a;
  logic [26:0] carry_2a;
  logic [26:0] sum_2b;
  logic [26:0] carry_2b;
  logic [26:0] sum_3a;
  logic [26:0] carry_3a;
  logic [26:0] sum_3b;
  logic [26:0] carry_3b;
  logic [26:0] sum_4;
  logic [26:0] carry_4;

  // Form one partial product per bit of the total
  for (genvar j = 0; j < 11; j++) begin : g_partial
    assign partial[j] = {27{total[j]}} & (27'(hash) << j);
  end

  // Reduce eleven rows to eight
  carry_save_adder u_csa_1a (.a(partial[0]), .b(partial[1]), .c(partial[2]), .sum(sum_1a), .carry(carry_1a));
  carry_save_adder u_csa_1b (.a(partial[3]), .b(partial[4]), .c(partial[5]), .sum(sum_1b), .carry(carry_1b));
  carry_save_adder u_csa_1c (.a(partial[6]), .b(partial[7]), .c(partial[8]), .sum(sum_1c), .carry(carry_1c));

  // Reduce eight rows to six
  carry_save_adder u_csa_2a (.a(sum_1a), .b(carry_1a), .c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  carry_save_adder u_csa_2b (.a(carry_1b), .b(sum_1c), .c(carry_1c), .sum(sum_2b), .carry(carry_2b));

  // Reduce six rows to four
  carry_save_adder u_csa_3a (.a(sum_2a), .b(carry_2a), .c(sum_2b), .sum(sum_3a), .carry(carry_3a));
  carry_save_adder u_csa_3b (.a(carry_2b), .b(partial[9]), .c(partial[10]), .sum(sum_3b), .carry(carry_3b));

  // Reduce four rows to two
  carry_save_adder u_csa_4 (.a(sum_3a), .b(carry_3a), .c(sum_3b), .sum(sum_4), .carry(carry_4));
  carry_save_adder u_csa_5 (.a(sum_4), .b(carry_4), .c(carry_3b), .sum(row_sum), .carry(row_carry));

endmodule
