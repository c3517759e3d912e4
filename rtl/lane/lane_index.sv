// SID index stage

module lane_index #(
  parameter int COPIES = 8
) (
  input  logic                     clk,
  input  logic                     stage_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     write_enable,
  input  logic [39:0]              write_data,
  input  logic [19:0]              label,
  output logic [19:0]              base,
  output logic [19:0]              size,
  output logic [19:0]              index,
  output logic                     in_srgb,
  output logic [COPIES-1:0][19:0]  index_copy
);

  logic        config_clk;
  logic [20:0] limit;

  // Local SRGB, cleared by reset so that every lookup drops
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_enable | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      base  <= '0;
      size  <= '0;
      limit <= '0;
    end else begin
      base  <= write_data[19:0];
      size  <= write_data[39:20];
      limit <= 21'(write_data[19:0]) + 21'(write_data[39:20]);
    end
  end

  // Check both ends of the SRGB in parallel. The end (base plus size) is
  // summed when the SRGB is written, so the check waits on no subtraction.
  assign index   = label - base;
  assign in_srgb = (label >= base) & (21'(label) < limit);

  // Replicate the index for the comparator groups
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    always_ff @(posedge stage_clk) begin
      index_copy[c] <= index;
    end
  end

endmodule
