#!/usr/bin/env python3
"""Flat timing reports of both levels"""

import argparse
import os
import re
import sys

PENDING_PREFIX = "flat_unconstrained/"
SECTIONS = ("annotation", "slack", "paths", "interfaces", "clocks", "unconstrained")
NUMBER = r"-?(?:[0-9]+(?:\.[0-9]*)?|INF|Inf|inf)"

PATTERNS = {
    None: {
        "run": re.compile(r"^run (func|shift) (SS|TT|FF) (setup|hold)$"),
        "input": re.compile(r"^input (\S+) (\S+) (\S+)$"),
        "lane": re.compile(r"^lane (\S+) cells ([0-9]+)$"),
    },
    "annotation": {
        "count": re.compile(r"^(unannotated|partial) drivers ([0-9]+)$"),
        "driver": re.compile(r"^(unannotated|partial) (\S+) (\S+) loads (-?[0-9]+)$"),
    },
    "slack": {
        "worst": re.compile(rf"^worst_slack ({NUMBER})$"),
        "tns": re.compile(rf"^tns ({NUMBER})$"),
        "failing": re.compile(r"^failing_endpoints ([0-9]+)$"),
    },
    "paths": {
        "path": re.compile(rf"^path ([0-9]+) ({NUMBER}) (crossing|inside) (\S+) (\S+) (\S+)$"),
    },
    "interfaces": {
        "interface": re.compile(rf"^interface (\S+) pins ([0-9]+) worst ({NUMBER}|none)$"),
    },
    "clocks": {
        "mean": re.compile(rf"^mean (top|lanes) (core_clk|reg_clk) ({NUMBER}) registers ([0-9]+)$"),
        "lane_clock": re.compile(rf"^lane (\S+) pin ({NUMBER}) mean ({NUMBER}) insertion ({NUMBER})$"),
    },
    "unconstrained": {
        "count": re.compile(r"^unconstrained_endpoints ([0-9]+)$"),
        "endpoint": re.compile(r"^endpoint (\S+)$"),
    },
}


def number(text):
    return float(text.lower())


def read_status(report_path):
    status_path = os.path.splitext(report_path)[0] + ".exit"
    try:
        with open(status_path) as status:
            text = status.read().strip()
    except OSError:
        return None, f"no exit status ({status_path})"
    if not text.isdigit():
        return None, f"exit status unreadable: {text!r}"
    code = int(text)
    if code == 124:
        return code, "the timing session timed out"
    if code != 0:
        return code, f"the timing session ended with exit {code}"
    return code, None


