# -----------------------------------------------------------------------------
# test_rtl.py
# Generated datapath in Verilator against the graph
# -----------------------------------------------------------------------------

import random
import shutil
import subprocess

import pytest

from sched.emit import write_outputs
from sched.graph import op_classes
from sched.plan import operand_readers

from hash_units import evaluate
from helpers import BUILD, REPO, compiled

II = 8
RESET_CYCLES = 16


def stimulus(plan, slots, seed):
    """Cycles of (en, issue, tag, operand bus of each cluster) and the evaluations that the datapath will accept.

    ``en`` changes only at phase 0, and an issue is accepted when ``en`` is
    asserted in its slot. A cluster's bus carries an issued evaluation's
    operands only where the cluster reads them, and new junk every cycle
    elsewhere.
    """
    rng = random.Random(seed)
    readers = operand_readers(plan)
    cycles = []
    issued = []
    en = 0
    owner = None
    for cycle in range(RESET_CYCLES, RESET_CYCLES + slots * II + plan.latency + 4 * II):
        phase = cycle % II
        running = cycle < RESET_CYCLES + slots * II
        tag = rng.randrange(1 << plan.tag_width)
        issue = 0
        if phase == 0:
            en = int(rng.random() < 0.8) if running else 1
            issue = int(running and rng.random() < 0.75)
            owner = None
            if issue:
                owner = {name: rng.randrange(1 << 26) for name in plan.bus_inputs}
                if en:
                    issued.append((cycle, tag, owner))
        words = []
        for cluster in range(plan.cluster_count):
            word = 0
            for index, name in enumerate(plan.bus_inputs):
                value = owner[name] if owner is not None and cluster in readers[name] else rng.randrange(1 << 26)
                word |= value << (26 * index)
            words.append(f"{word:x}")
        cycles.append(f"{en} {issue} {tag:x} " + " ".join(words))
    return cycles, issued


