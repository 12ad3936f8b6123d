#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# report.py
# Utilization, Fmax, hold and crossings from a nextpnr run
# -----------------------------------------------------------------------------
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import hold_sdf  # noqa: E402

# Clock nets are matched by name, most specific first. forward_clock drives
# only the ODDRX1F of the SDRAM clock pin, so nextpnr finds no path on it
# and must say so in its log. bridge_clock is the bridge PLL's output; the
# bridge_clk pad feeds only that PLL, so a register timed on the pad net has
# no target and fails.
TARGETS = [
    ("forward_clock", 125.0),
    ("sdram_clock",   125.0),
    ("core_clk",      50.0),
    ("bridge_clock",  100.0),
    ("osc_clk",       25.0),
]
NO_PATHS_ALLOWED = {"forward_clock"}

# Versions whose hold analysis was read in the source and seen on a planted
# violation. They print a count line only when hold fails, so an absent line
# means no violation only for these.
HOLD_VERSIONS = {"nextpnr-0.11.1"}

# Crossings that the worst path of their clock pair could hide are also
# measured by name in the routed SDF. Each is the worst delay from any
# register of the first clock into one input of the named registers, and is
# checked only in builds that contain the unit (the clock given last).
NAMED_CROSSINGS = [
    ("SDRAM reset request to core ports", "osc_clk", "core_clk", "u_sdram.u_request_sync.", "LSR", 20.0,
     "sdram_clock"),
]

CELLS = [
    ("LUT4",       "TRELLIS_COMB"),
    ("FF",         "TRELLIS_FF"),
    ("EBR",        "DP16KD"),
    ("MULT18X18D", "MULT18X18D"),
    ("IO",         "TRELLIS_IO"),
    ("PLL",        "EHXPLLL"),
]


def clock_target(name):
    for key, mhz in TARGETS:
        if key in name:
            return key, mhz
    return None, None


def edge_clock(text):
    match = re.match(r"(posedge|negedge)\s+(\S+)", text or "")
    return match.group(2) if match else None


