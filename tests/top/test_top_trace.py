# -----------------------------------------------------------------------------
# test_top_trace.py
# Trace capture runs on the full top level
# -----------------------------------------------------------------------------
"""Each run arms the trace through the registers, captures sweeps of the case
with single-word host writes beside them, and reads every one of the 6,144
entries back with TRACE_RD. The testbench records the trace sources before
each core_clk edge, models the capture by the interface document's rules and
compares each entry read with the model.
"""
import os
import pathlib
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
RUN = ROOT / "tb" / "run.sh"

# Two tiles of short rows give the most engine commands for the time
CASE = "random_6x36x5"
POSITIONS = ("read while armed", "never fires", "trigger first", "trigger middle", "trigger last")
RESETS = ("link loss", "core reset", "capture after the core reset")


def bench(case, *options, timeout=1800):
    if not (CASES / case / "case.json").exists():
        pytest.fail(f"case {case} is missing")
    result = subprocess.run([str(RUN), str(CASES / case), "--scenario=trace-trigger", *options], cwd=ROOT,
                            capture_output=True, text=True, timeout=timeout)
    print(result.stdout[-8000:])
    print(result.stderr[-2000:])
    return result


def passed(result, flows):
    if result.returncode != 0 or "PASS: 0 errors" not in result.stdout:
        return False
    # A flow that stopped early leaves no result line
    return all(f"result                       {flow}:" in result.stdout for flow in flows)


def test_trigger_positions():
    """A trigger that never fires with a read while armed, then the trigger as the oldest, the middle and the
    newest entry; every entry of each capture compared with the model."""
    result = bench(CASE, "--flows=never,first,middle,last", "--seed=3")
    assert passed(result, POSITIONS)


def test_link_loss_and_core_reset():
    """A cable pull during capture gives one pause entry; a core reset during capture clears the registers that
    the first access after it reads, keeps the buffer, and restarts the stamps."""
    result = bench(CASE, "--flows=link-loss,core-reset", "--seed=4")
    assert passed(result, RESETS)


def test_planted_entry_is_caught():
    """One bit flipped in a read entry must fail the run and name the entry."""
    result = bench(CASE, "--flows=forced", "--plant-entry=100", "--seed=5")
    assert result.returncode != 0
    assert "forced: entry 100 reads" in result.stdout


@pytest.mark.slow
@pytest.mark.parametrize("seed", [6, 7, 8])
@pytest.mark.parametrize("case", [CASE, "bubble_60x33x6"])
def test_every_flow(case, seed):
    """Every flow on more seeds and on a case of four tiles, outside CI."""
    result = bench(case, "--flows=never,first,middle,last,forced,link-loss,core-reset", f"--seed={seed}",
                   "--limit-ms=200", timeout=7200)
    assert passed(result, POSITIONS + RESETS + ("forced",))
