#!/usr/bin/env python3
"""Faults in a DEF for the spare check"""

import argparse
import math
import os
import re
import sys
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import check_spares  # noqa: E402

# Loads of a moved net stay off buffers and flops, so that every fault ends at logic
FEEDTHROUGH = re.compile(r"^(BUF|INV|CKINV|HB[0-9]|SDFH|DLL)")

# Extra reach (um) over a sizing case's distance, for cell locations taken in place of centres
LOCATION_MARGIN = 3.0


class Plan:
    def __init__(self, layout):
        self.layout = layout
        self.dropped_components = set()
        self.components = {}
        self.nets = {}
        self.new_nets = {}
        self.pins = {}
        for (owner, pin), net in layout.pin_nets.items():
            self.pins.setdefault(owner, []).append(net.name)

    def connections(self, name):
        if name in self.new_nets:
            return self.new_nets[name]
        if name not in self.nets:
            self.nets[name] = list(self.layout.nets[name].connections)
        return self.nets[name]

    def drop_net(self, name):
        self.nets[name] = None

    def net_of(self, owner, pin):
        for name, connections in list(self.nets.items()) + list(self.new_nets.items()):
            if connections is not None and (owner, pin) in connections:
                return name
        net = self.layout.pin_nets.get((owner, pin))
        if net is not None and self.nets.get(net.name, True) is not None \
                and (owner, pin) in self.connections(net.name):
            return net.name
        return None

    # Delete a component and its connections, and close the scan chain over a flop
    def delete_component(self, name):
        self.dropped_components.add(name)
        scan_in = self.net_of(name, "SI")
        scan_out = self.net_of(name, "QN")
        if scan_in and scan_out:
            loads = [item for item in self.connections(scan_out) if item != (name, "QN")]
            self.connections(scan_in).extend(loads)
            self.drop_net(scan_out)
        touched = [net for net, connections in self.nets.items() if connections is not None]
        for net in set(self.pins.get(name, []) + touched):
            if self.nets.get(net, True) is None:
                continue
            remaining = [item for item in self.connections(net) if item[0] != name]
            self.nets[net] = remaining if remaining else None

    def delete_group(self, group):
        for name in list(self.layout.components):
            if name.startswith(group + "_") and check_spares.SPARE_NAME.match(name):
                self.delete_component(name)
        for side in ("lo", "hi"):
            if "%s_%s" % (group, side) in self.layout.nets:
                self.drop_net("%s_%s" % (group, side))

    # Move one functional load onto the net of a pin, making that net if it has none
    def move_load(self, owner, pin):
        target = self.net_of(owner, pin)
        if target is None:
            target = "%s_%s_fault" % (owner, pin)
            self.new_nets[target] = [(owner, pin)]
        for net in sorted(self.layout.nets.values(), key=lambda item: item.name):
            if net.use != "SIGNAL" or len(net.connections) < 3 or net.name.startswith("spare_"):
                continue
            if any(item[0] is None or item[0].startswith("spare_") for item in net.connections):
                continue
            if not any(item[1] == "Y" for item in net.connections):
                continue
            loads = [item for item in net.connections if item[1] in ("A", "B")
                     and not FEEDTHROUGH.match(self.layout.components[item[0]].master)]
            if not loads:
                continue
            load = loads[0]
            self.connections(net.name).remove(load)
            self.connections(target).append(load)
            print("moved %s %s from %s to %s" % (load[0], load[1], net.name, target))
            return
        sys.exit("mutate_def: no functional load to move")

    # Move one pin of a component onto the net of another component's pin
    def move_pin(self, owner, pin, other, other_pin):
        source = self.net_of(owner, pin)
        target = self.net_of(other, other_pin)
        if source is None or target is None:
            sys.exit("mutate_def: %s %s or %s %s is on no net" % (owner, pin, other, other_pin))
        if source == target:
            sys.exit("mutate_def: %s %s is already on %s" % (owner, pin, target))
        self.connections(source).remove((owner, pin))
        self.connections(target).append((owner, pin))
        print("moved %s %s from %s to %s" % (owner, pin, source, target))


def groups_of(layout):
    groups = {}
    for name, component in layout.components.items():
        match = check_spares.SPARE_NAME.match(name)
        if match:
            groups.setdefault("spare_%s_%s" % match.groups()[:2], []).append(component)
    return groups


