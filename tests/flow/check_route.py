#!/usr/bin/env python3
"""Router violations of a detailed route against the pending list"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("metrics", help="the router's metrics file (JSON) of the detailed route")
    parser.add_argument("--key", required=True, help="pending key, without a colon")
    parser.add_argument("--pending", default="tb/pending")
    arguments = parser.parse_args()

    # Read the final violation count, failing when it is missing
    try:
        with open(arguments.metrics) as metrics_file:
            metrics = json.load(metrics_file)
    except (OSError, ValueError) as error:
        print(f"check_route: FAIL cannot read {arguments.metrics}: {error}")
        return 1
    name = "detailedroute__route__drc_errors"
    if name not in metrics:
        print(f"check_route: FAIL {arguments.metrics} has no {name}")
        return 1
    violations = int(metrics[name])
    print(f"check_route: {arguments.key} router violations {violations}")

    # Compare with the pending list
    listed = False
    with open(arguments.pending) as pending:
        for line in pending:
            words = line.split()
            if words and words[0] == arguments.key:
                listed = True
    if violations and not listed:
        print(f"check_route: FAIL {violations} violations, and {arguments.key} is not in {arguments.pending}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
