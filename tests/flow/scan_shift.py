#!/usr/bin/env python3
"""Scan shift through every chain of a routed netlist"""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
KIT_VERILOG = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
PERIOD_NS = 10
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL)$")

# Cells a chain may pass
SCAN_FLOP = re.compile(r"^SDFHx")
LOCKUP = re.compile(r"^DLLx")
BUFFER = re.compile(r"^(BUFx|HB\dx)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
CLOCK_GATE = re.compile(r"^ICGx")


class NetlistError(Exception):
    pass


class CannotRun(Exception):
    pass


def bit(name, index):
    return f"{name} [{index}]"


def display(key):
    return key.replace(" [", "[")


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{}:;,.=#]|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Instance:
    __slots__ = ("master", "name", "connections", "pins")

    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}
        self.loads = {}
        self.drivers = {}
        self.inputs = None

    def find(self, key):
        parent = self.parent
        root = key
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(key, key) != root:
            parent[key], key = root, parent[key]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # a net tied off keeps the constant as its name
            if second.startswith("const "):
                first, second = second, first
            self.parent[second] = first

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [bit(name, index) for index in range(msb, lsb + step, step)]
        return [name]

    def input_nets(self):
        if self.inputs is None:
            self.inputs = {self.find(key): key for port in self.ports if self.directions.get(port) == "input"
                           for key in self.bits(port)}
        return self.inputs


class Parser:
    def __init__(self, path):
        self.path = path
        self.tokens = TOKEN.findall(COMMENT.sub(" ", Path(path).read_text()))
        self.position = 0

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.position - 6):self.position + 6])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected '{expected}'")
        self.position += 1
        return token

    def name(self):
        token = self.take()
        if token[0] != "\\" and not re.match(r"[A-Za-z_]", token):
            self.error(f"expected a name, got '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a number, got '{token}'")
        return int(token)

    def modules(self):
        found = []
        while self.peek() is not None:
            if self.take() == "module":
                found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, token)
            elif token == "assign":
                self.assignment(module)
            else:
                self.position -= 1
                self.instance(module)

    def declaration(self, module, kind):
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.name()
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            if width is not None:
                module.ranges[name] = width
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.error("expected ',' or ';' in a declaration")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.error("assignment of different widths")
            module.assigns.extend(zip(left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.error("expected ',' or ';' after an assignment")

    def instance(self, module):
        master = self.name()
        if self.peek() == "#":
            self.error("parameters on an instance are not read")
        name = self.name()
        self.take("(")
        connections = []
        while self.peek() != ")":
            if self.take() != ".":
                self.error("positional connections are not read")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            connections.append((pin, nets))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append(Instance(master, name, connections))

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            nets = []
            while True:
                nets.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return nets
                if token != ",":
                    self.error("expected ',' or '}' in a concatenation")
        if "'" in token:
            return self.constant()
        name = self.name()
        if self.peek() != "[":
            return module.bits(name)
        self.take("[")
        msb = self.number()
        if self.peek() != ":":
            self.take("]")
            return [bit(name, msb)]
        self.take(":")
        lsb = self.number()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [bit(name, index) for index in range(msb, lsb + step, step)]

    def constant(self):
        size, value = self.take().split("'")
        value = value.lstrip("sS")
        base, digits = value[0].lower(), value[1:].replace("_", "").lower()
        if base == "h":
            digits = "".join(digit * 4 if digit in "xz?" else format(int(digit, 16), "04b") for digit in digits)
        elif base == "o":
            digits = "".join(digit * 3 if digit in "xz?" else format(int(digit, 8), "03b") for digit in digits)
        elif base == "d":
            digits = format(int(digits), "b")
        width = int(size) if size else len(digits)
        return [f"const {digit}" for digit in digits.rjust(width, "0")[-width:]]


# Cell pins from the kit's models

def kit_cells():
    inputs = {}
    outputs = {}
    header = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)^endmodule", re.M | re.S)
    declaration = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)
    files = sorted(KIT_VERILOG.glob("asap7sc7p5t_*.v"))
    if not files:
        raise CannotRun(f"no cell models in {KIT_VERILOG}")
    for path in files:
        for match in header.finditer(path.read_text()):
            pins = {"input": [], "output": []}
            for kind, names in declaration.findall(match.group(3)):
                pins[kind].extend(name.strip() for name in names.split(","))
            inputs[match.group(1)] = pins["input"]
            outputs[match.group(1)] = pins["output"]
    return files, inputs, outputs


