#!/usr/bin/env python3
"""Hand-off views read into a fresh timing run"""

import argparse
import os
import re
import shlex
import subprocess
import sys

LEVELS = ("resolver_lane", "anycast_resolver")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")
HELPER = re.compile(r"^\s*source\b|at_mean_arrival|mean_clock_arrival|clock_arrival::")
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_handoff.tcl")


def expected_views(handoff):
    views = []
    for level in LEVELS:
        folder = os.path.join(handoff, level)
        views += [os.path.join(folder, f"{level}.{ext}") for ext in ("gds", "lef", "v")]
        views += [os.path.join(folder, f"{level}_{corner}.lib") for corner in CORNERS]
        views += [os.path.join(folder, f"{level}_{corner}.spef") for corner in CORNERS]
        views += [os.path.join(folder, f"{level}_{mode}_{corner}.sdc") for mode in MODES for corner in CORNERS]
    folder = os.path.join(handoff, "thermal_sensor")
    views += [os.path.join(folder, name) for name in ("thermal_sensor.lef", "thermal_sensor.sv", "thermal_sensor_stimulus.sv")]
    views += [os.path.join(folder, f"thermal_sensor_{corner}.lib") for corner in CORNERS]
    return views


def gds_header(path):
    with open(path, "rb") as gds:
        return gds.read(4) == b"\x00\x06\x00\x02"


def check_files(handoff):
    problems = []
    for path in expected_views(handoff):
        if not os.path.isfile(path):
            problems.append(f"missing view {os.path.relpath(path, handoff)}")
        elif os.path.getsize(path) == 0:
            problems.append(f"empty view {os.path.relpath(path, handoff)}")
        elif path.endswith(".gds") and not gds_header(path):
            problems.append(f"{os.path.relpath(path, handoff)} is not a GDS file")
        elif path.endswith(".sdc"):
            with open(path) as sdc:
                for number, line in enumerate(sdc, start=1):
                    if HELPER.search(line):
                        problems.append(f"{os.path.relpath(path, handoff)} line {number} needs the sign-off helper")
    return problems


def run_session(args, kind, mode, corner):
    handoff = args.handoff
    top = os.path.join(handoff, "anycast_resolver")
    lane = os.path.join(handoff, "resolver_lane")
    libs = list(args.kit[corner]) + [os.path.join(handoff, "thermal_sensor", f"thermal_sensor_{corner}.lib")]
    if kind == "views":
        libs.append(os.path.join(lane, f"resolver_lane_{corner}.lib"))
    else:
        libs += args.macro_libs
    env = dict(os.environ)
    env.update({
        "CHECK_KIND": kind, "CHECK_MODE": mode, "CHECK_CORNER": corner, "CHECK_LIBS": " ".join(libs),
        "CHECK_TOP_NETLIST": os.path.join(top, "anycast_resolver.v"),
        "CHECK_TOP_SPEF": os.path.join(top, f"anycast_resolver_{corner}.spef"),
        "CHECK_LANE_NETLIST": os.path.join(lane, "resolver_lane.v"),
        "CHECK_LANE_SPEF": os.path.join(lane, f"resolver_lane_{corner}.spef"),
        "CHECK_SDC": os.path.join(top, f"anycast_resolver_{mode}_{corner}.sdc"),
    })
    name = f"{kind}_{mode}_{corner}"
    log_path = os.path.join(args.work, f"{name}.log")
    command = shlex.split(args.pnr) + [SCRIPT]
    print(f"check_handoff: {name} started, log {log_path}", flush=True)
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return name, None, [f"{name}: the timing session timed out after {args.timeout} s"]
    with open(log_path) as log:
        text = log.read()
    return name, status, judge(name, status, text)


