#!/usr/bin/env python3
# ============================================================================
# port_paths.py - what each port reaches before a flop
# ============================================================================

import argparse
import collections
import json
import os
import re
import subprocess
import sys

# Ports that are not judged, with the reason
UNJUDGED = {
    "clk": "clock",
    "clk_reg": "clock",
    "scan_in": "scan chain input, stitched after placement",
    "scan_out": "scan chain output, stitched after placement",
}

SEQUENTIAL = re.compile(r"^(\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DLATCH|ALDFF|DFFSR)|\$.*dff$|DFF|SDF|ICG|fakeram)")


def kind(cell_type):
    if cell_type.startswith("ICG"):
        return "gate"
    if cell_type.startswith("fakeram"):
        return "sram"
    if cell_type == "rbu_slice":
        return "slice"
    if SEQUENTIAL.match(cell_type):
        return "flop"
    return "logic"


class Netlist:
    def __init__(self, path, top):
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.sinks = collections.defaultdict(list)
        self.driver = {}
        for name, cell in self.cells.items():
            if kind(cell["type"]) == "gate":
                cell.setdefault("port_directions",
                                {"CLK": "input", "ENA": "input", "SE": "input", "GCLK": "output"})
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.driver[bit] = (name, pin)
                    else:
                        self.sinks[bit].append((name, pin))
        self.port_bits = {}
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    if not isinstance(bit, str):
                        self.port_bits.setdefault(bit, []).append(name)
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                if bit not in self.names or not net.get("hide_name", 0):
                    self.names[bit] = name
        self.reach = {}

    def outputs(self, cell):
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            if directions.get(pin) == "output":
                for bit in bits:
                    if not isinstance(bit, str):
                        yield bit

    def register(self, name):
        """Name of the register or gate at an endpoint cell."""
        cell = self.cells[name]
        if kind(cell["type"]) == "gate":
            for bit in self.outputs(cell):
                for sink, _ in self.sinks.get(bit, []):
                    if kind(self.cells[sink]["type"]) == "flop":
                        return "gate of " + self.register(sink)
        for bit in self.outputs(cell):
            if bit in self.names:
                return self.names[bit]
        return name

    def cone(self, start):
        """Endpoints of a net's fan-out cone, each with its deepest gate level."""
        stack = [(start, False)]
        while stack:
            bit, expanded = stack.pop()
            if bit in self.reach:
                continue
            following = []
            ends = {}
            for port in self.port_bits.get(bit, []):
                ends[("port", port, "")] = 0
            for name, pin in self.sinks.get(bit, []):
                cell = self.cells[name]
                if kind(cell["type"]) == "logic":
                    following.extend(self.outputs(cell))
                else:
                    ends[(kind(cell["type"]), name, pin)] = 0
            if not expanded:
                stack.append((bit, True))
                stack.extend((next_bit, False) for next_bit in following if next_bit not in self.reach)
                continue
            for next_bit in following:
                for key, depth in self.reach.get(next_bit, {}).items():
                    ends[key] = max(ends.get(key, -1), depth + 1)
            self.reach[bit] = ends
        return self.reach[start]


def starts(netlist, top):
    """Judged start points: input ports, and slice output pins in the top."""
    points = collections.OrderedDict()
    for name, port in netlist.ports.items():
        if port["direction"] == "input" and name not in UNJUDGED:
            points[name] = [bit for bit in port["bits"] if not isinstance(bit, str)]
    for name, cell in netlist.cells.items():
        if kind(cell["type"]) != "slice":
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output" and pin not in UNJUDGED:
                points["%s/%s" % (name, pin)] = [bit for bit in bits if not isinstance(bit, str)]
    return points


def judge(netlist, top, levels):
    rows = []
    faults = []

    # Inputs and slice outputs
    for name, bits in starts(netlist, top).items():
        reach = {}
        for bit in bits:
            for key, depth in netlist.cone(bit).items():
                reach[key] = max(reach.get(key, -1), depth)
        flops = [depth for (what, _, _), depth in reach.items() if what == "flop"]
        gates = sorted({netlist.register(cell) for (what, cell, pin), _ in reach.items()
                        if what == "gate" and pin == "ENA"})
        deepest = max(reach.values(), default=0)
        where = sorted({netlist.register(cell) for (what, cell, _), depth in reach.items()
                        if what in ("flop", "sram", "slice") and depth == deepest})
        verdict = "pass"
        if gates:
            verdict = "FAIL"
            faults.append("%s reaches the enable of %s" % (name, ", ".join(gates[:4])))
        if deepest > levels:
            verdict = "FAIL"
            faults.append("%s reaches %s through %d gate levels" % (name, ", ".join(where[:3]), deepest))
        rows.append((name, len(bits), len(flops), deepest, len(gates), verdict,
                     ", ".join(gates[:2]) if gates else ", ".join(where[:2])))

    # Outputs from flops
    for name, port in netlist.ports.items():
        if port["direction"] != "output" or name in UNJUDGED:
            continue
        for bit in port["bits"]:
            if isinstance(bit, str):
                continue
            driver = netlist.driver.get(bit)
            if driver is None or kind(netlist.cells[driver[0]]["type"]) != "flop":
                faults.append("output %s is not driven by a flop" % name)
                break

    return rows, faults


def main():
    parser = argparse.ArgumentParser(description="Port path check of one level")
    parser.add_argument("--top", required=True, choices=["rbu_slice", "rbu_top"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--levels", type=int, default=5)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    design = json.load(open(os.path.join(root, "designs", "rbu_top.json")))
    os.makedirs(arguments.out, exist_ok=True)
    netlist_path = os.path.join(arguments.out, arguments.top + ".json")
    log_path = os.path.join(arguments.out, "yosys.log")

    # Synthesis
    environment = dict(os.environ, PORT_ROOT=root, PORT_TOP=arguments.top, PORT_OUT=netlist_path,
                       PORT_FILES=" ".join(design["files"]), FLOW_HOME=arguments.flow_home)
    script = os.path.join(root, "scripts", "checks", "port_paths.tcl")
    with open(log_path, "w") as log:
        status = subprocess.run(["yosys", "-q", "-c", script], env=environment,
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(netlist_path):
        print("port paths: FAIL %s, yosys exited with %d (%s)" % (arguments.top, status, log_path))
        return 1

    # Cones
    sys.setrecursionlimit(10000)
    netlist = Netlist(netlist_path, arguments.top)
    rows, faults = judge(netlist, arguments.top, arguments.levels)

    lines = ["%-28s %5s %6s %6s %5s  %-7s  %s" % ("port", "bits", "flops", "levels", "gates",
                                                  "verdict", "deepest or gate")]
    for row in rows:
        lines.append("%-28s %5d %6d %6d %5d  %-7s  %s" % row)
    report = "\n".join(lines)
    with open(os.path.join(arguments.out, "report.txt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    for fault in faults:
        print("port paths: %s: %s" % (arguments.top, fault))
    verdict = "FAIL" if faults else "PASS"
    print("port paths: %s %s, %d ports, at most %d gate levels and no gate enable"
          % (verdict, arguments.top, len(rows), arguments.levels))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
