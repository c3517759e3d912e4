#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import glob
import math
import os
import re
import sys

LANE_MASTER = "resolver_lane"
SENSOR_MASTER = "thermal_sensor"
BANK_MASTER = "fakeram_256x64"
BANKS_PER_LANE = 4

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

# Plan orientations in DEF terms
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Linear part of each DEF orientation
ORIENT_MAP = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
              "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

# Ports of each pin group, as the footprint script assigns them
REQUEST_BUSES = ("req_valid", "req_label", "req_hash", "req_neighbor")
RESULT_BUSES = ("res_adjacency", "res_label", "res_drop", "res_valid")
CLOCK_PORTS = ("core_rst_n", "reg_clk", "core_clk", "sensor_ref_clk", "reg_rst_n")
TEST_PORTS = ("scan_in", "scan_en", "test_mode", "scan_out")

# Edges that a pin touches with its low side (the die's west and south) or its high side
LOW_EDGES = {"west": 0, "south": 1}
HIGH_EDGES = {"east": 0, "north": 1, "notch_west": 0, "notch_south": 1}

EPSILON = 0.0015


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = []

    def check(self, ok, message, details=()):
        self.checks += 1
        print("%s %s" % ("pass" if ok else "FAIL", message))
        if not ok:
            self.failures.append(message)
            for line in list(details)[:5]:
                print("    " + line)

    def cannot_run(self, what, missing):
        self.check(False, "%s cannot be checked: %s" % (what, missing))


def tcl_words(text):
    words, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                current += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                current += char
            else:
                words.append(current)
                current = ""
        elif char.isspace() and depth == 0:
            if current:
                words.append(current)
                current = ""
        else:
            current += char
    if depth:
        raise ValueError("unbalanced braces")
    if current:
        words.append(current)
    return words


def read_plan(path):
    values = {}
    statement = ""
    for line in open(path):
        if not statement and (not line.strip() or line.lstrip().startswith("#")):
            continue
        statement += line
        if statement.count("{") != statement.count("}"):
            continue
        text = statement.strip()
        statement = ""
        dict_set = re.match(r"dict\s+set\s+(\w+)\s+(\S+)\s+(.*)$", text, re.S)
        plain = re.match(r"set\s+(\w+)\s+(.*)$", text, re.S)
        if dict_set:
            values.setdefault(dict_set.group(1), {})[dict_set.group(2)] = tcl_words(dict_set.group(3))[0]
        elif plain and plain.group(2).strip() == "[dict create]":
            values[plain.group(1)] = {}
        elif plain:
            values[plain.group(1)] = tcl_words(plain.group(2))[0]
        else:
            raise ValueError("unexpected line: %s" % text.splitlines()[0])
    if statement.strip():
        raise ValueError("unbalanced braces at the end")
    return values


def plan_numbers(plan, name, count):
    if name not in plan:
        raise ValueError("the plan has no %s" % name)
    numbers = [float(word) for word in plan[name].split()[:count]]
    if len(numbers) != count:
        raise ValueError("%s has %d numbers, not %d" % (name, len(numbers), count))
    return numbers


def read_lef(paths):
    sizes, classes = {}, {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"]:
                classes[macro] = words[1]
            elif macro and words[:2] == ["END", macro]:
                macro = None
    return sizes, classes


def section(text, name):
    start = re.search(r"^%s\s+\d+\s*;" % name, text, re.M)
    if not start:
        return None
    end = text.find("\nEND %s" % name, start.end())
    if end < 0:
        raise ValueError("section %s has no end" % name)
    return text[start.end():end]


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()] if body else []


