// Weight total in carry-save form

module carry_save_tree (
  input  logic [7:0][7:0] weight,
  output logic [10:0]     sum,
  output logic [10:0]     carry
);

  logic [7:0][10:0] row;
  logic [10:0] sum_1a;
  logic [10:0] carry_1a;
  logic [10:0] sum_1b;
  logic [10:0] carry_1b;
  logic [10:0] sum_2a;
  logic [10:0] carry_2a;
  logic [10:0] sum_2b;
  logic [10:0] carry_2b;
  logic [10:0] sum_3;
  logic [10:0] carry_3;

  for (genvar m = 0; m < 8; m++) begin : g_row
    assign row[m] = 11'(weight[m]);
  end

  // Reduce eight rows to six
  carry_save_adder #(.WIDTH(11)) u_csa_1a (.a(row[0]), .b(row[1]), .c(row[2]), .sum(sum_1a), .carry(carry_1a));
  carry_save_adder #(.WIDTH(11)) u_csa_1b (.a(row[3]), .b(row[4]), .c(row[5]), .sum(sum_1b), .carry(carry_1b));

  // Reduce six rows to four
  carry_save_adder #(.WIDTH(11)) u_csa_2a (.a(sum_1a), .b(carry_1a), .c(sum_1b), .sum(sum_2a), .carry(carry_2a));
  carry_save_adder #(.WIDTH(11)) u_csa_2b (.a(carry_1b), .b(row[6]), .c(row[7]), .sum(sum_2b), .carry(carry_2b));

  // Reduce four rows to two
  carry_save_adder #(.WIDTH(11)) u_csa_3 (.a(sum_2a), .b(carry_2a), .c(sum_2b), .sum(sum_3), .carry(carry_3));
  carry_save_adder #(.WIDTH(11)) u_csa_4 (.a(sum_3), .b(carry_3), .c(carry_2b), .sum(sum), .carry(carry));

endmodule
