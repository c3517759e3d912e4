#!/usr/bin/env python3
"""Top floorplan generator"""

import argparse
import contextlib
import glob
import io
import math
import os
import re
import sys

LANES = 8
MEMBER_MACRO = "fakeram_256x64"

# Routing pitches of the top's layers (um)
VERTICAL_PITCH = {"M3": 0.036, "M5": 0.048, "M7": 0.064}
HORIZONTAL_PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def round_um(value):
    return round(value, 3)


def read_lef_size(path, macro):
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S)
    if not match:
        sys.exit("error: macro %s not found in %s" % (macro, path))
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(1))
    if not size:
        sys.exit("error: macro %s in %s has no SIZE" % (macro, path))
    return float(size.group(1)), float(size.group(2))


def read_lef_pin_side(path, macro, width, height):
    """Edge on which the request pins of a macro lie (E, W, N or S)."""
    text = open(path).read()
    body = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (macro, macro), text, re.S).group(1)
    counts = {"E": 0, "W": 0, "N": 0, "S": 0}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if not pin.group(1).startswith("req_"):
            continue
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", pin.group(2))
        if not rect:
            continue
        x1, y1, x2, y2 = map(float, rect.groups())
        distances = {"W": x1, "E": width - x2, "S": y1, "N": height - y2}
        counts[min(distances, key=distances.get)] += 1
    if sum(counts.values()) == 0:
        return None
    return max(counts, key=counts.get)


def read_def_banks(path):
    """Member bank boxes in the lane's own frame, from a DEF of the lane."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    banks = []
    pattern = r"-\s+(\S+)\s+%s\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)" % MEMBER_MACRO
    for match in re.finditer(pattern, text):
        banks.append((match.group(1), int(match.group(2)) / units, int(match.group(3)) / units,
                      match.group(4)))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    outline = tuple(int(v) / units for v in die.groups()) if die else None
    return banks, outline


def read_lane_ports(path):
    """Port widths of resolver_lane from its RTL."""
    if not os.path.exists(path):
        return {}
    text = open(path).read()
    header = re.search(r"module\s+resolver_lane\b.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        return {}
    ports = {}
    for match in re.finditer(r"(input|output)\s+logic\s*(?:\[(\d+):(\d+)\])?\s*(\w+)", header.group(1)):
        width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        ports[match.group(4)] = width
    return ports


def read_def_pin_side(path):
    """Edge of the lane's request pins, from a DEF of the lane."""
    text = open(path).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    x1, y1, x2, y2 = map(int, die.groups())
    counts = {"E": 0, "W": 0, "N": 0, "S": 0}
    pins = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    for match in re.finditer(r"-\s+(req_\S+).*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pins.group(0), re.S):
        x, y = int(match.group(2)), int(match.group(3))
        distances = {"W": x - x1, "E": x2 - x, "S": y - y1, "N": y2 - y}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get) if sum(counts.values()) else None


def newest(patterns):
    found = []
    for pattern in patterns:
        found += glob.glob(pattern, recursive=True)
    found = [path for path in found if os.path.isfile(path)]
    return max(found, key=os.path.getmtime) if found else None


def transform(x, y, width, height, origin, orient):
    """Point of a macro's own frame placed at origin with orientation."""
    if orient == "R0":
        px, py = x, y
    elif orient == "MX":
        px, py = x, height - y
    elif orient == "MY":
        px, py = width - x, y
    elif orient == "R180":
        px, py = width - x, height - y
    else:
        raise ValueError(orient)
    return origin[0] + px, origin[1] + py


def orientation(pin_side, bank_side, want_pins, want_banks):
    flip_x = pin_side != want_pins
    flip_y = bank_side != want_banks
    return {(False, False): "R0", (False, True): "MX",
            (True, False): "MY", (True, True): "R180"}[(flip_x, flip_y)]


def box_text(values):
    return "x %.3f..%.3f, y %.3f..%.3f" % (values[0], values[2], values[1], values[3])


def strap_centres(start, stop, first, pitch):
    centres = []
    k = math.ceil((start - first) / pitch)
    while first + k * pitch <= stop:
        centres.append(first + k * pitch)
        k += 1
    return centres


