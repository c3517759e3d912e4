#!/usr/bin/env python3
"""Sensor supply drop"""

import argparse
import csv
import os
import sys


def main():
    parser = argparse.ArgumentParser(description="Reads the static drop at the thermal sensor's supply pins from "
                                                 "the voltage files of sign-off's drop analysis.")
    parser.add_argument("ir_dir", help="the ir folder of a sign-off run, with VDD.voltage.csv and VSS.voltage.csv")
    parser.add_argument("--instance", default="u_sensor")
    parser.add_argument("--volts", type=float, default=0.7, help="supply of the analysis (the typical corner)")
    parser.add_argument("--limit", type=float, default=1.5, help="largest drop in percent of the supply")
    args = parser.parse_args()

    # Find the worst drop at the sensor's pins of each supply net
    failures = []
    for net in ("VDD", "VSS"):
        path = os.path.join(args.ir_dir, "%s.voltage.csv" % net)
        print("reading %s" % path)
        if not os.path.exists(path):
            failures.append("%s: no voltage file" % net)
            continue
        worst = None
        with open(path) as handle:
            for row in csv.DictReader(handle):
                if row.get("Instance", "").replace("\\", "") != args.instance:
                    continue
                try:
                    volts = float(row["Voltage"])
                except (KeyError, ValueError):
                    failures.append("%s: unreadable line %s" % (net, row))
                    continue
                drop = args.volts - volts if net == "VDD" else volts
                worst = drop if worst is None else max(worst, drop)
        if worst is None:
            failures.append("%s: no pin of %s in the file" % (net, args.instance))
            continue
        percent = 100.0 * worst / args.volts
        print("%s at %s: %.2f mV, %.2f%% of %.2f V (at most %.2f%%)"
              % (net, args.instance, 1000.0 * worst, percent, args.volts, args.limit))
        if percent > args.limit:
            failures.append("%s drop %.2f%% over %.2f%%" % (net, percent, args.limit))

    # Verdict
    for failure in failures:
        print("error: " + failure)
    if failures:
        sys.exit(1)
    print("sensor supply drop within %.2f%%" % args.limit)


if __name__ == "__main__":
    main()
