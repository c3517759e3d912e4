/* Thermal sensor timing view, fast corner */

library (thermal_sensor_FF) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;

  /* output stage, delay and slew against load */
  lu_table_template (sensor_drive_7) {
    variable_1 : total_output_net_capacitance;
    index_1 ("0, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }

  type (sensor_code_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 1596.8016;
    is_macro_cell : true;
    interface_timing : true;
    cell_leakage_power : 0;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 0.9;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    /* start and select, 1.5 ns setup; the data sheet gives no hold, 0 is assumed */
    pin (start) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1500"); }
        fall_constraint (scalar) { values ("1500"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }

    pin (select) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("1500"); }
        fall_constraint (scalar) { values ("1500"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("0"); }
        fall_constraint (scalar) { values ("0"); }
      }
    }

    /* code and valid, 3 ns after ref_clk at no load, the same figure at every corner */
    bus (code) {
      bus_type : sensor_code_bus;
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_drive_7) { values ("3000, 3004.608, 3009.216, 3018.432, 3036.864, 3073.728, 3147.456"); }
        cell_fall (sensor_drive_7) { values ("3000, 3004.608, 3009.216, 3018.432, 3036.864, 3073.728, 3147.456"); }
        rise_transition (sensor_drive_7) { values ("8, 17.504, 27.008, 46.016, 84.032, 160.064, 312.128"); }
        fall_transition (sensor_drive_7) { values ("8, 17.504, 27.008, 46.016, 84.032, 160.064, 312.128"); }
      }
    }

    pin (valid) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (sensor_drive_7) { values ("3000, 3004.608, 3009.216, 3018.432, 3036.864, 3073.728, 3147.456"); }
        cell_fall (sensor_drive_7) { values ("3000, 3004.608, 3009.216, 3018.432, 3036.864, 3073.728, 3147.456"); }
        rise_transition (sensor_drive_7) { values ("8, 17.504, 27.008, 46.016, 84.032, 160.064, 312.128"); }
        fall_transition (sensor_drive_7) { values ("8, 17.504, 27.008, 46.016, 84.032, 160.064, 312.128"); }
      }
    }
  }
}