def starve(plan, config_path, case_name, unit=None):
    with open(config_path, "rb") as config_file:
        config = tomllib.load(config_file)
    case = next((case for case in config["case"] if case["name"] == case_name), None)
    if case is None:
        sys.exit("mutate_def: no sizing case %s" % case_name)
    if unit is not None and "unit" not in case:
        sys.exit("mutate_def: sizing case %s has no units" % case_name)
    scale = 1.0 / plan.layout.units
    logic = [(component.x * scale, component.y * scale) for name, component in plan.layout.components.items()
             if not name.startswith("spare_") and check_spares.selected(name, case["logic"])
             and (unit is None or in_unit(name, case["unit"], unit))]
    if not logic:
        sys.exit("mutate_def: no logic of %s%s" % (case_name, "" if unit is None else " in unit " + unit))
    reach = float(case["distance"]) + LOCATION_MARGIN
    grid = check_spares.Grid(logic, reach)
    starved = []
    for group, members in sorted(groups_of(plan.layout).items()):
        if any(math.hypot(member.x * scale - x, member.y * scale - y) <= reach
               for member in members for x, y in grid.near(member.x * scale, member.y * scale)):
            plan.delete_group(group)
            starved.append(group)
    print("deleted %d groups within %.1f um of the logic of %s%s: %s"
          % (len(starved), reach, case_name, "" if unit is None else " in unit " + unit, " ".join(starved)))


def in_unit(name, pattern, unit):
    match = re.search(pattern, check_spares.unescape(name))
    return match is not None and match.group(1) == unit


def rebuild(name, text, connections):
    """Net statement with new connections and its wiring kept"""
    depth = 0
    cut = len(text)
    for position, char in enumerate(text):
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        elif depth == 0 and (char == "+" or char == ";"):
            cut = position
            break
    pins = " ".join("( %s %s )" % ("PIN" if owner is None else owner, pin) for owner, pin in connections)
    return "    - %s %s %s" % (name, pins, text[cut:].lstrip())


def write(plan, source, target):
    with open(source) as source_file, open(target, "w") as target_file:
        section = None
        statement = []
        for line in source_file:
            if section is None:
                if line.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                    count = int(line.split()[1]) - len(plan.dropped_components)
                    line = "COMPONENTS %d ;\n" % count
                elif line.startswith("NETS "):
                    section = "NETS"
                    dropped = sum(1 for connections in plan.nets.values() if connections is None)
                    line = "NETS %d ;\n" % (int(line.split()[1]) - dropped + len(plan.new_nets))
                target_file.write(line)
                continue
            if line.startswith("END " + section):
                if section == "NETS":
                    for name, connections in plan.new_nets.items():
                        target_file.write(rebuild(name, ";", connections) + "\n")
                target_file.write(line)
                section = None
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(statement)
            statement = []
            name = text.split()[1]
            if section == "COMPONENTS":
                if name in plan.dropped_components:
                    continue
                if name in plan.components:
                    text = plan.components[name](text)
            elif name in plan.nets:
                if plan.nets[name] is None:
                    continue
                text = rebuild(name, text.split(None, 2)[2], plan.nets[name])
            target_file.write(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("fault", choices=("delete", "move", "resize", "load", "pin", "region", "starve"))
    parser.add_argument("arguments", nargs="*")
    args = parser.parse_args()
    layout = check_spares.read_def(args.source)
    plan = Plan(layout)

    # Plan the fault
    if args.fault == "delete":
        plan.delete_component(args.arguments[0])
    elif args.fault == "move":
        name, step = args.arguments[0], int(args.arguments[1])

        def shift(match):
            return "( %d %s )" % (int(match.group(1)) + step, match.group(2))
        plan.components[name] = lambda text: re.sub(r"\( (-?\d+) (-?\d+) \)", shift, text, count=1)
    elif args.fault == "resize":
        name, master = args.arguments
        old = " %s " % layout.components[name].master
        plan.components[name] = lambda text: text.replace(old, " %s " % master, 1)
    elif args.fault == "load":
        plan.move_load(args.arguments[0], args.arguments[1])
    elif args.fault == "region":
        groups = [group for group in groups_of(layout) if group.startswith("spare_%s_" % args.arguments[0])]
        for group in groups:
            plan.delete_group(group)
        print("deleted %d groups of %s" % (len(groups), args.arguments[0]))
    elif args.fault == "pin":
        plan.move_pin(*args.arguments[:4])
    elif args.fault == "starve":
        starve(plan, *args.arguments[:3])

    write(plan, args.source, args.target)
    print("wrote %s" % args.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
