#!/usr/bin/env python3
"""Spare cell check"""

import argparse
import math
import os
import re
import sys
import time
import tomllib

SPARE_NAME = re.compile(r"^spare_([a-z]+[0-9]*)_([0-9]{2})_([a-z]+[0-9]*)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_CLASSES = ("WELLTAP", "SPACER")
BUFFER_LIKE = re.compile(r"^(BUF|INV|CKINV|HB[0-9])")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
LOCKUP_LATCH = re.compile(r"^DLL")
TYPES = ("INV", "BUF", "NAND", "NOR", "AOI/OAI", "XOR/XNOR", "flop")
TRACE_DEPTH = 64
LISTED = 12


class CannotRun(Exception):
    pass


class Macro:
    __slots__ = ("name", "cell_class", "width", "height", "pins", "signal_inputs", "outputs")

    def __init__(self, name):
        self.name = name
        self.cell_class = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.signal_inputs = []
        self.outputs = []


class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Net:
    __slots__ = ("name", "use", "connections")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.connections = []


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = ""
        self.units = 0
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_nets = {}


class Report:
    def __init__(self):
        self.failures = {}

    def fail(self, reason, message):
        self.failures.setdefault(reason, []).append(message)

    def print_failures(self):
        for reason, messages in self.failures.items():
            for message in messages[:LISTED]:
                print("FAIL %s: %s" % (reason, message))
            if len(messages) > LISTED:
                print("FAIL %s: ... %d more of this kind" % (reason, len(messages) - LISTED))


def read_lef(path, macros):
    if not os.path.isfile(path):
        raise CannotRun("LEF %s is missing" % path)
    macro = None
    pin = None
    skipping = None
    with open(path) as lef:
        for line in lef:
            tokens = line.split("#", 1)[0].split()
            if not tokens:
                continue
            keyword = tokens[0]
            if skipping:
                if keyword == "END" and tokens[1:2] == [skipping]:
                    skipping = None
                continue
            if macro is None:
                if keyword == "PROPERTYDEFINITIONS":
                    skipping = keyword
                elif keyword == "MACRO" and len(tokens) == 2:
                    macro = Macro(tokens[1])
                continue
            if pin is not None:
                if keyword == "END" and tokens[1:2] == [pin]:
                    pin = None
                elif keyword == "DIRECTION":
                    macro.pins[pin][0] = tokens[1]
                elif keyword == "USE":
                    macro.pins[pin][1] = tokens[1]
                continue
            if keyword == "END" and tokens[1:2] == [macro.name]:
                for name, (direction, use) in macro.pins.items():
                    if use in ("POWER", "GROUND"):
                        continue
                    if direction == "INPUT":
                        macro.signal_inputs.append(name)
                    elif direction in ("OUTPUT", "INOUT"):
                        macro.outputs.append(name)
                macros[macro.name] = macro
                macro = None
            elif keyword == "PIN":
                pin = tokens[1]
                macro.pins[pin] = ["INPUT", "SIGNAL"]
            elif keyword == "CLASS":
                macro.cell_class = " ".join(token for token in tokens[1:] if token != ";")
            elif keyword == "SIZE":
                macro.width = float(tokens[1])
                macro.height = float(tokens[3])
    if macro is not None:
        raise CannotRun("LEF %s ends inside MACRO %s" % (path, macro.name))


def statements(lines, section):
    """Statements of a DEF section as token lists, with the line number of each start"""
    tokens = []
    start = 0
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if not tokens:
            if text.startswith("END " + section):
                return
            if not text.startswith("- "):
                raise CannotRun("line %d of %s: unparsed line: %s" % (number, section, text[:100]))
            start = number
        tokens.extend(text.replace(";", " ; ").split())
        if tokens[-1] == ";":
            yield start, tokens
            tokens = []
    raise CannotRun("%s has no END %s" % (section, section))


def attributes(tokens, start):
    """Attribute groups of a statement, each a keyword and its arguments"""
    groups = []
    for token in tokens[start:-1]:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            return None
    if any(not group for group in groups):
        return None
    return groups


COMPONENT_KEYWORDS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT", "HALO", "ROUTEHALO", "PROPERTY"}
PIN_KEYWORDS = {"NET", "SPECIAL", "DIRECTION", "USE", "PORT", "LAYER", "POLYGON", "VIA", "PLACED", "FIXED",
                "COVER", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAPINPARTIALMETALAREA",
                "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA",
                "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                "ANTENNAPINMAXCUTCAR", "MASK"}
NET_KEYWORDS = {"USE", "ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELDNET", "VPIN", "SUBNET", "XTALK",
                "NONDEFAULTRULE", "SOURCE", "FIXEDBUMP", "FREQUENCY", "ORIGINAL", "PATTERN", "ESTCAP",
                "WEIGHT", "PROPERTY"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_components(lines, layout, declared):
    for number, tokens in statements(lines, "COMPONENTS"):
        groups = attributes(tokens, 3) if len(tokens) >= 4 else None
        if groups is None:
            raise CannotRun("line %d: unparsed component: %s" % (number, " ".join(tokens)[:100]))
        status, x, y, orient = "UNPLACED", 0, 0, "N"
        for group in groups:
            keyword = group[0]
            if keyword in ("PLACED", "FIXED", "COVER"):
                if len(group) != 6 or group[1] != "(" or group[4] != ")" or group[5] not in ORIENTS:
                    raise CannotRun("line %d: unparsed placement: %s" % (number, " ".join(tokens)[:100]))
                status, x, y, orient = keyword, int(group[2]), int(group[3]), group[5]
            elif keyword == "UNPLACED":
                status = keyword
            elif keyword not in COMPONENT_KEYWORDS:
                raise CannotRun("line %d: unknown component attribute %s" % (number, keyword))
        name = tokens[1]
        layout.components[name] = Component(name, tokens[2], status, x, y, orient)
    if len(layout.components) != declared:
        raise CannotRun("COMPONENTS declares %d and holds %d" % (declared, len(layout.components)))


def read_pins(lines, layout, declared):
    for number, tokens in statements(lines, "PINS"):
        groups = attributes(tokens, 2)
        if groups is None:
            raise CannotRun("line %d: unparsed pin: %s" % (number, " ".join(tokens)[:100]))
        direction = "INPUT"
        for group in groups:
            if group[0] not in PIN_KEYWORDS:
                raise CannotRun("line %d: unknown pin attribute %s" % (number, group[0]))
            if group[0] == "DIRECTION":
                direction = group[1]
        layout.pins[tokens[1]] = direction
    if len(layout.pins) != declared:
        raise CannotRun("PINS declares %d and holds %d" % (declared, len(layout.pins)))


def read_nets(lines, layout, declared):
    net = None
    wiring = False
    components = layout.components
    pin_nets = layout.pin_nets
    for number, line in lines:
        text = line.strip()
        if not text:
            continue

        # Wiring and other attributes after the connections
        if wiring:
            if not text.startswith("NEW "):
                if text[0] != "+":
                    raise CannotRun("line %d: unparsed net line: %s" % (number, text[:100]))
                parts = text.replace(";", " ; ").split()
                for index, token in enumerate(parts):
                    if token == "+" and index + 1 < len(parts):
                        if parts[index + 1] not in NET_KEYWORDS:
                            raise CannotRun("line %d: unknown net attribute %s" % (number, parts[index + 1]))
                        if parts[index + 1] == "USE":
                            net.use = parts[index + 2]
            if text.endswith(";"):
                net = None
                wiring = False
            continue

        # Start of a net, or its connections
        parts = text.replace(";", " ; ").replace("(", " ( ").replace(")", " ) ").split()
        index = 0
        if net is None:
            if parts[0] == "END" and parts[1:2] == ["NETS"]:
                break
            if parts[0] != "-" or len(parts) < 2:
                raise CannotRun("line %d: unparsed net line: %s" % (number, text[:100]))
            net = Net(parts[1])
            if net.name in layout.nets:
                raise CannotRun("line %d: net %s appears twice" % (number, net.name))
            layout.nets[net.name] = net
            index = 2
        while index < len(parts):
            token = parts[index]
            if token == "(":
                close = parts.index(")", index) if ")" in parts[index:] else -1
                if close < 0 or close - index < 3:
                    raise CannotRun("line %d: unparsed connection: %s" % (number, text[:100]))
                owner, pin = parts[index + 1], parts[index + 2]
                if owner == "PIN":
                    if pin not in layout.pins:
                        raise CannotRun("line %d: net %s connects unknown port %s" % (number, net.name, pin))
                    net.connections.append((None, pin))
                elif owner == "*" or owner == "MUSTJOIN":
                    raise CannotRun("line %d: net %s has a %s connection" % (number, net.name, owner))
                else:
                    if owner not in components:
                        raise CannotRun("line %d: net %s connects unknown component %s"
                                        % (number, net.name, owner))
                    net.connections.append((owner, pin))
                    pin_nets[(owner, pin)] = net
                index = close + 1
            elif token == ";":
                net = None
                break
            elif token == "+":
                wiring = True
                if index + 1 >= len(parts) or parts[index + 1] not in NET_KEYWORDS:
                    raise CannotRun("line %d: unknown net attribute in %s" % (number, text[:100]))
                for position in range(index, len(parts) - 1):
                    if parts[position] == "+" and parts[position + 1] == "USE":
                        net.use = parts[position + 2]
                if parts[-1] == ";":
                    net = None
                    wiring = False
                break
            else:
                raise CannotRun("line %d: unparsed net line: %s" % (number, text[:100]))
    else:
        raise CannotRun("NETS has no END NETS")
    if len(layout.nets) != declared:
        raise CannotRun("NETS declares %d and holds %d" % (declared, len(layout.nets)))


def read_def(path, components_only=False):
    if not os.path.isfile(path):
        raise CannotRun("DEF %s is missing" % path)
    layout = Layout(path)
    seen = set()
    with open(path, buffering=1 << 22) as def_file:
        lines = enumerate(def_file, 1)
        for number, line in lines:
            tokens = line.split()
            if not tokens:
                continue
            keyword = tokens[0]
            if keyword == "DESIGN":
                layout.design = tokens[1]
            elif keyword == "UNITS":
                layout.units = int(tokens[3])
            elif keyword in ("COMPONENTS", "PINS", "NETS"):
                declared = int(tokens[1])
                if keyword == "COMPONENTS":
                    read_components(lines, layout, declared)
                    if components_only:
                        return layout
                elif keyword == "PINS":
                    read_pins(lines, layout, declared)
                else:
                    read_nets(lines, layout, declared)
                seen.add(keyword)
            elif keyword in ("VIAS", "SPECIALNETS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                             "PROPERTYDEFINITIONS", "SLOTS", "FILLS", "STYLES", "SCANCHAINS"):
                end = "END " + keyword
                for _, skipped in lines:
                    if skipped.startswith(end):
                        break
                else:
                    raise CannotRun("%s has no %s" % (keyword, end))
            elif keyword == "END" and tokens[1:2] == ["DESIGN"]:
                seen.add("END")
                break
    missing = [section for section in ("COMPONENTS", "PINS", "NETS", "END") if section not in seen]
    if components_only and "COMPONENTS" not in seen:
        missing = ["COMPONENTS"]
    if missing or not layout.units:
        raise CannotRun("DEF %s lacks %s" % (path, " ".join(missing or ["UNITS"])))
    return layout


def load_config(path):
    if not os.path.isfile(path):
        raise CannotRun("configuration %s is missing" % path)
    with open(path, "rb") as config_file:
        config = tomllib.load(config_file)
    for key in ("distance", "regions", "mix", "case", "scan_enable", "scan_in", "scan_out"):
        if not config.get(key):
            raise CannotRun("configuration %s has no %s" % (path, key))
    for slot in config["mix"]:
        if slot.get("type") not in TYPES + ("tie",):
            raise CannotRun("mix slot %s has an unknown type %s" % (slot.get("slot"), slot.get("type")))
    clocks = set(config["regions"].values())
    for case in config["case"]:
        if not case.get("logic") or not case.get("needs") or not case.get("distance"):
            raise CannotRun("sizing case %s lacks its logic, needs or distance" % case.get("name"))
        for kind in case["needs"]:
            if kind not in TYPES:
                raise CannotRun("sizing case %s needs an unknown type %s" % (case["name"], kind))
        if "clock" in case and case["clock"] not in clocks:
            raise CannotRun("sizing case %s names clock %s, which no region has" % (case["name"], case["clock"]))
        if "unit" in case:
            try:
                unit = re.compile(case["unit"])
            except (re.error, TypeError) as error:
                raise CannotRun("sizing case %s has a bad unit pattern: %s" % (case["name"], error))
            if unit.groups != 1:
                raise CannotRun("sizing case %s: its unit pattern has %d capture groups, not 1"
                                % (case["name"], unit.groups))
    return config


class Spares:
    """Spare groups of a layout and the checks on them"""

    def __init__(self, layout, macros, config, report):
        self.layout = layout
        self.macros = macros
        self.config = config
        self.report = report
        self.scale = 1.0 / layout.units
        self.mix = {slot["slot"]: slot for slot in config["mix"]}
        self.groups = {}
        self.region_of = {}

    def centre(self, component):
        macro = self.macros[component.master]
        width, height = macro.width, macro.height
        if component.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return component.x * self.scale + width / 2, component.y * self.scale + height / 2

    def direction(self, owner, pin):
        if owner is None:
            return "OUTPUT" if self.layout.pins[pin] == "INPUT" else "INPUT"
        return self.macros[self.layout.components[owner].master].pins.get(pin, ["?"])[0]

    def net_of(self, owner, pin):
        return self.layout.pin_nets.get((owner, pin))

    # Group the spare cells by name
    def collect(self):
        for name, component in self.layout.components.items():
            if not name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(name)
            if not match:
                self.report.fail("group", "%s is not named spare_<region>_<NN>_<slot>" % name)
                continue
            region, number, slot = match.groups()
            group = "spare_%s_%s" % (region, number)
            if region not in self.config["regions"]:
                self.report.fail("group", "%s lies in %s, which is no region of this level" % (name, region))
                continue
            if slot not in self.mix:
                self.report.fail("group", "%s holds an extra cell %s (%s)" % (group, name, component.master))
                continue
            self.groups.setdefault(group, {})[slot] = component
            self.region_of[group] = region

    def complete(self, group):
        return len(self.groups[group]) == len(self.mix)

    # Composition of each group
    def check_groups(self, reference_groups):
        for group in sorted(self.groups):
            missing = [slot for slot in self.mix if slot not in self.groups[group]]
            if missing:
                self.report.fail("group", "%s lacks %s" % (group, " ".join(missing)))
        for group in sorted(reference_groups - set(self.groups)):
            self.report.fail("group", "%s of the placement DEF is missing" % group)

    # Gates and tie nets
    def check_gates(self):
        for group, cells in sorted(self.groups.items()):
            tie_nets = {}
            for side, slot in (("lo", "tielo"), ("hi", "tiehi")):
                net = self.layout.nets.get("%s_%s" % (group, side))
                tie_nets[side] = net
                if net is None:
                    self.report.fail("tie net", "%s has no net %s_%s" % (group, group, side))
                    continue
                if slot in cells:
                    tie = cells[slot]
                    outputs = self.macros[tie.master].outputs
                    if not outputs or self.net_of(tie.name, outputs[0]) is not net:
                        self.report.fail("tie net", "%s does not drive %s" % (tie.name, net.name))
            allowed = {"lo": set(), "hi": set()}
            for slot, component in cells.items():
                entry = self.mix[slot]
                macro = self.macros[component.master]
                if entry["type"] == "tie":
                    side = "lo" if slot == "tielo" else "hi"
                    allowed[side].update((component.name, pin) for pin in macro.outputs)
                    continue
                if entry["type"] == "flop":
                    allowed["lo"].add((component.name, "D"))
                    continue
                side = entry["tie"]
                for pin in macro.signal_inputs:
                    allowed[side].add((component.name, pin))
                    net = self.net_of(component.name, pin)
                    if net is None or net is not tie_nets[side]:
                        self.report.fail("gate input", "%s %s is on %s, not %s_%s"
                                         % (component.name, pin, net.name if net else "no net", group, side))
                for pin in macro.outputs:
                    net = self.net_of(component.name, pin)
                    if net is None:
                        continue
                    others = [self.connection_text(owner, other) for owner, other in net.connections
                              if (owner, other) != (component.name, pin)]
                    if others:
                        self.report.fail("gate output", "%s %s drives %s"
                                         % (component.name, pin, ", ".join(others[:4])))
            for side, net in tie_nets.items():
                if net is None:
                    continue
                for owner, pin in net.connections:
                    if (owner, pin) not in allowed[side]:
                        self.report.fail("tie net", "%s reaches %s" % (net.name, self.connection_text(owner, pin)))

    def connection_text(self, owner, pin):
        if owner is None:
            return "port %s" % pin if pin in self.layout.pins else pin
        return "%s %s (%s)" % (owner, pin, self.layout.components[owner].master)

    # Driver of a net behind buffers and inverters, with the count of inverters
    # A driver that cannot be found comes back as (None, reason).
    def source(self, net):
        inversions = 0
        for _ in range(TRACE_DEPTH):
            drivers = [(owner, pin) for owner, pin in net.connections
                       if self.direction(owner, pin) in ("OUTPUT", "INOUT")]
            if len(drivers) != 1:
                return (None, "%d drivers on %s" % (len(drivers), net.name)), inversions
            owner, pin = drivers[0]
            if owner is None:
                return drivers[0], inversions
            master = self.layout.components[owner].master
            macro = self.macros[master]
            if not BUFFER_LIKE.match(master) or len(macro.signal_inputs) != 1:
                return drivers[0], inversions
            inversions += 1 if INVERTING.match(master) else 0
            net = self.net_of(owner, macro.signal_inputs[0])
            if net is None:
                return (None, "%s with an open input" % owner), inversions
        return (None, "a path deeper than %d cells" % TRACE_DEPTH), inversions

    # Loads that a flop's output reaches through buffers, inverters and lockup latches
    def chain_loads(self, flop, net):
        ends, strays = [], []
        pending = [(net, (flop.name, "QN"), [])]
        visited = set()
        while pending:
            net, driver, through = pending.pop()
            if net.name in visited:
                continue
            visited.add(net.name)
            if len(visited) > TRACE_DEPTH * 4:
                strays.append("a fanout of more than %d nets" % (TRACE_DEPTH * 4))
                break
            for owner, pin in net.connections:
                if (owner, pin) == driver:
                    continue
                if owner is None:
                    if re.match(self.config["scan_out"], pin) and self.layout.pins[pin] == "OUTPUT":
                        ends.append("port " + pin)
                    else:
                        strays.append("port " + pin + passing(through))
                    continue
                master = self.layout.components[owner].master
                macro = self.macros[master]
                if self.direction(owner, pin) != "INPUT":
                    strays.append(self.connection_text(owner, pin) + passing(through))
                elif SCAN_FLOP.match(master) and pin == "SI" and owner != flop.name:
                    ends.append(owner)
                elif (BUFFER_LIKE.match(master) or LOCKUP_LATCH.match(master) and pin == "D") \
                        and len(macro.outputs) == 1:
                    following = self.net_of(owner, macro.outputs[0])
                    if following is None:
                        strays.append("%s with an open output%s" % (owner, passing(through)))
                    else:
                        pending.append((following, (owner, macro.outputs[0]), through + [owner]))
                else:
                    strays.append(self.connection_text(owner, pin) + passing(through))
        return ends, strays

    # Spare flops on the scan chain, clock and scan enable
    def check_flops(self):
        any_clock_tree = any(net.use == "CLOCK" for net in self.layout.nets.values())
        for group, cells in sorted(self.groups.items()):
            clock_port = self.config["regions"][self.region_of[group]]
            for slot, flop in sorted(cells.items()):
                entry = self.mix[slot]
                if entry["type"] != "flop":
                    continue
                if not re.match(entry.get("resize", "^%s$" % re.escape(entry["master"])), flop.master):
                    self.report.fail("placement", "%s sized %s -> %s, another function"
                                     % (flop.name, entry["master"], flop.master))
                    continue
                net = self.net_of(flop.name, "D")
                if net is None or net.name != group + "_lo":
                    self.report.fail("flop tie", "%s D is on %s, not %s_lo"
                                     % (flop.name, net.name if net else "no net", group))

                # Scan output along the chain
                net = self.net_of(flop.name, "QN")
                if net is None:
                    self.report.fail("flop chain", "%s QN is open" % flop.name)
                else:
                    ends, strays = self.chain_loads(flop, net)
                    for stray in strays:
                        self.report.fail("flop chain", "%s QN reaches %s" % (flop.name, stray))
                    if not ends:
                        self.report.fail("flop chain", "%s QN reaches no scan input or scan output" % flop.name)

                # Scan input from a flop, a block or a scan input port
                net = self.net_of(flop.name, "SI")
                if net is None:
                    self.report.fail("flop scan", "%s SI is open" % flop.name)
                else:
                    (owner, pin), _ = self.source(net)
                    if owner is None:
                        good = pin in self.layout.pins and re.match(self.config["scan_in"], pin)
                    else:
                        master = self.layout.components[owner].master
                        good = (SCAN_FLOP.match(master) and pin == "QN" and owner != flop.name) \
                            or LOCKUP_LATCH.match(master) or self.macros[master].cell_class == "BLOCK"
                    if not good:
                        self.report.fail("flop scan", "%s SI is open or off the chain: driven by %s"
                                         % (flop.name, self.connection_text(owner, pin)))

                # Scan enable, through buffers or pairs of inverters
                net = self.net_of(flop.name, "SE")
                if net is None:
                    self.report.fail("flop scan", "%s SE is open" % flop.name)
                else:
                    (owner, pin), inversions = self.source(net)
                    if owner is not None or pin != self.config["scan_enable"] or inversions % 2:
                        self.report.fail("flop scan", "%s SE is open or off the scan enable: comes from %s%s"
                                         % (flop.name, self.connection_text(owner, pin),
                                            " inverted" if inversions % 2 else ""))

                # Clock, on a tree leaf or the port itself, from the region's clock port ungated
                net = self.net_of(flop.name, "CLK")
                if net is None:
                    self.report.fail("flop clock", "%s CLK is open" % flop.name)
                    continue
                on_port = any(owner is None for owner, pin in net.connections)
                if net.use != "CLOCK" and not on_port:
                    self.report.fail("flop clock", "%s CLK is on %s, which is no clock net (USE %s)%s"
                                     % (flop.name, net.name, net.use,
                                        "" if any_clock_tree else ", and the DEF has no clock tree"))
                (owner, pin), _ = self.source(net)
                if owner is not None or pin != clock_port:
                    self.report.fail("flop clock", "%s CLK comes from %s, not straight from %s"
                                     % (flop.name, self.connection_text(owner, pin), clock_port))

    # Gates and tie cells against the placement stage
    def check_placement(self, reference):
        for group, cells in sorted(self.groups.items()):
            for slot, component in sorted(cells.items()):
                entry = self.mix[slot]
                if entry["type"] == "flop":
                    continue
                before = reference.components.get(component.name)
                if before is None:
                    self.report.fail("placement", "%s is not in the placement DEF" % component.name)
                    continue
                if component.master != before.master or component.master != entry["master"]:
                    self.report.fail("placement", "%s sized %s -> %s"
                                     % (component.name, before.master, component.master))
                if (component.x, component.y) != (before.x, before.y):
                    self.report.fail("placement", "%s moved from (%.3f, %.3f) to (%.3f, %.3f)"
                                     % (component.name, before.x * self.scale, before.y * self.scale,
                                        component.x * self.scale, component.y * self.scale))
                if component.orient != before.orient:
                    self.report.fail("placement", "%s turned %s -> %s"
                                     % (component.name, before.orient, component.orient))
                if component.status != "FIXED":
                    self.report.fail("placement", "%s is %s, not FIXED" % (component.name, component.status))

    def group_centre(self, group):
        points = [self.centre(component) for component in self.groups[group].values()]
        return sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)


class Grid:
    """Points in square bins of one distance, for nearest-point queries within it"""

    def __init__(self, points, size):
        self.size = size
        self.bins = {}
        for point in points:
            key = (int(point[0] // size), int(point[1] // size))
            self.bins.setdefault(key, []).append(point)

    def near(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                yield from self.bins.get((column + dx, row + dy), ())


def passing(cells):
    return " through " + ", ".join(cells) if cells else ""


def is_standard_cell(macro):
    return macro.cell_class.split()[:1] == ["CORE"] and not PHYSICAL.match(macro.name) \
        and not any(kind in macro.cell_class for kind in PHYSICAL_CLASSES)


def unescape(name):
    return name.replace("\\", "")


def selected(name, selectors):
    plain = unescape(name)
    for selector in selectors:
        match = re.search(selector["pattern"], plain)
        if not match:
            continue
        if "index" in selector:
            low, high = selector["index"]
            if not match.groups() or not low <= int(match.group(1)) <= high:
                continue
        return True
    return False


def natural(unit):
    if unit is None:
        return ()
    return tuple(int(part) if part.isdigit() else part for part in re.split(r"(\d+)", unit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("--reference", required=True, help="placement stage DEF")
    parser.add_argument("--config", required=True, help="spare settings of the level (TOML)")
    parser.add_argument("--lef", action="append", default=[], help="tech, cell and macro LEF, repeated")
    parser.add_argument("--worst", type=int, default=5, help="cells listed beyond the distance")
    args = parser.parse_args()
    begin = time.time()
    report = Report()
    try:
        run(args, report)
    except CannotRun as error:
        report.fail("input", "check cannot run: %s" % error)
    except (OSError, ValueError, KeyError, IndexError, tomllib.TOMLDecodeError) as error:
        report.fail("input", "check cannot run: %s: %s" % (type(error).__name__, error))
    report.print_failures()
    elapsed = time.time() - begin
    if report.failures:
        total = sum(len(messages) for messages in report.failures.values())
        print("FAILED: %d faults (%s) in %s, %.1f s"
              % (total, ", ".join(sorted(report.failures)), args.def_file, elapsed))
        return 1
    print("PASSED: spare cells of %s, %.1f s" % (args.def_file, elapsed))
    return 0


def run(args, report):
    config = load_config(args.config)
    print("spare check of %s against %s" % (args.def_file, args.reference))

    # Read the libraries and both DEFs
    if not args.lef:
        raise CannotRun("no LEF given")
    macros = {}
    for path in args.lef:
        read_lef(path, macros)
    print("read %d LEF files, %d macros" % (len(args.lef), len(macros)))
    start = time.time()
    layout = read_def(args.def_file)
    print("read %s (%s): %d components, %d ports, %d nets in %.1f s"
          % (args.def_file, layout.design, len(layout.components), len(layout.pins), len(layout.nets),
             time.time() - start))
    start = time.time()
    reference = read_def(args.reference, components_only=True)
    print("read %s: %d components in %.1f s" % (args.reference, len(reference.components), time.time() - start))
    unknown = sorted({component.master for component in layout.components.values()} - set(macros))
    if unknown:
        raise CannotRun("no LEF macro for %s" % " ".join(unknown[:8]))
    for (owner, pin) in layout.pin_nets:
        if pin not in macros[layout.components[owner].master].pins:
            raise CannotRun("%s has no pin %s in its LEF" % (owner, pin))

    # Groups in both DEFs
    spares = Spares(layout, macros, config, report)
    spares.collect()
    if not spares.groups:
        raise CannotRun("no spare group in %s" % args.def_file)
    reference_groups = set()
    for name in reference.components:
        match = SPARE_NAME.match(name)
        if match:
            reference_groups.add("spare_%s_%s" % match.groups()[:2])
    if not reference_groups:
        raise CannotRun("no spare group in the placement DEF %s" % args.reference)

    # Rules on the groups, their wiring and their placement
    print("checking %d groups: composition, gates, tie nets, flops and placement" % len(spares.groups))
    spares.check_groups(reference_groups)
    spares.check_gates()
    spares.check_flops()
    spares.check_placement(reference)

    # Groups, cells and types
    print("%-10s %7s %9s %6s" % ("region", "groups", "complete", "cells"))
    for region in config["regions"]:
        members = [group for group in spares.groups if spares.region_of[group] == region]
        print("%-10s %7d %9d %6d" % (region, len(members), sum(spares.complete(group) for group in members),
                                     sum(len(spares.groups[group]) for group in members)))
    counts = dict.fromkeys(TYPES + ("tie",), 0)
    for cells in spares.groups.values():
        for slot in cells:
            counts[spares.mix[slot]["type"]] += 1
    print("spare cells by type: " + ", ".join("%s %d" % (kind, counts[kind]) for kind in TYPES + ("tie",)))

    # Area of the spares among the standard cells
    spare_area = 0.0
    cell_area = 0.0
    cells = []
    for name, component in layout.components.items():
        macro = macros[component.master]
        if not is_standard_cell(macro):
            continue
        area = macro.width * macro.height
        cell_area += area
        if name.startswith("spare_"):
            spare_area += area
        else:
            cells.append(component)
    if not cell_area:
        raise CannotRun("no standard cell in %s" % args.def_file)
    print("spare area %.1f um2, %.2f%% of %.1f um2 of standard cells (spares included)"
          % (spare_area, 100 * spare_area / cell_area, cell_area))

    # Distance of every standard cell to the nearest complete group
    complete = [group for group in sorted(spares.groups) if spares.complete(group)]
    if not complete:
        raise CannotRun("no complete group")
    limit = float(config["distance"])
    centres = [spares.group_centre(group) + (group,) for group in complete]
    grid = Grid(centres, limit)
    far = []
    worst = (0.0, None, None)
    for component in cells:
        x, y = spares.centre(component)
        best, nearest = math.inf, None
        for gx, gy, group in grid.near(x, y):
            distance = math.hypot(x - gx, y - gy)
            if distance < best:
                best, nearest = distance, group
        if best > limit:
            for gx, gy, group in centres:
                distance = math.hypot(x - gx, y - gy)
                if distance < best:
                    best, nearest = distance, group
            far.append((best, component.name, x, y, nearest))
        if best > worst[0]:
            worst = (best, component.name, nearest)
    print("worst distance %.1f um (limit %.1f um): %s to %s, over %d standard cells and %d complete groups"
          % (worst[0], limit, worst[1], worst[2], len(cells), len(complete)))
    if far:
        far.sort(reverse=True)
        report.fail("distance", "%d standard cells farther than %.1f um from every complete group, worst %s"
                    % (len(far), limit, "; ".join("%s at (%.1f, %.1f) %.1f um from %s" % (name, x, y, best, group)
                                                  for best, name, x, y, group in far[:args.worst])))

    # Sizing cases
    spare_points = []
    for group in complete:
        clock = config["regions"][spares.region_of[group]]
        for slot, component in spares.groups[group].items():
            kind = spares.mix[slot]["type"]
            if kind != "tie":
                spare_points.append(spares.centre(component) + (kind, clock))
    for case in config["case"]:
        radius = float(case["distance"])
        members = [component for component in cells if selected(component.name, case["logic"])]
        if not members:
            report.fail("sizing", "case %s: its logic matches no standard cell" % case["name"])
            continue
        print("sizing case %s: %s" % (case["name"], case.get("description", "")))

        # Keep flops of the case's clock
        clock = case.get("clock")
        points = [(x, y, kind) for x, y, kind, on in spare_points if kind != "flop" or clock in (None, on)]
        print("  within %.1f um of %d cells of its logic, flops on %s"
              % (radius, len(members), clock or "any clock"))

        # Split the logic into units
        units = {}
        if "unit" in case:
            pattern = re.compile(case["unit"])
            loose = []
            for component in members:
                match = pattern.search(unescape(component.name))
                if match is None or match.group(1) is None:
                    loose.append(unescape(component.name))
                else:
                    units.setdefault(match.group(1), []).append(spares.centre(component))
            if loose:
                report.fail("sizing", "case %s: %d cells of its logic are in no unit, such as %s"
                            % (case["name"], len(loose), ", ".join(loose[:3])))
                continue
        else:
            units[None] = [spares.centre(component) for component in members]

        # Count spares near each unit
        needs = {kind: int(case["needs"].get(kind, 0)) for kind in TYPES}
        counts = {}
        for unit, logic in units.items():
            logic_grid = Grid(logic, radius)
            available = dict.fromkeys(TYPES, 0)
            for x, y, kind in points:
                if any(math.hypot(x - lx, y - ly) <= radius for lx, ly in logic_grid.near(x, y)):
                    available[kind] += 1
            counts[unit] = available

        # Rank units by least margin
        def margin(unit):
            return (min((counts[unit][kind] - needs[kind] for kind in TYPES if needs[kind]), default=0),
                    sum(counts[unit].values()), natural(unit))
        order = sorted(counts, key=margin)
        worst = order[0]
        short_units = [unit for unit in order if any(counts[unit][kind] < needs[kind] for kind in TYPES)]
        if worst is not None:
            print("  %d units by %s, each on its own: worst unit %s (%d cells), %d units short"
                  % (len(units), case["unit"], worst, len(units[worst]), len(short_units)))
        print("  %-9s %7s %10s" % ("type", "needed", "available"))
        short = []
        for kind in TYPES:
            available = counts[worst][kind]
            mark = "  short" if available < needs[kind] else ""
            print("  %-9s %7d %10d%s" % (kind, needs[kind], available, mark))
            if available < needs[kind]:
                short.append("%s %d of %d" % (kind, available, needs[kind]))
        if not short:
            continue
        if worst is None:
            report.fail("sizing", "case %s is short: %s" % (case["name"], ", ".join(short)))
        else:
            report.fail("sizing", "case %s is short: unit %s has %s (%d of %d units short: %s)"
                        % (case["name"], worst, ", ".join(short), len(short_units), len(units),
                           " ".join(sorted(short_units, key=natural)[:LISTED])))


if __name__ == "__main__":
    sys.exit(main())
