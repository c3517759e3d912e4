// Result stage

module result_stage (
  input  logic             core_clk,
  input  logic             core_reset,
  input  logic [7:0]       read_valid,
  input  logic [7:0]       read_drop,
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
    logic [20:0] label_sum;
    logic        out_of_range;
    logic        keep;
    logic        drop;

    // Add the neighbour's base and drop on a carry or an index past the size
    assign label_sum = {1'b0, read_base[p]} + {1'b0, read_index[p]};
    assign out_of_range = read_index[p] >= read_size[p];
    assign keep = read_valid[p] & ~core_reset;
    assign drop = read_drop[p] | out_of_range | label_sum[20];

    always_ff @(posedge core_clk) begin
      res_valid[p] <= keep;
      res_drop[p] <= keep & drop;
      res_label[20*p +: 20] <= (keep & ~drop) ? label_sum[19:0] : 20'd0;
      res_adjacency[16*p +: 16] <= (keep & ~drop) ? read_adjacency[p] : 16'd0;
    end
  end

endmodule
