// Request stage

module request_stage (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic [7:0]   req_valid,
  input  logic [159:0] req_label,
  input  logic [127:0] req_hash,
  input  logic [47:0]  req_neighbor,
  output logic [7:0]   lane_valid,
  output logic [159:0] lane_label,
  output logic [127:0] lane_hash,
  output logic [47:0]  lane_neighbor
);

  // Ignore requests during reset
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_valid <= '0;
    end else begin
      lane_valid <= req_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    lane_label <= req_label;
    lane_hash <= req_hash;
    lane_neighbor <= req_neighbor;
  end

endmodule
