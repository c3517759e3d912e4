#!/usr/bin/env python3
"""Hand-off files against the sign-off run that judged them"""

import argparse
import hashlib
import json
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="report.json of the sign-off run")
    parser.add_argument("--name", required=True, help="name of the sign-off configuration that must have judged them")
    parser.add_argument("files", nargs="+", metavar="NAME=PATH",
                        help="a file as the sign-off configuration names it, and the copy to compare")
    args = parser.parse_args()

    try:
        with open(args.report) as report_file:
            report = json.load(report_file)
    except (OSError, ValueError) as error:
        print(f"signed off: FAIL cannot read {args.report}: {error}")
        return 1

    problems = []
    if report.get("name") != args.name:
        problems.append(f"{args.report} is a run of {report.get('name')}, not of {args.name}")
    verdict = report.get("verdict")
    if verdict != "PASS":
        problems.append(f"the sign-off verdict of {report.get('name')} is {verdict}, not PASS")
    inputs = report.get("inputs", {})
    for entry in args.files:
        name, _, path = entry.partition("=")
        if name not in inputs:
            problems.append(f"the sign-off run did not read {name}")
        elif digest(path) != inputs[name]:
            problems.append(f"{path} differs from the {name} that sign-off judged")
        else:
            print(f"signed off: {path} is the {name} of the sign-off run")

    for problem in problems:
        print(f"signed off: FAIL {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
