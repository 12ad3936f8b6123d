#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# path_depth.py
# Logic depth into chosen registers of a synthesized ECP5 netlist
# -----------------------------------------------------------------------------
"""Usage: path_depth.py NETLIST.json ENDPOINT ...

Each ENDPOINT is NAME[@SOURCE][>START][#PIN,...], all regular expressions
but the pins. The registers whose output net has a name matching NAME and
whose source attribute matches SOURCE are the endpoints, and only paths
from registers with an output name matching START are counted. The deepest
path into the listed pins (DI, CE and LSR by default) is printed with its
start, its cell counts and the RTL lines it passes.

Levels are counted as nextpnr lists them: a LUT4 is one, and a CCU2C is one
for each of its two halves that the path passes. Registers, block RAM
outputs and ports start paths. An endpoint that matches no register fails.
"""
import json
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

SEQUENTIAL = {"TRELLIS_FF", "DP16KD", "TRELLIS_IO", "EHXPLLL", "ODDRX1F", "USRMCLK"}
ENDPOINT_PINS = ("DI", "CE", "LSR")


def load(path):
    with open(path) as handle:
        design = json.load(handle)
    tops = [module for module in design["modules"].values()
            if module.get("attributes", {}).get("top") in (1, "1", "00000000000000000000000000000001")]
    module = tops[0] if tops else max(design["modules"].values(), key=lambda module: len(module.get("cells", {})))
    return module


def bit_names(module):
    """Every name of each net bit, the source names (with hdlname) first."""
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        real = "hdlname" in net.get("attributes", {})
        for index, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                names[bit].append((not real, label.startswith("$"), len(label), label))
    return {bit: [entry[-1] for entry in sorted(labels)] for bit, labels in names.items()}


def carry_step(pin, port):
    """Slice halves that a CCU2C path passes, as nextpnr lists them."""
    if pin in ("A1", "B1", "C1", "D1"):
        return 1
    return 1 if port == "S0" else 2


class Depth:
    def __init__(self, module):
        self.cells = module["cells"]
        self.driver = {}
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][port]:
                        if isinstance(bit, int):
                            self.driver[bit] = (name, port)
        self.memo = {}
        self.start = None
        self.names = {}

    def set_start(self, regex, names):
        """Count only paths that start at registers whose output name matches."""
        self.start = regex
        self.names = names
        self.memo = {}

    def inputs(self, name, port):
        cell = self.cells[name]
        kind = cell["type"]
        directions = cell.get("port_directions", {})
        if kind == "TRELLIS_DPR16X4":
            ports = ["RAD"]
        else:
            ports = [pin for pin, direction in directions.items() if direction == "input"]
        bits = []
        for pin in ports:
            bits += [(pin, bit) for bit in cell["connections"].get(pin, []) if isinstance(bit, int)]
        return bits

    def depth(self, bit):
        """Levels before this net bit and the bit one level back on the path."""
        if bit in self.memo:
            return self.memo[bit]
        unreached = -1 if self.start else 0
        self.memo[bit] = (unreached, None)
        source = self.driver.get(bit)
        if source is None:
            return self.memo[bit]
        name, port = source
        kind = self.cells[name]["type"]
        if kind in SEQUENTIAL or kind.startswith("$") or kind == "MULT18X18D":
            if self.start and any(self.start.search(label) for label in self.names.get(bit, [])):
                self.memo[bit] = (0, None)
            return self.memo[bit]
        best, previous = unreached, None
        for pin, other in self.inputs(name, port):
            level, _ = self.depth(other)
            if level < 0:
                continue
            step = carry_step(pin, port) if kind == "CCU2C" else 1
            if level + step > best or previous is None:
                best, previous = level + step, other
        self.memo[bit] = (best, previous)
        return self.memo[bit]

    def trace(self, bit):
        path = []
        while bit is not None:
            source = self.driver.get(bit)
            path.append((bit, source))
            bit = self.depth(bit)[1]
        return list(reversed(path))


def source_line(cell):
    source = cell.get("attributes", {}).get("src", "")
    for part in source.split("|"):
        if part.startswith("rtl/"):
            file, _, position = part.partition(":")
            return f"{file}:{position.split('.')[0]}"
    return ""


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    module = load(sys.argv[1])
    names = bit_names(module)
    depth = Depth(module)
    failed = False
    for pattern in sys.argv[2:]:
        pattern, _, pin_pattern = pattern.partition("#")
        pins = pin_pattern.split(",") if pin_pattern else ENDPOINT_PINS
        pattern_end, _, start_pattern = pattern.partition(">")
        name_pattern, _, source_pattern = pattern_end.partition("@")
        depth.set_start(re.compile(start_pattern) if start_pattern else None, names)
        regex = re.compile(name_pattern)
        source_regex = re.compile(source_pattern)
        worst = None
        matched = 0
        for name, cell in module["cells"].items():
            if cell["type"] != "TRELLIS_FF":
                continue
            q_bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
            if not q_bits or not any(regex.search(label) for label in names.get(q_bits[0], [])):
                continue
            if not source_regex.search(cell.get("attributes", {}).get("src", "")):
                continue
            matched += 1
            for pin in pins:
                for bit in cell["connections"].get(pin, []):
                    if isinstance(bit, int):
                        level = depth.depth(bit)[0]
                        if worst is None or level > worst[0]:
                            worst = (level, names.get(q_bits[0], [name])[0], pin, bit)
        if not matched:
            print(f"{pattern}: no register matches")
            failed = True
            continue
        if worst[0] < 0:
            print(f"{pattern}: {matched} registers, no path from a start register")
            continue
        level, endpoint, pin, bit = worst
        path = depth.trace(bit)
        start_bit, _ = path[0]
        luts = chains = 0
        lines = []
        for step_bit, source in path[1:]:
            cell = module["cells"][source[0]]
            if cell["type"] == "LUT4":
                luts += 1
            elif cell["type"] == "CCU2C":
                chains += 1
            line = source_line(cell)
            if line and (not lines or lines[-1] != line):
                lines.append(line)
        print(f"{pattern}: {matched} registers, worst {level} levels into {endpoint}.{pin}")
        print(f"  from {names.get(start_bit, [start_bit])[0]}")
        print(f"  LUT4 {luts}, CCU2C {chains}, through {' > '.join(lines) if lines else 'no RTL line'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
