#!/usr/bin/env python3
"""SLVT share of the placed cells in a DEF"""

import argparse
import re
import sys

# Physical-only cells that do not count as logic
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max", type=float, default=0.35, help="largest SLVT share of the cells")
    arguments = parser.parse_args()

    # Count the standard cells by flavour in the COMPONENTS section
    total = 0
    slvt = 0
    in_components = False
    component = re.compile(r"^\s*-\s+\S+\s+(\S+)")
    with open(arguments.def_file) as def_file:
        for line in def_file:
            if line.startswith("COMPONENTS"):
                in_components = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not in_components:
                continue
            match = component.match(line)
            if not match:
                continue
            master = match.group(1)
            if not master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")) or PHYSICAL.match(master):
                continue
            total += 1
            if master.endswith("_ASAP7_75t_SL"):
                slvt += 1
    if total == 0:
        print(f"check_slvt: FAIL no standard cells found in {arguments.def_file}")
        return 1
    share = slvt / total
    print(f"check_slvt: {slvt} of {total} cells are SLVT ({100 * share:.1f}%, limit {100 * arguments.max:.0f}%)")
    if share > arguments.max:
        print("check_slvt: FAIL the SLVT share is over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
