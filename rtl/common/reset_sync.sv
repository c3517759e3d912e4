// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out,
  output logic reset_n_next
);

  logic [1:0] release_stage;
  logic [1:0] hold_stage;

  // Assert at once, release through two flops
  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      release_stage <= 2'b00;
    end else begin
      release_stage <= {release_stage[0], 1'b1};
    end
  end

  // Pass through two plain flops so that every register of the domain sees
  // the reset assert and release on a clock edge
  always_ff @(posedge clk) begin
    hold_stage <= {hold_stage[0], release_stage[1]};
  end

  // Bypass in test mode
  assign reset_n_out = test_mode ? reset_n_in : hold_stage[1];

  // Give the value of the output after the next edge, for registered outputs
  // that must leave reset together with the domain
  assign reset_n_next = test_mode ? reset_n_in : hold_stage[0];

endmodule