def base_cell(master):
    return VT_SUFFIX.sub("_ASAP7_75t_R", master)


def connect(module, modules, cell_outputs):
    for left, right in module.assigns:
        module.join(left, right)
    for instance in module.instances:
        master = modules.get(instance.master)
        for pin, nets in instance.connections:
            if master is not None and pin in master.directions:
                keys = master.bits(pin)
                if len(keys) != len(nets):
                    raise NetlistError(f"{module.name}/{instance.name}: {pin} has {len(nets)} bits, "
                                       f"{instance.master} declares {len(keys)}")
                output = master.directions[pin] == "output"
            elif len(nets) > 1:
                keys = [bit(pin, index) for index in range(len(nets) - 1, -1, -1)]
                output = False
            else:
                keys = [pin]
                output = pin in cell_outputs.get(base_cell(instance.master), ())
            for key, net in zip(keys, nets):
                net = module.find(net)
                instance.pins[key] = net
                if not output:
                    module.loads.setdefault(net, []).append((instance, key))
                elif net in module.drivers:
                    raise NetlistError(f"{module.name}: net {display(net)} has two drivers")
                else:
                    module.drivers[net] = (instance, key)
        instance.connections = None


# Chain tracing

class Segment:
    def __init__(self):
        self.end = None
        self.flops = 0
        self.parity = 0
        self.lockups = 0
        self.clocks = {}
        self.problem = None

    def count_clock(self, root, flops):
        self.clocks[root] = self.clocks.get(root, 0) + flops


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.segments = {}
        self.clock_roots = {}

    def reach(self, module, net, outputs):
        """Next scan elements after a net, through buffers and inverters"""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, inverted = queue.pop()
            if current in outputs:
                found.append(("port", outputs[current], inverted))
            for instance, pin in module.loads.get(current, ()):
                master = instance.master
                if master in self.modules:
                    if pin.startswith("scan_in ["):
                        found.append(("block", (instance, pin), inverted))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("latch", instance, inverted))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    following = instance.pins.get("Y")
                    if following is not None and following not in seen:
                        seen.add(following)
                        queue.append((following, inverted ^ bool(INVERTER.match(master))))
        return found

    def clock_root(self, module, net):
        """Port behind a clock pin, through the tree's buffers, inverters and gates"""
        if net is None:
            return ("an open clock pin", 0)
        inputs = module.input_nets()
        path = []
        inverted = 0
        current = net
        while True:
            if (module.name, current) in self.clock_roots:
                port, tail_inverted = self.clock_roots[(module.name, current)]
                root = (port, inverted ^ tail_inverted)
                break
            path.append((current, inverted))
            if current in inputs:
                root = (inputs[current], inverted)
                break
            driver = module.drivers.get(current)
            if driver is None:
                root = (f"undriven net {display(current)}", inverted)
                break
            instance, pin = driver
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                inverted ^= bool(INVERTER.match(instance.master))
                current = instance.pins.get("A")
            elif CLOCK_GATE.match(instance.master) and pin == "GCLK":
                current = instance.pins.get("CLK")
            else:
                root = (f"{instance.master} {instance.name}", inverted)
                break
            if current is None or len(path) > 512:
                root = (f"a clock path that ends at {instance.name}", inverted)
                break
        for step, step_inverted in path:
            self.clock_roots[(module.name, step)] = (root[0], root[1] ^ step_inverted)
        return self.clock_roots.get((module.name, net), root)

    def outer_clock(self, module, instance, port, inverted):
        net = instance.pins.get(port)
        if net is None:
            return (f"{instance.name}/{display(port)}", inverted)
        root, outer_inverted = self.clock_root(module, net)
        return (root, outer_inverted ^ inverted)

    def segment(self, module, start_key):
        """Walk one chain from an input bit to the scan output it reaches"""
        if (module.name, start_key) in self.segments:
            return self.segments[(module.name, start_key)]
        segment = Segment()
        self.segments[(module.name, start_key)] = segment
        outputs = {}
        if module.directions.get("scan_out") == "output":
            outputs = {module.find(key): key for key in module.bits("scan_out")}
        net = module.find(start_key)
        visited = set()
        last = f"port {display(start_key)}"
        while True:
            found = self.reach(module, net, outputs)
            if not found:
                segment.problem = f"dead end after {last}"
                return segment
            if len(found) > 1:
                names = ", ".join(self.describe(item) for item in found[:4])
                segment.problem = f"forks after {last} to {names}"
                return segment
            kind, item, inverted = found[0]
            segment.parity ^= inverted
            if kind == "port":
                segment.end = item
                return segment

            # scan flop or lockup latch
            if kind in ("flop", "latch"):
                if item.name in visited:
                    segment.problem = f"loops back to {item.name}"
                    return segment
                visited.add(item.name)
                clock = self.clock_root(module, item.pins.get("CLK"))
                if kind == "flop":
                    segment.flops += 1
                    segment.parity ^= 1
                    segment.count_clock(clock, 1)
                    net = item.pins.get("QN")
                else:
                    segment.lockups += 1
                    net = item.pins.get("Q")
                last = f"{item.master} {item.name}"
                if net is None:
                    segment.problem = f"output of {last} is open"
                    return segment
                continue

            # chain of a hardened block
            instance, pin = item
            if (instance.name, pin) in visited:
                segment.problem = f"enters {instance.name} twice at {display(pin)}"
                return segment
            visited.add((instance.name, pin))
            inner = self.segment(self.modules[instance.master], pin)
            if inner.problem:
                segment.problem = f"inside {instance.name} from {display(pin)}: {inner.problem}"
                return segment
            segment.flops += inner.flops
            segment.parity ^= inner.parity
            segment.lockups += inner.lockups
            for (port, port_inverted), count in inner.clocks.items():
                segment.count_clock(self.outer_clock(module, instance, port, port_inverted), count)
            net = instance.pins.get(inner.end)
            last = f"{instance.name}/{display(inner.end)}"
            if net is None:
                segment.problem = f"{last} is open"
                return segment

    @staticmethod
    def describe(item):
        kind, value, _ = item
        if kind == "port":
            return f"port {display(value)}"
        if kind == "block":
            return f"{value[0].name}/{display(value[1])}"
        return f"{value.master} {value.name}"

    def clock_census(self, module):
        """Scan flops of a module and the blocks below it, by the port that clocks them"""
        census = {}
        for instance in module.instances:
            if SCAN_FLOP.match(instance.master):
                root = self.clock_root(module, instance.pins.get("CLK"))
                census[root] = census.get(root, 0) + 1
            elif instance.master in self.modules:
                for (port, inverted), count in self.clock_census(self.modules[instance.master]).items():
                    root = self.outer_clock(module, instance, port, inverted)
                    census[root] = census.get(root, 0) + count
        return census


