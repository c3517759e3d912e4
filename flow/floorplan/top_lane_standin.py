#!/usr/bin/env python3
"""Stand-in lane views for top trials"""

import argparse
import os
import re

# Budgets of the stand-in (ps), until the lane's own views exist
INPUT_SETUP = 60.0
INPUT_HOLD = 10.0
OUTPUT_DELAY = 90.0
CLOCK_INSERTION = 200.0


def read_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+resolver_lane\b.*?\)\s*\((.*?)\);", text, re.S).group(1)
    ports = []
    for match in re.finditer(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header):
        msb = int(match.group(2)) if match.group(2) else None
        ports.append((match.group(4), match.group(1), msb))
    return ports


def bits(ports):
    for name, direction, msb in ports:
        if msb is None:
            yield name, direction
        else:
            for bit in range(msb + 1):
                yield "%s[%d]" % (name, bit), direction


def write_lef(path, ports, width, height):
    pins = [bit for bit in bits(ports)]
    pitch = 0.048
    step = max(1, int((height - 8.0) / pitch / len(pins)))
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO resolver_lane", "  CLASS BLOCK ;", "  FOREIGN resolver_lane 0 0 ;",
             "  ORIGIN 0 0 ;", "  SIZE %.3f BY %.3f ;" % (width, height), "  SYMMETRY X Y ;"]

    # Signal pins on M4 along the east edge
    for k, (name, direction) in enumerate(pins):
        y = 4.0 + 0.012 + (k * step) * pitch
        lines += ["  PIN %s" % name, "    DIRECTION %s ;" % direction.upper(), "    USE SIGNAL ;",
                  "    PORT", "      LAYER M4 ;",
                  "        RECT %.3f %.3f %.3f %.3f ;" % (width - 0.24, y - 0.012, width, y + 0.012),
                  "    END", "  END %s" % name]

    # Supply pins on M6 across the lane
    for net, use, first in (("VDD", "POWER", 1.0), ("VSS", "GROUND", 3.7)):
        lines += ["  PIN %s" % net, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT",
                  "      LAYER M6 ;"]
        y = first
        while y + 0.288 < height:
            lines.append("        RECT 0.000 %.3f %.3f %.3f ;" % (y, width, y + 0.288))
            y += 5.4
        lines += ["    END", "  END %s" % net]

    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        lines += ["    LAYER %s ;" % layer, "      RECT 0.000 0.000 %.3f %.3f ;" % (width - 1.0, height)]
    lines += ["  END", "END resolver_lane", "", "END LIBRARY", ""]
    open(path, "w").write("\n".join(lines))


def write_liberty(path, ports, width, height):
    out = ["library (resolver_lane_standin) {",
           "  delay_model : table_lookup ;",
           "  time_unit : \"1ps\" ;", "  voltage_unit : \"1V\" ;", "  current_unit : \"1mA\" ;",
           "  pulling_resistance_unit : \"1kohm\" ;", "  leakage_power_unit : \"1nW\" ;",
           "  capacitive_load_unit (1,ff) ;",
           "  nom_process : 1 ;", "  nom_temperature : 100 ;", "  nom_voltage : 0.63 ;",
           "  default_max_transition : 320 ;",
           "  operating_conditions (standin) { process : 1 ; temperature : 100 ; voltage : 0.63 ; }",
           "  default_operating_conditions : standin ;",
           "  cell (resolver_lane) {", "    area : %.3f ;" % (width * height),
           "    dont_use : true ;", "    dont_touch : true ;", "    interface_timing : true ;"]
    for name, direction, msb in ports:
        if msb is not None:
            out += ["    bus (%s) {" % name, "      bus_type : bus%d ;" % msb]
        else:
            out += ["    pin (%s) {" % name]
        out.append("      direction : %s ;" % direction)
        if name == "core_clk":
            out += ["      clock : true ;", "      capacitance : 2.0 ;",
                    "      timing () { timing_type : max_clock_tree_path ; timing_sense : positive_unate ;"
                    " cell_rise (scalar) { values (\"%.1f\") ; } cell_fall (scalar) { values (\"%.1f\") ; } }"
                    % (CLOCK_INSERTION, CLOCK_INSERTION),
                    "      timing () { timing_type : min_clock_tree_path ; timing_sense : positive_unate ;"
                    " cell_rise (scalar) { values (\"%.1f\") ; } cell_fall (scalar) { values (\"%.1f\") ; } }"
                    % (CLOCK_INSERTION - 20, CLOCK_INSERTION - 20)]
        elif direction == "input":
            out += ["      capacitance : 1.0 ;",
                    "      timing () { related_pin : \"core_clk\" ; timing_type : setup_rising ;"
                    " rise_constraint (scalar) { values (\"%.1f\") ; } fall_constraint (scalar) { values (\"%.1f\") ; } }"
                    % (INPUT_SETUP, INPUT_SETUP),
                    "      timing () { related_pin : \"core_clk\" ; timing_type : hold_rising ;"
                    " rise_constraint (scalar) { values (\"%.1f\") ; } fall_constraint (scalar) { values (\"%.1f\") ; } }"
                    % (INPUT_HOLD, INPUT_HOLD)]
        else:
            out += ["      max_capacitance : 60.0 ;",
                    "      timing () { related_pin : \"core_clk\" ; timing_type : rising_edge ;"
                    " cell_rise (scalar) { values (\"%.1f\") ; } cell_fall (scalar) { values (\"%.1f\") ; }"
                    " rise_transition (scalar) { values (\"20.0\") ; } fall_transition (scalar) { values (\"20.0\") ; } }"
                    % (OUTPUT_DELAY, OUTPUT_DELAY)]
        out.append("    }")
    out += ["  }", "}", ""]
    types = sorted({msb for _, _, msb in ports if msb is not None})
    header = out[:14]
    for msb in types:
        header += ["  type (bus%d) { base_type : array ; data_type : bit ; bit_width : %d ; bit_from : %d ;"
                   " bit_to : 0 ; downto : true ; }" % (msb, msb + 1, msb)]
    open(path, "w").write("\n".join(header + out[14:]))


def main():
    parser = argparse.ArgumentParser(description="Writes stand-in LEF and Liberty of resolver_lane.")
    parser.add_argument("--rtl", default="rtl/lane/resolver_lane.sv")
    parser.add_argument("--size", nargs=2, type=float, default=(144.0, 88.0))
    parser.add_argument("--out", default="build/anycast_resolver/standin")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    ports = read_ports(args.rtl)
    write_lef(os.path.join(args.out, "resolver_lane.lef"), ports, *args.size)
    write_liberty(os.path.join(args.out, "resolver_lane.lib"), ports, *args.size)
    print("stand-in lane views of %d ports, %.1f x %.1f um, in %s" % (len(ports), args.size[0], args.size[1], args.out))


if __name__ == "__main__":
    main()
