#!/usr/bin/env python3
"""Small hand-off for the read-back check"""

import argparse
import os
import shutil
import struct

CORNERS = {"SS": (0.63, 100, 1.0), "TT": (0.7, 25, 0.75), "FF": (0.77, 0, 0.6)}
MODES = {"func": (667, 235), "shift": (10000, 4000)}
DFF = "DFFHQNx1_ASAP7_75t_R"
INV = "INVx1_ASAP7_75t_R"
AND = "AND2x2_ASAP7_75t_R"

LEVELS = {
    "resolver_lane": {
        "inputs": ["core_clk", "req_valid"],
        "outputs": ["winner_valid"],
        "verilog": f"""module resolver_lane (core_clk, req_valid, winner_valid);
  input core_clk;
  input req_valid;
  output winner_valid;

  wire winner_valid_n;

  {DFF} stage (.CLK(core_clk), .D(req_valid), .QN(winner_valid_n));
  {INV} out (.A(winner_valid_n), .Y(winner_valid));
endmodule
""",
        "nets": [
            ("core_clk", ("core_clk", None), [("stage:CLK", DFF)]),
            ("req_valid", ("req_valid", None), [("stage:D", DFF)]),
            ("winner_valid_n", ("stage:QN", DFF), [("out:A", INV)]),
            ("winner_valid", ("out:Y", INV), [("winner_valid", None)]),
        ],
    },
    "anycast_resolver": {
        "inputs": ["core_clk", "req_valid"],
        "outputs": ["res_valid"],
        "verilog": f"""module anycast_resolver (core_clk, req_valid, res_valid);
  input core_clk;
  input req_valid;
  output res_valid;

  wire request_n;
  wire request;
  wire winner0;
  wire winner1;

  {DFF} request_stage (.CLK(core_clk), .D(req_valid), .QN(request_n));
  {INV} request_out (.A(request_n), .Y(request));
  resolver_lane u_lane0 (.core_clk(core_clk), .req_valid(request), .winner_valid(winner0));
  resolver_lane u_lane1 (.core_clk(core_clk), .req_valid(request), .winner_valid(winner1));
  {AND} result (.A(winner0), .B(winner1), .Y(res_valid));
endmodule
""",
        "nets": [
            ("core_clk", ("core_clk", None), [("request_stage:CLK", DFF), ("u_lane0:core_clk", "resolver_lane"),
                                             ("u_lane1:core_clk", "resolver_lane")]),
            ("req_valid", ("req_valid", None), [("request_stage:D", DFF)]),
            ("request_n", ("request_stage:QN", DFF), [("request_out:A", INV)]),
            ("request", ("request_out:Y", INV), [("u_lane0:req_valid", "resolver_lane"),
                                                  ("u_lane1:req_valid", "resolver_lane")]),
            ("winner0", ("u_lane0:winner_valid", "resolver_lane"), [("result:A", AND)]),
            ("winner1", ("u_lane1:winner_valid", "resolver_lane"), [("result:B", AND)]),
            ("res_valid", ("result:Y", AND), [("res_valid", None)]),
        ],
    },
}


def liberty(name, corner, inputs, outputs):
    volt, temp, scale = CORNERS[corner]
    lines = [f"library ({name}_{corner}) {{", "  delay_model : table_lookup;", "  capacitive_load_unit (1,ff);",
             '  current_unit : "1mA";', "  leakage_power_unit : 1pW;", '  pulling_resistance_unit : "1kohm";',
             '  time_unit : "1ps";', '  voltage_unit : "1V";', "  input_threshold_pct_fall : 50;",
             "  input_threshold_pct_rise : 50;", "  output_threshold_pct_fall : 50;",
             "  output_threshold_pct_rise : 50;", "  slew_lower_threshold_pct_fall : 10;",
             "  slew_lower_threshold_pct_rise : 10;", "  slew_upper_threshold_pct_fall : 90;",
             "  slew_upper_threshold_pct_rise : 90;", "  slew_derate_from_library : 1;", "  nom_process : 1;",
             f"  nom_temperature : {temp};", f"  nom_voltage : {volt};", f"  voltage_map (VDD, {volt});",
             "  voltage_map (VSS, 0);", f"  cell ({name}) {{", "    area : 100;", "    is_macro_cell : true;",
             "    interface_timing : true;", "    pg_pin (VDD) { voltage_name : VDD; pg_type : primary_power; }",
             "    pg_pin (VSS) { voltage_name : VSS; pg_type : primary_ground; }",
             "    pin (core_clk) { direction : input; clock : true; capacitance : 1.5; }"]
    for pin in inputs[1:]:
        setup, hold = round(30 * scale, 1), round(-5 * scale, 1)
        lines += [f"    pin ({pin}) {{", "      direction : input;", "      capacitance : 0.6;"]
        for kind, value in (("setup_rising", setup), ("hold_rising", hold)):
            lines += ['      timing () {', '        related_pin : "core_clk";', f"        timing_type : {kind};",
                      f'        rise_constraint (scalar) {{ values ("{value}"); }}',
                      f'        fall_constraint (scalar) {{ values ("{value}"); }}', "      }"]
        lines.append("    }")
    for pin in outputs:
        delay, slew = round(80 * scale, 1), round(15 * scale, 1)
        lines += [f"    pin ({pin}) {{", "      direction : output;", "      max_capacitance : 46;",
                  "      timing () {", '        related_pin : "core_clk";', "        timing_type : rising_edge;",
                  f'        cell_rise (scalar) {{ values ("{delay}"); }}',
                  f'        cell_fall (scalar) {{ values ("{delay}"); }}',
                  f'        rise_transition (scalar) {{ values ("{slew}"); }}',
                  f'        fall_transition (scalar) {{ values ("{slew}"); }}', "      }", "    }"]
    return "\n".join(lines + ["  }", "}", ""])


