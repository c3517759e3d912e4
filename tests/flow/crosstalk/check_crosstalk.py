#!/usr/bin/env python3
"""Crosstalk bound: judges the timing runs of make crosstalk

Reads each run's report (timing.tcl) and exit code, the coupled SPEF and clock nets of the
lane and the top, and the pending list. The bound is met where every run of it has no
negative slack: setup at SS with every data net's coupling doubled (func and shift), hold at
FF with it removed (func and shift). In func, scan endpoints (a flop's scan input, a lockup
latch, a lane's scan input, a scan output) are reported apart, since scan_en holds them
unused there; shift judges them. A negative figure fails unless the pending list carries its
key (crosstalk_LEVEL_MODE_CHECK). A report that is missing, cut short, unparsed or from a
session that failed fails the check.
"""

import argparse
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import coupling_share  # noqa: E402

LEVEL_NAMES = {"lane": "resolver_lane", "top": "anycast_resolver", "flat": "both levels flat"}
TOP_BUSES = ["requests", "request ports", "winners", "broadcast", "read-back", "results", "register port",
             "sensor", "scan", "resets", "clocks", "top logic"]
LANE_BUSES = ["member row", "index fan-out", "range table", "scan", "clocks", "rest"]
# Columns of the table per bus: run and which net figure (func leaves scan endpoints out)
BUS_COLUMNS = [
    ("setup x1", "func_SS_setup_d1c1", "data"),
    ("setup x2", "func_SS_setup_d2c1", "data"),
    ("hold x1", "func_FF_hold_d1c1", "data"),
    ("hold x0", "func_FF_hold_d0c1", "data"),
    ("shift S x2", "shift_SS_setup_d2c1", "all"),
    ("shift H x0", "shift_FF_hold_d0c1", "all"),
]
BOUND = {"func_SS_setup_d2c1": ("func", "setup"), "func_FF_hold_d0c1": ("func", "hold"),
         "shift_SS_setup_d2c1": ("shift", "setup"), "shift_FF_hold_d0c1": ("shift", "hold")}

