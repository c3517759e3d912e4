#!/usr/bin/env python3
"""Slack of a flow stage against the pending list"""

import argparse
import re
import sys


def read_report(path):
    slack = {}
    pattern = re.compile(r"^worst slack (max|min) (-?[0-9.]+|INF|-INF)\s*$")
    with open(path) as report:
        for line in report:
            match = pattern.match(line.strip())
            if match:
                slack[match.group(1)] = float(match.group(2).replace("INF", "inf"))
    return slack


def read_pending(path):
    rows = {}
    with open(path) as pending:
        for line in pending:
            words = line.split(None, 1)
            if words and not words[0].startswith("#"):
                rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="timing report of the stage")
    parser.add_argument("--key", required=True, help="pending key of this stage's slack, without a colon")
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()

    # Read both slacks, failing when either is missing
    try:
        slack = read_report(arguments.report)
    except OSError as error:
        print(f"check_slack: FAIL cannot read {arguments.report}: {error}")
        return 1
    missing = [kind for kind in ("max", "min") if kind not in slack]
    if missing:
        print(f"check_slack: FAIL {arguments.report} has no worst slack for {', '.join(missing)}")
        return 1

    # Compare with the pending list
    pending = read_pending(arguments.pending)
    failures = 0
    for kind, name in (("max", "setup"), ("min", "hold")):
        key = f"{arguments.key}_{name}"
        value = slack[kind]
        print(f"check_slack: {key} worst slack {value:.1f} ps")
        if value < 0 and key not in pending:
            print(f"check_slack: FAIL {key} is negative and not in {arguments.pending}")
            failures += 1
        elif value < 0:
            print(f"check_slack: listed in {arguments.pending}: {pending[key]}")
        elif key in pending:
            print(f"check_slack: note {key} is met; its row in {arguments.pending} can go")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
