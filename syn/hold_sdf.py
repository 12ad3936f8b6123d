#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# hold_sdf.py
# Hold slack and named crossing delays from nextpnr's SDF
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# Clock inputs of the ECP5 cells that nextpnr times as registers.
CLOCK_PORTS = {
    "TRELLIS_FF":  {"CLK"},
    "TRELLIS_COMB": {"WCK"},
    "DP16KD":      {"CLKA", "CLKB"},
    "MULT18X18D":  {"CLK0", "CLK1", "CLK2", "CLK3"},
    "IOLOGIC":     {"CLK", "ECLK"},
    "SIOLOGIC":    {"CLK", "ECLK"},
}

# A clock may pass only through these buffers on its way to a register. Any
# other cell could invert it or gate it, and the SDF holds no logic function.
CLOCK_BUFFERS = {"DCCA"}

DELAY = r"\((-?[\d.]+):(-?[\d.]+):(-?[\d.]+)\)"
INTERCONNECT = re.compile(rf"^\s*\(INTERCONNECT (\S+) (\S+) {DELAY} {DELAY}\)$")
IOPATH = re.compile(rf"^\s*\(IOPATH (\S+) (\S+) {DELAY} {DELAY}\)$")
SETUPHOLD = re.compile(rf"^\s*\(SETUPHOLD \((posedge|negedge) (\S+)\) \((posedge|negedge) (\S+)\) {DELAY} {DELAY}\)$")
CELLTYPE = re.compile(r'^\s*\(CELLTYPE "([^"]*)"\)$')
INSTANCE = re.compile(r"^\s*\(INSTANCE ?(\S*)\)$")
HEADER = re.compile(r'^\s*\((DELAYFILE|SDFVERSION "[^"]*"\)|DESIGN "[^"]*"\)|VENDOR "[^"]*"\)|PROGRAM "[^"]*"\)|'
                    r"DIVIDER /\)|CELL|DELAY|ABSOLUTE|TIMINGCHECK)$")


class SdfError(Exception):
    pass


def unescape(text):
    return re.sub(r"\\(.)", r"\1", text)


def pin(text):
    cell, _, port = unescape(text).rpartition("/")
    if not cell:
        raise SdfError(f"pin without a cell: {text}")
    return cell, port


def span(groups):
    """Least and greatest of the rise and fall min:typ:max triples, in ns."""
    values = [float(value) / 1000.0 for value in groups]
    return min(values[0], values[3]), max(values[2], values[5])


# -----------------------------------------------------------------------------
# Parse
# -----------------------------------------------------------------------------
def parse(path):
    wires = []
    cell_types = {}
    paths = defaultdict(list)
    checks = defaultdict(list)
    cell = None
    timescale = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.strip() == ")":
                continue
            if match := INTERCONNECT.match(line):
                wires.append((pin(match.group(1)), pin(match.group(2)), span(match.groups()[2:])))
            elif match := IOPATH.match(line):
                paths[cell].append((match.group(1), match.group(2), span(match.groups()[2:])))
            elif match := SETUPHOLD.match(line):
                setup = span(match.groups()[4:7] * 2)
                hold = span(match.groups()[7:10] * 2)
                checks[cell].append((match.group(2), match.group(3), match.group(4), setup, hold))
            elif match := CELLTYPE.match(line):
                cell = None
                pending_type = match.group(1)
            elif match := INSTANCE.match(line):
                cell = unescape(match.group(1))
                cell_types[cell] = pending_type
            elif line.strip() == "(TIMESCALE 1ps)":
                timescale = "1ps"
            elif not HEADER.match(line):
                raise SdfError(f"line {number} not understood: {line.strip()[:120]}")
    if timescale != "1ps":
        raise SdfError("no TIMESCALE 1ps line")
    if not wires:
        raise SdfError("no INTERCONNECT delays")
    return wires, cell_types, paths, checks


# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
def clock_latency(sink, driver_of, cell_types, paths, memo):
    """Root pin of the clock at sink, and its least and greatest latency."""
    if sink in memo:
        return memo[sink]
    if sink not in driver_of:
        raise SdfError(f"clock pin {sink[0]}/{sink[1]} has no driver")
    driver, (wire_min, wire_max) = driver_of[sink]
    arcs = [arc for arc in paths.get(driver[0], []) if arc[1] == driver[1]]
    if not arcs:
        result = (driver, wire_min, wire_max)
    else:
        kind = cell_types.get(driver[0])
        if kind not in CLOCK_BUFFERS:
            raise SdfError(f"clock of {sink[0]}/{sink[1]} passes through {kind} {driver[0]}, "
                           "whose polarity the SDF does not give")
        roots = set()
        low, high = float("inf"), float("-inf")
        for source_port, _, (arc_min, arc_max) in arcs:
            root, root_min, root_max = clock_latency((driver[0], source_port), driver_of, cell_types, paths, memo)
            roots.add(root)
            low = min(low, root_min + arc_min)
            high = max(high, root_max + arc_max)
        if len(roots) != 1:
            raise SdfError(f"clock of {sink[0]}/{sink[1]} has more than one root")
        result = (roots.pop(), low + wire_min, high + wire_max)
    memo[sink] = result
    return result


