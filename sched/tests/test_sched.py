# -----------------------------------------------------------------------------
# test_sched.py
# Compiler, checker and symbolic simulation tests
# -----------------------------------------------------------------------------

import subprocess
import sys

import pytest

from sched.check import CheckError, check_plan
from sched.cost import II
from sched.graph import GraphError, parse_graph
from sched.plan import Source
from sched.simulate import Terms, compare, simulate
from sched.sites import DIE_HEIGHT, DIE_WIDTH, SITE_LEFT, SiteError, check_sites, site_table
from sched.synthetic import synthetic_graph

from helpers import GRAPH, REPO, UNITS, compiled


def rejected(graph, units, plan):
    with pytest.raises(CheckError) as caught:
        check_plan(graph, units, plan)
    return str(caught.value)


def node_slot(plan, node_id):
    for unit in plan.units:
        for slot in unit.ops:
            if slot.node == node_id:
                return unit, slot
    raise KeyError(node_id)


# =============================================================================
# Checker
# =============================================================================

@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_compiled_plan_passes_checker(kind):
    units, graph, schedule, plan = compiled(kind)
    assert check_plan(graph, units, plan)
    assert all(0 <= t for t in schedule.times.values())
    assert plan.flux_stage <= plan.latency


def test_checker_rejects_broken_dependency():
    """One slot earlier than its operand allows, kept in its phase by moving a whole slot."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    latency = {slot.node: unit.latency for unit in plan.units for slot in unit.ops}
    start = {slot.node: slot.start for unit in plan.units for slot in unit.ops}
    for node in graph.nodes:
        producers = [a for a in node.args if a in graph.node_by_id]
        if producers and start[node.id] - II < max(start[p] + latency[p] + 1 for p in producers):
            break
    unit, slot = node_slot(plan, node.id)
    slot.start -= II
    message = rejected(graph, units, plan)
    assert f"{node.id} starts at" in message


def test_checker_rejects_oversubscribed_unit():
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    first, second = [u for u in plan.units if u.unit_class == "FMUL"][:2]
    busy = {slot.start % II for slot in first.ops}
    moved = next(slot for slot in second.ops if slot.start % II in busy)
    second.ops.remove(moved)
    first.ops.append(moved)
    message = rejected(graph, units, plan)
    assert f"{first.name} has 2 operations in phase {moved.start % II}" in message


def test_checker_rejects_short_storage():
    """A tap register that loads once a slot instead of every cycle holds stale values."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    read = {source.name for unit in plan.units for slot in unit.ops for source in slot.operands}
    victim = next(r for r in plan.registers if r.role == "tap" and r.name in read)
    victim.phase = 0
    assert "reads" in rejected(graph, units, plan)


def test_checker_rejects_missing_window_register():
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    window = next(r for r in plan.registers if r.role == "window")
    for unit in plan.units:
        for slot in unit.ops:
            slot.operands = [Source("reg", window.source.name) if s == Source("reg", window.name) else s
                             for s in slot.operands]
    plan.flux = [(n, Source("reg", window.source.name) if s.name == window.name else s) for n, s in plan.flux]
    plan.results = [(n, Source("reg", window.source.name) if s.name == window.name else s) for n, s in plan.results]
    rejected(graph, units, plan)


def test_checker_rejects_wrong_delay_offset():
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    line = plan.delay_lines[0]
    phase = next(iter(line.reads))
    line.reads[phase] = (line.reads[phase] + 1) % line.depth
    rejected(graph, units, plan)


def test_checker_rejects_wrong_carry_stage():
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    plan.carries[0].stage += 1
    assert "carry" in rejected(graph, units, plan)


def test_checker_rejects_ungated_cell_flags():
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    stage, entries = next((s, e) for s, e in plan.flag_stages.items() if any(cell for _, _, cell in e))
    plan.flag_stages[stage] = [(u, n, False) for u, n, _ in entries]
    assert "gated wrongly" in rejected(graph, units, plan)


# =============================================================================
# Symbolic simulation of the plan
# =============================================================================

