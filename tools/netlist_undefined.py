#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# netlist_undefined.py
# Finds undefined constants that drive logic in a netlist
# -----------------------------------------------------------------------------
"""Usage: netlist_undefined.py NETLIST.json [--top NAME]

Lists every input pin of a cell and every output port of the top module that
synthesis tied to an undefined constant (x), and exits 1 if there is any.
Two-state simulation reads such a pin as zero, and the device takes whatever
the placer makes of it, so the netlist can differ from the RTL unseen.

Block RAM and LUT RAM data inputs may be undefined, because bits that the RTL
never writes are stored as x. So may the address of a block RAM port whose
clock enable is tied low.
"""
import argparse
import json
import re
import sys

RAM_DATA = {"DP16KD": re.compile(r"DI[AB]\d+$"), "TRELLIS_DPR16X4": re.compile(r"DI$")}
RAM_ADDRESS = re.compile(r"AD([AB])\d+$")


def disabled_port(cell, side):
    return cell["connections"].get(f"CE{side}") == ["0"]


def allowed(cell, port):
    kind = cell["type"]
    if kind in RAM_DATA and RAM_DATA[kind].match(port):
        return True
    address = RAM_ADDRESS.match(port)
    return kind == "DP16KD" and address is not None and disabled_port(cell, address.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="chepstow_top")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        modules = json.load(handle)["modules"]
    if args.top not in modules:
        sys.exit(f"netlist_undefined: no module {args.top} in {args.netlist}")
    top = modules[args.top]
    if not top.get("cells"):
        sys.exit(f"netlist_undefined: module {args.top} has no cells")

    findings = []
    tolerated = 0
    for name, cell in top["cells"].items():
        directions = cell.get("port_directions")
        if directions is None:
            sys.exit(f"netlist_undefined: cell {name} ({cell['type']}) has no port directions")
        for port, bits in cell["connections"].items():
            if directions.get(port) != "input" or "x" not in bits:
                continue
            if allowed(cell, port):
                tolerated += 1
            else:
                findings.append(f"{cell['type']} {name} pin {port}")
    for port, info in top["ports"].items():
        if info["direction"] in ("output", "inout") and "x" in info["bits"]:
            findings.append(f"top-level port {port}")

    for finding in findings:
        print(f"undefined constant at {finding}")
    print(f"netlist_undefined: {len(top['cells'])} cells, {len(findings)} undefined pins, "
          f"{tolerated} RAM pins left undefined")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
