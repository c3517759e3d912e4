// Wrapper that times the sensor's arcs

module qa_wrapper (ref_clk, start, select, code, valid);
  input ref_clk;
  input start;
  input select;
  output [9:0] code;
  output valid;

  thermal_sensor u_macro (.ref_clk(ref_clk), .start(start), .select(select), .code(code), .valid(valid));
endmodule
