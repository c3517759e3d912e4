#!/usr/bin/env python3
"""Netlist copy for the check"""

import argparse
import re
import sys


def remove_output(text, port):
    header, separator, body = text.partition(");")
    if not separator:
        sys.exit("prepare: no module header found")
    header, count = re.subn(r",?\s*\b%s\b" % re.escape(port), "", header, count=1)
    if count == 0:
        sys.exit("prepare: port %s is not in the module header" % port)
    body, count = re.subn(r"^(\s*)output(\s+\[[^\]]+\])?\s+%s\s*;" % re.escape(port),
                          r"\1wire\2 %s;" % port, body, count=1, flags=re.M)
    if count == 0:
        sys.exit("prepare: no output declaration of %s" % port)
    print("prepare: output %s taken off the netlist, its driver kept" % port)
    return header + separator + body


def rejoin_scan_in(text):
    # Give each lane's scan inputs their RTL nets again, the top's ports scan_in[2N+1:2N]
    lane = re.compile(r"(resolver_lane\s+u_lane(\d)\s*\((?:(?!\);).)*?\.scan_in\()(\{[^}]*\}|[^()]*)(\))", re.S)
    count = 0

    def replace(match):
        nonlocal count
        count += 1
        number = int(match.group(2))
        return "%s{scan_in[%d], scan_in[%d]}%s" % (match.group(1), 2 * number + 1, 2 * number, match.group(4))

    text = lane.sub(replace, text)
    if count != 8:
        sys.exit("prepare: found the scan inputs of %d lanes, not 8" % count)
    print("prepare: scan inputs of the 8 lanes joined to the top's scan_in ports, as in the RTL")
    return text


def read_case(path):
    case = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "cell" and len(words) == 2:
            case["cell"] = words[1]
        elif words[0] == "registers" and len(words) == 3:
            case["registers"] = words[1:]
        elif words[0] == "swap" and len(words) in (2, 3):
            case["swap"] = words[1:]
        elif words[0] == "driver" and len(words) == 3:
            case["driver"] = words[1:]
        elif words[0] == "tie" and len(words) == 3 and words[2] in ("0", "1"):
            case["tie"] = words[1:]
        else:
            sys.exit("prepare: %s:%d: unknown line: %s" % (path, number, line))
    if "driver" in case or "tie" in case:
        if "driver" not in case or "tie" not in case:
            sys.exit("prepare: %s needs both a driver line and a tie line" % path)
    elif ("cell" not in case and "registers" not in case) or "swap" not in case:
        sys.exit("prepare: %s needs a cell or registers line and a swap line" % path)
    return case


INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\\\S+ |\S+)(\s*\()(.*?)(\);)", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = ("Y", "Q", "QN", "CON", "SN", "GCLK")


def tie_driver_input(text, case):
    """Tie one input of the cell that drives a named instance pin to a constant."""
    sink_name, sink_pin = case["driver"]
    input_pin, value = case["tie"]
    instances = []
    for match in INSTANCE.finditer(text):
        if match.group(2) in ("module", "input", "output", "wire", "assign"):
            continue
        nets = dict((pin, net.strip()) for pin, net in PIN.findall(match.group(6)))
        instances.append((match, match.group(4).strip().lstrip("\\"), nets))
    sinks = [nets[sink_pin] for _, name, nets in instances if name == sink_name and sink_pin in nets]
    if len(sinks) != 1:
        sys.exit("prepare: no instance %s with pin %s" % (sink_name, sink_pin))
    net = sinks[0]
    drivers = [(match, name, nets) for match, name, nets in instances
               if any(nets.get(pin) == net for pin in OUTPUT_PINS)]
    if len(drivers) != 1:
        sys.exit("prepare: %d cells drive net %s, not one" % (len(drivers), net))
    match, name, nets = drivers[0]
    if input_pin not in nets or input_pin in OUTPUT_PINS:
        sys.exit("prepare: %s %s has no input %s" % (match.group(2), name, input_pin))
    connections = PIN.sub(lambda found: ".%s(%s)" % (found.group(1), "1'b" + value if found.group(1) == input_pin else found.group(2)),
                          match.group(6))
    print("prepare: case: %s %s drives %s of %s, its %s (%s) tied to %s" % (
        match.group(2), name, sink_pin, sink_name, input_pin, nets[input_pin], value))
    return text[:match.start(6)] + connections + text[match.end(6):]


def swap_register_inputs(text, case):
    """Exchange one pin's nets between the first registers whose names start as given."""
    first_name, second_name = case["registers"]
    pin_name = case["swap"][0]
    instance = re.compile(r"^(\s*\S+\s+)(\\\S+ |\S+)(\s*\()(.*?)(\);)", re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    found = {}
    for match in instance.finditer(text):
        name = match.group(2).strip().lstrip("\\")
        for wanted in (first_name, second_name):
            if wanted not in found and name.startswith(wanted):
                nets = dict(pin.findall(match.group(4)))
                if pin_name in nets:
                    found[wanted] = (match, nets[pin_name])
    if len(found) != 2:
        sys.exit("prepare: registers %s and %s with pin %s not found" % (first_name, second_name, pin_name))
    edits = []
    for wanted, other in ((first_name, second_name), (second_name, first_name)):
        match, _ = found[wanted]
        new_net = found[other][1]
        connections = pin.sub(lambda hit: ".%s(%s)" % (hit.group(1), new_net if hit.group(1) == pin_name else hit.group(2)),
                              match.group(4))
        edits.append((match.start(4), match.end(4), connections))
        print("prepare: case: %s takes %s on %s" % (match.group(2).strip(), new_net.strip(), pin_name))
    for start, end, connections in sorted(edits, reverse=True):
        text = text[:start] + connections + text[end:]
    return text


def swap_pins(text, case):
    cell = case["cell"]
    first, second = case["swap"]
    instance = re.compile(r"^(\s*%s\s+)(\\\S+ |\S+)(\s*\()(.*?)(\);)" % re.escape(cell),
                          re.M | re.S)
    pin = re.compile(r"\.(\w+)\(([^()]*)\)")
    for match in instance.finditer(text):
        nets = dict(pin.findall(match.group(4)))
        if first not in nets or second not in nets or nets[first].strip() == nets[second].strip():
            continue
        swapped = {first: nets[second], second: nets[first]}
        connections = pin.sub(lambda found: ".%s(%s)" % (found.group(1), swapped.get(found.group(1), found.group(2))),
                              match.group(4))
        print("prepare: case: %s %s has %s on %s and %s on %s" % (
            cell, match.group(2).strip(), nets[second].strip(), first, nets[first].strip(), second))
        return text[:match.start(4)] + connections + text[match.end(4):]
    sys.exit("prepare: no %s with distinct nets on %s and %s" % (cell, first, second))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--rejoin-scan-in", action="store_true")
    parser.add_argument("--case")
    args = parser.parse_args()

    text = open(args.source).read()
    for port in args.remove_output:
        text = remove_output(text, port)
    if args.rejoin_scan_in:
        text = rejoin_scan_in(text)
    if args.case:
        case = read_case(args.case)
        if "driver" in case:
            text = tie_driver_input(text, case)
        elif "registers" in case:
            text = swap_register_inputs(text, case)
        else:
            text = swap_pins(text, case)
    open(args.target, "w").write(text)


if __name__ == "__main__":
    main()