class Layout:
    def __init__(self, path, routing=True):
        text = open(path).read()
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        die = re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise ValueError("no UNITS or rectangular DIEAREA")
        self.units = float(units.group(1))
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for line in re.findall(r"^ROW\s.*$", text, re.M):
            words = line.split()
            count = int(words[7]) if len(words) > 7 and words[6] == "DO" else 1
            step = int(words[words.index("STEP") + 1]) / self.units if "STEP" in words else 0.0
            self.rows.append((int(words[3]) / self.units, int(words[4]) / self.units, count, step))

        # Components
        body = section(text, "COMPONENTS")
        if body is None:
            raise ValueError("no COMPONENTS section")
        self.components = {}
        for statement in statements(body):
            words = statement.split()
            place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
            if place:
                self.components[words[1]] = (words[2], place.group(1), int(place.group(2)) / self.units,
                                             int(place.group(3)) / self.units, place.group(4))
            else:
                self.components[words[1]] = (words[2], "UNPLACED", None, None, None)

        # Ports and their shapes
        self.pins = {}
        for statement in statements(section(text, "PINS")):
            name = statement.split()[1]
            special = bool(re.search(r"\+\s+SPECIAL\b|USE\s+(POWER|GROUND)", statement))
            shapes = []
            parts = re.split(r"\+\s+PORT\b", statement)
            for part in parts[1:] if len(parts) > 1 else parts:
                place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", part)
                if not place:
                    continue
                x, y = int(place.group(1)), int(place.group(2))
                for layer, x1, y1, x2, y2 in re.findall(
                        r"\+\s+LAYER\s+(\w+)(?:\s+\+\s+\w+\s+\S+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                        part):
                    box = orient_box((int(x1), int(y1), int(x2), int(y2)), place.group(3))
                    shapes.append((layer, tuple(value / self.units for value in
                                                (x + box[0], y + box[1], x + box[2], y + box[3]))))
            self.pins[name] = (special, shapes)

        # Supply layers
        self.supply_layers = {}
        for statement in statements(section(text, "SPECIALNETS")):
            name = statement.split()[1]
            layers = {}
            for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(\w+)\s+\d+", statement):
                layers[layer] = layers.get(layer, 0) + 1
            self.supply_layers[name] = layers

        # Layers of signal wires and vias
        self.via_layers = {}
        for statement in statements(section(text, "VIAS")):
            layers = re.findall(r"\+\s+(?:RECT|POLYGON)\s+(\w+)", statement)
            layer_list = re.search(r"\+\s+LAYERS\s+(\w+)\s+\w+\s+(\w+)", statement)
            if layer_list:
                layers += [layer_list.group(1), layer_list.group(2)]
            self.via_layers[statement.split()[1]] = set(layers)
        self.net_layers = {}
        self.net_vias = {}
        if routing:
            for statement in statements(section(text, "NETS")):
                route = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\b", statement)
                if not route:
                    continue
                wiring = statement[route.start():]
                name = statement.split()[1]
                self.net_layers[name] = set(re.findall(r"(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\s+(\w+)", wiring))
                self.net_vias[name] = {via for via in re.findall(r"\)\s+([A-Za-z_][\w\[\]]*)", wiring)
                                       if via not in ("NEW", "RECT", "VIRTUAL", "MASK")}


def orient_point(x, y, orient):
    a, b, c, d = ORIENT_MAP[orient]
    return a * x + b * y, c * x + d * y


def orient_box(box, orient):
    corners = [orient_point(x, y, orient) for x in (box[0], box[2]) for y in (box[1], box[3])]
    xs = [p[0] for p in corners]
    ys = [p[1] for p in corners]
    return min(xs), min(ys), max(xs), max(ys)


def placed_box(location, size, orient):
    shape = orient_box((0, 0, size[0], size[1]), orient)
    return (location[0], location[1], location[0] + shape[2] - shape[0], location[1] + shape[3] - shape[1])


def placed_point(point, location, size, orient):
    shape = orient_box((0, 0, size[0], size[1]), orient)
    x, y = orient_point(point[0], point[1], orient)
    return location[0] + x - shape[0], location[1] + y - shape[1]


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin - EPSILON and b[0] - margin + EPSILON < a[2]
            and a[1] < b[3] + margin - EPSILON and b[1] - margin + EPSILON < a[3])


