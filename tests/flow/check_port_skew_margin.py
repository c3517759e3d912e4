#!/usr/bin/env python3
"""Port register skew kept in hand at sign-off"""

import argparse
import json
import re
import sys

# An item of sign-off's clocks check, such as
#   port_skew/func/SS/core_clk: 0.030695 ns (at most 0.03335), REGISTER/CLK at 0.6336, mean 0.6029; ...
FIGURE = re.compile(r"^\s*([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?) ns \(at most ([-+]?[0-9.]+(?:[eE][-+]?[0-9]+)?)\)")


def main():
    parser = argparse.ArgumentParser(description="Reads the port register skew of every mode, corner and clock from "
                                                 "sign-off's report, and fails where a figure keeps less than the "
                                                 "specification's margin under sign-off's limit.")
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("--keep", type=float, default=5.0, help="margin in ps that each figure keeps under its limit")
    args = parser.parse_args()

    failures = []
    print("reading %s" % args.report)
    try:
        with open(args.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("error: the report can't be read: %s" % error)
        sys.exit(1)

    clocks = report.get("checks", {}).get("clocks")
    if not isinstance(clocks, dict):
        print("error: the report holds no clocks check (not run: %s)" % ", ".join(report.get("not_run", []) or ["none listed"]))
        sys.exit(1)
    items = [item for item in clocks.get("items", []) if str(item.get("name", "")).startswith("port_skew/")]
    if not items:
        print("error: the clocks check holds no port register skew (status %s)" % clocks.get("status"))
        sys.exit(1)

    worst = None
    for item in items:
        name = item["name"]
        text = str(item.get("text", ""))
        match = FIGURE.match(text)
        if not match:
            failures.append("%s: unreadable figure '%s'" % (name, text))
            continue
        skew = 1000.0 * float(match.group(1))
        limit = 1000.0 * float(match.group(2))
        kept = limit - skew
        print("%-40s %7.2f ps, limit %7.2f ps, %7.2f ps kept" % (name, skew, limit, kept))
        if item.get("status") != "pass":
            failures.append("%s: sign-off's status is %s" % (name, item.get("status")))
        # Sign-off prints four significant digits: a figure at the margin reads as kept
        if kept < args.keep - 1e-6:
            failures.append("%s: %.2f ps kept under the limit of %.2f ps, less than %.2f ps" % (name, kept, limit, args.keep))
        if worst is None or kept < worst[1]:
            worst = (name, kept)

    for failure in failures:
        print("error: " + failure)
    if failures:
        sys.exit(1)
    print("port register skew: %d figures, each keeps %.2f ps or more in hand (least %.2f ps, %s)"
          % (len(items), args.keep, worst[1], worst[0]))


if __name__ == "__main__":
    main()