def build_model(directory, generated):
    verilator = shutil.which("verilator")
    if verilator is None:
        pytest.fail("verilator is not installed")
    sources = [generated / "euler_dp_pkg.sv", generated / "euler_datapath.sv", REPO / "rtl/core/dp_delay.sv",
               REPO / "rtl/tech/tech_clock_gate.sv", REPO / "rtl/tech/tech_copy_reg.sv", REPO / "rtl/tech/tech_copy_cell.sv", REPO / "rtl/tech/tech_mux.sv",
               REPO / "rtl/tech/tech_mux2_cell.sv", REPO / "rtl/tech/tech_mux4_cell.sv",
               REPO / "rtl/tech/tech_mux8_cell.sv", REPO / "sched/tests/rtl/unit_models.sv"]
    command = [verilator, "--cc", "--exe", "--build", "-j", "8", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DSIMULATION",
               "--top-module", "euler_datapath", "-CFLAGS", "-O1", "--Mdir", str(directory / "obj"),
               *map(str, sources), str(REPO / "sched/tests/rtl/tb_datapath.cpp")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1500)
    if result.returncode != 0:
        pytest.fail(f"verilator build failed\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return directory / "obj" / "Veuler_datapath"


def run_rtl(units, graph, plan, directory, slots=40, seed=3, plant=None):
    generated = directory / "generated"
    write_outputs(plan, generated)
    if plant:
        datapath = generated / "euler_datapath.sv"
        datapath.write_text(plant(datapath.read_text()))
    binary = build_model(directory, generated)
    cycles, issued = stimulus(plan, slots, seed)
    (directory / "stimulus.txt").write_text("\n".join(cycles) + "\n")
    result = subprocess.run([str(binary), str(directory / "stimulus.txt")], capture_output=True, text=True,
                            timeout=600)
    if result.returncode != 0:
        pytest.fail(f"simulation failed\n{result.stderr[-2000:]}")
    flux_lines = [line.split() for line in result.stdout.splitlines() if line.startswith("F ")]
    result_lines = [line.split() for line in result.stdout.splitlines() if line.startswith("R ")]
    return compare(units, graph, plan, issued, flux_lines, result_lines)


def compare(units, graph, plan, issued, flux_lines, result_lines):
    classes = op_classes(units)
    problems = []
    if len(flux_lines) != len(issued) or len(result_lines) != len(issued):
        problems.append(f"{len(issued)} issued, {len(flux_lines)} flux and {len(result_lines)} results")
    carried = {name: 0 for name in graph.carry}
    mask = (1 << 26) - 1
    for index, (cycle, tag, inputs) in enumerate(issued):
        values, flags = evaluate(graph, classes, inputs, carried, tag & 1)
        carried = {name: values[graph.outputs[output]] for name, output in graph.carry.items()}
        if index < len(flux_lines):
            _, out_cycle, out_tag, bus = flux_lines[index]
            if (int(out_cycle) - cycle - plan.flux_stage - 1) % II or int(out_tag, 16) != tag:
                problems.append(f"evaluation {index}: flux at cycle {out_cycle} with tag {out_tag}")
            word = int(bus, 16)
            for position, (name, _) in enumerate(plan.flux):
                if (word >> (26 * position)) & mask != values[graph.outputs[name]]:
                    problems.append(f"evaluation {index}: {name} differs")
        if index < len(result_lines):
            _, out_cycle, out_tag, out_flags, bus = result_lines[index]
            if (int(out_cycle) - cycle - plan.latency - 1) % II or int(out_tag, 16) != tag:
                problems.append(f"evaluation {index}: result at cycle {out_cycle} with tag {out_tag}")
            word = int(bus, 16)
            for position, (name, _) in enumerate(plan.results):
                if (word >> (26 * position)) & mask != values[graph.outputs[name]]:
                    problems.append(f"evaluation {index}: {name} differs")
            if int(out_flags, 16) != flags:
                problems.append(f"evaluation {index}: flags {out_flags}, expected {flags:x}")
    return problems


def test_generated_rtl_matches_graph():
    """Hash-function units in place of the FP26 units, random empty slots and random `en`."""
    units, graph, schedule, plan = compiled("synthetic")
    directory = BUILD / "rtl_synthetic"
    directory.mkdir(parents=True, exist_ok=True)
    problems = run_rtl(units, graph, plan, directory)
    assert not problems, "\n".join(problems[:20])


def test_generated_rtl_mismatch_is_seen():
    """A tap register loading once a slot instead of every cycle must show up at the outputs."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    read = {source.name for unit in plan.units for slot in unit.ops for source in slot.operands}
    victim = next(r for r in plan.registers if r.role == "tap" and r.name in read)
    victim.phase = 0
    directory = BUILD / "rtl_synthetic_bad"
    directory.mkdir(parents=True, exist_ok=True)
    problems = run_rtl(units, graph, plan, directory, slots=16)
    assert problems, "a misplaced register load went unnoticed"


def test_generated_rtl_wrong_bus_copy_is_seen():
    """A cluster that takes an operand from another cluster's copy of the bus reads junk there."""
    units, graph, schedule, plan = compiled("synthetic")
    readers = operand_readers(plan)
    name = next(name for name in plan.bus_inputs if 0 < len(readers[name]) < plan.cluster_count)
    own = min(readers[name])
    other = next(k for k in range(plan.cluster_count) if k not in readers[name])

    def plant(text):
        line = next(line for line in text.splitlines() if line.startswith(f"  assign in_{name}_c{own} "))
        assert f"operands[{own}]" in line
        return text.replace(line, line.replace(f"operands[{own}]", f"operands[{other}]"))

    directory = BUILD / "rtl_synthetic_copy"
    directory.mkdir(parents=True, exist_ok=True)
    problems = run_rtl(units, graph, plan, directory, slots=16, plant=plant)
    assert problems, f"{name} read from the bus copy of cluster {other} went unnoticed"
