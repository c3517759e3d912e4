#!/usr/bin/env python3
"""Channel widths between the placed lanes of the top"""

import argparse
import re
import sys


def lef_size(path, macro):
    inside = False
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    sys.exit(f"check_channels: FAIL no SIZE of {macro} in {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--lef", required=True, help="LEF of the lane")
    parser.add_argument("--macro", default="resolver_lane")
    parser.add_argument("--max", type=float, default=12.0, help="widest channel, um")
    parser.add_argument("--near", type=float, default=30.0, help="facing edges closer than this form a channel, um")
    arguments = parser.parse_args()

    width, height = lef_size(arguments.lef, arguments.macro)

    # Read the lanes' placements
    units = None
    boxes = {}
    placed = re.compile(r"^\s*-\s+(\S+)\s+%s\b.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)" % re.escape(arguments.macro))
    with open(arguments.def_file) as def_file:
        for line in def_file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = placed.match(line)
            if match and units:
                x = int(match.group(2)) / units
                y = int(match.group(3)) / units
                boxes[match.group(1)] = (x, y, x + width, y + height)
    if len(boxes) != 8:
        print(f"check_channels: FAIL found {len(boxes)} placed {arguments.macro} instances, not 8")
        return 1

    # Measure every gap between facing edges of two lanes
    failures = 0
    channels = 0
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            a = boxes[first]
            b = boxes[second]
            overlap_x = min(a[2], b[2]) - max(a[0], b[0])
            overlap_y = min(a[3], b[3]) - max(a[1], b[1])
            if overlap_x > 0:
                gap = max(b[1] - a[3], a[1] - b[3])
                direction = "vertical"
            elif overlap_y > 0:
                gap = max(b[0] - a[2], a[0] - b[2])
                direction = "horizontal"
            else:
                continue
            if gap < 0:
                print(f"check_channels: FAIL {first} and {second} overlap")
                failures += 1
            elif gap < arguments.near:
                channels += 1
                verdict = "FAIL" if gap > arguments.max else "ok"
                print(f"check_channels: {verdict} {direction} channel {first} to {second}: {gap:.3f} um")
                if gap > arguments.max:
                    failures += 1
    if channels == 0:
        print("check_channels: FAIL no channel between lanes found")
        return 1
    print(f"check_channels: {channels} channels, {failures} over {arguments.max} um")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
