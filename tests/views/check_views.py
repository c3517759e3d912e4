#!/usr/bin/env python3
"""Views test for the sensor and SRAM models"""

import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
OUT = ROOT / "build" / "views_qa"
FLOW = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT = FLOW / "platforms" / "asap7"
TECH_LEF = KIT / "lef" / "asap7_tech_1x_201209.lef"

SENSOR = ROOT / "views" / "thermal_sensor"
SENSOR_MODEL = [SENSOR / "thermal_sensor_stimulus.sv", SENSOR / "thermal_sensor.sv"]
SENSOR_LIBS = {corner: SENSOR / f"thermal_sensor_{corner}.lib" for corner in ("SS", "TT", "FF")}
SRAMS = {
    "fakeram7_256x32": ROOT / "models" / "fakeram7_256x32.sv",
    "fakeram_256x64": ROOT / "models" / "fakeram_256x64.sv",
}

# data sheet figures, in ps
LAUNCH_PS = 3000.0
SETUP_PS = 1500.0
HOLD_PS = 0.0
ROW_HEIGHT = 0.27

failures = []
bad_case = False


def say(text):
    print(text, flush=True)


def check(condition, what):
    if condition:
        say(f"  ok   {what}")
    else:
        say(f"  {'caught' if bad_case else 'FAIL'} {what}")
        failures.append(what)
    return condition


def run(command, log, env=None):
    """Run a tool, keep its output in LOG, and return exit code and text."""
    merged = dict(os.environ, **(env or {}))
    result = subprocess.run(command, cwd=OUT, env=merged, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True, timeout=600)
    (OUT / log).write_text(result.stdout)
    return result.returncode, result.stdout


def model_ports(top, files):
    """{bit name: direction} of a model, as the simulator elaborates it."""
    tree = OUT / f"{top}.ports.json"
    code, text = run(["verilator", "--json-only", "--json-only-output", str(tree), "-Wno-fatal",
                      "--top-module", top, *map(str, files)], f"{top}.ports.log")
    if code != 0 or not tree.exists():
        raise RuntimeError(f"the simulator cannot read the model of {top}; see {OUT / (top + '.ports.log')}")
    nodes = {}

    def keep(node):
        nodes.setdefault(node.get("addr"), node)
        return node

    modules = json.loads(tree.read_text(), object_hook=keep)["modulesp"]
    pins = {}
    for port in next(module for module in modules if module["name"] == top).get("stmtsp", []):
        if port["type"] != "VAR" or port.get("direction", "NONE") == "NONE":
            continue
        bounds = nodes[port["dtypep"]].get("range")
        direction = port["direction"].lower()
        if bounds:
            high, low = map(int, bounds.split(":"))
            for bit in range(min(high, low), max(high, low) + 1):
                pins[f"{port['name']}[{bit}]"] = direction
        else:
            pins[port["name"]] = direction
    return pins


def lef_report(lef, master, tag):
    code, text = run(["openroad", "-exit", "-no_init", "-no_splash", str(HERE / "lef_report.tcl")],
                     f"{tag}.lef.log", {"QA_TECH_LEF": str(TECH_LEF), "QA_LEF": str(lef), "QA_MASTER": master})
    lines = text.splitlines()
    if code != 0 or "end" not in lines:
        raise RuntimeError(f"the LEF report of {lef} did not finish; see {OUT / (tag + '.lef.log')}")
    report = {"shapes": {}, "obs": []}
    for line in lines:
        words = line.split()
        if words[:1] == ["master"]:
            report["type"], report["width"], report["height"] = words[2], float(words[3]), float(words[4])
        elif words[:1] == ["shape"]:
            name, use, direction, layer = words[1:5]
            box = tuple(map(float, words[5:9]))
            entry = report["shapes"].setdefault(name, {"use": use, "direction": direction.lower(), "layers": set(), "boxes": []})
            entry["layers"].add(layer)
            entry["boxes"].append(box)
        elif words[:1] == ["obs"]:
            report["obs"].append((words[1], *map(float, words[2:6])))
    return report