def spef(name, inputs, outputs, nets):
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{name}"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER []",
             "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} I" for port in inputs] + [f"{port} O" for port in outputs] + [""]
    for net, driver, loads in nets:
        nodes = [driver] + loads
        lines += [f"*D_NET {net} {0.0005 * len(nodes):.4f}", "*CONN"]
        for index, (node, cell) in enumerate(nodes):
            if cell is None:
                lines.append(f"*P {node} {'I' if index == 0 else 'O'}")
            else:
                lines.append(f"*I {node} {'O' if index == 0 else 'I'} *D {cell}")
        lines.append("*CAP")
        lines += [f"{index} {node} 0.0005" for index, (node, _) in enumerate(nodes, start=1)]
        lines.append("*RES")
        lines += [f"{index} {driver[0]} {node} 20" for index, (node, _) in enumerate(loads, start=1)]
        lines += ["*END", ""]
    return "\n".join(lines)


def sdc(inputs, outputs, mode):
    period, delay = MODES[mode]
    data_in = " ".join(inputs[1:])
    data_out = " ".join(outputs)
    return "\n".join([
        f"create_clock -name core_clk -period {period} [get_ports {{core_clk}}]",
        "set_propagated_clock [get_clocks {core_clk}]",
        f"set_input_delay {delay} -clock [get_clocks {{core_clk}}] -max [get_ports {{{data_in}}}]",
        f"set_input_delay 0 -clock [get_clocks {{core_clk}}] -min [get_ports {{{data_in}}}]",
        f"set_output_delay {delay} -clock [get_clocks {{core_clk}}] -max [get_ports {{{data_out}}}]",
        f"set_output_delay 0 -clock [get_clocks {{core_clk}}] -min [get_ports {{{data_out}}}]",
        f"set_load -pin_load 5 [get_ports {{{data_out}}}]", ""])


def lef(name, inputs, outputs):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", f"MACRO {name}", "  CLASS BLOCK ;",
             f"  FOREIGN {name} 0 0 ;", "  ORIGIN 0 0 ;", "  SIZE 10.000 BY 10.000 ;"]
    for index, pin in enumerate(inputs + outputs):
        y = 2.0 + 1.152 * index
        lines += [f"  PIN {pin}", f"    DIRECTION {'INPUT' if pin in inputs else 'OUTPUT'} ;",
                  f"    USE {'CLOCK' if pin == 'core_clk' else 'SIGNAL'} ;", "    PORT", "      LAYER M4 ;",
                  f"        RECT 0.000 {y:.3f} 0.240 {y + 0.024:.3f} ;", "    END", f"  END {pin}"]
    lines += ["  OBS", "    LAYER M1 ;", "      RECT 0.000 0.000 10.000 10.000 ;", "  END", f"END {name}", "",
              "END LIBRARY", ""]
    return "\n".join(lines)


def gds(name):
    def record(kind, data_type, payload=b""):
        return struct.pack(">HBB", 4 + len(payload), kind, data_type) + payload

    def text(value):
        raw = value.encode()
        return raw + b"\0" * (len(raw) % 2)

    def real8(value):
        if value == 0:
            return b"\0" * 8
        exponent = 64
        while value < 1 / 16:
            value *= 16
            exponent -= 1
        while value >= 1:
            value /= 16
            exponent += 1
        return bytes([exponent]) + int(value * (1 << 56)).to_bytes(7, "big")

    dates = struct.pack(">12h", *([0] * 12))
    return b"".join([
        record(0x00, 0x02, struct.pack(">h", 600)), record(0x01, 0x02, dates), record(0x02, 0x06, text(name)),
        record(0x03, 0x05, real8(1e-3) + real8(1e-9)), record(0x05, 0x02, dates), record(0x06, 0x06, text(name)),
        record(0x07, 0x00), record(0x04, 0x00)])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="folder to write the hand-off into")
    parser.add_argument("--sensor", required=True, help="folder of the sensor's views")
    args = parser.parse_args()

    for name, level in LEVELS.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        inputs, outputs = level["inputs"], level["outputs"]
        files = {f"{name}.v": level["verilog"], f"{name}.lef": lef(name, inputs, outputs)}
        for corner in CORNERS:
            files[f"{name}_{corner}.lib"] = liberty(name, corner, inputs, outputs)
            files[f"{name}_{corner}.spef"] = spef(name, inputs, outputs, level["nets"])
            for mode in MODES:
                files[f"{name}_{mode}_{corner}.sdc"] = sdc(inputs, outputs, mode)
        for file_name, content in files.items():
            with open(os.path.join(folder, file_name), "w") as out:
                out.write(content)
        with open(os.path.join(folder, f"{name}.gds"), "wb") as out:
            out.write(gds(name))

    sensor = os.path.join(args.out, "thermal_sensor")
    os.makedirs(sensor, exist_ok=True)
    for file_name in ["thermal_sensor.lef", "thermal_sensor.sv", "thermal_sensor_stimulus.sv"] + \
            [f"thermal_sensor_{corner}.lib" for corner in CORNERS]:
        shutil.copy(os.path.join(args.sensor, file_name), sensor)
    print(f"small hand-off: written to {args.out}")


if __name__ == "__main__":
    main()
