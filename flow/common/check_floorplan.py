#!/usr/bin/env python3
"""Floorplan and scan check of a placed or routed DEF."""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = {"N": "top", "S": "bottom", "E": "right", "W": "left"}


def read_lef_sizes(paths):
    sizes, classes = {}, {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and words[:1] == ["SIZE"]:
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and words[:1] == ["CLASS"]:
                classes[name] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[:2] == ["END", name]:
                name = None
    return sizes, classes


def statements(text, section):
    """The ';'-ended statements of one DEF section."""
    match = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip()]


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(v) / self.dbu for v in die.groups())
        self.rows = []
        for line in re.findall(r"^ROW .*$", text, re.M):
            words = line.split()
            x, y = int(words[3]) / self.dbu, int(words[4]) / self.dbu
            count = int(words[7]) if "DO" in words else 1
            step = int(words[words.index("STEP") + 1]) / self.dbu if "STEP" in words else 0
            self.rows.append((x, y, count, step))
        self.components = {}
        for stmt in statements(text, "COMPONENTS"):
            words = stmt.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", stmt)
            location = None
            if place:
                location = (int(place[2]) / self.dbu, int(place[3]) / self.dbu, place[4])
            self.components[words[1]] = (words[2], location)
        self.pins = {}
        for stmt in statements(text, "PINS"):
            name = stmt.split()[1]
            layers = re.findall(r"\+\s+LAYER\s+(\w+)", stmt)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", stmt)
            special = "+ SPECIAL" in stmt or "USE POWER" in stmt or "USE GROUND" in stmt
            location = (int(place[1]) / self.dbu, int(place[2]) / self.dbu) if place else None
            self.pins[name] = (layers, location, special)
        self.nets = {}
        self.net_layers = defaultdict(set)
        for stmt in statements(text, "NETS"):
            name = stmt.split()[1]
            head = stmt.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\w+)", stmt):
                self.net_layers[name].add(layer)