def clock_name(root, branch):
    if branch[0].startswith("$gbuf$"):
        return branch[0][len("$gbuf$"):]
    return f"{root[0]}/{root[1]}"


# -----------------------------------------------------------------------------
# Hold analysis
# -----------------------------------------------------------------------------
def analyse(path, parsed=None):
    wires, cell_types, paths, checks = parsed or parse(path)

    driver_of = {}
    fanout = defaultdict(list)
    for driver, sink, delay in wires:
        if sink in driver_of:
            raise SdfError(f"pin {sink[0]}/{sink[1]} has two drivers")
        driver_of[sink] = (driver, delay)
        fanout[driver].append((sink, delay))

    # A clock is named by its root and timed from the pin that drives the
    # register's clock input (its branch, a global buffer output as a rule).
    # Launch and capture on one branch share everything above it, so only the
    # last wire counts, and the spread of the shared part is not charged twice.
    memo = {}
    names = {}
    upstream = {}

    def clock_at(cell, port):
        branch, (wire_min, wire_max) = driver_of[(cell, port)]
        root, low, high = clock_latency((cell, port), driver_of, cell_types, paths, memo)
        upstream[branch] = (low - wire_min, high - wire_max)
        names.setdefault(root, clock_name(root, branch))
        return root, branch, wire_min, wire_max

    # Register edges, from their own checks
    edges = {}
    for cell, cell_checks in checks.items():
        for _, edge, clock_port, _, _ in cell_checks:
            edges[(cell, clock_port)] = edge

    # Launch points and combinational arcs
    arrival = defaultdict(dict)
    arcs_from = defaultdict(list)
    launches = 0
    for cell, cell_paths in paths.items():
        clock_ports = CLOCK_PORTS.get(cell_types.get(cell), set())
        for source, target, delay in cell_paths:
            if source in clock_ports:
                if (cell, source) not in driver_of:
                    continue
                if (cell, source) not in edges:
                    raise SdfError(f"launch {cell}/{target} has no check that gives its clock edge")
                root, branch, wire_min, _ = clock_at(cell, source)
                domain = (root, branch, edges[(cell, source)])
                start = wire_min + delay[0]
                if start < arrival[(cell, target)].get(domain, (float("inf"),))[0]:
                    arrival[(cell, target)][domain] = (start, f"{cell}/{target}")
                launches += 1
            else:
                arcs_from[(cell, source)].append(((cell, target), delay))

    # Least arrival time in topological order
    indegree = defaultdict(int)
    for node, sinks in fanout.items():
        for sink, _ in sinks:
            indegree[sink] += 1
    for node, targets in arcs_from.items():
        for target, _ in targets:
            indegree[target] += 1
    nodes = set(fanout) | set(arcs_from) | set(driver_of)
    for targets in arcs_from.values():
        nodes.update(target for target, _ in targets)
    ready = [node for node in nodes if indegree[node] == 0]
    visited = 0
    while ready:
        node = ready.pop()
        visited += 1
        here = arrival.get(node)
        for sink, (delay_min, _) in fanout.get(node, []) + arcs_from.get(node, []):
            if here:
                there = arrival[sink]
                for domain, (time, start) in here.items():
                    if time + delay_min < there.get(domain, (float("inf"),))[0]:
                        there[domain] = (time + delay_min, start)
            indegree[sink] -= 1
            if indegree[sink] == 0:
                ready.append(sink)
    if visited != len(nodes):
        raise SdfError(f"combinational loop: {len(nodes) - visited} pins never reached")

    # Checks at register inputs
    results = {}
    crossings = defaultdict(int)
    for cell, cell_checks in checks.items():
        for data_port, edge, clock_port, _, (_, hold_max) in cell_checks:
            data = arrival.get((cell, data_port))
            if not data or (cell, clock_port) not in driver_of:
                continue
            root, branch, _, capture_max = clock_at(cell, clock_port)
            name = names[root]
            for (launch_root, launch_branch, launch_edge), (time, start) in data.items():
                if launch_root != root:
                    crossings[(names[launch_root], name)] += 1
                    continue
                required = capture_max + hold_max
                if launch_branch != branch:
                    time += upstream[launch_branch][0]
                    required += upstream[branch][1]
                # Opposite edges are checked as if they were one edge, which
                # drops half a period of margin.
                slack = time - required
                entry = results.setdefault(name, {"endpoints": 0, "violations": 0, "worst": None})
                entry["endpoints"] += 1
                if slack < 0:
                    entry["violations"] += 1
                if entry["worst"] is None or slack < entry["worst"]["slack"]:
                    entry["worst"] = {"slack": round(slack, 3), "from": start, "to": f"{cell}/{data_port}",
                                      "edges": f"{launch_edge} -> {edge}"}
    if not results:
        raise SdfError("no register-to-register path in one clock")
    return {"launches": launches, "clocks": results,
            "crossings": [{"from": source, "to": sink, "endpoints": count}
                          for (source, sink), count in sorted(crossings.items())]}