def judge(name, status, text):
    problems = []
    if status != 0:
        problems.append(f"{name}: the timing session ended with exit {status}")
    if "check: done" not in text:
        problems.append(f"{name}: the timing session stopped before its end")
    for line in text.splitlines():
        if re.match(r"^(\[ERROR|Error)", line):
            problems.append(f"{name}: {line.strip()}")
        elif re.search(r"STA-\d+\].*(not found|no such|unknown|cannot)", line, re.IGNORECASE):
            problems.append(f"{name}: {line.strip()}")
        elif line.startswith("check: unbound ") and not line.startswith("check: unbound cells"):
            problems.append(f"{name}: {line[len('check: '):]}")
        elif line.startswith("check: unannotated ") and "loaded nets" not in line:
            problems.append(f"{name}: {line[len('check: '):]}")
    for label, pattern in (("unbound cells", r"^check: unbound cells (\d+)$"),
                           ("unannotated loaded nets", r"^check: unannotated loaded nets (\d+)$")):
        counts = [int(count) for count in re.findall(pattern, text, re.MULTILINE)]
        if not counts:
            problems.append(f"{name}: no count of {label}")
        elif max(counts) > 0:
            problems.append(f"{name}: {max(counts)} {label}")
    return problems


def slack_line(text_path):
    with open(text_path) as log:
        text = log.read()
    setup = re.search(r"^check: worst setup (\S+) ps$", text, re.MULTILINE)
    hold = re.search(r"^check: worst hold (\S+) ps$", text, re.MULTILINE)
    lanes = re.search(r"^check: lanes (\d+)", text, re.MULTILINE)
    return (setup.group(1) if setup else "none", hold.group(1) if hold else "none",
            lanes.group(1) if lanes else "none")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", help="folder of the hand-off views")
    parser.add_argument("--pnr", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--kit", action="append", default=[], metavar="CORNER=LIBS",
                        help="the kit's cell libraries of one corner, separated by spaces")
    parser.add_argument("--macro-libs", default="", help="the SRAM views inside the lanes")
    parser.add_argument("--modes", default="func,shift", help="modes to time, separated by commas or spaces")
    parser.add_argument("--corners", default="SS,TT,FF", help="corners to time, separated by commas or spaces")
    parser.add_argument("--kinds", default="views,flat", help="views (top by the lanes' Liberty), flat (both netlists)")
    parser.add_argument("--work", required=True, help="folder for the session logs")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    # Split the library lists
    kit = {}
    for entry in args.kit:
        corner, _, libs = entry.partition("=")
        kit[corner] = libs.split()
    args.kit = kit
    args.macro_libs = args.macro_libs.split()
    modes = args.modes.replace(",", " ").split()
    corners = args.corners.replace(",", " ").split()
    kinds = args.kinds.split(",")
    os.makedirs(args.work, exist_ok=True)

    # Check the files before any timing
    print(f"check_handoff: views in {args.handoff}", flush=True)
    problems = check_files(args.handoff)
    for corner in corners:
        libs = kit.get(corner, [])
        if not libs:
            problems.append(f"no kit libraries given for {corner}")
        problems += [f"missing kit library {lib}" for lib in libs if not os.path.isfile(lib)]
    problems += [f"missing SRAM view {lib}" for lib in args.macro_libs if not os.path.isfile(lib)]
    if problems:
        for problem in problems:
            print(f"check_handoff: FAIL {problem}")
        print(f"check_handoff: FAIL {len(problems)} problems before timing")
        return 1
    print("check_handoff: every view is present and no SDC needs the sign-off helper", flush=True)

    # Run every timing session
    rows = []
    for kind in kinds:
        for mode in modes:
            for corner in corners:
                name, status, found = run_session(args, kind, mode, corner)
                problems += found
                setup, hold, lanes = slack_line(os.path.join(args.work, f"{name}.log"))
                rows.append((name, lanes, setup, hold))
                print(f"check_handoff: {name} {'FAIL' if found else 'pass'}, lanes {lanes}, "
                      f"worst setup {setup} ps, worst hold {hold} ps", flush=True)

    # Summary table and verdict
    print()
    print(f"{'run':<20} {'lanes':>5} {'setup ps':>9} {'hold ps':>9}")
    for name, lanes, setup, hold in rows:
        print(f"{name:<20} {lanes:>5} {setup:>9} {hold:>9}")
    print("(slack is information only)")
    for problem in problems:
        print(f"check_handoff: FAIL {problem}")
    if problems:
        return 1
    print("check_handoff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
