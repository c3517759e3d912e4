// Thermal sensor model testbench

module thermal_sensor_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime PERIOD = 20ns;

  logic       ref_clk = 1'b0;
  logic       start = 1'b0;
  logic       select = 1'b0;
  logic [9:0] code;
  logic       valid;
  int         failures = 0;

  thermal_sensor u_sensor (
    .ref_clk (ref_clk),
    .start   (start),
    .select  (select),
    .code    (code),
    .valid   (valid)
  );

  always #(PERIOD / 2) ref_clk = ~ref_clk;

  task automatic check(input string what, input logic condition);
    if (condition !== 1'b1) begin
      $display("FAIL %s at %0t: code %0d valid %b", what, $realtime, code, valid);
      failures++;
    end else begin
      $display("ok   %s", what);
    end
  endtask

  // request one conversion and check when and what comes back
  task automatic convert(input logic kind, input logic [9:0] expected);
    @(negedge ref_clk);
    start = 1'b1;
    select = kind;
    @(posedge ref_clk);
    @(negedge ref_clk);
    start = 1'b0;
    select = ~kind;
    repeat (3) @(posedge ref_clk);
    #2.9ns;
    check("valid low before the fourth edge", valid == 1'b0);
    @(posedge ref_clk);
    #2.9ns;
    check("valid low 2.9 ns after the fourth edge", valid == 1'b0);
    #0.2ns;
    check("valid high 3.1 ns after the fourth edge", valid == 1'b1);
    check($sformatf("code %0d", expected), code == expected);
    @(posedge ref_clk);
    #3.1ns;
    check("valid lasts one cycle", valid == 1'b0);
    check("code held", code == expected);
  endtask

  initial begin
    $display("before the first conversion");
    repeat (2) @(posedge ref_clk);
    check("code and valid are 0", code == 10'd0 && valid == 1'b0);

    $display("temperature, default code");
    convert(1'b0, 10'd300);

    $display("supply voltage, default code");
    convert(1'b1, 10'd700);

    $display("codes set by the testbench");
    thermal_sensor_stimulus::temperature_code = 10'd517;
    thermal_sensor_stimulus::voltage_code = 10'd12;
    convert(1'b0, 10'd517);
    convert(1'b1, 10'd12);

    $display("start during a conversion is ignored");
    @(negedge ref_clk);
    start = 1'b1;
    select = 1'b0;
    repeat (3) @(negedge ref_clk);
    start = 1'b0;
    repeat (2) @(posedge ref_clk);
    #3.1ns;
    check("one result", valid == 1'b1);
    @(posedge ref_clk);
    #3.1ns;
    check("valid falls", valid == 1'b0);
    repeat (4) @(posedge ref_clk);
    #3.1ns;
    check("no second result", valid == 1'b0);

    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
