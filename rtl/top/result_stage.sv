// Result stage

module result_stage (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [7:0]       read_valid,
  input  logic [7:0][3:0]  read_pass,
  input  logic [7:0][15:0] read_adjacency,
  input  logic [7:0][19:0] read_index,
  input  logic [7:0][19:0] read_base,
  input  logic [7:0][19:0] read_size,
  output logic [7:0]       res_valid,
  output logic [7:0]       res_drop,
  output logic [159:0]     res_label,
  output logic [127:0]     res_adjacency
);

  for (genvar p = 0; p < 8; p++) begin : gen_pipeline
    logic [19:0] label_sum;
    logic        in_range;
    logic        carry;
    logic        keep;
    logic [3:0]  pass;

    // Find the carry of base plus index by a compare, in parallel with the sum
    assign label_sum = read_base[p] + read_index[p];
    assign carry = read_index[p] > ~read_base[p];
    assign in_range = read_index[p] < read_size[p];
    assign keep = read_valid[p] & ~core_reset;

    // Mask each field group with its own copy of the pass bit
    for (genvar g = 0; g < 4; g++) begin : gen_group
      assign pass[g] = read_pass[p][g] & ~core_reset & in_range & ~carry;
    end

    always_ff @(posedge core_clk) begin
      res_valid[p] <= keep;
      res_drop[p] <= keep & ~pass[0];
      res_label[20*p +: 10] <= pass[0] ? label_sum[9:0] : 10'd0;
      res_label[20*p+10 +: 10] <= pass[1] ? label_sum[19:10] : 10'd0;
      res_adjacency[16*p +: 8] <= pass[2] ? read_adjacency[p][7:0] : 8'd0;
      res_adjacency[16*p+8 +: 8] <= pass[3] ? read_adjacency[p][15:8] : 8'd0;
    end
  end

endmodule
