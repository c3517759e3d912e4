#!/usr/bin/env python3
"""Coupling share of the top's nets"""

import argparse
import json
import math
import re
import statistics
import sys

LANE_PIN_GROUPS = [
    ("requests", re.compile(r"req_")),
    ("winners", re.compile(r"winner_")),
    ("broadcast", re.compile(r"(update_|slot_window|forced_slot)")),
    ("read-back", re.compile(r"readback_")),
    ("scan", re.compile(r"(scan_|test_mode)")),
    ("clocks", re.compile(r"core_clk$")),
    ("resets", re.compile(r"core_rst_n$")),
]
PORT_GROUPS = [
    ("results", re.compile(r"res_")),
    ("register port", re.compile(r"(reg_(?!clk|rst_n)|overtemp_alarm)")),
    ("scan", re.compile(r"(scan_|test_mode)")),
    ("request ports", re.compile(r"req_")),
    ("clocks", re.compile(r"(core_clk|reg_clk|sensor_ref_clk)$")),
    ("resets", re.compile(r".*_rst_n$")),
]
GROUP_ORDER = ["requests", "request ports", "winners", "broadcast", "read-back", "results",
               "register port", "sensor", "scan", "clocks", "resets", "top logic"]
REPEATER = re.compile(r"^(BUF|INV|HB)")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    print("reading %s" % path)
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot open SPEF: %s" % error)
    names = {}
    nets = {}
    c_scale = None
    section = None
    net = None
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                if unit.upper() not in ("PF", "FF"):
                    raise InputError("unknown capacitance unit %s" % unit)
                c_scale = float(value) * (1000.0 if unit.upper() == "PF" else 1.0)
                continue
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = plain(fields[1])
                    continue
                if not fields:
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                if c_scale is None:
                    raise InputError("no *C_UNIT before the first net")
                net = {"name": plain(names.get(fields[1], fields[1])), "total": float(fields[2]) * c_scale,
                       "coupling": 0.0, "ground": 0.0, "pins": [], "ports": []}
                section = "conn"
                continue
            if net is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                nets[net["name"]] = net
                net = None
                section = None
                continue
            fields = line.split()
            if section == "conn" and fields:
                if fields[0] == "*P":
                    net["ports"].append((plain(names.get(fields[1], fields[1])), fields[2]))
                elif fields[0] == "*I":
                    instance, _, pin = fields[1].rpartition(":")
                    master = fields[fields.index("*D") + 1] if "*D" in fields else ""
                    net["pins"].append((plain(names.get(instance, instance)), plain(pin), fields[2], master))
            elif section == "cap" and fields:
                if len(fields) == 4:
                    net["coupling"] += float(fields[3]) * c_scale
                elif len(fields) == 3:
                    net["ground"] += float(fields[2]) * c_scale
                else:
                    raise InputError("unparsed capacitance in %s: %s" % (net["name"], line.strip()))
    if net is not None:
        raise InputError("SPEF ends inside net %s" % net["name"])
    if not nets:
        raise InputError("no *D_NET in %s" % path)
    print("  %d nets, %.1f pF coupling of %.1f pF total" % (
        len(nets), sum(n["coupling"] for n in nets.values()) / 1000, sum(n["total"] for n in nets.values()) / 1000))
    return nets


def route_length(text, dbu):
    layers = {}
    for statement in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b|\+ NOSHIELD\b", text)[1:]:
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        points = []
        k = 1
        while k < len(tokens):
            if tokens[k] == "RECT" or tokens[k] == "VIRTUAL":
                break
            if tokens[k] == "(":
                end = tokens.index(")", k)
                coords = tokens[k + 1:end]
                x = coords[0]
                y = coords[1]
                last = points[-1] if points else (None, None)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                k = end + 1
                continue
            k += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            layers[layer] = layers.get(layer, 0.0) + (abs(x2 - x1) + abs(y2 - y1)) / dbu
    return layers


def read_def(path):
    print("reading %s" % path)
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot open DEF: %s" % error)
    dbu = None
    routes = {}
    clocks = set()
    ndr = {}
    in_nets = False
    statement = []
    with handle:
        for line in handle:
            if dbu is None and line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                in_nets = False
                continue
            statement.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"\s*-\s+(\S+)", text)
                if not match:
                    raise InputError("unparsed net in DEF: %s" % text[:80])
                name = plain(match.group(1))
                if dbu is None:
                    raise InputError("no UNITS DISTANCE MICRONS before NETS")
                routes[name] = route_length(text, dbu)
                if "+ USE CLOCK" in text:
                    clocks.add(name)
                rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
                if rule:
                    ndr[name] = rule.group(1)
    if not routes:
        raise InputError("no NETS section in %s" % path)
    print("  %d nets, %d clock nets, %d with a non-default rule" % (len(routes), len(clocks), len(ndr)))
    return routes, clocks, ndr