# Harness

def write_testbench(path, top, chains, cycles, clocks):
    lines = ["`timescale 1ns / 1ps", "", "module scan_shift_tb;", "",
             f"  localparam int CHAINS = {chains};",
             f"  localparam int CYCLES = {cycles};", "",
             "  logic [CHAINS-1:0] pattern [CYCLES];",
             "  logic clock = 1'b0;", ""]
    connections = []
    for port in top.ports:
        width = top.ranges.get(port)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        if top.directions.get(port) == "output":
            lines.append(f"  wire {declared}{port};")
        elif port in clocks:
            lines.append(f"  wire {port} = clock;")
        elif port in ("scan_en", "test_mode") or port.endswith("_n"):
            lines.append(f"  logic {declared}{port} = '1;")
        else:
            lines.append(f"  logic {declared}{port} = '0;")
        connections.append(f"    .{port}({port})")
    lines += ["", f"  {top.name} dut (", ",\n".join(connections), "  );", "",
              f"  always #{PERIOD_NS // 2} clock = ~clock;", "",
              "  // Change scan_in 1 ns after each falling edge and sample scan_out 1 ns before",
              "  // each rising edge, so that sample c of a chain of N flops is input c - N.",
              "  initial begin",
              "    $readmemb(\"pattern.mem\", pattern);",
              "    #1;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      scan_in = pattern[cycle];",
              "      #3;",
              "      $display(\"S %0d %b\", cycle, scan_out);",
              f"      #{PERIOD_NS - 3};",
              "    end",
              "    $display(\"SCAN SHIFT DONE\");",
              "    $finish;",
              "  end", "", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_vt_cells(path, masters, inputs, outputs):
    lines = ["// LVT and SLVT cells as wrappers of the kit's RVT models, written by tests/flow/scan_shift.py", ""]
    for master in sorted(masters):
        base = base_cell(master)
        if base not in outputs:
            raise CannotRun(f"no cell model for {master}")
        pins = outputs[base] + inputs[base]
        lines.append(f"module {master} ({', '.join(pins)});")
        lines += [f"  output {pin};" for pin in outputs[base]]
        lines += [f"  input {pin};" for pin in inputs[base]]
        lines += [f"  {base} rvt_cell ({', '.join(f'.{pin}({pin})' for pin in pins)});", "endmodule", ""]
    Path(path).write_text("\n".join(lines))


def swap_scan_inputs(source, target, flop_names):
    """Copy a netlist with the SI nets of two flops exchanged"""
    text = Path(source).read_text()
    found = []
    for name in flop_names:
        pin = re.compile(r"\s" + re.escape(name) + r"\s*\([^;]*?\.SI\(([^()]*)\)", re.S)
        match = pin.search(text)
        if not match:
            raise CannotRun(f"no SI pin of {name} in {source}")
        found.append(match)
    first, second = found
    edits = sorted([(first.start(1), first.end(1), second.group(1)),
                    (second.start(1), second.end(1), first.group(1))], reverse=True)
    for start, end, net in edits:
        text = text[:start] + net + text[end:]
    Path(target).write_text(text)


# Simulation

def limit_cpus():
    # Keep the simulator on SCAN_SHIFT_CPUS cores (4), because the machine is shared.
    allowed = sorted(os.sched_getaffinity(0))
    os.sched_setaffinity(0, allowed[-int(os.environ.get("SCAN_SHIFT_CPUS", "4")):])


def simulate(out_dir, files, hook, seed, timeout, cycles):
    file_list = out_dir / "files.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log_path = out_dir / "simulation.log"
    command = [str(hook), str(file_list), "scan_shift_tb", str(seed), "+nospecify"]
    print(f"simulation: {' '.join(command)}", flush=True)
    start = time.time()
    samples = {}
    done = False
    expired = threading.Event()
    step = max(1, cycles // 8)
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, cwd=out_dir, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, preexec_fn=limit_cpus, start_new_session=True)

        # End the simulator's own process group once the time limit has passed
        def expire():
            expired.set()
            os.killpg(process.pid, signal.SIGKILL)

        timer = threading.Timer(timeout, expire)
        timer.start()
        try:
            for line in process.stdout:
                log.write(line)
                if line.startswith("S "):
                    _, cycle, value = line.split()
                    samples[int(cycle)] = value
                    if int(cycle) == 0:
                        print(f"simulation: shifting after {time.time() - start:.0f} s", flush=True)
                    elif int(cycle) % step == 0:
                        print(f"simulation: cycle {cycle} of {cycles}, {time.time() - start:.0f} s", flush=True)
                elif line.strip() == "SCAN SHIFT DONE":
                    done = True
            status = process.wait()
        finally:
            timer.cancel()
    seconds = time.time() - start
    if expired.is_set():
        raise CannotRun(f"simulation passed its limit of {timeout} s, see {log_path}")
    if status != 0 or not done:
        for line in log_path.read_text().splitlines()[-15:]:
            print(f"  {line}")
        raise CannotRun(f"simulator exited with {status}{'' if done else ' before the end of the pattern'}, "
                        f"see {log_path}")
    missing = [cycle for cycle in range(cycles) if cycle not in samples]
    if missing:
        raise CannotRun(f"simulation gave no sample for {len(missing)} cycles, first {missing[0]}")
    print(f"simulation: {cycles} cycles in {seconds:.0f} s", flush=True)
    return samples, seconds


# Judging

def column(samples, pattern, chains, index, cycles):
    position = chains - 1 - index
    observed = known = expected = 0
    for cycle in range(cycles):
        value = samples[cycle][position]
        if value in "01":
            known |= 1 << cycle
            observed |= int(value) << cycle
        expected |= pattern[cycle][index] << cycle
    return observed, known, expected


def compare(observed, known, expected, cycles, delay, parity):
    """Wrong and X samples from cycle delay on, against the input delayed by delay"""
    window = ((1 << cycles) - 1) & ~((1 << delay) - 1)
    shifted = expected << delay
    if parity:
        shifted = ~shifted
    differences = (observed ^ shifted) & window
    wrong = (differences & known).bit_count()
    unknown = (window & ~known).bit_count()
    misses = differences | (window & ~known)
    first = (misses & -misses).bit_length() - 1 if misses else None
    return wrong, unknown, first


def fit(observed, known, expected, cycles):
    best = (0, 0, 0)
    for delay in range(cycles // 2):
        for parity in (0, 1):
            wrong, unknown, _ = compare(observed, known, expected, cycles, delay, parity)
            share = 1 - (wrong + unknown) / (cycles - delay)
            if share > best[0]:
                best = (share, delay, parity)
    share, delay, parity = best
    if share < 0.9:
        return "no length and parity fit its output"
    return f"its output fits {delay} flops, {'inverting' if parity else 'non-inverting'} ({100 * share:.0f}% of bits)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--chains", type=int, required=True, help="scan chains of the level")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block in the level")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="limit of the simulation, s")
    parser.add_argument("--swap-si", nargs=2, metavar="FLOP",
                        help="simulate a copy of the netlist with the SI nets of two scan flops exchanged")
    parser.add_argument("--trace-only", action="store_true", help="trace the chains without simulating")
    arguments = parser.parse_args()

    start = time.time()
    level = arguments.top
    out_dir = Path(arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    hook = Path(os.environ.get("FOUR_STATE_HOOK", ROOT / "tools/four_state_sim.sh"))
    clock_gate_model = ROOT / "sim/cells/ICGx1_ASAP7_75t_R.sv"

    try:
        # Check the inputs
        netlists = [Path(arguments.netlist)] + [Path(path) for path in arguments.block]
        missing = [str(path) for path in netlists + [Path(path) for path in arguments.model] + [clock_gate_model]
                   if not path.is_file()]
        if missing:
            raise CannotRun(f"missing {', '.join(missing)}")
        if not arguments.trace_only and not os.access(hook, os.X_OK):
            raise CannotRun(f"four-state simulator hook {hook} is missing")
        kit_files, cell_inputs, cell_outputs = kit_cells()

        # Read the netlists
        modules = {}
        for path in netlists:
            begin = time.time()
            for module in Parser(path).modules():
                modules[module.name] = module
                print(f"read {module.name} from {path}: {len(module.instances)} instances "
                      f"({time.time() - begin:.1f} s)", flush=True)
        if level not in modules:
            raise CannotRun(f"no module {level} in {arguments.netlist}")
        for module in modules.values():
            connect(module, modules, cell_outputs)
        top = modules[level]
        for port in ("scan_in", "scan_out"):
            if port not in top.directions or len(top.bits(port)) != arguments.chains:
                raise CannotRun(f"{level} has no {arguments.chains}-bit port {port}")

        # Trace every chain
        tracer = Tracer(modules)
        segments = []
        for index in range(arguments.chains):
            segment = tracer.segment(top, bit("scan_in", index))
            if segment.problem is None and segment.end != bit("scan_out", index):
                segment.problem = f"ends at {display(segment.end)}"
            for root, inverted in segment.clocks:
                if segment.problem is None and (inverted or top.directions.get(root) != "input"):
                    segment.problem = f"a flop is clocked from {root}{' inverted' if inverted else ''}"
            segments.append(segment)
            if segment.problem:
                print(f"trace chain {index:2d}: FAIL {segment.problem}", flush=True)
                continue
            clocks = ", ".join(f"{count} on {root}" for (root, _), count in sorted(segment.clocks.items()))
            print(f"trace chain {index:2d}: {segment.flops} flops, "
                  f"{'inverting' if segment.parity else 'non-inverting'}, "
                  f"{segment.lockups} lockup latches, {clocks}", flush=True)
        traced = sum(segment.flops for segment in segments if segment.problem is None)
        census = tracer.clock_census(top)
        total = sum(census.values())
        print(f"trace: {traced} of {total} scan flops are on a traced chain", flush=True)
        for (root, inverted), count in sorted(census.items()):
            print(f"trace: {count} scan flops clocked from {display(root)}{' inverted' if inverted else ''}")
        clocks = sorted({root for root, inverted in census if top.directions.get(root) == "input" and not inverted})
        if len(clocks) != len(census):
            raise CannotRun("some scan flops are clocked from no port, or from an inverted one")

        if arguments.trace_only:
            good = sum(segment.problem is None for segment in segments)
            print(f"scan_shift {level}: {good} of {arguments.chains} chains traced, "
                  f"{total - traced} scan flops on none, not simulated")
            return 0 if good == arguments.chains and traced == total else 1

        # Exchange two SI nets in the simulated copy only, so that the trace still gives the intended chains
        netlist = Path(arguments.netlist).resolve()
        if arguments.swap_si:
            netlist = out_dir / f"{level}_swapped.v"
            swap_scan_inputs(arguments.netlist, netlist, arguments.swap_si)
            print(f"bad input: SI nets of {' and '.join(arguments.swap_si)} exchanged in {netlist}")

        # Pattern longer than twice the longest chain
        cycles = 2 * max(segment.flops for segment in segments) + 64
        generator = random.Random(arguments.seed)
        pattern = [[generator.getrandbits(1) for _ in range(arguments.chains)] for _ in range(cycles)]
        (out_dir / "pattern.mem").write_text("".join(
            "".join(str(row[index]) for index in reversed(range(arguments.chains))) + "\n" for row in pattern))

        # Testbench and file list
        used = {instance.master for module in modules.values() for instance in module.instances}
        write_vt_cells(out_dir / "vt_cells.v", {master for master in used if VT_SUFFIX.search(master)},
                       cell_inputs, cell_outputs)
        write_testbench(out_dir / "scan_shift_tb.sv", top, arguments.chains, cycles, clocks)
        # The project's clock gate model comes after the kit's, so that it stands.
        files = [str(path) for path in kit_files] + [str(out_dir / "vt_cells.v"), str(clock_gate_model)]
        files += [str(Path(path).resolve()) for path in arguments.model + arguments.block]
        files += [str(netlist), str(out_dir / "scan_shift_tb.sv")]
        print(f"harness: {cycles} cycles of {PERIOD_NS} ns, {', '.join(clocks)} in phase, "
              f"scan_en and test_mode high", flush=True)

        samples, seconds = simulate(out_dir, files, hook, arguments.seed, arguments.timeout, cycles)
    except (CannotRun, NetlistError, OSError) as error:
        print(f"scan_shift {level}: FAIL cannot run: {error}")
        return 2

    # Judge every chain
    failed = 0
    for index, segment in enumerate(segments):
        label = f"chain {index:2d}"
        observed, known, expected = column(samples, pattern, arguments.chains, index, cycles)
        if segment.problem:
            failed += 1
            print(f"{label}: FAIL not traced ({segment.problem}); {fit(observed, known, expected, cycles)}")
            continue
        wrong, unknown, first = compare(observed, known, expected, cycles, segment.flops, segment.parity)
        parity = "inverting" if segment.parity else "non-inverting"
        judged = cycles - segment.flops
        if wrong == 0 and unknown == 0:
            print(f"{label}: {segment.flops} flops, {parity}, pass ({judged} samples)")
            continue
        failed += 1
        print(f"{label}: {segment.flops} flops, {parity}, FAIL {wrong} wrong and {unknown} X of {judged} samples, "
              f"first at cycle {first}; {fit(observed, known, expected, cycles)}")
    if traced != total:
        print(f"scan_shift {level}: FAIL {total - traced} scan flops are on no traced chain")
    print(f"scan_shift {level}: {arguments.chains - failed} passed, {failed} failed "
          f"({time.time() - start:.0f} s, simulation {seconds:.0f} s)")
    return 1 if failed or traced != total else 0


if __name__ == "__main__":
    sys.exit(main())