def nextpnr_hold(log):
    """Violation count and worst slack of nextpnr's analysis after routing."""
    marker = None
    for match in re.finditer(r"^Info: Router1 time .*$", log, re.M):
        marker = match.end()
    if marker is None:
        return None, "no routing in the log"
    routed = log[marker:]
    if not re.search(r"^Info: Critical path report for ", routed, re.M):
        return None, "no path report after routing"
    counts = re.findall(r"^Info: (\d+) Hold/min time violations", routed, re.M)
    listed = re.findall(r"^(?:ERROR|Warning): Hold/min time violation for ", routed, re.M)
    slacks = [float(value) for value in
              re.findall(r"^Info:\s+hold\s+-?[\d.]+\s+(-?[\d.]+) Source ", routed, re.M)]
    if len(counts) > 1:
        return None, "more than one hold count after routing"
    count = int(counts[0]) if counts else 0
    if len(listed) != min(count, 10) or len(slacks) != len(listed):
        return None, f"hold count {count} does not match {len(listed)} listed paths"
    return (count, min(slacks) if slacks else None), ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="nextpnr output folder")
    parser.add_argument("--without", default="",
                        help="clocks the build leaves out, comma separated (golden image: "
                             "sdram_clock,forward_clock)")
    parser.add_argument("--nextpnr-version",
                        help="version that wrote the log, for runs made before nextpnr.version was kept")
    args = parser.parse_args()
    without = {name for name in args.without.split(",") if name}

    report_path = args.run / "report.json"
    log_path = args.run / "nextpnr.log"
    missing = []
    if not report_path.exists():
        print(f"FAIL missing {report_path}")
        return 1
    report = json.loads(report_path.read_text())
    log = log_path.read_text() if log_path.exists() else ""
    if not log:
        missing.append("nextpnr.log")

    for section in ("utilization", "fmax", "critical_paths"):
        if section not in report:
            missing.append(section)
    if missing:
        for section in missing:
            print(f"FAIL missing section {section}")
        return 1

    lines = []
    summary = {"clocks": {}, "hold": {}, "crossings": [], "failures": []}

    def out(text):
        print(text)
        lines.append(text)

    # -------------------------------------------------------------------------
    # Utilization
    # -------------------------------------------------------------------------
    out("Utilization")
    utilization = report["utilization"]
    for label, cell in CELLS:
        if cell not in utilization:
            out(f"FAIL missing utilization of {cell}")
            return 1
        used = utilization[cell]["used"]
        available = utilization[cell]["available"]
        out(f"  {label:<11} {used:>7} / {available:<7} {100.0 * used / available:5.1f} %")

    # -------------------------------------------------------------------------
    # Fmax per clock
    # -------------------------------------------------------------------------
    out("Fmax")
    failures = []
    seen = set()
    for net, figures in sorted(report["fmax"].items()):
        key, target = clock_target(net)
        achieved = figures.get("achieved")
        if key is None:
            failures.append(f"clock {net} has no target")
            continue
        seen.add(key)
        status = "met" if achieved >= target else "FAILED"
        out(f"  {key:<14} {achieved:8.2f} MHz  target {target:6.1f} MHz  {status}")
        summary["clocks"][key] = {"fmax_mhz": round(achieved, 2), "target_mhz": target, "status": status}
        if achieved < target:
            failures.append(f"{key} at {achieved:.2f} MHz below {target} MHz")
    for key, target in TARGETS:
        if key in seen or key in without:
            continue
        if key in NO_PATHS_ALLOWED and re.search(rf"Clock '[^']*{key}[^']*' has no interior paths", log):
            out(f"  {key:<14} no interior paths")
            continue
        failures.append(f"no Fmax reported for {key}")

    # -------------------------------------------------------------------------
    # Worst paths and crossings
    # -------------------------------------------------------------------------
    out("Worst paths")
    crossings = []
    for path in report["critical_paths"]:
        source = edge_clock(path.get("from"))
        sink = edge_clock(path.get("to"))
        hops = path.get("path", [])
        delay = sum(hop.get("delay", 0.0) for hop in hops)
        start = hops[0]["from"]["cell"] if hops else "?"
        end = hops[-1]["to"]["cell"] if hops else "?"
        logic = sum(1 for hop in hops if hop.get("type") == "logic")
        source_key, source_mhz = clock_target(source or "")
        sink_key, sink_mhz = clock_target(sink or "")
        label = f"{source_key or path.get('from')} -> {sink_key or path.get('to')}"
        out(f"  {label:<32} {delay:7.2f} ns  {logic:2d} logic  {start} -> {end}")
        if source and sink and source_key != sink_key:
            crossings.append((source_key, source_mhz, sink_key, sink_mhz, delay, start, end))

    out("Crossings (worst routed path per clock pair)")
    for source_key, source_mhz, sink_key, sink_mhz, delay, start, end in crossings:
        if source_mhz and sink_mhz:
            bound = 1000.0 / max(source_mhz, sink_mhz)
        else:
            failures.append(f"crossing {source_key} -> {sink_key} has no bound")
            continue
        status = "within" if delay <= bound else "OVER"
        out(f"  {source_key} -> {sink_key}: {delay:6.2f} ns, bound {bound:5.2f} ns, {status}")
        summary["crossings"].append({"from": source_key, "to": sink_key, "delay_ns": round(delay, 2),
                                     "bound_ns": bound, "status": status})
        if delay > bound:
            failures.append(f"crossing {source_key} -> {sink_key} {delay:.2f} ns over {bound:.2f} ns")

    # -------------------------------------------------------------------------
    # Hold
    # -------------------------------------------------------------------------
    # nextpnr times routes at their greatest delay in its hold analysis and
    # skips crossings and opposite-edge paths, so the routed SDF is checked
    # too, with the least route delays.
    out("Hold")
    version_path = args.run / "nextpnr.version"
    version = args.nextpnr_version
    if version is None and version_path.exists():
        found = re.search(r"\(Version (\S+)\)", version_path.read_text())
        version = found.group(1) if found else None
    hold, reason = nextpnr_hold(log)
    if version not in HOLD_VERSIONS:
        failures.append(f"hold result of nextpnr {version or '(version not recorded)'} cannot be established")
    elif hold is None:
        failures.append(f"nextpnr hold result cannot be established: {reason}")
    else:
        count, worst = hold
        status = "met" if count == 0 else "FAILED"
        worst_text = f"worst {worst:6.2f} ns" if worst is not None else "none listed"
        out(f"  {'nextpnr':<14} {count:8d} violations  {worst_text}  {status}")
        summary["hold"]["nextpnr"] = {"version": version, "violations": count, "worst_slack_ns": worst,
                                      "status": status}
        if count:
            failures.append(f"nextpnr reports {count} hold violations, worst slack {worst:.2f} ns")

    sdf_path = args.run / "routed.sdf"
    parsed = None
    try:
        parsed = hold_sdf.parse(sdf_path) if sdf_path.exists() else None
        sdf = hold_sdf.analyse(sdf_path, parsed) if parsed else None
    except hold_sdf.SdfError as error:
        sdf = None
        failures.append(f"hold from {sdf_path.name} cannot be established: {error}")
    else:
        if sdf is None:
            failures.append(f"missing {sdf_path.name}, so hold from the routed delays is not checked")
    if sdf is not None:
        for name, entry in sorted(sdf["clocks"].items()):
            key, _ = clock_target(name)
            label = key or name
            worst = entry["worst"]
            status = "met" if entry["violations"] == 0 else "FAILED"
            out(f"  {label:<14} {worst['slack']:8.3f} ns  worst slack, {entry['endpoints']} endpoints, "
                f"{entry['violations']} violations  {status}")
            summary["hold"][label] = {"worst_slack_ns": worst["slack"], "endpoints": entry["endpoints"],
                                      "violations": entry["violations"], "from": worst["from"],
                                      "to": worst["to"], "status": status}
            if entry["violations"]:
                failures.append(f"{label} has {entry['violations']} hold violations in the SDF, worst "
                                f"{worst['slack']:.3f} ns from {worst['from']} to {worst['to']}")
        for crossing in sdf["crossings"]:
            source = clock_target(crossing["from"])[0] or crossing["from"]
            sink = clock_target(crossing["to"])[0] or crossing["to"]
            out(f"  {source} -> {sink}: {crossing['endpoints']} endpoints, hold not checked")
            summary["hold"].setdefault("not_checked", []).append(
                {"from": source, "to": sink, "endpoints": crossing["endpoints"]})

    # -------------------------------------------------------------------------
    # Named crossings
    # -------------------------------------------------------------------------
    named = [entry for entry in NAMED_CROSSINGS if entry[6] not in without]
    if named:
        out("Named crossings (worst routed path into the named registers)")
    for label, source, sink, prefix, port, bound, _unit in named:
        if parsed is None:
            failures.append(f"crossing {label} not measured, no readable {sdf_path.name}")
            continue
        try:
            delay, start, end, count = hold_sdf.crossing_delay(parsed, source, prefix, port)
        except hold_sdf.SdfError as error:
            failures.append(f"crossing {label} cannot be measured: {error}")
            continue
        if delay is None:
            failures.append(f"crossing {label}: no {source} path reaches {port} of {count} registers {prefix}*")
            continue
        status = "within" if delay <= bound else "OVER"
        out(f"  {label} ({source} -> {sink}): {delay:6.2f} ns, bound {bound:5.2f} ns, {status}")
        out(f"    {start} -> {end}")
        summary["crossings"].append({"from": source, "to": sink, "name": label, "delay_ns": round(delay, 2),
                                     "bound_ns": bound, "status": status})
        if delay > bound:
            failures.append(f"crossing {label} {delay:.2f} ns over {bound:.2f} ns")

    # -------------------------------------------------------------------------
    # Log checks
    # -------------------------------------------------------------------------
    if re.search(r"^ERROR", log, re.M):
        failures.append("nextpnr log has errors")
    if "Program finished normally" not in log:
        failures.append("nextpnr log does not end normally")

    for failure in failures:
        out(f"FAIL {failure}")
    if not failures:
        out("PASS every clock met, hold met, every crossing within its bound")
    summary["failures"] = failures
    (args.run / "summary.txt").write_text("\n".join(lines) + "\n")
    (args.run / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    return 2 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
