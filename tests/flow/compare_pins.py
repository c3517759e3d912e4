#!/usr/bin/env python3
"""Outline, pins and pin order of two DEFs"""

import argparse
import re
import sys


def read_def(path):
    """Die area, units and the PINS section, each pin as its statement in order"""
    units = None
    die = None
    pins = []
    count = None
    statement = []
    in_pins = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = text
            elif text.startswith("DIEAREA"):
                die = " ".join(text.split())
            elif re.match(r"^PINS \d+ ;$", text):
                count = int(text.split()[1])
                in_pins = True
            elif in_pins and text == "END PINS":
                in_pins = False
                break
            elif in_pins and text:
                statement.append(text)
                if text.endswith(";"):
                    # The net that a pin carries may be renamed by the layout; its geometry may not
                    pins.append(re.sub(r" \+ NET \S+", "", " ".join(" ".join(statement).split())))
                    statement = []
    if units is None or die is None:
        raise ValueError("%s has no UNITS or DIEAREA line" % path)
    if count is None:
        raise ValueError("%s has no PINS section" % path)
    if in_pins or statement:
        raise ValueError("%s ends inside its PINS section" % path)
    if count != len(pins):
        raise ValueError("%s says %d pins but lists %d" % (path, count, len(pins)))
    return units, die, pins


def name_of(pin):
    return pin.split()[1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF of the released layout")
    parser.add_argument("candidate", help="DEF of the new layout")
    args = parser.parse_args()

    try:
        print("compare_pins: reading %s" % args.reference)
        reference = read_def(args.reference)
        print("compare_pins: reading %s" % args.candidate)
        candidate = read_def(args.candidate)
    except (OSError, ValueError) as error:
        print("compare_pins: FAIL %s" % error)
        return 1

    problems = []
    if reference[0] != candidate[0]:
        problems.append("units differ: %s against %s" % (reference[0], candidate[0]))
    if reference[1] != candidate[1]:
        problems.append("outline differs: %s against %s" % (reference[1], candidate[1]))
    names = [name_of(pin) for pin in reference[2]]
    new_names = [name_of(pin) for pin in candidate[2]]
    if sorted(names) != sorted(new_names):
        missing = sorted(set(names) - set(new_names))
        added = sorted(set(new_names) - set(names))
        problems.append("pins differ: %d missing (%s), %d added (%s)"
                        % (len(missing), " ".join(missing[:5]), len(added), " ".join(added[:5])))
    elif names != new_names:
        first = next(k for k, (a, b) in enumerate(zip(names, new_names)) if a != b)
        problems.append("pin order differs from position %d (%s against %s)" % (first + 1, names[first], new_names[first]))
    else:
        changed = [name_of(a) for a, b in zip(reference[2], candidate[2]) if a != b]
        if changed:
            problems.append("%d pins differ in layer, shape or place, first %s" % (len(changed), changed[0]))

    print("compare_pins: outline %s" % reference[1])
    print("compare_pins: %d pins in the reference, %d in the candidate" % (len(names), len(new_names)))
    for problem in problems:
        print("compare_pins: FAIL %s" % problem)
    if problems:
        return 1
    print("compare_pins: PASS outline, every pin's layer, shape and place, and the pin order are equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
