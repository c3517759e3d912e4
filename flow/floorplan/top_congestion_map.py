#!/usr/bin/env python3
"""Top congestion and drop maps"""

import argparse
import re
import struct
import zlib

SCALE = 2
COLOURS = {
    "die": (235, 235, 235),
    "notch": (90, 60, 110),
    "lane": (150, 180, 215),
    "sensor": (240, 200, 90),
    "shared": (200, 225, 200),
    "overflow": (220, 30, 30),
    "edge": (40, 40, 40),
}


def read_floorplan(path):
    text = open(path).read()

    def box(name):
        return [float(v) for v in re.search(r"set %s \{([^}]*)\}" % name, text).group(1).split()[:4] if v[0].isdigit()]

    lanes = {name: (float(x), float(y)) for name, x, y in
             re.findall(r"dict set fp_lanes (\S+) \{(\S+) (\S+) \S+\}", text)}
    lane_w, lane_h = box("fp_lane_size")[:2]
    sensor = box("fp_sensor")[:2]
    return box("fp_die"), box("fp_notch"), box("fp_shared"), lanes, (lane_w, lane_h), sensor


def read_overflow(path):
    boxes = []
    for match in re.finditer(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", open(path).read()):
        boxes.append([float(v) for v in match.groups()])
    return boxes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(sum((list(pixels[y][x]) for x in range(width)), []))
                   for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draws the top's slots and the global router's overflow.")
    parser.add_argument("--floorplan", default="build/anycast_resolver/floorplan/top_floorplan.tcl")
    parser.add_argument("--congestion", help="congestion report of global routing")
    parser.add_argument("--voltage", help="voltage file of a drop analysis, drawn in place of congestion")
    parser.add_argument("--supply", type=float, default=0.63)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, notch, shared, lanes, lane_size, sensor = read_floorplan(args.floorplan)
    overflow = read_overflow(args.congestion) if args.congestion else []
    width = int(die[2] * SCALE) + 1
    height = int(die[3] * SCALE) + 1
    pixels = [[COLOURS["die"]] * width for _ in range(height)]

    def fill(x1, y1, x2, y2, colour, grow=0):
        for y in range(max(0, int(y1 * SCALE) - grow), min(height, int(y2 * SCALE) + 1 + grow)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x1 * SCALE) - grow), min(width, int(x2 * SCALE) + 1 + grow)):
                row[x] = colour

    def frame(x1, y1, x2, y2):
        fill(x1, y1, x2, y1, COLOURS["edge"])
        fill(x1, y2, x2, y2, COLOURS["edge"])
        fill(x1, y1, x1, y2, COLOURS["edge"])
        fill(x2, y1, x2, y2, COLOURS["edge"])

    # Draw slots, sensor and notch, then the overflowing gcells, grown to be seen
    fill(*shared, COLOURS["shared"])
    for x, y in lanes.values():
        fill(x, y, x + lane_size[0], y + lane_size[1], COLOURS["lane"])
        frame(x, y, x + lane_size[0], y + lane_size[1])
    fill(sensor[0], sensor[1], sensor[0] + 39.96, sensor[1] + 39.96, COLOURS["sensor"])
    fill(*notch, COLOURS["notch"])
    for item in overflow:
        fill(*item, COLOURS["overflow"], grow=2)

    # Shade each top cell by its drop, white at none to red at 2% of the supply
    if args.voltage:
        worst = 0.0
        for line in open(args.voltage).read().splitlines()[1:]:
            fields = line.split(",")
            if fields[0].startswith("u_lane") or fields[0] == "u_sensor":
                continue
            volts = float(fields[5])
            drop = args.supply - volts if fields[1] == "VDD" else volts
            worst = max(worst, drop)
            share = min(1.0, drop / (0.02 * args.supply))
            colour = (255, int(255 * (1 - share)), int(255 * (1 - share)))
            fill(float(fields[3]), float(fields[4]), float(fields[3]), float(fields[4]), colour)
        print("worst drop of a top cell %.2f mV (%.2f%%)" % (worst * 1000, 100 * worst / args.supply))
    frame(*die)

    write_png(args.out, pixels, width, height)
    print("drew %d overflowing gcells into %s" % (len(overflow), args.out))


if __name__ == "__main__":
    main()
