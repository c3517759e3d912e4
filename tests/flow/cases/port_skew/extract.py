#!/usr/bin/env python3
"""Writes a case for the port skew margin check: the clocks check of a sign-off report, alone.

--unreadable cuts the first port skew item's text, --no-port-skew drops every port skew item.
"""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="report.json of a sign-off run")
    parser.add_argument("output")
    parser.add_argument("--run", required=True, help="name of the run that wrote the report")
    parser.add_argument("--unreadable", action="store_true")
    parser.add_argument("--no-port-skew", action="store_true")
    args = parser.parse_args()
    with open(args.report) as handle:
        report = json.load(handle)
    clocks = report["checks"]["clocks"]
    items = [dict(item) for item in clocks["items"]]
    if args.no_port_skew:
        items = [item for item in items if not item["name"].startswith("port_skew/")]
    if args.unreadable:
        for item in items:
            if item["name"].startswith("port_skew/"):
                item["text"] = item["text"][:5]
                break
    case = {
        "generated_by": "tests/flow/cases/port_skew/extract.py from sign-off's report of run %s%s%s" % (
            args.run, ", first port skew figure cut" if args.unreadable else "",
            ", port skew figures left out" if args.no_port_skew else ""),
        "name": report.get("name"),
        "checks": {"clocks": {"status": clocks.get("status"), "items": items}},
    }
    with open(args.output, "w") as handle:
        json.dump(case, handle, indent=1)
        handle.write("\n")


if __name__ == "__main__":
    main()