def inside(box, outer):
    return (box[0] >= outer[0] - EPSILON and box[1] >= outer[1] - EPSILON
            and box[2] <= outer[2] + EPSILON and box[3] <= outer[3] + EPSILON)


def box_text(box):
    return "x %.3f..%.3f, y %.3f..%.3f" % (box[0], box[2], box[1], box[3])


def layer_index(name):
    match = re.match(r"M(\d+)$", name)
    return int(match.group(1)) if match else None


def via_index(name, known):
    if name in known:
        indices = [layer_index(layer) for layer in known[name]]
        indices = [index for index in indices if index is not None]
        return max(indices) if indices else None
    match = re.match(r"VIA(\d)(\d)", name)
    return max(int(match.group(1)), int(match.group(2))) if match else None


def pin_group(name, request_widths, lanes):
    match = re.match(r"(\w+)(?:\[(\d+)\])?$", name)
    if not match:
        return None
    base, index = match.group(1), match.group(2)
    if base in REQUEST_BUSES:
        width = request_widths[base] // lanes
        return "request%d" % (int(index or 0) // width) if width else None
    if base in RESULT_BUSES:
        return "result"
    if base in CLOCK_PORTS:
        return "clock"
    if base.startswith("reg_") or base == "overtemp_alarm":
        return "register"
    if base in TEST_PORTS:
        return "test"
    return None


def load(report, what, reader, path):
    print("reading %s %s" % (what, path))
    if not path or not os.path.isfile(path):
        report.check(False, "%s %s is missing" % (what, path))
        return None
    try:
        return reader(path)
    except (OSError, ValueError, IndexError, KeyError) as error:
        report.check(False, "%s %s cannot be read: %s" % (what, path, error))
        return None


def main():
    parser = argparse.ArgumentParser(description="Checks the placed or routed top against its floorplan.")
    parser.add_argument("def_file", help="placed or routed top DEF")
    parser.add_argument("--plan", default="build/anycast_resolver/floorplan/top_floorplan.tcl")
    parser.add_argument("--lane-lef", default="build/resolver_lane/views/resolver_lane.lef")
    parser.add_argument("--lane-def", default="build/resolver_lane/final/resolver_lane.def",
                        help="lane DEF for the member bank positions")
    parser.add_argument("--sensor-lef", default="views/thermal_sensor/thermal_sensor.lef")
    parser.add_argument("--bank-lef", default=os.path.join(PLATFORM_LEF, BANK_MASTER + ".lef"))
    parser.add_argument("--cell-lef", action="append",
                        help="standard cell LEF (default the kit's asap7sc7p5t LEFs)")
    parser.add_argument("--config", help="flow settings whose MAX_ROUTING_LAYER is checked too")
    parser.add_argument("--centroid-limit", type=float, default=60.0, help="sensor to bank centroid (um)")
    parser.add_argument("--keep-out", type=float, default=5.0, help="sensor keep-out (um)")
    parser.add_argument("--shift", type=float, default=1.0, help="largest move of a lane from its slot (um)")
    parser.add_argument("--edge-depth", type=float, default=0.08,
                        help="depth into the notch up to which a port shape is on its edge (um)")
    parser.add_argument("--signal-layer", default="M7", help="highest signal layer")
    parser.add_argument("--supply-layer", default="M9", help="layer the supply straps must reach")
    args = parser.parse_args()

    report = Report()

    # Read the inputs
    plan = load(report, "plan", read_plan, args.plan)
    layout = load(report, "top DEF", Layout, args.def_file)
    lane_views = load(report, "lane LEF", lambda path: read_lef([path]), args.lane_lef)
    lane_layout = load(report, "lane DEF", lambda path: Layout(path, routing=False), args.lane_def)
    sensor_views = load(report, "sensor LEF", lambda path: read_lef([path]), args.sensor_lef)
    bank_views = load(report, "bank LEF", lambda path: read_lef([path]), args.bank_lef)
    cell_paths = args.cell_lef or sorted(glob.glob(os.path.join(PLATFORM_LEF, "asap7sc7p5t_*.lef")))
    if not cell_paths:
        report.check(False, "no standard cell LEF in %s" % PLATFORM_LEF)
    cell_views = ({}, {})
    for path in cell_paths:
        views = load(report, "cell LEF", lambda path: read_lef([path]), path)
        if views:
            cell_views[0].update(views[0])
            cell_views[1].update(views[1])

    sizes, classes = {}, {}
    for views in (cell_views, lane_views, sensor_views, bank_views):
        if views:
            sizes.update(views[0])
            classes.update(views[1])
    lane_size = sizes.get(LANE_MASTER) if lane_views else None
    sensor_size = sizes.get(SENSOR_MASTER) if sensor_views else None
    bank_size = sizes.get(BANK_MASTER) if bank_views else None
    if lane_views and not lane_size:
        report.check(False, "no SIZE of %s in %s" % (LANE_MASTER, args.lane_lef))
    if sensor_views and not sensor_size:
        report.check(False, "no SIZE of %s in %s" % (SENSOR_MASTER, args.sensor_lef))
    if bank_views and not bank_size:
        report.check(False, "no SIZE of %s in %s" % (BANK_MASTER, args.bank_lef))

    die = notch = planned_lanes = planned_sensor = groups = None
    if plan:
        try:
            die = tuple(plan_numbers(plan, "fp_die", 4))
            notch = tuple(plan_numbers(plan, "fp_notch", 4))
            planned_lanes = {name: value.split() for name, value in plan["fp_lanes"].items()}
            planned_sensor = plan["fp_sensor"].split()
            groups = {name: tcl_words(value) for name, value in plan["fp_pin_groups"].items()}
        except (KeyError, ValueError, AttributeError) as error:
            report.check(False, "plan %s is incomplete: %s" % (args.plan, error))
            die = notch = planned_lanes = planned_sensor = groups = None
    if layout:
        print("top DEF: %d components, %d pins, %d routed nets, die %s"
              % (len(layout.components), len(layout.pins), len(layout.net_layers), box_text(layout.die)))

    # Die against the plan
    if layout and die:
        report.check(all(abs(a - b) < EPSILON for a, b in zip(layout.die, die)),
                     "die %s, plan %s" % (box_text(layout.die), box_text(die)))

    # Lanes: placed, fixed, in the die, out of the notch, apart and oriented as planned
    boxes = {}
    if layout and planned_lanes and lane_size and notch:
        found = {name: c for name, c in layout.components.items() if c[0] == LANE_MASTER}
        report.check(set(found) == set(planned_lanes),
                     "%d %s instances, %d planned" % (len(found), LANE_MASTER, len(planned_lanes)),
                     ["unplanned %s" % name for name in sorted(set(found) - set(planned_lanes))]
                     + ["missing %s" % name for name in sorted(set(planned_lanes) - set(found))])
        for name in sorted(found):
            _, status, x, y, orient = found[name]
            if x is None:
                report.check(False, "%s is not placed" % name)
                continue
            box = placed_box((x, y), lane_size, orient)
            boxes[name] = box
            faults = []
            if status != "FIXED":
                faults.append("not FIXED")
            if not inside(box, layout.die):
                faults.append("outside the die")
            if overlaps(box, notch):
                faults.append("in the notch")
            wanted = planned_lanes.get(name)
            shift = 0.0
            if wanted:
                if DEF_ORIENT.get(wanted[2], wanted[2]) != orient:
                    faults.append("plan orientation %s (%s)" % (wanted[2], DEF_ORIENT.get(wanted[2], "?")))
                shift = math.hypot(x - float(wanted[0]), y - float(wanted[1]))
                if shift > args.shift:
                    faults.append("moved more than %.1f um from its slot" % args.shift)
            report.check(not faults, "%s %s at (%.3f, %.3f) %s, %.3f um from its slot%s"
                         % (name, status, x, y, orient, shift, ", " + ", ".join(faults) if faults else ""))
    else:
        report.cannot_run("lane placement", "no top DEF, plan or lane size")

    # Sensor placement
    sensor = None
    if layout and sensor_size and notch:
        found = [(name, c) for name, c in layout.components.items() if c[0] == SENSOR_MASTER]
        if len(found) != 1 or found[0][1][2] is None:
            report.check(False, "%d placed %s instances, not 1" % (len(found), SENSOR_MASTER))
        else:
            name, (_, status, x, y, orient) = found[0]
            sensor = placed_box((x, y), sensor_size, orient)
            faults = []
            if status != "FIXED":
                faults.append("not FIXED")
            if not inside(sensor, layout.die):
                faults.append("outside the die")
            if overlaps(sensor, notch):
                faults.append("in the notch")
            if planned_sensor and DEF_ORIENT.get(planned_sensor[2], planned_sensor[2]) != orient:
                faults.append("plan orientation %s" % planned_sensor[2])
            report.check(not faults, "%s %s at (%.3f, %.3f) %s%s"
                         % (name, status, x, y, orient, ", " + ", ".join(faults) if faults else ""))
            boxes[name] = sensor
    else:
        report.cannot_run("sensor placement", "no top DEF, plan or sensor size")

    # Lanes and sensor apart
    if boxes:
        names = sorted(boxes)
        clashes = ["%s and %s" % (a, b) for i, a in enumerate(names) for b in names[i + 1:]
                   if overlaps(boxes[a], boxes[b])]
        report.check(not clashes, "%d overlaps among the lanes and the sensor" % len(clashes), clashes)

    # Sensor against the centroid of the member banks
    if layout and lane_layout and lane_size and bank_size and sensor and len(boxes) > 1:
        banks = [c for c in lane_layout.components.values() if c[0] == BANK_MASTER and c[2] is not None]
        lane_origin = lane_layout.die[:2]
        centres = []
        for bank in banks:
            box = placed_box((bank[2] - lane_origin[0], bank[3] - lane_origin[1]), bank_size, bank[4])
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        points = []
        for name, component in sorted(layout.components.items()):
            if component[0] == LANE_MASTER and component[2] is not None:
                for point in centres:
                    points.append(placed_point(point, component[2:4], lane_size, component[4]))
        expected = BANKS_PER_LANE * len(planned_lanes or {})
        report.check(len(centres) == BANKS_PER_LANE and len(points) == expected,
                     "%d member banks (%d in the lane DEF, %d lanes placed)"
                     % (len(points), len(centres), len(points) // max(len(centres), 1)))
        if points:
            centroid = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            centre = ((sensor[0] + sensor[2]) / 2, (sensor[1] + sensor[3]) / 2)
            distance = math.hypot(centre[0] - centroid[0], centre[1] - centroid[1])
            planned = plan.get("fp_bank_centroid", "") if plan else ""
            report.check(distance <= args.centroid_limit,
                         "sensor centre (%.3f, %.3f) %.1f um from the bank centroid (%.3f, %.3f), limit %.0f um"
                         " (plan centroid %s)" % (centre[0], centre[1], distance, centroid[0], centroid[1],
                                                  args.centroid_limit, planned or "not given"))
    else:
        report.cannot_run("sensor to bank centroid", "no lane DEF, lane or bank size, or placed sensor")

    # Standard cells against the sensor keep-out, the macros and the notch
    if layout and notch and sensor and boxes:
        unknown = sorted({c[0] for c in layout.components.values() if c[0] not in sizes})
        report.check(not unknown, "%d masters without a LEF size" % len(unknown), unknown)
        near, covered, in_notch, unplaced = [], [], [], []
        cells = 0
        for name, (master, status, x, y, orient) in layout.components.items():
            if name in boxes or master not in sizes:
                continue
            if x is None:
                unplaced.append(name)
                continue
            box = placed_box((x, y), sizes[master], orient)
            if overlaps(box, notch):
                in_notch.append("%s (%s) at %s" % (name, master, box_text(box)))
            if classes.get(master) == "BLOCK":
                continue
            cells += 1
            if overlaps(box, sensor, args.keep_out):
                near.append("%s (%s) at %s" % (name, master, box_text(box)))
            if any(overlaps(box, other) for other in boxes.values()):
                covered.append("%s (%s) at %s" % (name, master, box_text(box)))
        report.check(not unplaced, "%d unplaced components" % len(unplaced), unplaced)
        report.check(not near, "%d of %d standard cells within %.1f um of the sensor outline %s"
                     % (len(near), cells, args.keep_out, box_text(sensor)), near)
        report.check(not covered, "%d standard cells overlap a lane or the sensor" % len(covered), covered)
        report.check(not in_notch, "%d components in the notch %s" % (len(in_notch), box_text(notch)), in_notch)
        rows = []
        for x, y, count, step in layout.rows:
            row = (x, y, x + max(count * step, step), y + 0.27)
            if overlaps(row, notch):
                rows.append("row at (%.3f, %.3f)" % (x, y))
        report.check(not rows, "%d rows reach into the notch" % len(rows), rows)
    else:
        report.cannot_run("cells against the keep-out and the notch", "no top DEF, plan or placed sensor")

    # Ports on the edges of their groups
    if layout and groups and notch:
        lanes = len([name for name in groups if name.startswith("request")])
        request_widths = {}
        for name in layout.pins:
            base = re.sub(r"\[\d+\]$", "", name)
            if base in REQUEST_BUSES:
                request_widths[base] = request_widths.get(base, 0) + 1
        members = {name: [] for name in groups}
        stray = []
        for name, (special, shapes) in sorted(layout.pins.items()):
            if special:
                continue
            group = pin_group(name, request_widths, lanes) if lanes else None
            if group in members:
                members[group].append(name)
            else:
                stray.append("%s (group %s)" % (name, group))
        report.check(not stray, "%d signal ports in no planned group" % len(stray), stray)
        for group in sorted(groups, key=lambda g: (re.sub(r"\d+$", "", g), int(re.sub(r"^\D+", "", g) or 0))):
            edge, fixed, start, end, layers = groups[group]
            fixed, start, end = float(fixed), float(start), float(end)
            layers = layers.split()
            if edge not in LOW_EDGES and edge not in HIGH_EDGES:
                report.check(False, "group %s names an unknown edge %s" % (group, edge))
                continue
            axis = LOW_EDGES.get(edge, HIGH_EDGES.get(edge))
            wrong = []
            for name in members[group]:
                shapes = layout.pins[name][1]
                if not shapes:
                    wrong.append("%s is not placed" % name)
                    continue
                for layer, box in shapes:
                    side = box[axis] if edge in LOW_EDGES else box[axis + 2]
                    along = (box[1 - axis] + box[3 - axis]) / 2
                    if abs(side - fixed) > EPSILON or not start - EPSILON <= along <= end + EPSILON:
                        wrong.append("%s at %s, off the %s edge" % (name, box_text(box), edge))
                    elif layer not in layers:
                        wrong.append("%s on %s" % (name, layer))
            span = "y" if axis == 0 else "x"
            report.check(members[group] and not wrong,
                         "%s: %d ports on the %s edge at %s %.3f, %s %.3f..%.3f, on %s, %d elsewhere"
                         % (group, len(members[group]), edge, "x" if axis == 0 else "y", fixed, span,
                            start, end, " ".join(layers), len(wrong)), wrong)

        # Ports in the notch, which they may touch only at its edges
        # A shape counts as on an edge while it reaches no further into the notch than the
        # routing blockage's gap, so that the rail centred on the notch's south edge passes.
        touching, entering, deepest = 0, [], 0.0
        for name, (special, shapes) in layout.pins.items():
            for layer, box in shapes:
                if not overlaps(box, notch, EPSILON * 2):
                    continue
                depth = min(box[2] - notch[0], box[3] - notch[1], notch[2] - box[0], notch[3] - box[1])
                if depth > args.edge_depth + EPSILON:
                    entering.append("%s %s at %s, %.3f um in" % (name, layer, box_text(box), depth))
                else:
                    touching += 1
                    deepest = max(deepest, depth)
        report.check(not entering, "%d port shapes in the notch, %d on its edges (up to %.3f um in, limit %.3f um)"
                     % (len(entering), touching, deepest, args.edge_depth), entering)
    else:
        report.cannot_run("port edges", "no top DEF or plan")

    # Signal layers
    if layout:
        highest = layer_index(args.signal_layer)
        high_pins = ["%s on %s" % (name, layer) for name, (special, shapes) in sorted(layout.pins.items())
                     if not special for layer, _ in shapes if (layer_index(layer) or 99) > highest]
        report.check(not high_pins, "%d signal ports above %s" % (len(high_pins), args.signal_layer), high_pins)
        if layout.net_layers:
            high_nets, unknown_vias, used = [], set(), set()
            for name in sorted(layout.net_layers):
                levels = [layer_index(layer) for layer in layout.net_layers[name]]
                for via in layout.net_vias[name]:
                    level = via_index(via, layout.via_layers)
                    if level is None:
                        unknown_vias.add(via)
                    levels.append(level)
                levels = [level for level in levels if level is not None]
                used.update(levels)
                if levels and max(levels) > highest:
                    high_nets.append("%s reaches M%d" % (name, max(levels)))
            report.check(not unknown_vias, "%d via names of unknown layers" % len(unknown_vias),
                         sorted(unknown_vias))
            report.check(not high_nets, "%d routed signal nets on M%d to M%d, %d above %s"
                         % (len(layout.net_layers), min(used or {0}), max(used or {0}), len(high_nets),
                            args.signal_layer), high_nets)
        else:
            print("note: the DEF holds no signal wiring, so only the ports' layers are checked")
    else:
        report.cannot_run("signal layers", "no top DEF")

    # Routing layer of the flow
    if args.config:
        print("reading flow settings %s" % args.config)
        try:
            match = re.search(r"^\s*(?:export\s+)?MAX_ROUTING_LAYER\s*\??=\s*(\S+)", open(args.config).read(), re.M)
        except OSError as error:
            match = None
            report.check(False, "flow settings %s cannot be read: %s" % (args.config, error))
        if match:
            report.check((layer_index(match.group(1)) or 99) <= layer_index(args.signal_layer),
                         "flow's MAX_ROUTING_LAYER %s, highest allowed %s" % (match.group(1), args.signal_layer))
        else:
            report.check(False, "no MAX_ROUTING_LAYER in %s" % args.config)

    # Supply straps up to the top layer
    if layout:
        for net in ("VDD", "VSS"):
            layers = layout.supply_layers.get(net, {})
            report.check(layers.get(args.supply_layer, 0) > 0,
                         "%s has %d %s shapes (layers %s)" % (net, layers.get(args.supply_layer, 0),
                                                             args.supply_layer, " ".join(sorted(layers)) or "none"))
    else:
        report.cannot_run("supply straps", "no top DEF")

    if report.failures:
        print("FAILED: %d of %d checks of %s" % (len(report.failures), report.checks, args.def_file))
        return 1
    print("PASSED: %d checks of %s" % (report.checks, args.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
