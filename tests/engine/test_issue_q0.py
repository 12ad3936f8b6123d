# -----------------------------------------------------------------------------
# test_issue_q0.py
# Issue control testbench with late center states
# -----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, verilator_bench  # noqa: E402

RTL = ["rtl/core/stencil_core_pkg.sv", "rtl/tech/tech_copy_cell.sv", "rtl/tech/tech_copy_cell_en.sv",
       "rtl/tech/tech_copy_reg.sv", "rtl/tech/tech_copy_reg_en.sv", "rtl/tech/tech_clock_gate.sv",
       "rtl/core/issue_control.sv"]
BENCH = "tests/engine/tb_issue_q0.sv"

CASE_LINE = re.compile(r"^case (\w+) positions +(\d+) interior +(\d+) target +(-?\d+) "
                       r"empty slots (\d+) cycles +(\d+) errors (\d+)$", re.M)
TARGETS = ("inside", "row_first")
LATE_PHASES = (0, 7, 6, 5)
RANDOM_CASES = 4


def expected_cases():
    """Empty slots that each directed case must leave before its target issues."""
    cases = {}
    for target in TARGETS:
        for phase in LATE_PHASES:
            if phase != 0:
                cases[f"{target}_phase{phase}_load"] = 0
            for held in (1, 2):
                cases[f"{target}_phase{phase}_held{held}"] = held
    return cases


def build_and_run(folder, sources):
    return verilator_bench(folder, sources, "tb_issue_q0", options=("-O2", "-CFLAGS", "-O2", "+define+SIMULATION"))


def test_late_center_state():
    """An interior position held only by its q0 issues in the slot after the
    phase-7 edge that first sees the head valid, with every cluster's q0 copy
    equal to the popped head and its other operand copies unchanged."""
    code, output = build_and_run(BUILD / "engine" / "issue_q0", [REPO / path for path in RTL] + [REPO / BENCH])
    print(output[-3000:])
    assert code == 0, output[-3000:]
    assert "PASS" in output and "0 errors" in output, output[-3000:]

    found = {match[0]: match for match in CASE_LINE.findall(output)}
    for name, empty_slots in expected_cases().items():
        assert name in found, f"case {name} did not run"
        assert int(found[name][4]) == empty_slots, f"{name}: target issued after {found[name][4]} empty slots"
        assert int(found[name][6]) == 0, f"{name}: {found[name][6]} errors"
    randoms = [name for name in found if name.startswith("random_")]
    assert len(randoms) == RANDOM_CASES, f"random cases run: {randoms}"
    for name in randoms:
        assert int(found[name][2]) > 0 and int(found[name][6]) == 0, found[name]