LINES = {
    "run": re.compile(r"^run (lane|top|flat) (func|shift) (SS|FF) (setup|hold) (d[0-9.]+c[0-9.]+)$"),
    "input": re.compile(r"^input (\S+) (\S+)$"),
    "count": re.compile(r"^(unannotated|partial) ([0-9]+)$"),
    "driver": re.compile(r"^driver (\S+) loads ([0-9]+)$"),
    "figure": re.compile(r"^(worst_slack|worst_slack_without_scan) (-?[0-9.]+)$"),
    "failing": re.compile(r"^(failing_endpoints|failing_endpoints_without_scan|failing_scan_endpoints|scan_endpoints) ([0-9]+)$"),
    "path": re.compile(r"^path ([0-9]+) (-?[0-9.]+) (scan|data) (\S+) (\S+) (\S+)$"),
    "data_path": re.compile(r"^data_path ([0-9]+) (-?[0-9.]+) (\S+) (\S+) (\S+)$"),
    "crossing": re.compile(r"^crossing (-?[0-9.]+) (\S+) (\S+)$"),
    "interface": re.compile(r"^interface (\S+) pins ([0-9]+) worst (\S+)$"),
    "net": re.compile(r"^net (\S+) (-?[0-9.]+)$"),
}


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def parse_report(path):
    """One session's report; the problems found in it"""
    result = {"run": None, "inputs": {}, "sections": [], "counts": {}, "drivers": [], "figures": {},
              "failing": {}, "paths": [], "data_paths": [], "crossing": None,
              "interfaces": {}, "nets": {}, "ended": False}
    problems = []
    exit_path = path[:-len(".rpt")] + ".exit"
    if not os.path.exists(exit_path):
        problems.append("no exit code beside the report")
    else:
        code = open(exit_path).read().strip()
        if code != "0":
            problems.append("the timing session ended with exit %s (124 is a time-out)" % code)
    if not os.path.exists(path):
        problems.append("no report")
        return result, problems
    section = None
    with open(path) as handle:
        first = handle.readline().rstrip("\n")
        if first != "crosstalk timing report":
            problems.append("not a crosstalk timing report")
            return result, problems
        for number, line in enumerate(handle, 2):
            line = line.rstrip("\n")
            if result["ended"]:
                problems.append("line %d after the end of the report" % number)
                break
            if line == "end report":
                if section:
                    problems.append("the report ends inside section %s" % section)
                result["ended"] = True
                continue
            if line.startswith("section "):
                if section:
                    problems.append("section %s opens inside section %s" % (line[8:], section))
                section = line[8:]
                result["sections"].append(section)
                continue
            if line.startswith("end ") and section and line == "end " + section:
                section = None
                continue
            match = None
            kind = None
            for name, pattern in LINES.items():
                match = pattern.match(line)
                if match:
                    kind = name
                    break
            if not match:
                problems.append("unparsed line %d: %s" % (number, line[:100]))
                continue
            if kind == "run":
                result["run"] = match.groups()
            elif kind == "input":
                result["inputs"][match.group(1)] = match.group(2)
            elif kind == "count" and section == "annotation":
                result["counts"][match.group(1)] = int(match.group(2))
            elif kind == "driver" and section == "annotation":
                result["drivers"].append((match.group(1), int(match.group(2))))
            elif kind == "figure" and section == "slack":
                result["figures"][match.group(1)] = float(match.group(2))
            elif kind == "failing" and section == "slack":
                result["failing"][match.group(1)] = int(match.group(2))
            elif kind == "path" and section == "paths":
                rank, slack, scan, levels, start, end = match.groups()
                result["paths"].append((int(rank), float(slack), scan, levels, start, end))
            elif kind == "data_path" and section == "paths":
                rank, slack, levels, start, end = match.groups()
                result["data_paths"].append((int(rank), float(slack), levels, start, end))
            elif kind == "crossing" and section == "interfaces":
                result["crossing"] = (float(match.group(1)), match.group(2), match.group(3))
            elif kind == "interface" and section == "interfaces":
                worst = match.group(3)
                result["interfaces"][match.group(1)] = (int(match.group(2)), None if worst == "none" else float(worst))
            elif kind == "net" and section == "nets":
                result["nets"][plain(match.group(1))] = float(match.group(2))
            else:
                problems.append("line %d in the wrong section: %s" % (number, line[:100]))
    if section:
        problems.append("the report ends inside section %s" % section)
    if not result["ended"]:
        problems.append("the report has no end line")
    return result, problems


def judge_report(name, result, problems):
    """Checks that every figure the bound needs is there"""
    level = name.split("/")[0]
    run = name.split("/")[1]
    expected = tuple([level] + run.split("_"))
    if result["run"] is not None and result["run"] != expected:
        problems.append("the report is of run %s, not %s" % (" ".join(result["run"]), " ".join(expected)))
    if result["run"] is None and result["ended"]:
        problems.append("no run line")
    if not result["ended"]:
        return problems
    for section in ["annotation", "slack", "paths"] + (["interfaces"] if level == "flat" else ["nets"]):
        if section not in result["sections"]:
            problems.append("no %s section" % section)
    for figure in ("worst_slack", "worst_slack_without_scan"):
        if figure not in result["figures"]:
            problems.append("no %s" % figure)
    for figure in ("failing_endpoints", "failing_endpoints_without_scan", "failing_scan_endpoints", "scan_endpoints"):
        if figure not in result["failing"]:
            problems.append("no %s" % figure)
    for kind in ("unannotated", "partial"):
        if kind in result["counts"] and kind == "partial" and result["counts"][kind]:
            problems.append("%d partly annotated drivers" % result["counts"][kind])
    listed = len(result["drivers"])
    if result["counts"].get("unannotated", 0) != listed:
        problems.append("%d unannotated drivers counted but %d listed" % (result["counts"].get("unannotated", 0), listed))
    for pin, loads in result["drivers"]:
        if loads:
            problems.append("net without parasitics at %s with %d loads" % (pin, loads))
    if not result["paths"]:
        problems.append("no path listed")
    if level != "flat" and not result["nets"]:
        problems.append("no net slack listed")
    if level == "flat":
        for group in ("requests", "winners", "broadcast", "read-back", "reset"):
            if group not in result["interfaces"]:
                problems.append("no line for the %s interface" % group)
            elif result["interfaces"][group][0] == 0:
                problems.append("no lane pin of the %s interface" % group)
    return problems


