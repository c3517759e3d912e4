#!/usr/bin/env python3
"""ECO cone extraction."""

import argparse
import re
import sys
from collections import Counter, deque

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def fail(message):
    print(f"extract cones: FAIL {message}")
    sys.exit(1)


def read_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions[macro] = {}
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return directions


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [bit.strip() for bit in text[1:-1].split(",")]
    return [text]


def read_netlist(path, module):
    """Instances as name -> (master, {pin: net}) and the input ports."""
    with open(path) as netlist:
        text = netlist.read()
    start = text.find(f"module {module}")
    if start < 0:
        fail(f"no module {module} in {path}")
    body = text[start:text.find("endmodule", start)]
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+);", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs.update(f"{match.group(4)}[{bit}]" for bit in range(low, high + 1))
        else:
            inputs.add(match.group(4))
    if re.search(r"^\s*assign\s", body, re.M):
        fail(f"{path} has assign statements, which this script does not read")
    instances = {}
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, ports = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {}
        for port in re.finditer(r"\.(\w+)\((.*?)\)\s*(,|$)", ports, re.S):
            bits = split_bits(port.group(2))
            if len(bits) == 1:
                pins[port.group(1)] = bits[0].lstrip("\\").strip()
            else:
                for index, bit in enumerate(bits):
                    pins[f"{port.group(1)}[{len(bits) - 1 - index}]"] = bit.lstrip("\\").strip()
        instances[name] = (master, pins)
    return instances, inputs


def base_pin(pin):
    return pin.split("[")[0]


def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of changed registers and gate enables")
    parser.add_argument("netlist", help="netlist synthesized from the patched RTL")
    parser.add_argument("--base", required=True, help="netlist synthesized from the released RTL")
    parser.add_argument("--endpoints", required=True, help="file of instance name expressions and pins")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--top", default="anycast_resolver")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    instances, inputs = read_netlist(args.netlist, args.top)
    base, _ = read_netlist(args.base, args.top)
    print(f"extract cones: {len(instances)} instances in the patched netlist, {len(base)} in the released one")

    # Drivers and loads of each net
    driver = {}
    for name, (master, pins) in instances.items():
        if master not in directions:
            fail(f"no LEF for {master} ({name})")
        for pin, net in pins.items():
            direction = directions[master].get(pin, directions[master].get(base_pin(pin)))
            if direction is None:
                fail(f"{master} has no pin {pin}")
            if direction == "OUTPUT":
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)

    # Endpoints from the list
    endpoints = []
    with open(args.endpoints) as listing:
        for line in listing:
            words = line.split("#")[0].split()
            if not words:
                continue
            pattern, pin = words[0], words[1]
            matched = sorted(name for name in instances if re.fullmatch(pattern, name))
            if not matched:
                fail(f"endpoint pattern {pattern} matches nothing")
            for name in matched:
                if pin not in instances[name][1]:
                    fail(f"{name} has no pin {pin}")
                endpoints.append((name, pin))
    new_registers = sorted(name for name, (master, _) in instances.items()
                           if SEQUENTIAL.match(master) and name not in base)

    # Walk each cone back to registers, gates, blocks and ports
    cone = {}
    boundary = {}
    per_endpoint = Counter()
    for name, pin in endpoints:
        queue = deque([instances[name][1][pin]])
        seen = set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in inputs:
                boundary[net] = ("port", net)
                continue
            if net not in driver:
                fail(f"net {net} in the cone of {name}/{pin} has no driver")
            cell, out_pin = driver[net]
            master = instances[cell][0]
            if SEQUENTIAL.match(master) or master not in directions or master.startswith(("resolver_lane", "thermal_sensor")):
                boundary[net] = ("pin", cell, out_pin)
                continue
            if cell not in cone:
                per_endpoint[f"{name}/{pin}"] += 1
            cone[cell] = master
            for in_pin, in_net in instances[cell][1].items():
                if directions[master].get(in_pin, directions[master].get(base_pin(in_pin))) == "INPUT":
                    queue.append(in_net)

    # Boundary registers must exist in the released layout or be new
    for item in boundary.values():
        if item[0] == "pin" and item[1] not in base and item[1] not in new_registers:
            fail(f"boundary cell {item[1]} is in neither netlist")

    # Clock of each new register from a released register on the same clock net
    clock_ref = {}
    for name in new_registers:
        clock_net = instances[name][1].get("CLK")
        peers = sorted(other for other, (master, pins) in instances.items()
                       if other in base and SEQUENTIAL.match(master) and pins.get("CLK") == clock_net)
        if not peers:
            fail(f"no released register shares the clock of {name}")
        clock_ref[name] = peers[0]

    # Write the edit list
    def netref(net):
        if net in boundary:
            item = boundary[net]
            return f"port:{item[1]}" if item[0] == "port" else f"pin:{item[1]}:{item[2]}"
        return f"eco:{net}"

    masters = Counter(cone.values())
    with open(args.out, "w") as out:
        out.write(f"# generated by flow/eco/extract_cones.py from {args.netlist}\n")
        for name in new_registers:
            master, pins = instances[name]
            out.write(f"register\t{name}\t{master}\t{clock_ref[name]}\n")
            for pin, net in sorted(pins.items()):
                if directions[master].get(pin) == "INPUT" and pin != "CLK":
                    out.write(f"connect\t{name}\t{pin}\t{netref(net)}\n")
        for cell in sorted(cone):
            master, pins = instances[cell]
            out.write(f"cell\t{cell}\t{master}\n")
            for pin, net in sorted(pins.items()):
                out.write(f"connect\t{cell}\t{pin}\t{netref(net)}\n")
        for name, pin in endpoints:
            if name in new_registers:
                continue
            out.write(f"endpoint\t{name}\t{pin}\t{netref(instances[name][1][pin])}\n")

    print(f"extract cones: {len(endpoints)} endpoints, {len(new_registers)} new registers, "
          f"{len(cone)} cone cells, {len(boundary)} boundary nets")
    for endpoint, count in sorted(per_endpoint.items()):
        print(f"  cone {endpoint}: {count} cells first reached here")
    print("  masters: " + ", ".join(f"{master} {count}" for master, count in masters.most_common()))
    print(f"extract cones: wrote {args.out}")


if __name__ == "__main__":
    main()
