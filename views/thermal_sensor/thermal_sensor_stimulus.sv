// Thermal sensor stimulus

package thermal_sensor_stimulus;

  timeunit 1ns;
  timeprecision 1ps;

  // conversion results, set by the testbench
  logic [9:0] temperature_code = 10'd300;
  logic [9:0] voltage_code = 10'd700;

endpackage