@pytest.mark.parametrize("kind", ["synthetic", "kernel"])
def test_simulation_matches_straight_evaluation(kind):
    """Random issue gaps and random `en`; every output and flag set equals the graph's."""
    units, graph, schedule, plan = compiled(kind)
    terms = Terms()
    run = simulate(graph, units, plan, terms, slots=40, issue_rate=0.7, enable_rate=0.8, seed=5)
    assert len(run.issued) >= 20
    problems = compare(graph, units, plan, terms, run)
    assert not problems, "\n".join(problems[:20])


def test_simulation_sees_swapped_operands():
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    unit, slot = next((u, s) for u in plan.units for s in u.ops
                      if s.op == "sub" and s.operands[0] != s.operands[1])
    slot.operands.reverse()
    terms = Terms()
    run = simulate(graph, units, plan, terms, slots=12, seed=2)
    assert compare(graph, units, plan, terms, run)


def test_simulation_sees_carry_loaded_without_valid():
    """A carry register that loads in empty issue slots too breaks the shared -x face (DR-01)."""
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    terms = Terms()
    run = simulate(graph, units, plan, terms, slots=30, issue_rate=0.5, seed=4)
    assert not compare(graph, units, plan, terms, run)

    for carry in plan.carries:
        carry.gated = False
    terms = Terms()
    run = simulate(graph, units, plan, terms, slots=30, issue_rate=0.5, seed=4)
    assert any("flux_mx" in p or "qn_" in p for p in compare(graph, units, plan, terms, run))
    assert "valid bit" in rejected(graph, units, plan)


# =============================================================================
# Unit sites
# =============================================================================

def test_sites_hold_one_unit_each():
    units, graph, schedule, plan = compiled("kernel")
    assert check_sites(plan)
    table = site_table(plan)
    rectangles = [tuple(entry["rect"]) for entry in table["units"]]
    assert len(set(rectangles)) == len(plan.units) == len(table["units"])
    for x0, y0, x1, y1 in rectangles:
        assert SITE_LEFT <= x0 <= x1 < DIE_WIDTH and 0 <= y0 <= y1 < DIE_HEIGHT
    for entry in table["units"]:
        assert f"u_engine.u_datapath.u_{entry['unit']}." in entry["cells"]


def test_site_check_rejects_shared_site():
    units, graph, schedule, plan = compiled("synthetic", fresh=True)
    first, second = plan.units[:2]
    plan.sites[second.name] = plan.sites[first.name]
    with pytest.raises(SiteError, match="share site"):
        check_sites(plan)


# =============================================================================
# Graph input and command line
# =============================================================================

def test_bad_graph_gives_clear_error():
    units = compiled("synthetic")[0]
    data = synthetic_graph(2)
    data["nodes"][5]["op"] = "div"
    with pytest.raises(GraphError, match="unknown operation div"):
        parse_graph(data, units)
    data = synthetic_graph(2)
    data["nodes"][3]["args"][0] = data["nodes"][9]["id"]
    with pytest.raises(GraphError, match="not defined before it"):
        parse_graph(data, units)


def test_command_line_on_kernel_graph(tmp_path):
    if not GRAPH.exists():
        pytest.fail(f"{GRAPH.relative_to(REPO)} is missing; build the kernel graph first")
    result = subprocess.run([sys.executable, "-m", "sched", "--graph", str(GRAPH), "--units", str(UNITS),
                             "--out", str(tmp_path / "rtl"), "--report", str(tmp_path / "report.txt")],
                            cwd=REPO, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    assert "II 8" in result.stdout
    report = (tmp_path / "report.txt").read_text()
    for heading in ("Operations and units", "Operand multiplexers", "Storage", "DP_FLUX_STAGE"):
        assert heading in report


def test_committed_rtl_is_current(tmp_path):
    """rtl/generated must be what the compiler writes for the kernel graph."""
    if not GRAPH.exists():
        pytest.fail(f"{GRAPH.relative_to(REPO)} is missing; build the kernel graph first")
    result = subprocess.run([sys.executable, "-m", "sched", "--graph", str(GRAPH), "--units", str(UNITS),
                             "--out", str(tmp_path)], cwd=REPO, capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stderr
    for name in ("euler_dp_pkg.sv", "euler_datapath.sv", "euler_dp_sites.json"):
        assert (tmp_path / name).read_text() == (REPO / "rtl" / "generated" / name).read_text(), name
