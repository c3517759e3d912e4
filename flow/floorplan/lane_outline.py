#!/usr/bin/env python3
"""Lane outline from the synthesized cell area"""

import argparse
import gzip
import math
import re
import sys
from pathlib import Path

# Targets, the kit's row and site, and the core margin (um)
UTILIZATION = 0.63
ASPECT = 144.0 / 88.0
ROW = 0.27
SITE = 0.054
MARGIN = 1.08
TAP_SHARE = 0.015
# Allow 12.5% for the cells that repair, the clock tree and hold fixing add after synthesis
# They came to 10.3% of the scan-swapped cell area in run lane-route-01. An allowance of 11%
# left the routed lane at 63.2% (run lane-signoff-02), and 12.5% gave 62.4% (run lane-route-03).
LAYOUT_GROWTH = 0.125


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def scan_twin_areas(lib_dir):
    """Area of each plain flop and of its scan twin, from the slow libraries."""
    areas = {}
    for path in sorted(lib_dir.glob("asap7sc7p5t_SEQ_*_SS_nldm_*.lib")):
        for name, area in re.findall(r"cell\s*\(\s*(\w+)\s*\)\s*\{\s*area\s*:\s*([\d.]+)", read_text(path)):
            areas[name] = float(area)
    return areas


def macro_sizes(lef_dir, names):
    sizes = {}
    for name in names:
        text = (lef_dir / f"{name}.lef").read_text()
        width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
        sizes[name] = (float(width), float(height))
    return sizes


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cells", required=True, type=Path)
    parser.add_argument("--lib-dir", required=True, type=Path)
    parser.add_argument("--lef-dir", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    twins = scan_twin_areas(args.lib_dir)
    cell_area = 0.0
    scan_extra = 0.0
    macros = {}
    rows = 0
    for line in args.cells.read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)$", line)
        if not match:
            continue
        count, area, name = int(match[1]), float(match[2]), match[3]
        if "_ASAP7_" not in name and not name.startswith("fakeram"):
            continue
        rows += 1
        if name.startswith("fakeram"):
            macros[name] = count
            continue
        cell_area += area
        flop = re.match(r"DFFHQN(x\d)_ASAP7_75t_(\w+)$", name)
        if flop:
            twin = f"SDFH{flop[1]}_ASAP7_75t_{flop[2]}"
            if twin not in twins or name not in twins:
                sys.exit(f"lane_outline: no scan twin area for {name}")
            scan_extra += count * (twins[twin] - twins[name])
    if rows == 0 or not macros:
        sys.exit(f"lane_outline: no cells or no macros read from {args.cells}")

    sizes = macro_sizes(args.lef_dir, macros)
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in macros.items())
    placed_area = (cell_area + scan_extra) * (1 + TAP_SHARE) + macro_area
    routed_area = placed_area + (cell_area + scan_extra) * LAYOUT_GROWTH
    core_area = routed_area / UTILIZATION

    height = snap_up(math.sqrt(core_area / ASPECT), 4 * ROW)
    width = snap_up(core_area / height, 4 * SITE)
    die_width = width + 2 * MARGIN
    die_height = height + 2 * MARGIN

    print(f"cells {cell_area:.1f} um2, scan swap +{scan_extra:.1f} um2, macros {macro_area:.1f} um2")
    print(f"core {width:.3f} x {height:.3f} um at {100 * placed_area / (width * height):.1f}% placed, "
          f"{100 * routed_area / (width * height):.1f}% expected after routing")
    print(f"die {die_width:.3f} x {die_height:.3f} um")

    args.out.write_text(
        "# Written by flow/floorplan/lane_outline.py from the synthesized cell area\n"
        f"export DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"export CORE_AREA = {MARGIN:.3f} {MARGIN:.3f} {MARGIN + width:.3f} {MARGIN + height:.3f}\n"
    )


if __name__ == "__main__":
    main()
