// Thermal sensor behavioural model

module thermal_sensor (
  input  logic       ref_clk,
  input  logic       start,
  input  logic       select,
  output logic [9:0] code,
  output logic       valid
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CONVERSION_CYCLES = 4;

  // Outputs change 3 ns (time unit 1 ns) after the launching edge, as the Liberty views say.
  localparam realtime LAUNCH_DELAY = 3.0;

  logic       busy = 1'b0;
  logic       selected = 1'b0;
  logic [2:0] count = '0;

  initial begin
    code = '0;
    valid = 1'b0;
  end

  // start a conversion, ignored while one is running
  always @(posedge ref_clk) begin
    if (!busy && start === 1'b1) begin
      busy <= 1'b1;
      selected <= select;
      count <= 3'(CONVERSION_CYCLES - 1);
    end else if (busy && count != 0) begin
      count <= count - 3'd1;
    end else begin
      busy <= 1'b0;
    end
  end

  // launch the result and pulse valid for one cycle
  always @(posedge ref_clk) begin
    if (busy && count == 0) begin
      code <= #(LAUNCH_DELAY) selected ? thermal_sensor_stimulus::voltage_code
                                        : thermal_sensor_stimulus::temperature_code;
      valid <= #(LAUNCH_DELAY) 1'b1;
    end else begin
      valid <= #(LAUNCH_DELAY) 1'b0;
    end
  end

endmodule