def parse(path):
    """Return the figures of one report and the problems found in it"""
    result = {
        "run": None, "inputs": {}, "lanes": {}, "sections": set(), "counts": {}, "drivers": [],
        "worst": None, "tns": None, "failing": None, "paths": [], "unconstrained": None, "endpoints": [],
        "means": {}, "lane_clocks": [], "interfaces": {},
    }
    problems = []
    try:
        with open(path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        return result, [f"cannot read the report: {error}"]
    if not lines or lines[0] != "flat timing report":
        return result, ["not a flat timing report"]

    section = None
    ended = False
    for number_of_line, line in enumerate(lines[1:], start=2):
        if ended:
            problems.append(f"line {number_of_line} after the end of the report")
            break
        if section is None and line == "end report":
            ended = True
            continue
        if section is None and line.startswith("section "):
            section = line.split(" ", 1)[1]
            if section not in SECTIONS:
                problems.append(f"line {number_of_line}: unknown section {section}")
                section = None
            continue
        if section is not None and line == f"end {section}":
            result["sections"].add(section)
            section = None
            continue

        kind, match = None, None
        for name, pattern in PATTERNS[section].items():
            match = pattern.match(line)
            if match:
                kind = name
                break
        if not match:
            problems.append(f"line {number_of_line} not understood: {line[:80]!r}")
            continue

        # Keep the figures of each kind of line
        if section is None and kind == "run":
            result["run"] = " ".join(match.groups())
        elif kind == "input":
            result["inputs"][match.group(1)] = (match.group(2), match.group(3))
        elif kind == "lane":
            result["lanes"][match.group(1)] = int(match.group(2))
        elif section == "annotation" and kind == "count":
            result["counts"][match.group(1)] = int(match.group(2))
        elif kind == "driver":
            result["drivers"].append((match.group(1), match.group(2), match.group(3), int(match.group(4))))
        elif kind == "worst":
            result["worst"] = number(match.group(1))
        elif kind == "tns":
            result["tns"] = number(match.group(1))
        elif kind == "failing":
            result["failing"] = int(match.group(1))
        elif kind == "path":
            rank, slack, crossing, levels, start, end = match.groups()
            result["paths"].append((int(rank), number(slack), crossing == "crossing", levels, start, end))
        elif kind == "interface":
            worst = None if match.group(3) == "none" else number(match.group(3))
            result["interfaces"][match.group(1)] = (int(match.group(2)), worst)
        elif kind == "mean":
            result["means"][f"{match.group(1)} {match.group(2)}"] = (number(match.group(3)), int(match.group(4)))
        elif kind == "lane_clock":
            result["lane_clocks"].append((match.group(1),) + tuple(number(text) for text in match.groups()[1:]))
        elif section == "unconstrained" and kind == "count":
            result["unconstrained"] = int(match.group(1))
        elif kind == "endpoint":
            result["endpoints"].append(match.group(1))

    if section is not None:
        problems.append(f"the report ends inside section {section}")
    elif not ended:
        problems.append("the report has no end line")
    for name in SECTIONS:
        if name not in result["sections"]:
            problems.append(f"no complete section {name}")
    if result["run"] is None:
        problems.append("no run line")
    for name in ("top_netlist", "top_spef", "lane_netlist", "lane_spef", "sdc"):
        if name not in result["inputs"]:
            problems.append(f"no input line for {name}")
    if not result["lanes"]:
        problems.append("no lane was read as a netlist")
    for lane, cells in result["lanes"].items():
        if cells == 0:
            problems.append(f"{lane} has no cells")
    return result, problems


def read_pending(path):
    """Return the pending list's rows of unconstrained endpoints, by endpoint"""
    rows = {}
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if words and words[0].startswith(PENDING_PREFIX):
                rows[words[0][len(PENDING_PREFIX):]] = words[1].strip() if len(words) > 1 else ""
    return rows


def judge(result, problems, pending, used):
    """Add the failures of the figures to the problems"""
    if "annotation" in result["sections"]:
        for kind in ("unannotated", "partial"):
            listed = sum(1 for driver in result["drivers"] if driver[0] == kind)
            if kind not in result["counts"]:
                problems.append(f"no count of {kind} drivers")
            elif result["counts"][kind] != listed:
                problems.append(f"{result['counts'][kind]} {kind} drivers counted but {listed} listed")
        for kind, level, pin, loads in result["drivers"]:
            if kind == "partial":
                problems.append(f"partly annotated net at {pin} ({level})")
            elif loads != 0:
                problems.append(f"net without parasitics at {pin} ({level}, {loads} loads)")

    if "slack" in result["sections"]:
        if None in (result["worst"], result["tns"], result["failing"]):
            problems.append("the slack section lacks a figure")
        else:
            if result["worst"] < 0:
                problems.append(f"negative slack {result['worst']:.1f} ps")
            if (result["worst"] < 0) != (result["failing"] > 0):
                problems.append("worst slack and failing endpoint count disagree")

    if "paths" in result["sections"]:
        ranks = [path[0] for path in result["paths"]]
        if not ranks:
            problems.append("no paths listed")
        elif ranks != list(range(1, len(ranks) + 1)) or len(ranks) > 20:
            problems.append("the path list is out of order")

    if "interfaces" in result["sections"]:
        for group in ("requests", "winners", "broadcast", "read-back", "scan", "reset"):
            if group not in result["interfaces"]:
                problems.append(f"no line for the {group} interface")
            elif result["interfaces"][group][0] == 0:
                problems.append(f"no lane pin of the {group} interface was found")

    if "clocks" in result["sections"]:
        for name in ("top core_clk", "top reg_clk", "lanes core_clk"):
            if name not in result["means"]:
                problems.append(f"no mean clock arrival of {name}")
            elif result["means"][name][1] == 0:
                problems.append(f"no register of {name} has a clock arrival")
        if len(result["lane_clocks"]) != len(result["lanes"]):
            problems.append(f"{len(result['lane_clocks'])} lane clocks for {len(result['lanes'])} lanes")

    if "unconstrained" in result["sections"]:
        if result["unconstrained"] is None:
            problems.append("no count of unconstrained endpoints")
        elif result["unconstrained"] != len(result["endpoints"]):
            problems.append(f"{result['unconstrained']} unconstrained endpoints counted but {len(result['endpoints'])} listed")
        for endpoint in result["endpoints"]:
            if pending.get(endpoint):
                used.add(endpoint)
            else:
                problems.append(f"unconstrained endpoint {endpoint} without a pending row and reason")
    return problems


def counted(count, noun):
    return f"{count} {noun}" if count == 1 else f"{count} {noun}s"


def summary(result):
    words = []
    if result["worst"] is not None:
        words.append(f"worst {result['worst']:.1f} ps")
    if result["tns"] is not None:
        words.append(f"TNS {result['tns']:.1f} ps")
    if result["failing"] is not None:
        words.append(counted(result["failing"], "failing endpoint"))
    if result["paths"]:
        crossing = sum(1 for path in result["paths"] if path[2])
        words.append(f"{crossing} of {len(result['paths'])} worst cross a lane boundary")
    unloaded = sum(1 for driver in result["drivers"] if driver[0] == "unannotated" and driver[3] == 0)
    if "annotation" in result["sections"]:
        words.append(counted(unloaded, "unloaded driver") + " without parasitics")
    if result["unconstrained"] is not None:
        words.append(counted(result["unconstrained"], "unconstrained endpoint"))
    return ", ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="one report for each mode, corner and check")
    parser.add_argument("--paths", action="store_true", help="also print the worst paths of each run")
    parser.add_argument("--pending", default="tb/pending", help="open items, with a row for each unconstrained endpoint allowed")
    arguments = parser.parse_args()

    # Read the rows that allow an unconstrained endpoint, each with its reason
    try:
        pending = read_pending(arguments.pending)
    except OSError as error:
        print(f"check_flat_timing: FAIL cannot read the pending list: {error}")
        return 1
    used = set()

    passed = 0
    failed = 0
    inputs = {}
    for path in arguments.reports:
        print(f"check_flat_timing: reading {path}")
        code, status_problem = read_status(path)
        result, problems = parse(path)
        if status_problem:
            problems.insert(0, status_problem)
        problems = judge(result, problems, pending, used)
        name = result["run"] or os.path.basename(path)
        # Parasitics are read for the run's corner, the netlists and constraints for all runs
        words = (result["run"] or "").split()
        corner = words[1] if len(words) == 3 else "?"
        for key, value in result["inputs"].items():
            scope = f"{key} {corner}" if key.endswith("spef") else key
            inputs.setdefault(scope, set()).add(value)

        line = f"{name}: {summary(result)}"
        if problems:
            failed += 1
            print(f"check_flat_timing: FAIL {line}")
            for problem in problems[:12]:
                print(f"    {problem}")
            if len(problems) > 12:
                print(f"    and {len(problems) - 12} more")
        else:
            passed += 1
            print(f"check_flat_timing: pass {line}")
        if result["interfaces"]:
            groups = ", ".join(f"{group} {'none' if worst is None else f'{worst:.1f} ps'}"
                               for group, (count, worst) in result["interfaces"].items())
            print(f"    worst through the lanes' interfaces: {groups}")
        if result["means"]:
            means = ", ".join(f"{name} {value:.1f} ps" for name, (value, count) in sorted(result["means"].items()))
            print(f"    mean clock arrival: {means}")
            for lane, pin, mean, insertion in result["lane_clocks"]:
                print(f"    {lane}: pin {pin:.1f} ps, registers {mean:.1f} ps, insertion {insertion:.1f} ps")
        if arguments.paths:
            for rank, slack, crossing, levels, start, end in result["paths"]:
                print(f"    {rank:2d} {slack:8.1f} {'crossing' if crossing else 'inside  '} {start} -> {end}")
        for endpoint in result["endpoints"]:
            reason = pending.get(endpoint)
            print(f"    unconstrained {endpoint}: {f'pending, {reason}' if reason else 'not in the pending list'}")

    # Every run must have read the same files, and the runs of one corner the same parasitics
    mixed = 0
    for key, values in sorted(inputs.items()):
        if len(values) > 1:
            print(f"check_flat_timing: FAIL the runs read different {key} files: {sorted(values)}")
            mixed += 1
    for key, values in sorted(inputs.items()):
        for date, path in sorted(values):
            print(f"check_flat_timing: input {key} {date} {path}")

    # A pending row that no run needed must go
    stale = sorted(set(pending) - used)
    for endpoint in stale:
        print(f"check_flat_timing: FAIL pending row {PENDING_PREFIX}{endpoint} names no unconstrained endpoint of these runs")

    print(f"flat timing: {passed} passed, {failed} failed")
    return 1 if failed or mixed or stale else 0


if __name__ == "__main__":
    sys.exit(main())
