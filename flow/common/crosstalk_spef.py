#!/usr/bin/env python3
"""SPEF variants for the crosstalk bound

Reads a SPEF whose coupling capacitors stand between two nets, and writes one SPEF per
variant in which every coupling capacitor is grounded on the net's own node and multiplied by
the net's factor: a data net's factor for every data net, whatever its neighbour (a data net's
coupling to a clock net counts with the data net), and the clock factor for the nets of the
clock network. A variant is named dXcY: d2c1 doubles the data nets' coupling and keeps the
clock nets' as extracted, d0c1 removes the data nets' coupling.

The extraction lists each coupling capacitor under both of its nets, own node first. Both are
checked: the coupling that net A lists to net B must equal what B lists to A, and any other line
in a capacitance section stops the script.
"""

import argparse
import re
import sys

VARIANT = re.compile(r"^d([0-9.]+)c([0-9.]+)$")


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_clock_nets(path):
    nets = set()
    ended = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("end clock nets "):
                count = int(line.split()[-1])
                ended = True
                break
            if line:
                nets.add(plain(line))
    if not ended:
        raise InputError("%s ends without its closing line" % path)
    if count != len(nets):
        raise InputError("%s lists %d nets but says %d" % (path, len(nets), count))
    if not nets:
        raise InputError("%s lists no clock net" % path)
    return nets


def format_cap(value):
    return "%.6g" % value