def lib_report(lib, master, tag, condition=None, wrapper=None):
    env = {"QA_LIB": str(lib), "QA_MASTER": master}
    if condition:
        env["QA_CONDITION"] = condition
    if wrapper:
        env["QA_WRAPPER"] = str(wrapper)
    code, text = run(["sta", "-exit", "-no_init", "-no_splash", str(HERE / "lib_report.tcl")], f"{tag}.lib.log", env)
    lines = text.splitlines()
    if code != 0 or "end" not in lines:
        raise RuntimeError(f"the Liberty report of {lib} did not finish; see {OUT / (tag + '.lib.log')}")
    report = {"units": {}, "pins": {}, "arcs": [], "condition": None}
    for line in lines:
        words = line.split()
        if len(words) == 2 and words[0] in ("time", "capacitance", "voltage", "current", "power", "resistance"):
            report["units"][words[0]] = words[1]
        elif words[:1] == ["pin"]:
            report["pins"][words[1]] = {"direction": words[2], "capacitance": float(words[3]), "clock": words[4] == "1"}
        elif words[:1] == ["arc"]:
            report["arcs"].append((words[1], words[2], words[3], words[4], words[5], float(words[6]), float(words[7])))
        elif words[:1] == ["condition"]:
            report["condition"] = words[1]
        elif words[:1] == ["area"]:
            report["area"] = float(words[1])
    return report


def kit_header(corner):
    """Operating condition and units of the kit's standard-cell Liberty at one corner."""
    path = KIT / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz"
    code, text = run(["sh", "-c", f"zcat {shlex.quote(str(path))} | head -80"], f"kit_{corner}.head.log")
    condition = re.search(r"operating_conditions\s*\((\w+)\)", text)
    if code != 0 or not condition:
        raise RuntimeError(f"no operating condition in {path}")
    return condition.group(1)


def on_grid(value, step):
    return abs(value / step - round(value / step)) < 1e-6


def check_sensor_lef(lef, ports, tag):
    say(f"LEF {lef.relative_to(ROOT)}")
    report = lef_report(lef, "thermal_sensor", tag)
    width, height = report["width"], report["height"]
    check(report["type"] == "BLOCK", "class BLOCK")
    check(38.0 <= width <= 42.0 and 38.0 <= height <= 42.0, f"size {width} x {height} um is about 40 x 40")
    check(on_grid(width, 0.001) and on_grid(height, 0.001), "size on the 0.001 um grid")
    check(on_grid(height, ROW_HEIGHT), "height a multiple of the 0.27 um row")
    signals = {name: shape for name, shape in report["shapes"].items() if shape["use"] not in ("POWER", "GROUND")}
    check({name: shape["direction"] for name, shape in signals.items()} == ports,
          "signal pins and directions equal the model's ports")
    check(all(shape["layers"] == {"M4"} for shape in signals.values()), "signal pins on M4")
    check(all(box[0] == 0.0 for shape in signals.values() for box in shape["boxes"]), "signal pins on the west edge")
    check(signals.get("ref_clk", {}).get("use") == "CLOCK", "ref_clk is USE CLOCK")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        shape = report["shapes"].get(net)
        check(shape is not None and shape["use"] == use and shape["layers"] == {"M4"}, f"{net} is USE {use} on M4")
        stripes = shape["boxes"] if shape else []
        check(len(stripes) > 1 and all(box[0] <= 0.05 and box[2] >= width - 0.05 for box in stripes),
              f"{net} is {len(stripes)} full-width stripes")
    blocked = {layer for layer, x0, y0, x1, y1 in report["obs"] if (x0, y0, x1, y1) == (0.0, 0.0, width, height)}
    check(blocked == {"M1", "M2", "M3", "M4"}, "M1 to M4 blocked over the footprint")
    return set(signals)


def check_sensor_lib(corner, lib, ports):
    say(f"Liberty {lib.relative_to(ROOT)}")
    condition = kit_header(corner)
    kit = lib_report(KIT / "lib" / "NLDM" / f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
                     "BUFx4_ASAP7_75t_R", f"kit_{corner}")
    report = lib_report(lib, "thermal_sensor", f"thermal_sensor_{corner}", condition, HERE / "thermal_sensor_wrapper.v")
    check(report["units"] and report["units"] == kit["units"], f"units equal the kit's {corner} library ({report['units'].get('time')}, {report['units'].get('capacitance')})")
    check(report["condition"] == condition, f"operating condition {condition}")
    check(report.get("area", 0) > 1500, f"area {report.get('area')} um2")
    check({name: pin["direction"] for name, pin in report["pins"].items()} == ports, "pins and directions equal the model's ports")
    check(report["pins"].get("ref_clk", {}).get("clock"), "ref_clk is a clock pin")
    check(all(0.3 <= pin["capacitance"] <= 2.0 for pin in report["pins"].values() if pin["direction"] == "input"),
          "input capacitances between 0.3 and 2 fF")
    outputs = sorted(name for name, way in ports.items() if way == "output")
    for output in outputs:
        arcs = [arc for arc in report["arcs"] if arc[1] == output]
        check(len(arcs) == 2 and all(arc[0] == "ref_clk" and arc[2] == "Reg_Clk_to_Q" and arc[3] == "^"
                                     and arc[5] == arc[6] == LAUNCH_PS for arc in arcs),
              f"{output} launched {LAUNCH_PS:.0f} ps after the rising edge of ref_clk")
    for data in ("start", "select"):
        arcs = [arc for arc in report["arcs"] if arc[1] == data]
        setup = [arc for arc in arcs if arc[2] == "setup"]
        hold = [arc for arc in arcs if arc[2] == "hold"]
        check(len(setup) == 2 and all(arc[0] == "ref_clk" and arc[3] == "^" and arc[5] == SETUP_PS for arc in setup),
              f"{data} setup {SETUP_PS:.0f} ps to the rising edge")
        check(len(hold) == 2 and all(arc[3] == "^" and arc[5] == HOLD_PS for arc in hold), f"{data} hold {HOLD_PS:.0f} ps")
    check(len(report["arcs"]) == 2 * len(outputs) + 8, "no other arcs")
    return set(report["pins"])