@contextlib.contextmanager
def output_file(path):
    """Write a file only when its text changes, so that make redoes no stage for nothing."""
    buffer = io.StringIO()
    yield buffer
    text = buffer.getvalue()
    if os.path.exists(path) and open(path).read() == text:
        return
    with open(path, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description="Derives the top's floorplan from the lane outline.")
    parser.add_argument("--root", default=os.path.dirname(os.path.dirname(os.path.dirname(
        os.path.abspath(__file__)))))
    parser.add_argument("--lane-lef", help="abstract of resolver_lane (default: newest under build/resolver_lane)")
    parser.add_argument("--lane-def", help="placed lane DEF for the member bank positions")
    parser.add_argument("--lane-size", nargs=2, type=float, metavar=("W", "H"),
                        help="lane outline when no abstract exists yet")
    parser.add_argument("--lane-rtl", help="lane RTL for the port widths (default rtl/lane/resolver_lane.sv)")
    parser.add_argument("--sensor-lef", help="thermal_sensor abstract (default views/thermal_sensor)")
    parser.add_argument("--channel", type=float, default=7.0, help="channel between stacked slots (um)")
    parser.add_argument("--strip", type=float, default=11.88,
                        help="strip beside and under the notch, and the centre channel (um)")
    parser.add_argument("--sensor-halo", type=float, default=5.0)
    parser.add_argument("--bump-pitch", type=float, default=40.0)
    parser.add_argument("--bump-size", type=float, default=16.0)
    parser.add_argument("--test-pins", choices=("channel", "lane4"), default="channel",
                        help="scan and test pins at the centre channel's foot or under lane 4 beside the register port")
    parser.add_argument("--m7-pitch", type=float, default=10.8, help="pitch of the M7 straps of one net (um)")
    parser.add_argument("--out", default=None, help="output folder (default build/anycast_resolver/floorplan)")
    parser.add_argument("--sources-toml", default=None,
                        help="power sources for sign-off (default flow/anycast_resolver/power_sources.toml)")
    args = parser.parse_args()

    root = args.root
    out = args.out or os.path.join(root, "build", "anycast_resolver", "floorplan")
    os.makedirs(out, exist_ok=True)
    notes = []

    # Read the lane outline
    lane_lef = args.lane_lef or newest([os.path.join(root, "build/resolver_lane/**/resolver_lane*.lef")])
    pin_side = "E"
    if args.lane_size:
        lane_w, lane_h = args.lane_size
        notes.append("lane outline given on the command line")
    elif lane_lef:
        lane_w, lane_h = read_lef_size(lane_lef, "resolver_lane")
        pin_side = read_lef_pin_side(lane_lef, "resolver_lane", lane_w, lane_h) or "E"
        notes.append("lane outline from %s" % os.path.relpath(lane_lef, root))
    else:
        lane_w, lane_h = 144.0, 88.0
        notes.append("lane outline is the planning estimate (no lane abstract yet)")
        if args.lane_def:
            _, outline = read_def_banks(args.lane_def)
            lane_w, lane_h = outline[2] - outline[0], outline[3] - outline[1]
            pin_side = read_def_pin_side(args.lane_def) or "E"
            notes[-1] = "lane outline and pin side from %s" % os.path.relpath(args.lane_def, root)
    print("lane outline %.3f x %.3f um, pins on the %s edge" % (lane_w, lane_h, pin_side))

    # Read the member banks inside the lane
    lane_def = args.lane_def or newest([os.path.join(root, "build/resolver_lane/**/resolver_lane*.def"),
                                        os.path.join(root, "build/resolver_lane/**/2_floorplan.def"),
                                        os.path.join(root, "build/resolver_lane/**/3_place.def")])
    banks = []
    if lane_def:
        found, outline = read_def_banks(lane_def)
        if outline and abs((outline[2] - outline[0]) - lane_w) < 0.01 and len(found) == 4:
            banks = [(bx - outline[0], by - outline[1]) for _, bx, by, _ in found]
            notes.append("member banks from %s" % os.path.relpath(lane_def, root))
    bank_w, bank_h = 16.72, 42.0
    platform_lef = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                "platforms/asap7/lef/%s.lef" % MEMBER_MACRO)
    if os.path.exists(platform_lef):
        bank_w, bank_h = read_lef_size(platform_lef, MEMBER_MACRO)
    if not banks:
        # Assume one row of banks along the lane's south edge, centred, 2 um from the edge
        row = 4 * bank_w + 3 * 2.0
        banks = [((lane_w - row) / 2 + k * (bank_w + 2.0), 2.0) for k in range(4)]
        notes.append("member banks assumed in one row along the lane's south edge")
    bank_centres = [(x + bank_w / 2, y + bank_h / 2) for x, y in banks]
    bank_y = sum(y for _, y in bank_centres) / 4
    bank_side = "S" if bank_y < lane_h / 2 else "N"

    # Read the sensor outline
    sensor_lef = args.sensor_lef or os.path.join(root, "views/thermal_sensor/thermal_sensor.lef")
    if os.path.exists(sensor_lef):
        sensor_w, sensor_h = read_lef_size(sensor_lef, "thermal_sensor")
        notes.append("sensor outline from %s" % os.path.relpath(sensor_lef, root))
    else:
        sensor_w, sensor_h = 40.0, 40.0
        notes.append("sensor outline is the planning estimate (no sensor abstract yet)")

    # Derive channels and the bounding box
    strip = snap_down(args.strip, SITE_WIDTH)
    band = snap_down(args.strip, ROW_HEIGHT)
    channel = snap_down(args.channel, ROW_HEIGHT)
    lane_w_snap = snap_up(lane_w, SITE_WIDTH)
    lane_h_snap = snap_up(lane_h, ROW_HEIGHT)
    notch_x = lane_w_snap + strip
    notch_y = 3 * lane_h_snap + 2 * channel + band
    die_w = 2 * notch_x
    die_h = 2 * notch_y

    # Place the lanes, the west column from both ends and the east column from the south
    x_west = 0.0
    x_east = notch_x
    y_row = [0.0, lane_h_snap + channel, 2 * (lane_h_snap + channel)]
    lanes = {}
    north_rows = [die_h - lane_h_snap - k * (lane_h_snap + channel) for k in range(3)]
    for k in range(3):
        lanes[k] = (x_west, north_rows[k], orientation(pin_side, bank_side, "E", "S"))
    lanes[3] = (x_west, y_row[1], orientation(pin_side, bank_side, "E", "N"))
    lanes[4] = (x_west, y_row[0], orientation(pin_side, bank_side, "E", "N"))
    # Lanes 5 to 7 face their pins east, into the margin along the die's east edge, so that
    # the centre channel beside lanes 3 and 6 carries only the wires of lanes 3 and 4.
    for k, lane in enumerate((5, 6, 7)):
        lanes[lane] = (x_east, y_row[2 - k], orientation(pin_side, bank_side, "E", "N"))

    # Find the centroid of the 32 member banks
    points = []
    for lane, (x, y, orient) in lanes.items():
        for bx, by in bank_centres:
            points.append(transform(bx, by, lane_w, lane_h, (x, y), orient))
    centroid = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # Shared slot between lane 3 and lane 2 in the west column
    shared = (0.0, y_row[1] + lane_h_snap, lane_w_snap, north_rows[2])
    centre_channel = (lane_w_snap, 0.0, notch_x, notch_y)
    notch_strip = (lane_w_snap, notch_y, notch_x, die_h)
    request_band = (notch_x, notch_y - band, die_w, notch_y)
    east_margin = (notch_x + lane_w_snap, 0.0, die_w, notch_y - band)
    notch = (notch_x, notch_y, die_w, die_h)
    channels = []
    for column_x, rows in ((x_west, (0,)), (x_east, (0, 1))):
        for k in rows:
            channels.append((column_x, y_row[k] + lane_h_snap, column_x + lane_w_snap, y_row[k + 1]))
    for k in range(2):
        channels.append((x_west, north_rows[k + 1] + lane_h_snap, lane_w_snap, north_rows[k]))

    # Put the sensor as near the centroid as the shared slot and its halo allow
    halo = args.sensor_halo
    low_x = shared[0] + halo + sensor_w / 2
    high_x = shared[2] - halo - sensor_w / 2
    low_y = shared[1] + halo + sensor_h / 2
    high_y = shared[3] - halo - sensor_h / 2
    sensor_cx = min(max(centroid[0], low_x), high_x)
    sensor_cy = min(max(centroid[1], low_y), high_y)
    sensor_x = snap_down(sensor_cx - sensor_w / 2, SITE_WIDTH)
    sensor_y = snap_down(sensor_cy - sensor_h / 2, ROW_HEIGHT)
    sensor_cx = sensor_x + sensor_w / 2
    sensor_cy = sensor_y + sensor_h / 2
    sensor_distance = math.hypot(sensor_cx - centroid[0], sensor_cy - centroid[1])
    print("bank centroid (%.1f, %.1f), sensor centre (%.1f, %.1f), distance %.1f um"
          % (centroid[0], centroid[1], sensor_cx, sensor_cy, sensor_distance))

    # Regions of the shared slot, with the table (srgb) beside the sensor
    result_strip = 12.0
    regions = {
        "result": (shared[0], shared[1], shared[0] + result_strip, shared[3]),
        "srgb": (shared[0] + result_strip, shared[1] + 10.0, sensor_x - halo, shared[3] - 10.0),
        "register": (shared[0] + result_strip, shared[1], sensor_x - halo, shared[1] + 10.0),
        "broadcast": (sensor_x - halo, shared[1], shared[2], sensor_y - halo),
        "sensor": (sensor_x - halo, sensor_y - halo, sensor_x + sensor_w + halo, sensor_y + sensor_h + halo),
    }

    # Power grid straps, with offsets to the strap centre as the grid script takes them
    # M8 and M9 carry power alone, so their straps take the kit's widest 2 um, with the 1 um gap
    # that wide metal needs between the nets.
    m9_pitch = 6.2
    m8_pitch = 6.2
    m7_pitch = args.m7_pitch
    strap_width = {"M7": 0.544, "M8": 2.0, "M9": 2.0}

    # Bumps on a 40 um grid, centred on the die, VDD and VSS alternating
    pitch = args.bump_pitch
    columns = int(math.floor((die_w - args.bump_size) / pitch)) + 1
    rows = int(math.floor((die_h - args.bump_size) / pitch)) + 1
    bump_x0 = round_um((die_w - (columns - 1) * pitch) / 2)
    bump_y0 = round_um((die_h - (rows - 1) * pitch) / 2)
    half = args.bump_size / 2
    bumps = []
    for i in range(columns):
        for j in range(rows):
            bx = bump_x0 + i * pitch
            by = bump_y0 + j * pitch
            if bx + half > notch_x and by + half > notch_y:
                continue
            bumps.append(("VDD" if (i + j) % 2 == 0 else "VSS", round_um(bx), round_um(by)))
    m9_offset = {"VDD": bump_x0, "VSS": bump_x0 + m9_pitch / 2}
    m8_offset = {"VDD": bump_y0, "VSS": bump_y0 + m8_pitch / 2}

    # Step the offsets back to the first strap pair of each layer inside the die, since the
    # grid script draws straps from its offset on
    def first_strap(offset, pitch):
        return offset - math.floor((offset - strap_width["M9"]) / pitch) * pitch

    # Feed points on the M9 straps of each bump's net under its pad
    # Leave out points within 12 um of the die's edges and of the notch, because the grid ends
    # short of them (by 9.2 to 9.7 um in run top-route-10) and they lie on no strap.
    edge = 12.0

    def inside_grid(x, y):
        if x < edge or y < edge or x > die_w - edge or y > die_h - edge:
            return False
        return not (x > notch_x - edge and y > notch_y - edge)

    sources = {"VDD": [], "VSS": []}
    for net, bx, by in bumps:
        for sx in strap_centres(bx - half, bx + half, m9_offset[net], m9_pitch):
            for dy in (-half + 2.0, 0.0, half - 2.0):
                if inside_grid(sx, by + dy):
                    sources[net].append((round_um(sx), round_um(by + dy)))

    # M7 strap centres, which the south edge pins keep clear of
    m7_first = 2.0 + strap_width["M7"] / 2
    m7_straps = sorted(strap_centres(0, die_w, m7_first, m7_pitch)
                       + strap_centres(0, die_w, m7_first + m7_pitch / 2, m7_pitch))

    # A VDD and a VSS strap over the middle of each lane column, where the drop analysis
    # feeds a lane, each 0.35 um off the middle
    m7_middles = []
    for column_x in (x_west, x_east):
        middle = column_x + lane_w / 2
        for net, sx in (("VDD", middle - 0.35), ("VSS", middle + 0.35)):
            if any(abs(sx - x) < strap_width["M7"] + 0.1 for x in m7_straps):
                raise SystemExit("error: the %s strap at %.3f um over a lane's middle meets a regular M7 strap" % (net, sx))
            m7_middles.append((net, round_um(sx)))
    m7_straps = sorted(m7_straps + [x for _, x in m7_middles])

    # Count tracks in the centre channel
    tracks = {}
    for layer, layer_pitch in VERTICAL_PITCH.items():
        tracks[layer] = int(strip / layer_pitch)
    m7_in_channel = [x for x in m7_straps if lane_w_snap - 0.3 < x < notch_x + 0.3]
    m7_lost = int(len(m7_in_channel) * (strap_width["M7"] + 2 * 0.032) / VERTICAL_PITCH["M7"] + 0.999)
    m5_straps = len(strap_centres(lane_w_snap, notch_x, 0.3, 5.4)) * 2
    m5_lost = int(m5_straps * (0.12 + 2 * 0.024) / VERTICAL_PITCH["M5"] + 0.999)
    usable = sum(tracks.values()) - m7_lost - m5_lost

    # Count signals through the centre channel beside lanes 3 and 6
    lane_rtl = args.lane_rtl or os.path.join(root, "rtl/lane/resolver_lane.sv")
    ports = read_lane_ports(lane_rtl)
    if ports:
        notes.append("lane port widths from %s" % os.path.relpath(lane_rtl, root))
    else:
        ports = {"req_valid": 1, "req_label": 20, "req_hash": 16, "req_neighbor": 6,
                 "winner_valid": 1, "winner_drop": 1, "winner_adjacency": 16,
                 "winner_neighbor": 6, "winner_index": 20, "update_data": 64, "readback_data": 64}
        notes.append("lane port widths are planning estimates")
    request_bits = sum(w for n, w in ports.items() if n.startswith("req_"))
    winner_bits = sum(w for n, w in ports.items() if n.startswith("winner_"))
    per_lane = ("update_start", "update_seq", "update_cancel", "update_done", "update_error",
                "forced_slot", "scan_in", "scan_out")
    shared_bits = sum(w for n, w in ports.items()
                      if (n.startswith("update_") or n == "slot_window") and n not in per_lane)
    lane_bits = sum(ports.get(n, 0) for n in per_lane)
    readback_bits = ports.get("readback_data", 64)
    # Lanes 3 and 4 leave every pin wire in the channel beside lane 3, since a top wire can only
    # turn over a channel. Lanes 6 and 7 add their own broadcast and read-back wires from the
    # channels between them, and the shared broadcast passes once.
    crossing = (2 * request_bits + 2 * winner_bits + shared_bits + 3 * lane_bits
                + 3 * readback_bits + 4)
    broadcast_bits = shared_bits + 3 * lane_bits + 3 * readback_bits

    # Write the Tcl for the flow
    tcl = os.path.join(out, "top_floorplan.tcl")
    with output_file(tcl) as handle:
        def put(name, value):
            handle.write("set %s {%s}\n" % (name, value))

        def box(values):
            return " ".join("%.3f" % v for v in values)

        handle.write("# Generated by flow/floorplan/top_floorplan.py, do not edit\n")
        put("fp_die", box((0, 0, die_w, die_h)))
        put("fp_notch", box(notch))
        put("fp_lane_size", box((lane_w, lane_h)))
        handle.write("set fp_lanes [dict create]\n")
        for lane, (x, y, orient) in sorted(lanes.items()):
            handle.write("dict set fp_lanes u_lane%d {%.3f %.3f %s}\n" % (lane, x, y, orient))
        put("fp_sensor", "%.3f %.3f R0" % (sensor_x, sensor_y))
        put("fp_sensor_halo", "%.3f" % halo)
        put("fp_shared", box(shared))
        put("fp_centre_channel", box(centre_channel))
        put("fp_notch_strip", box(notch_strip))
        put("fp_request_band", box(request_band))
        put("fp_east_margin", box(east_margin))
        handle.write("set fp_channels {\n")
        for item in channels:
            handle.write("  {%s}\n" % box(item))
        handle.write("}\n")
        handle.write("set fp_regions [dict create]\n")
        for name, item in regions.items():
            handle.write("dict set fp_regions %s {%s}\n" % (name, box(item)))

        # Pin groups, each with its edge, fixed coordinate, span and layers
        handle.write("set fp_pin_groups [dict create]\n")
        for lane in range(3):
            x, y, _ = lanes[lane]
            handle.write("dict set fp_pin_groups request%d {notch_west %.3f %.3f %.3f {M4 M6}}\n"
                         % (lane, notch_x, y + 4.0, y + lane_h_snap - 4.0))
        span = (die_w - notch_x) / 5
        for k, lane in enumerate(range(3, 8)):
            start = notch_x + k * span
            handle.write("dict set fp_pin_groups request%d {notch_south %.3f %.3f %.3f {M5 M7}}\n"
                         % (lane, notch_y, start + 1.5, start + span - 1.5))
        handle.write("dict set fp_pin_groups result {west 0.000 %.3f %.3f {M4 M6}}\n"
                     % (shared[1] + 3.0, shared[3] - 3.0))
        if args.test_pins == "channel":
            register_end = lane_w_snap - 4.0
            test_span = (lane_w_snap + 1.0, notch_x - 1.0)
        else:
            # Scan and test pins share the south edge under lane 4 with the register port, so
            # their wires rise over lanes 4 and 3 on M7 and stay out of the centre channel.
            register_end = lane_w_snap / 2
            test_span = (lane_w_snap / 2 + 2.0, lane_w_snap - 4.0)
        handle.write("dict set fp_pin_groups register {south 0.000 %.3f %.3f {M7}}\n"
                     % (4.0, register_end))
        handle.write("dict set fp_pin_groups clock {south 0.000 %.3f %.3f {M5}}\n"
                     % (lane_w_snap + 1.0, notch_x - 1.0))
        handle.write("dict set fp_pin_groups test {south 0.000 %.3f %.3f {M7}}\n" % test_span)
        put("fp_m7_straps", " ".join("%.3f" % x for x in m7_straps))
        put("fp_strap_width", " ".join("%s %.3f" % item for item in strap_width.items()))
        put("fp_m7_pitch", "%.3f" % m7_pitch)
        put("fp_m7_offset", "%.3f" % m7_first)
        put("fp_m7_middles", " ".join("%s %.3f" % item for item in m7_middles))
        put("fp_m8_pitch", "%.3f" % m8_pitch)
        put("fp_m8_offset", "%.3f" % first_strap(m8_offset["VDD"], m8_pitch))
        put("fp_m9_pitch", "%.3f" % m9_pitch)
        put("fp_m9_offset", "%.3f" % first_strap(m9_offset["VDD"], m9_pitch))
        put("fp_bump_size", "%.3f" % args.bump_size)
        handle.write("set fp_bumps {\n")
        for net, bx, by in bumps:
            handle.write("  {%s %.3f %.3f}\n" % (net, bx, by))
        handle.write("}\n")
        put("fp_bank_centroid", "%.3f %.3f" % centroid)

    # Write the die for the flow's make
    with output_file(os.path.join(out, "top_floorplan.mk")) as handle:
        handle.write("# Generated by flow/floorplan/top_floorplan.py, do not edit\n")
        handle.write("export DIE_AREA = 0 0 %.3f %.3f\n" % (die_w, die_h))
        handle.write("export CORE_AREA = 0 0 %.3f %.3f\n" % (die_w, die_h))

    # Write voltage sources for the drop analysis
    for net in ("VDD", "VSS"):
        with output_file(os.path.join(out, "bumps_%s.vsrc" % net)) as handle:
            for bump_net, bx, by in bumps:
                if bump_net == net:
                    handle.write("%.3f,%.3f,%.3f,%s\n" % (bx, by, args.bump_size,
                                                          "0.63" if net == "VDD" else "0"))

    # Write the feed points for sign-off
    sources_toml = args.sources_toml or os.path.join(root, "flow/anycast_resolver/power_sources.toml")
    with output_file(sources_toml) as handle:
        handle.write("# Generated by flow/floorplan/top_floorplan.py from the bump map, do not edit.\n")
        handle.write("# Each bump of %.0f um feeds its net's M9 straps under the pad.\n" % args.bump_size)
        handle.write("[power]\n")
        for net in ("VDD", "VSS"):
            handle.write("sources.%s = [\n" % net)
            for sx, sy in sources[net]:
                handle.write("  [\"M9\", %.3f, %.3f],\n" % (sx, sy))
            handle.write("]\n")

    # Write the summary
    summary = os.path.join(out, "top_floorplan.txt")
    with output_file(summary) as handle:
        line = handle.write
        for note in notes:
            line("source: %s\n" % note)
        line("lane outline       %8.3f x %8.3f um (slot %8.3f x %8.3f)\n" % (lane_w, lane_h, lane_w_snap, lane_h_snap))
        line("bounding box       %8.3f x %8.3f um, area %.0f um2\n" % (die_w, die_h, die_w * die_h))
        line("notch              %s\n" % box_text(notch))
        line("L area             %.0f um2\n" % (die_w * die_h - (die_w - notch_x) * (die_h - notch_y)))
        line("centre channel     %8.3f um wide, y 0..%.3f\n" % (strip, notch_y))
        line("strip by notch     %8.3f um wide\n" % strip)
        line("band under notch   %8.3f um high\n" % band)
        line("slot channels      %8.3f um high\n" % channel)
        line("east margin        %8.3f um wide\n" % (die_w - notch_x - lane_w_snap))
        line("shared slot        %s (%.3f x %.3f um)\n"
             % (box_text(shared), shared[2] - shared[0], shared[3] - shared[1]))
        for lane, (x, y, orient) in sorted(lanes.items()):
            line("u_lane%d            origin (%8.3f, %8.3f) %s\n" % (lane, x, y, orient))
        line("u_sensor           origin (%8.3f, %8.3f) centre (%.3f, %.3f)\n" % (sensor_x, sensor_y, sensor_cx, sensor_cy))
        line("bank centroid      (%.3f, %.3f)\n" % centroid)
        line("sensor to centroid %.1f um (limit 60)\n" % sensor_distance)
        for name, item in regions.items():
            line("region %-11s %s\n" % (name, box_text(item)))
        line("channel tracks     M3 %d, M5 %d, M7 %d, total %d\n"
             % (tracks["M3"], tracks["M5"], tracks["M7"], sum(tracks.values())))
        line("straps in channel  M5 %d (%d tracks), M7 %d (%d tracks)\n"
             % (m5_straps, m5_lost, len(m7_in_channel), m7_lost))
        line("usable tracks      %d\n" % usable)
        line("channel signals    %d (requests of lanes 3 and 4 %d, their winners %d, "
             "broadcast, read-back and scan %d, clock, reset and test 4)\n"
             % (crossing, 2 * request_bits, 2 * winner_bits, broadcast_bits))
        line("channel occupancy  %.0f%%\n" % (100.0 * crossing / usable))
        line("bumps              %d (VDD %d, VSS %d), %.0f um pitch, %.0f um pads, first at (%.3f, %.3f)\n"
             % (len(bumps), sum(1 for b in bumps if b[0] == "VDD"), sum(1 for b in bumps if b[0] == "VSS"),
                pitch, args.bump_size, bump_x0, bump_y0))
        line("feed points        VDD %d, VSS %d\n" % (len(sources["VDD"]), len(sources["VSS"])))
    print(open(summary).read(), end="")
    print("wrote %s, %s and %s" % (tcl, summary, sources_toml))

    if sensor_distance > 60.0:
        sys.exit("error: sensor centre is %.1f um from the bank centroid (limit 60)" % sensor_distance)
    if crossing > usable:
        sys.exit("error: %d signals for %d usable tracks in the centre channel" % (crossing, usable))


if __name__ == "__main__":
    main()