def layer_index(name):
    match = re.match(r"M(\d+)$", name)
    return int(match[1]) if match else 99


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", action="append", required=True, help="technology and cell LEF files")
    parser.add_argument("--utilization", type=float, default=0.63)
    parser.add_argument("--utilization-tolerance", type=float, default=0.07)
    parser.add_argument("--halo", type=float, nargs=2, default=[6.0, 2.0], metavar=("X", "Y"))
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER:ORIENT",
                        help="macro master pattern and its orientation, such as fakeram*:N")
    parser.add_argument("--pins", action="append", default=[], metavar="PATTERN:EDGE",
                        help="port pattern and its edge (N, S, E or W)")
    parser.add_argument("--chains", type=int, default=2)
    parser.add_argument("--scan-master", default="SDFH*")
    parser.add_argument("--top-layer", default="M6")
    parser.add_argument("--supply-layer", default="M6")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    def passed(message):
        print(f"pass {message}")

    sizes, classes = read_lef_sizes(args.lef)
    layout = Layout(args.def_file)
    print(f"checking {args.def_file}: {len(layout.components)} components, {len(layout.pins)} pins, "
          f"{len(layout.nets)} nets")
    if not layout.components or not layout.rows:
        fail("the DEF has no components or no rows")

    # Check the utilization of cells, taps and macros over the rows' extent
    core_x0 = min(x for x, _, _, _ in layout.rows)
    core_y0 = min(y for _, y, _, _ in layout.rows)
    core_x1 = max(x + count * step for x, _, count, step in layout.rows)
    core_y1 = max(y for _, y, _, _ in layout.rows) + 0.27
    for name, (master, _) in layout.components.items():
        if master not in sizes:
            fail(f"no LEF size for {master} ({name})")
            break
    macros = {n: c for n, c in layout.components.items() if classes.get(c[0], "").startswith("BLOCK")}
    filler = ("FILLER", "DECAP")
    used = sum(sizes[m][0] * sizes[m][1] for m, _ in layout.components.values()
               if m in sizes and not m.startswith(filler))
    core = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = used / core
    low = args.utilization - args.utilization_tolerance
    high = args.utilization + args.utilization_tolerance
    message = f"utilization {100 * utilization:.1f}% (target {100 * args.utilization:.0f}%, {100 * low:.0f} to {100 * high:.0f}%)"
    (passed if low <= utilization <= high else fail)(message)

    # Every component placed
    unplaced = [n for n, (_, loc) in layout.components.items() if loc is None]
    (fail if unplaced else passed)(f"{len(unplaced)} unplaced components")

    # Macro orientation and halos
    boxes = []
    for name, (master, location) in macros.items():
        if location is None:
            continue
        x, y, orient = location
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((name, x, y, x + width, y + height))
        for rule in args.macro:
            pattern, wanted = rule.split(":")
            if fnmatch.fnmatch(master, pattern) and orient != wanted:
                fail(f"macro {name} is {orient}, not {wanted}")
    if not macros:
        fail("no macros found")
    else:
        passed(f"{len(macros)} macros, orientations as given")
    intruders = 0
    halo_x, halo_y = args.halo
    for name, (master, location) in layout.components.items():
        if name in macros or location is None or master.startswith(filler):
            continue
        width, height = sizes.get(master, (0, 0))
        x, y, _ = location
        for _, mx0, my0, mx1, my1 in boxes:
            if x < mx1 + halo_x and x + width > mx0 - halo_x and y < my1 + halo_y and y + height > my0 - halo_y:
                intruders += 1
                if intruders <= 5:
                    print(f"  {name} ({master}) at {x:.2f} {y:.2f} is inside a macro halo")
                break
    (fail if intruders else passed)(f"{intruders} cells inside the macro halos ({halo_x} x {halo_y} um)")

    # Pin sides and layers
    die_x0, die_y0, die_x1, die_y1 = layout.die

    def edge_of(location):
        x, y = location
        distance = {"W": x - die_x0, "E": die_x1 - x, "S": y - die_y0, "N": die_y1 - y}
        return min(distance, key=distance.get)

    for rule in args.pins:
        pattern, wanted = rule.split(":")
        names = [n for n, (_, _, special) in layout.pins.items() if not special and fnmatch.fnmatch(n, pattern)]
        if not names:
            fail(f"no pin matches {pattern}")
            continue
        wrong = [n for n in names if layout.pins[n][1] is None or edge_of(layout.pins[n][1]) != wanted]
        (fail if wrong else passed)(f"{len(names)} pins {pattern} on the {EDGES[wanted]} edge, {len(wrong)} elsewhere")
    top = layer_index(args.top_layer)
    high_pins = [n for n, (layers, _, _) in layout.pins.items() if any(layer_index(l) > top for l in layers)]
    (fail if high_pins else passed)(f"{len(high_pins)} pins above {args.top_layer}")
    supply = [n for n, (layers, _, special) in layout.pins.items() if special]
    wrong_supply = [n for n in supply if args.supply_layer not in layout.pins[n][0]]
    if not supply:
        fail("no supply pins")
    else:
        (fail if wrong_supply else passed)(f"{len(supply)} supply pins, {len(wrong_supply)} not on {args.supply_layer}")
    high_nets = [n for n, layers in layout.net_layers.items() if any(layer_index(l) > top for l in layers)]
    routed = sum(1 for layers in layout.net_layers.values() if layers)
    (fail if high_nets else passed)(f"{routed} routed nets, {len(high_nets)} with wires above {args.top_layer}")

    # Follow each chain from scan_in[k] through SI and QN to scan_out[k]
    scan_flops = {n for n, (m, _) in layout.components.items() if fnmatch.fnmatch(m, args.scan_master)}
    pin_net = {}
    for net, connections in layout.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    buffers = {n for n, (m, _) in layout.components.items() if m.startswith(("BUF", "INV", "CKINV", "HB"))}

    def reach(net, depth=64):
        """Scan inputs and ports behind a net, through buffers and inverters that repair added."""
        inputs, ports, frontier = [], [], [net]
        for _ in range(depth):
            following = []
            for current in frontier:
                for inst, pin in layout.nets.get(current, []):
                    if inst == "PIN":
                        ports.append(pin)
                    elif pin == "SI" and inst in scan_flops:
                        inputs.append(inst)
                    elif inst in buffers and pin == "A" and (inst, "Y") in pin_net:
                        following.append(pin_net[(inst, "Y")])
            frontier = following
        return inputs, ports

    chained = 0
    for chain in range(args.chains):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        length = 0
        seen = set()
        ends = False
        while net is not None and net not in seen:
            seen.add(net)
            inputs, ports = reach(net)
            if length and f"scan_out[{chain}]" in ports:
                ends = True
                break
            if len(inputs) != 1:
                break
            length += 1
            net = pin_net.get((inputs[0], "QN"))
        chained += length
        (passed if ends and length else fail)(f"chain {chain}: {length} flops, {'ends' if ends else 'does not end'} at scan_out[{chain}]")
    unclocked = [f for f in scan_flops if (f, "CLK") not in pin_net]
    (fail if unclocked else passed)(f"{len(unclocked)} scan flops without a clock net")
    (passed if chained == len(scan_flops) and scan_flops else fail)(
        f"{chained} of {len(scan_flops)} scan flops on the chains")

    print(f"{'FAILED' if failures else 'PASSED'}: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
