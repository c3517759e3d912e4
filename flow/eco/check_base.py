#!/usr/bin/env python3
"""Released top against its release record."""

import argparse
import hashlib
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Compare rebuilt files with the checksums of a release record")
    parser.add_argument("record", help="release record with a table of files and sha256 prefixes")
    parser.add_argument("build", help="build folder that the table's paths count from")
    parser.add_argument("files", nargs="+", help="paths as the table gives them")
    args = parser.parse_args()

    # Read the table's rows: a literal path and a literal checksum prefix
    table = {}
    for line in Path(args.record).read_text().splitlines():
        match = re.match(r"^``([^`]+)``\s+``([0-9a-f]{16,64})``\s*$", line)
        if match:
            table[match.group(1)] = match.group(2)
    if not table:
        print(f"release base: FAIL no checksum table in {args.record}")
        return 1

    # Compare each file
    failures = 0
    for name in args.files:
        path = Path(args.build) / name
        if name not in table:
            print(f"release base: FAIL {name} is not in {args.record}")
            failures += 1
            continue
        if not path.is_file():
            print(f"release base: FAIL {path} is missing")
            failures += 1
            continue
        digest = hashlib.sha256(path.read_bytes()).hexdigest()
        expected = table[name]
        if digest.startswith(expected):
            print(f"release base: {name} {digest[:16]} matches the release")
        else:
            print(f"release base: FAIL {name} is {digest[:16]}, the release has {expected}")
            failures += 1
    print(f"release base: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