def read_slack(label, path):
    print("reading %s slack from %s" % (label, path))
    slacks = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError("cannot open slack file: %s" % error)
    with handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["net", "driver", "slack_max", "slack_min"]:
            raise InputError("%s: header is not net, driver, slack_max, slack_min" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise InputError("%s: unparsed line %s" % (path, line.strip()))
            slacks[plain(fields[0])] = (as_slack(fields[2]), as_slack(fields[3]))
    if not slacks:
        raise InputError("%s holds no net" % path)
    print("  %d nets" % len(slacks))
    return slacks


def as_slack(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return None if abs(value) > 1e9 or math.isinf(value) else value


def classify(nets, clocks):
    groups = {}
    for name, net in nets.items():
        group = None
        if name in clocks:
            group = "clocks"
        for instance, pin, _, master in net["pins"]:
            if group:
                break
            if master == "resolver_lane":
                for label, pattern in LANE_PIN_GROUPS:
                    if pattern.match(pin):
                        group = label
                        break
            elif master == "thermal_sensor":
                group = "sensor"
        for port, _ in net["ports"]:
            if group:
                break
            for label, pattern in PORT_GROUPS:
                if pattern.match(port):
                    group = label
                    break
        if not group and net["pins"]:
            loads = [pin for _, pin, direction, _ in net["pins"] if direction == "I"]
            if loads and all(pin in ("SI", "SE") for pin in loads):
                group = "scan"
        if group:
            groups[name] = group

    # Follow repeaters both ways, so that each buffered piece of a bus keeps its group
    driver_of = {}
    loads_of = {}
    for name, net in nets.items():
        for instance, pin, direction, master in net["pins"]:
            if not REPEATER.match(master):
                continue
            if direction == "O":
                driver_of[name] = instance
            else:
                loads_of.setdefault(name, []).append(instance)
    output_net = {instance: name for name, instance in driver_of.items()}
    input_net = {}
    for name, instances in loads_of.items():
        for instance in instances:
            input_net[instance] = name
    changed = True
    while changed:
        changed = False
        for name in nets:
            if name in groups:
                continue
            instance = driver_of.get(name)
            if instance and input_net.get(instance) in groups:
                groups[name] = groups[input_net[instance]]
                changed = True
                continue
            following = [groups.get(output_net.get(instance)) for instance in loads_of.get(name, [])]
            loads = [pin for _, pin, direction, _ in nets[name]["pins"] if direction == "I"] + \
                [port for port, direction in nets[name]["ports"] if direction == "O"]
            if following and len(following) == len(loads) and following[0] and len(set(following)) == 1:
                groups[name] = following[0]
                changed = True
    return {name: groups.get(name, "top logic") for name in nets}


def describe_layers(layers):
    total = sum(layers.values())
    if total <= 0:
        return "-"
    parts = sorted(layers.items(), key=lambda item: -item[1])
    return " ".join("%s %d%%" % (layer, round(100 * length / total)) for layer, length in parts if length / total >= 0.05)


def endpoint(pin):
    instance, name, direction, master = pin
    return "%s/%s (%s)" % (instance, name, master) if master else "%s/%s" % (instance, name)


def worst(values):
    values = [v for v in values if v is not None]
    return min(values) if values else None


def text_slack(value):
    return "-" if value is None else "%.1f" % value


def main():
    parser = argparse.ArgumentParser(description="Lists the nets with the largest share of coupling to other "
                                                 "signal nets in their capacitance, and sums them by bus.")
    parser.add_argument("--spef", required=True, help="SPEF of the routed top with couplings kept")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same database, for lengths and layers")
    parser.add_argument("--setup", action="append", default=[], metavar="LABEL=TSV",
                        help="worst slack per net from a timing run (net, driver, slack_max, slack_min), "
                             "of which setup is taken; the first gives the listing's setup column")
    parser.add_argument("--hold", action="append", default=[], metavar="LABEL=TSV",
                        help="as --setup, of which hold is taken")
    parser.add_argument("--top", type=int, default=30, help="nets to list")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net to list, in um")
    parser.add_argument("--json", help="file for the per-net and per-group figures")
    args = parser.parse_args()

    # Read the extraction, the layout and the timing runs
    try:
        nets = read_spef(args.spef)
        routes, clocks, ndr = read_def(args.def_file)
        slack_runs = []
        for check, items in ((0, args.setup), (1, args.hold)):
            for item in items:
                label, _, path = item.partition("=")
                if not path:
                    raise InputError("--setup and --hold want LABEL=FILE, not %s" % item)
                slack_runs.append((label, check, read_slack(label, path)))
    except InputError as error:
        print("error: %s" % error)
        sys.exit(1)

    # Check that the inputs describe the same database
    missing = [name for name in nets if name not in routes]
    if len(missing) > 0.01 * len(nets):
        print("error: %d of %d SPEF nets are not in the DEF (first %s)" % (len(missing), len(nets), missing[0]))
        sys.exit(1)
    for label, _, slacks in slack_runs:
        unknown = [name for name in nets if name not in slacks]
        if len(unknown) > 0.05 * len(nets):
            print("error: %d of %d SPEF nets have no %s slack (first %s)" % (len(unknown), len(nets), label, unknown[0]))
            sys.exit(1)

    print("classifying nets by the pins they reach")
    groups = classify(nets, clocks)

    # Build a row per net
    rows = []
    for name, net in nets.items():
        layers = routes.get(name, {})
        drivers = [endpoint(p) for p in net["pins"] if p[2] == "O"] + [p[0] for p in net["ports"] if p[1] == "I"]
        receivers = [endpoint(p) for p in net["pins"] if p[2] == "I"] + [p[0] for p in net["ports"] if p[1] == "O"]
        row = {
            "net": name, "group": groups[name], "total_ff": net["total"], "coupling_ff": net["coupling"],
            "share": net["coupling"] / net["total"] if net["total"] > 0 else 0.0,
            "length_um": sum(layers.values()), "layers": describe_layers(layers), "ndr": ndr.get(name, ""),
            "driver": drivers[0] if drivers else "-", "receivers": receivers, "slack": {},
        }
        # The slack at a clock driver is that of the paths that its registers launch, so
        # clock nets show none
        for label, check, slacks in slack_runs:
            row["slack"][label] = None if groups[name] == "clocks" else slacks.get(name, (None, None))[check]
        rows.append(row)

    # List the nets with the largest share
    first_setup = next((label for label, check, _ in slack_runs if check == 0), None)
    first_hold = next((label for label, check, _ in slack_runs if check == 1), None)
    listed = sorted((r for r in rows if r["length_um"] >= args.min_length), key=lambda r: -r["share"])[:args.top]
    print("\nnets of %.0f um or more with the largest coupling share" % args.min_length)
    print("%-44s %-13s %6s %7s %7s %7s  %-22s %8s %8s  %s -> %s" % (
        "net", "group", "share", "cc fF", "tot fF", "um", "layers", "setup", "hold", "driver", "receivers"))
    for r in listed:
        setup = r["slack"].get(first_setup)
        hold = r["slack"].get(first_hold)
        more = "" if len(r["receivers"]) <= 1 else " +%d" % (len(r["receivers"]) - 1)
        print("%-44s %-13s %5.1f%% %7.2f %7.2f %7.1f  %-22s %8s %8s  %s -> %s%s" % (
            r["net"][:44], r["group"], 100 * r["share"], r["coupling_ff"], r["total_ff"], r["length_um"],
            r["layers"][:22], text_slack(setup), text_slack(hold), r["driver"],
            r["receivers"][0] if r["receivers"] else "-", more))

    # Sum the nets by group
    summary = []
    print("\nper group (slack in ps, worst over the group's drivers, S setup, H hold)")
    header = "%-13s %6s %8s %8s %9s  %-40s" % ("group", "nets", "median", "worst", "longest", "longest net")
    for label, check, _ in slack_runs:
        header += " %10s" % (label[:8] + (" S" if check == 0 else " H"))
    print(header)
    for group in GROUP_ORDER:
        members = [r for r in rows if r["group"] == group]
        if not members:
            continue
        longest = max(members, key=lambda r: r["length_um"])
        item = {
            "group": group, "nets": len(members),
            "median_share": statistics.median(r["share"] for r in members),
            "worst_share": max(r["share"] for r in members),
            "longest_um": longest["length_um"], "longest_net": longest["net"],
            "coupling_ff": sum(r["coupling_ff"] for r in members), "slack": {},
        }
        line = "%-13s %6d %7.1f%% %7.1f%% %9.1f  %-40s" % (
            group, item["nets"], 100 * item["median_share"], 100 * item["worst_share"], item["longest_um"],
            longest["net"][:40])
        for label, _, _ in slack_runs:
            value = worst(r["slack"][label] for r in members)
            item["slack"][label] = value
            line += " %10s" % text_slack(value)
        summary.append(item)
        print(line)

    # Write the figures for comparisons between runs
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"groups": summary, "nets": rows}, handle)
        print("\nwrote %s" % args.json)
    print("coupling share: %d nets, %d groups" % (len(rows), len(summary)))


if __name__ == "__main__":
    main()