def transform(spef, clock_nets, variants, out_dir):
    factors = {}
    for variant in variants:
        match = VARIANT.match(variant)
        if not match:
            raise InputError("variant %s is not dXcY" % variant)
        factors[variant] = (float(match.group(1)), float(match.group(2)))
    outputs = {v: open("%s/%s.spef" % (out_dir, v), "w") for v in variants}

    names = {}
    section = None
    in_map = False
    seen_clock = set()
    counts = {"nets": 0, "clock_nets": 0, "coupling": 0, "data_coupling_pf": 0.0, "clock_coupling_pf": 0.0}
    # Coupling listed by each net to each other net or pin, and the net of every pin
    listed = {}
    pin_net = {}
    net_lines = None

    def write_all(text):
        for handle in outputs.values():
            handle.write(text)

    def flush_net(net):
        # Sum each node's grounded and coupling capacitance, then write it per variant
        own = net["own"]
        is_clock = net["name"] in clock_nets
        for variant, (data_factor, clock_factor) in factors.items():
            factor = clock_factor if is_clock else data_factor
            node_caps = {}
            order = []
            for node, ground, coupling in net["caps"]:
                if node not in node_caps:
                    node_caps[node] = 0.0
                    order.append(node)
                node_caps[node] += ground + coupling * factor
            total = sum(node_caps.values())
            handle = outputs[variant]
            handle.write("*D_NET %s %s\n" % (net["id"], format_cap(total)))
            handle.writelines(net["conn"])
            handle.write("*CAP\n")
            for index, node in enumerate(order, 1):
                handle.write("%d %s %s\n" % (index, node, format_cap(node_caps[node])))
            handle.writelines(net["res"])
            handle.write("*END\n\n")

    net = None
    with open(spef) as handle:
        for line in handle:
            if net is None:
                if line.startswith("*D_NET"):
                    fields = line.split()
                    name = plain(names.get(fields[1], fields[1]))
                    net = {"id": fields[1], "name": name, "conn": [], "res": [], "caps": [],
                           "own": set(), "pins": set()}
                    section = None
                    counts["nets"] += 1
                    if name in clock_nets:
                        seen_clock.add(name)
                        counts["clock_nets"] += 1
                    continue
                if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                    raise InputError("capacitance unit is not 1 PF: %s" % line.strip())
                if line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map:
                    fields = line.split()
                    if len(fields) == 2 and fields[0].startswith("*"):
                        names[fields[0]] = fields[1]
                    elif fields:
                        in_map = False
                write_all(line)
                continue
            stripped = line.strip()
            if stripped.startswith("*CONN"):
                section = "conn"
                net["conn"].append(line)
                continue
            if stripped.startswith("*CAP"):
                section = "cap"
                continue
            if stripped.startswith("*RES"):
                section = "res"
                net["res"].append(line)
                continue
            if stripped.startswith("*END"):
                flush_net(net)
                net = None
                section = None
                continue
            if section == "conn":
                net["conn"].append(line)
                fields = stripped.split()
                if fields and fields[0] in ("*I", "*P"):
                    net["pins"].add(fields[1])
                    pin_net[fields[1]] = net["id"]
                continue
            if section == "res":
                net["res"].append(line)
                continue
            if section == "cap":
                fields = stripped.split()
                if not fields:
                    continue
                if len(fields) == 3:
                    net["caps"].append((fields[1], float(fields[2]), 0.0))
                elif len(fields) == 4:
                    first, second = fields[1], fields[2]
                    def owned(node):
                        return node.split(":")[0] == net["id"] or node in net["pins"]
                    if not owned(first) or owned(second):
                        raise InputError("coupling capacitor of %s not listed own node first: %s"
                                         % (net["name"], stripped))
                    value = float(fields[3])
                    net["caps"].append((first, 0.0, value))
                    key = (net["id"], second)
                    listed[key] = listed.get(key, 0.0) + value
                    counts["coupling"] += 1
                    if net["name"] in clock_nets:
                        counts["clock_coupling_pf"] += value
                    else:
                        counts["data_coupling_pf"] += value
                else:
                    raise InputError("unparsed capacitance line in %s: %s" % (net["name"], stripped))
                continue
            if stripped:
                raise InputError("line outside a section in %s: %s" % (net["name"], stripped))
    if net is not None:
        raise InputError("the SPEF ends inside net %s" % net["name"])
    for handle in outputs.values():
        handle.close()
    missing = clock_nets - seen_clock
    if counts["nets"] == 0:
        raise InputError("no *D_NET in %s" % spef)
    if counts["clock_nets"] == 0:
        raise InputError("no clock net of the list is in %s" % spef)

    # Each pair of nets must list the same coupling from both sides
    pairs = {}
    for (own, other), value in listed.items():
        other_net = pin_net.get(other, other.split(":")[0])
        pairs[(own, other_net)] = pairs.get((own, other_net), 0.0) + value
    unpaired = 0
    for (own, other), value in pairs.items():
        back = pairs.get((other, own))
        if back is None or abs(back - value) > 1e-4 * max(value, back) + 1e-9:
            unpaired += 1
            if unpaired <= 3:
                print("crosstalk_spef: coupling of %s to %s is %.6g pF, back %s" % (own, other, value, back))
    if unpaired:
        raise InputError("%d of %d net pairs do not list the same coupling from both sides" % (unpaired, len(pairs)))
    counts["pairs"] = len(pairs)
    return counts, missing


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("spef", help="SPEF with coupling capacitors between nets")
    parser.add_argument("clock_nets", help="nets of the clock network, one a line, from timing.tcl")
    parser.add_argument("out_dir")
    parser.add_argument("--variants", default="d2c1,d2c2,d2c0,d0c1,d0c2,d0c0,d1c1")
    args = parser.parse_args()
    try:
        clock_nets = read_clock_nets(args.clock_nets)
        counts, missing = transform(args.spef, clock_nets, args.variants.split(","), args.out_dir)
    except (InputError, OSError, ValueError) as error:
        print("crosstalk_spef: FAIL %s" % error)
        sys.exit(1)
    print("crosstalk_spef: %d nets, %d of them clock nets, %d coupling entries between %d net pairs, "
          "each listed alike from both sides; coupling listed under data nets %.3f pF, under clock nets %.3f pF"
          % (counts["nets"], counts["clock_nets"], counts["coupling"], counts["pairs"] // 2,
             counts["data_coupling_pf"], counts["clock_coupling_pf"]))
    # A clock net without parasitics (a port's net kept in the netlist only) is reported
    if missing:
        print("crosstalk_spef: %d clock nets of the timing netlist are not in the SPEF, first %s"
              % (len(missing), sorted(missing)[0]))
    print("crosstalk_spef: wrote %s" % ", ".join(args.variants.split(",")))


if __name__ == "__main__":
    main()
