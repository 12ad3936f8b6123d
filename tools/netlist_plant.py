#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_plant.py
# Plants a LUT fault found through a named register
# -----------------------------------------------------------------------------
"""Usage: netlist_plant.py pick NETLIST.json --register NET [--bit N] --edit FILE [--top NAME]
       netlist_plant.py verdict LOG --status N

pick follows the named register bit from its net to the TRELLIS_FF that
drives it and on to the LUT4 that drives that flip-flop's DI, and writes to
FILE the Yosys commands that invert the LUT's output. Synthesis renames LUTs
from one run to the next, while a register keeps its RTL name, so the site is
found afresh on every netlist. Anything other than exactly one LUT stops it
with a one-line reason.

verdict reads the output of a bench run on the planted netlist and exits 0
only for the failure that the fault must cause: a non-zero status, a sweep
line with wrong cells and the closing FAIL line. A pass, a crash or a build
that never reached the sweep is a failure.
"""
import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

# Characters that neither make, the shell nor Yosys's select treat specially.
# Every other character of a cell name is matched with a ? wildcard, and the
# pattern is checked to select that cell alone.
PLAIN = re.compile(r"[A-Za-z0-9_.]")

SWEEP = re.compile(r"sweep (\d+): (\d+) interior cells, SDRAM (\d+) wrong, readback (\w+), COPY (\d+) wrong")
CLOSING = re.compile(r"^(FAIL|PASS): \d+ errors$")


def stop(reason):
    sys.exit(f"netlist_plant: {reason}")


