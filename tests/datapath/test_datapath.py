# -----------------------------------------------------------------------------
# test_datapath.py
# Generated datapath against the kernel's euler_evaluate
# -----------------------------------------------------------------------------
"""Evaluations take their operands from a model case (the second sweep of
consecutive row positions), a few with one to three operands replaced by
random 26-bit words. About 30% are preceded by one to eight empty issue
slots and 10% by one to three slots with en low, with junk on the operand
bus in both. Every cluster has its own copy of the bus, which carries an
evaluation's operands only where the package's DP_READ mask names the
cluster, and new junk in every cycle elsewhere. The testbench computes each
issued evaluation with euler_evaluate, taking flux_mx from the previous
issued evaluation (design-review DR-01), zero for the first after reset,
and flux_my and flux_mz from its py and pz outputs. Fluxes, results, tags
and flags are compared at DP_FLUX_STAGE and DP_LATENCY enabled cycles after
the issue, and each must be presented exactly once (Euler Stencil
Subsystem: Specification, sections 5.3 to 5.5 and 5.10). The first issue
follows reset directly.

Seen to fail: in a copy of the generated datapath whose carry registers
load under the clock enable alone, without the stage's valid bit,
test_datapath_matches_kernel failed on the qn outputs. With DP_FLUX_STAGE
raised by one in the testbench's map, every flux failed its timing check.
With cluster 3 cleared from the DP_READ mask of q_x0_y0_z0_rho in a copy of
the package, so that cluster 3's copy carried junk, the qn outputs failed
from the first evaluation. One operand bit flipped on the bus failed the
outputs of the evaluations that read it. A copy whose flux_valid was not
qualified with the enable presented fluxes twice and failed the timing and
tag checks.

The clock-gate test builds the datapath again with the simulation model of
the chip's clock gate in place of the wrapper, so that every gated register
runs on a latched, ANDed clock, and requires the same summary, including a
digest of every presented output and its cycle (section 7.7).

Seen to fail: a model whose latch takes the request straight from enable,
without the enable flip-flop, stopped on the slot counter's copy check, and
one whose latch is open while clk is high failed the flux timing and values
of the first evaluation. The same evaluations in rotated order on the model
failed the comparison of digests. Before the testbench evaluated its inputs
while clk was low, the model without the flip-flop passed.
"""
import os

import pytest

import datapath_sim
import model_cli

EVALUATIONS = int(os.environ.get("DATAPATH_EVALUATIONS", "3000"))


@pytest.fixture(scope="module")
def testbench():
    try:
        model_cli.build()
        datapath_sim.build()
    except (datapath_sim.ToolError, model_cli.ToolError) as error:
        pytest.fail(str(error))


CASES = [("random", (20, 16, 6), 1), ("flags", (10, 9, 7), 2), ("bubble", (60, 33, 6), 3)]


@pytest.fixture(scope="module")
def cell_testbench(testbench):
    try:
        datapath_sim.build("cell")
    except datapath_sim.ToolError as error:
        pytest.fail(str(error))


@pytest.mark.parametrize("kind, shape, seed", CASES)
def test_datapath_matches_kernel(testbench, kind, shape, seed):
    try:
        case = model_cli.make_case(f"datapath_{kind}", kind, shape, sweeps=2)
        lines = datapath_sim.evaluations(case, EVALUATIONS, seed)
        code, summary, errors = datapath_sim.run(lines, seed)
    except (datapath_sim.ToolError, model_cli.ToolError) as error:
        pytest.fail(str(error))
    print(f"datapath {kind}: {summary}")
    assert code == 0 and not errors and summary["errors"] == 0, "\n".join(errors)
    assert summary["flux_checked"] == EVALUATIONS
    assert summary["results_checked"] == EVALUATIONS
    assert summary["empty_slots"] > EVALUATIONS // 10
    assert summary["disabled_slots"] > EVALUATIONS // 50
    assert summary["flagged"] > 0, "no evaluation raised a flag, so the flags went unchecked"


@pytest.mark.parametrize("kind, shape, seed", CASES)
def test_clock_gate_cell_matches_wrapper(cell_testbench, kind, shape, seed):
    """The same evaluations with the chip's clock-gate cell in place of the
    wrapper give the same outputs in the same cycles."""
    try:
        case = model_cli.make_case(f"datapath_{kind}", kind, shape, sweeps=2)
        lines = datapath_sim.evaluations(case, EVALUATIONS, seed)
        wrapper = datapath_sim.run(lines, seed)
        cell = datapath_sim.run(lines, seed, clock_gate="cell")
    except (datapath_sim.ToolError, model_cli.ToolError) as error:
        pytest.fail(str(error))
    print(f"datapath {kind}, wrapper: {wrapper[1]}")
    print(f"datapath {kind}, cell:    {cell[1]}")
    code, summary, errors = cell
    assert code == 0 and not errors and summary["errors"] == 0, "\n".join(errors)
    assert summary["results_checked"] == EVALUATIONS
    assert summary == wrapper[1]


@pytest.mark.slow
def test_datapath_long_run(testbench):
    try:
        case = model_cli.make_case("datapath_long", "random", (60, 33, 6), sweeps=2, seed=5)
        lines = datapath_sim.evaluations(case, 40000, 11)
        code, summary, errors = datapath_sim.run(lines, 11)
    except (datapath_sim.ToolError, model_cli.ToolError) as error:
        pytest.fail(str(error))
    print(f"datapath long run: {summary}")
    assert code == 0 and not errors and summary["errors"] == 0, "\n".join(errors)
    assert summary["results_checked"] == 40000