def check_sram_views(name, model):
    say(f"SRAM model {model.relative_to(ROOT)}")
    ports = model_ports(name, [model])
    lef = lef_report(KIT / "lef" / f"{name}.lef", name, f"{name}_kit")
    lef_pins = {pin: shape["direction"] for pin, shape in lef["shapes"].items() if shape["use"] not in ("POWER", "GROUND")}
    lib = lib_report(KIT / "lib" / "NLDM" / f"{name}.lib", name, f"{name}_kit")
    lib_pins = {pin: entry["direction"] for pin, entry in lib["pins"].items()}
    check(lef_pins == ports, f"model ports equal the kit LEF's {len(lef_pins)} signal pins")
    check(lib_pins == ports, f"model ports equal the kit Liberty's {len(lib_pins)} pins")


def simulate(top, files, plusargs=(), expect_error=None):
    """Build and run one testbench in two-state and, where a command is given, four-state simulation."""
    sources = [*map(str, files), str(HERE / f"{top}.sv")]
    results = []
    if expect_error is None:
        folder = OUT / f"obj_{top}"
        code, text = run(["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "4", "--top-module", top,
                          "-Mdir", str(folder), "-o", top, *sources], f"{top}.build.log")
        if code == 0:
            code, text = run([str(folder / top), *plusargs], f"{top}.two_state.log")
        results.append(("two-state", code, text))
    hook = Path(os.environ.get("FOUR_STATE_HOOK", ROOT / "tools" / "four_state_sim.sh"))
    if not hook.is_file():
        check(False, f"{top}: the four-state hook {hook} is missing")
    else:
        tag = "_".join([top, *[word.strip("+") for word in plusargs]])
        listing = OUT / f"{tag}.f"
        listing.write_text("".join(f"{source}\n" for source in sources))
        code, text = run([str(hook), str(listing), top, "1", *plusargs], f"{tag}.four_state.log")
        results.append(("four-state", code, text))
    for kind, code, text in results:
        lines = [line for line in text.splitlines() if line.strip()]
        if expect_error is None:
            passed = code == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
            check(passed, f"{top} {kind}: BENCH PASS")
        else:
            check(code != 0 and expect_error in text, f"{top} {' '.join(plusargs)} {kind}: fails with '{expect_error}'")


def main():
    OUT.mkdir(parents=True, exist_ok=True)
    try:
        say("Thermal sensor model")
        ports = model_ports("thermal_sensor", SENSOR_MODEL)
        check(set(ports) == {"ref_clk", "start", "select", "valid", *(f"code[{bit}]" for bit in range(10))},
              f"model ports {len(ports)}")

        lef_pins = check_sensor_lef(SENSOR / "thermal_sensor.lef", ports, "thermal_sensor")
        lib_pins = [check_sensor_lib(corner, lib, ports) for corner, lib in SENSOR_LIBS.items()]
        check(all(pins == lef_pins == set(ports) for pins in lib_pins), "LEF pins == Liberty pins == model ports")

        say("Bad case: LEF with a pin removed")
        global bad_case
        count, bad_case = len(failures), True
        check_sensor_lef(HERE / "cases" / "thermal_sensor_no_valid.lef", ports, "bad_no_valid")
        caught, bad_case = len(failures) > count, False
        del failures[count:]
        check(caught, "the LEF without valid is rejected")

        for name, model in SRAMS.items():
            check_sram_views(name, model)

        say("Simulation")
        simulate("thermal_sensor_tb", SENSOR_MODEL)
        simulate("sram_models_tb", SRAMS.values())
        simulate("sram_models_tb", SRAMS.values(), ["+unknown_address"], expect_error="ce_in high with")
    except (RuntimeError, subprocess.TimeoutExpired, OSError) as error:
        check(False, f"cannot run: {error}")

    if failures:
        say(f"VIEWS FAIL: {len(failures)} checks failed")
        return 1
    say("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