def read_pending(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key = line.split()[0]
            keys[key] = line[len(key):].strip()
    return keys


def classify_lane(nets, clocks):
    """Lane buses: by the first driver that is not a repeater, behind each net"""
    driver = {}
    input_net = {}
    for name, net in nets.items():
        for instance, pin, direction, master in net["pins"]:
            if direction == "O":
                driver[name] = (instance, master)
            elif coupling_share.REPEATER.match(master):
                input_net[instance] = name
    groups = {}
    for name, net in nets.items():
        if name in clocks:
            groups[name] = "clocks"
            continue
        loads = [pin for _, pin, direction, _ in net["pins"] if direction == "I"]
        if loads and all(pin in ("SI", "SE") for pin in loads):
            groups[name] = "scan"
            continue
        current = name
        root = None
        for _ in range(200):
            if current not in driver:
                break
            instance, master = driver[current]
            if coupling_share.REPEATER.match(master) and instance in input_net:
                current = input_net[instance]
                continue
            root = instance
            break
        group = "rest"
        if root is not None:
            if root.startswith("u_header."):
                group = "member row"
            elif root.startswith("u_index.index_copy") or root.startswith("index_stage1"):
                group = "index fan-out"
            elif root.startswith("u_range_table."):
                group = "range table"
        groups[name] = group
    return groups


def read_clock_nets(path):
    nets = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("end clock nets"):
                return nets
            if line:
                nets.add(plain(line))
    raise InputError("%s ends without its closing line" % path)


def text(value):
    return "-" if value is None else "%.1f" % value


def bus_table(level, build, results):
    """Nets, coupling and worst slack per bus of one level"""
    spef = os.path.join(build, level, "coupled.spef")
    clocks = read_clock_nets(os.path.join(build, level, "clock_nets.txt"))
    try:
        nets = coupling_share.read_spef(spef)
    except coupling_share.InputError as error:
        raise InputError(str(error))
    if level == "top":
        groups = coupling_share.classify(nets, clocks)
        order = TOP_BUSES
    else:
        groups = classify_lane(nets, clocks)
        order = LANE_BUSES
    columns = [(label, results.get("%s/%s" % (level, run)), figure) for label, run, figure in BUS_COLUMNS]
    print("\n%s: table per bus (slack in ps, worst over the bus's nets; coupling to other nets in pF; share of the "
          "wire capacitance)" % LEVEL_NAMES[level])
    header = "%-14s %6s %9s %7s" % ("bus", "nets", "coupling", "median")
    for label, _, _ in columns:
        header += " %10s" % label
    print(header)
    rows = []
    for bus in order:
        members = [name for name, group in groups.items() if group == bus]
        if not members:
            continue
        coupling = sum(nets[name]["coupling"] for name in members) / 1000.0
        shares = [nets[name]["coupling"] / nets[name]["total"] for name in members if nets[name]["total"] > 0]
        line = "%-14s %6d %9.2f %6.1f%%" % (bus, len(members), coupling, 100 * statistics.median(shares) if shares else 0)
        for label, result, figure in columns:
            if result is None or bus == "clocks":
                line += " %10s" % "-"
                continue
            values = [result["nets"][name] for name in members if name in result["nets"]]
            line += " %10s" % text(min(values) if values else None)
        print(line)
        rows.append(bus)
    missing = [name for name in nets if name not in groups]
    if missing:
        raise InputError("%d nets of %s were not sorted into a bus" % (len(missing), level))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", required=True)
    parser.add_argument("--pending", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--runs", required=True, help="runs of the lane and the top")
    parser.add_argument("--flat-runs", default="")
    args = parser.parse_args()

    failures = []
    errors = []
    notes = []
    results = {}
    levels = args.levels.split()
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print("crosstalk: ERROR cannot read the pending list: %s" % error)
        sys.exit(1)

    # Read every report
    names = []
    for level in levels:
        runs = (args.flat_runs if level == "flat" else args.runs).split()
        for run in runs:
            names.append("%s/%s" % (level, run))
    for name in names:
        result, problems = parse_report(os.path.join(args.build, name + ".rpt"))
        problems = judge_report(name, result, problems)
        results[name] = result
        for problem in problems:
            errors.append("%s: %s" % (name, problem))
        failing = result["failing"]
        if failing.get("scan_endpoints") == 0:
            errors.append("%s: no scan endpoint was found to set apart" % name)

    # Figures of each run
    for level in levels:
        print("\ncrosstalk: %s" % LEVEL_NAMES[level])
        print("%-24s %-7s %10s %13s %8s %8s" % ("run", "", "worst", "without scan", "failing", "scan"))
        for name in names:
            if not name.startswith(level + "/"):
                continue
            run = name.split("/")[1]
            result = results[name]
            figures = result["figures"]
            mark = "bound" if run in BOUND else ""
            print("%-24s %-7s %10s %13s %8s %8s" % (
                run, mark, text(figures.get("worst_slack")), text(figures.get("worst_slack_without_scan")),
                result["failing"].get("failing_endpoints_without_scan", "-"),
                result["failing"].get("failing_scan_endpoints", "-")))

    # The bound's verdict
    print("\ncrosstalk: the bound (func without scan endpoints; shift with every endpoint)")
    verdict_rows = []
    for name in names:
        level, run = name.split("/")
        if run not in BOUND:
            continue
        mode, check = BOUND[run]
        figures = results[name]["figures"]
        key = "crosstalk_%s_%s_%s" % (level, mode, check)
        figure = figures.get("worst_slack_without_scan" if mode == "func" else "worst_slack")
        count = results[name]["failing"].get("failing_endpoints_without_scan" if mode == "func" else "failing_endpoints")
        # A slack that rounds to zero still fails by its count
        if figure is None or count is None:
            verdict = "ERROR"
        elif figure >= 0 and count == 0:
            verdict = "pass"
        elif key in pending:
            verdict = "open"
        else:
            verdict = "FAIL"
            failures.append("%s: %.1f ps, %d failing endpoints, not in the pending list" % (key, figure, count))
        scan_note = ""
        if mode == "func" and figures.get("worst_slack") is not None:
            scan_note = "with scan endpoints %.1f ps" % figures["worst_slack"]
        print("%-30s %8s ps  %-5s %s" % (key, text(figure), verdict, scan_note))
        verdict_rows.append((key, figure, verdict))
        if key in pending and verdict == "pass":
            notes.append("pending row %s carries nothing that fails: remove it" % key)

    # Worst paths of the bound's runs
    for name in names:
        level, run = name.split("/")
        if run not in BOUND or not results[name]["paths"]:
            continue
        mode = BOUND[run][0]
        print("\n%s %s, worst endpoints" % (LEVEL_NAMES[level], run))
        listing = results[name]["data_paths"] if mode == "func" else \
            [(rank, slack, levels_, start, end) for rank, slack, _, levels_, start, end in results[name]["paths"]]
        for rank, slack, levels_, start, end in listing[:10]:
            print("  %8.1f  %s -> %s  (%s)" % (slack, start, end, levels_))
        if mode == "func":
            scan = [p for p in results[name]["paths"] if p[2] == "scan"]
            if scan:
                print("  scan endpoints, apart from the verdict because scan_en holds them unused in func: "
                      "worst %.1f ps at %s" % (scan[0][1], scan[0][5]))
        if level == "flat":
            crossing = results[name]["crossing"]
            if crossing:
                print("  worst path across a lane boundary: %.1f ps, %s -> %s" % crossing)
            for group, (pins, worst) in results[name]["interfaces"].items():
                print("  through the lanes' %s pins (%d): %s ps" % (group, pins, text(worst)))

    # Table per bus
    for level in levels:
        if level == "flat":
            continue
        try:
            bus_table(level, args.build, results)
        except (InputError, OSError) as error:
            errors.append("%s table per bus: %s" % (level, error))

    print()
    for note in notes:
        print("crosstalk: note: %s" % note)
    for error in errors:
        print("crosstalk: ERROR %s" % error)
    for failure in failures:
        print("crosstalk: FAIL %s" % failure)
    if errors or failures:
        print("crosstalk: FAIL (%d errors, %d negative figures not pending)" % (len(errors), len(failures)))
        sys.exit(1)
    opened = [row for row in verdict_rows if row[2] == "open"]
    print("crosstalk: %s, %d figures of the bound, %d open in the pending list"
          % ("OPEN" if opened else "PASS", len(verdict_rows), len(opened)))


if __name__ == "__main__":
    main()