# =============================================================================
# Fault site
# =============================================================================
def drivers(module):
    """Map every net bit to the cell and output port that drives it."""
    driven = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            stop(f"cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "output":
                continue
            for bit in bits:
                if isinstance(bit, int):
                    driven.setdefault(bit, []).append((name, port))
    return driven


def register_bits(module, register, bit):
    net = module["netnames"].get(register)
    if net is None:
        stop(f"no net {register} in the netlist")
    bits = net["bits"]
    if bit is None:
        return [(index, value) for index, value in enumerate(bits)]
    if not 0 <= bit < len(bits):
        stop(f"{register} has {len(bits)} bits, so bit {bit} does not exist")
    return [(bit, bits[bit])]


def candidates(module, register, bit):
    """LUT4 cells that drive the DI of a flip-flop holding the register."""
    driven = drivers(module)
    cells = module["cells"]
    found = []
    for index, net_bit in register_bits(module, register, bit):
        for ff_name, port in driven.get(net_bit, []):
            flip_flop = cells[ff_name]
            if flip_flop["type"] != "TRELLIS_FF" or port != "Q":
                continue
            data = flip_flop["connections"]["DI"][0]
            for lut_name, lut_port in driven.get(data, []):
                if cells[lut_name]["type"] == "LUT4" and lut_port == "Z":
                    found.append((index, ff_name, lut_name))
    return found


def selection_pattern(module, name):
    pattern = "".join(character if PLAIN.match(character) else "?" for character in name)

    # Yosys matches a public name with and without its leading backslash
    matches = [other for other in module["cells"]
               if fnmatch.fnmatchcase(other, pattern)
               or (not other.startswith("$") and fnmatch.fnmatchcase("\\" + other, pattern))]
    if matches != [name]:
        stop(f"pattern {pattern} for cell {name} selects {len(matches)} cells")
    return pattern


def lut_init(cell, name):
    value = cell["parameters"].get("INIT")
    if isinstance(value, int):
        value = format(value, "016b")
    if not isinstance(value, str) or not re.fullmatch(r"[01]{16}", value):
        stop(f"INIT of {name} is {value!r}, not a 16-bit constant")
    return value


def inverted(init):
    return "".join("1" if digit == "0" else "0" for digit in init)


def hexadecimal(init):
    return f"16'h{int(init, 2):04x}"


def net_name(module, bit):
    """Shortest public name of a net bit, which is most often the RTL's."""
    if not isinstance(bit, int):
        return f"constant {bit}"
    names = [name if len(net["bits"]) == 1 else f"{name}[{net['bits'].index(bit)}]"
             for name, net in module["netnames"].items() if not net.get("hide_name") and bit in net["bits"]]
    return min(names, key=len) if names else f"net {bit}"


def pick(args):
    # An edit left by an earlier run must not outlive a refusal
    Path(args.edit).unlink(missing_ok=True)

    try:
        with open(args.netlist) as handle:
            modules = json.load(handle)["modules"]
    except (OSError, ValueError, KeyError) as error:
        stop(f"cannot read {args.netlist} as a Yosys JSON netlist ({error})")
    module = modules.get(args.top)
    if module is None:
        stop(f"no module {args.top} in {args.netlist}")

    where = args.register if args.bit is None else f"{args.register}[{args.bit}]"
    found = candidates(module, args.register, args.bit)
    if len(found) != 1:
        listed = ", ".join(lut for _, _, lut in found)
        stop(f"{len(found)} LUT4 cells drive the DI of a flip-flop of {where}" + (f" ({listed})" if listed else ""))
    index, ff_name, lut_name = found[0]

    lut = module["cells"][lut_name]
    old = lut_init(lut, lut_name)
    new = inverted(old)
    pattern = selection_pattern(module, lut_name)
    commands = [f"select -assert-count 1 c:{pattern} r:INIT=16'b{old} %i",
                f"setparam -set INIT 16'b{new} c:{pattern}",
                f"select -assert-count 1 c:{pattern} r:INIT=16'b{new} %i"]
    with open(args.edit, "w") as handle:
        handle.write("; ".join(commands) + "\n")

    output = lut["connections"]["Z"][0]
    loads = sum(bits.count(output) for cell in module["cells"].values()
                for port, bits in cell["connections"].items() if cell["port_directions"].get(port) == "input")
    inputs = ", ".join(f"{pin} {net_name(module, lut['connections'][pin][0])}" for pin in "ABCD")
    print(f"register   {args.register}[{index}]")
    print(f"flip-flop  {ff_name}")
    print(f"LUT4       {lut_name}")
    print(f"inputs     {inputs}")
    print(f"loads      {loads} cell inputs on Z")
    print(f"INIT       {hexadecimal(old)} to {hexadecimal(new)}, output inverted")
    print(f"edit       {args.edit}")
    return 0


# =============================================================================
# Bench verdict
# =============================================================================
def verdict(args):
    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read the bench output {args.log} ({error.strerror})")

    sweeps = [match for match in map(SWEEP.search, lines) if match]
    closing = [line for line in lines if CLOSING.match(line)]
    if args.status == 0:
        stop(f"the planted bench run passed with status 0 ({closing[-1] if closing else 'no closing line'})")
    if not sweeps:
        stop(f"the planted bench run ended with status {args.status} before any sweep line, "
             "so it failed to build or stopped early")
    wrong = [match for match in sweeps if int(match.group(3)) or int(match.group(5))]
    if not wrong:
        stop(f"the planted bench run found no wrong cell ({sweeps[-1].group(0)})")
    if not closing or not closing[-1].startswith("FAIL:"):
        stop(f"the planted bench run has wrong cells but no closing FAIL line (status {args.status})")

    print(f"netlist_plant: planted run failed as required, {wrong[0].group(0)}, {closing[-1]}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    site = commands.add_parser("pick")
    site.add_argument("netlist")
    site.add_argument("--register", required=True)
    site.add_argument("--bit", type=int)
    site.add_argument("--edit", required=True)
    site.add_argument("--top", default="chepstow_top")
    site.set_defaults(run=pick)

    result = commands.add_parser("verdict")
    result.add_argument("log")
    result.add_argument("--status", type=int, required=True)
    result.set_defaults(run=verdict)

    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