# -----------------------------------------------------------------------------
# Named crossings
# -----------------------------------------------------------------------------
def crossing_delay(parsed, launch_clock, sink_prefix, sink_port):
    """Greatest routed delay from a register of launch_clock into sink_port of
    the registers named sink_prefix..., as nextpnr counts a path: clock to
    output, routes and logic, and the check at the sink, without the clock
    network. Returns the delay, the launching pin, the sink pin and the
    number of sinks, or None for the delay when no path reaches them."""
    wires, cell_types, paths, checks = parsed
    driver_of = {sink: (driver, delay) for driver, sink, delay in wires}
    memo = {}

    def clock_of(cell, port):
        if (cell, port) not in driver_of:
            return None
        branch = driver_of[(cell, port)][0]
        root, _, _ = clock_latency((cell, port), driver_of, cell_types, paths, memo)
        return clock_name(root, branch)

    sinks = [(cell, port) for cell, cell_checks in checks.items() if cell.startswith(sink_prefix)
             for port, _, _, _, _ in cell_checks if port == sink_port]
    if not sinks:
        raise SdfError(f"no register {sink_prefix}* with a check on {sink_port}")

    arrival = {}
    arcs_from = defaultdict(list)
    for cell, cell_paths in paths.items():
        clock_ports = CLOCK_PORTS.get(cell_types.get(cell), set())
        for source, target, delay in cell_paths:
            if source not in clock_ports:
                arcs_from[(cell, source)].append(((cell, target), delay))
            elif launch_clock in (clock_of(cell, source) or ""):
                if delay[1] > arrival.get((cell, target), (float("-inf"),))[0]:
                    arrival[(cell, target)] = (delay[1], f"{cell}/{target}")

    # Combinational arcs are followed backwards from each sink
    arcs_into = defaultdict(list)
    for source, targets in arcs_from.items():
        for target, delay in targets:
            arcs_into[target].append((source, delay))

    def latest_in(node, seen):
        if node in arrival:
            return arrival[node]
        if node in seen:
            raise SdfError(f"combinational loop at {node[0]}/{node[1]}")
        seen.add(node)
        best = None
        if node in driver_of:
            source, (_, wire_max) = driver_of[node]
            found = latest_in(source, seen)
            if found:
                best = (found[0] + wire_max, found[1])
        for source, (_, arc_max) in arcs_into.get(node, []):
            found = latest_in(source, seen)
            if found and (best is None or found[0] + arc_max > best[0]):
                best = (found[0] + arc_max, found[1])
        seen.discard(node)
        arrival[node] = best
        return best

    worst = None
    for cell, port in sinks:
        found = latest_in((cell, port), set())
        if not found:
            continue
        check = max((setup[1] for data_port, _, _, setup, _ in checks[cell] if data_port == port), default=0.0)
        if worst is None or found[0] + check > worst[0]:
            worst = (found[0] + check, found[1], f"{cell}/{port}")
    if worst is None:
        return None, None, None, len(sinks)
    return worst[0], worst[1], worst[2], len(sinks)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sdf", type=Path)
    parser.add_argument("--json", type=Path, help="write the result here")
    args = parser.parse_args()
    if not args.sdf.exists():
        print(f"FAIL missing {args.sdf}")
        return 1
    try:
        result = analyse(args.sdf)
    except SdfError as error:
        print(f"FAIL {error}")
        return 1
    if args.json:
        args.json.write_text(json.dumps(result, indent=2) + "\n")
    failed = False
    for name, entry in sorted(result["clocks"].items()):
        worst = entry["worst"]
        status = "met" if entry["violations"] == 0 else "FAILED"
        failed |= entry["violations"] > 0
        print(f"  {name:<32} {worst['slack']:7.3f} ns  {entry['endpoints']:7d} endpoints  "
              f"{entry['violations']:5d} violations  {status}")
        print(f"    {worst['from']} -> {worst['to']} ({worst['edges']})")
    for crossing in result["crossings"]:
        print(f"  not checked, crossing {crossing['from']} -> {crossing['to']}: {crossing['endpoints']} endpoints")
    return 2 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
