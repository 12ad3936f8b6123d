# -----------------------------------------------------------------------------
# __main__.py
# Command line of the schedule compiler
# -----------------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

from .check import CheckError, check_plan
from .cluster import ClusterError
from .emit import write_outputs
from .graph import GraphError, load_graph, load_units, parse_graph
from .plan import build_plan
from .report import write_report
from .schedule import ScheduleError, compile_schedule
from .sites import SiteError, check_sites
from .synthetic import synthetic_graph


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m sched", description="Euler datapath schedule compiler")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--graph", help="kernel graph JSON")
    source.add_argument("--synthetic", type=int, metavar="SEED", help="use a random kernel-shaped graph")
    parser.add_argument("--units", required=True, help="unit classes JSON")
    parser.add_argument("--out", help="directory for the generated SystemVerilog")
    parser.add_argument("--report", help="schedule report file")
    parser.add_argument("--plan", help="write the plan as JSON")
    parser.add_argument("--tag-width", type=int, default=8)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args(argv)

    try:
        units = load_units(args.units)
        if args.graph:
            graph = load_graph(args.graph, units)
            origin = args.graph
        else:
            graph = parse_graph(synthetic_graph(args.synthetic), units)
            origin = f"synthetic graph, seed {args.synthetic}"
        schedule, timing = compile_schedule(graph, units, seed=args.seed)
        plan = build_plan(graph, units, schedule, timing, args.tag_width)
        check_plan(graph, units, plan)
        check_sites(plan)
    except (GraphError, ScheduleError, ClusterError, CheckError, SiteError, OSError,
            json.JSONDecodeError) as error:
        print(f"sched: {error}", file=sys.stderr)
        return 1

    if args.out:
        write_outputs(plan, args.out)
    if args.report:
        write_report(graph, units, schedule, plan, args.report, origin)
    if args.plan:
        Path(args.plan).write_text(json.dumps(plan_summary(plan), indent=1))
    print(f"sched: II 8, latency {plan.latency + 1}, flux stage {plan.flux_stage + 1}, units "
          + ", ".join(f"{name} {count}" for name, count in plan.counts.items()))
    return 0


def plan_summary(plan):
    return {"latency": plan.latency, "flux_stage": plan.flux_stage, "counts": plan.counts,
            "slots": {unit.name: [slot.node if slot else None for slot in unit.slots] for unit in plan.units}}


if __name__ == "__main__":
    sys.exit(main())
