# -----------------------------------------------------------------------------
# test_trace.py
# Trace capture testbench and its planted faults
# -----------------------------------------------------------------------------
"""The testbench arms the capture with a source mask, drops and a free run,
triggers on a masked event with a post count of 100, wraps the buffer and
stops it by a forced trigger, reads the whole buffer three times while one
entry a cycle is captured, and resets the block in mid-capture with an arm
write and an event in the first cycle after the reset. Every word read is
compared with the testbench's own model, and each word must return exactly
READ_LATENCY cycles after its request.

Each planted fault below is applied to a copy of trace_capture.sv, and the
testbench must fail on it.
"""
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool, run, verilator_bench  # noqa: E402

RTL = ["rtl/trace/trace_pkg.sv", "rtl/tech/tech_sram_1r1w.sv", "rtl/trace/trace_capture.sv"]
BENCH = "tests/trace/tb_trace_capture.sv"

FAULTS = {
    "torn_entry": ("assign use_held     = held_valid &&", "assign use_held     = 1'b0 && held_valid &&"),
    "post_count": ("if (post_remaining == POINTER_W'(1)) begin", "if (post_remaining == POINTER_W'(2)) begin"),
    "wrap_flag": ("wrapped       <= 1'b1;", "wrapped       <= 1'b0;"),
    "priority": ("for (int source = SOURCES - 1; source >= 0; source--)",
                 "for (int source = 0; source < SOURCES; source++)"),
    "word_divide": ("(31'(read_index) << 14)", "(31'(read_index) << 13)"),
    "read_collision": ("assign collision = valid_2 && write_enable && write_address == entry_2;",
                       "assign collision = 1'b0;"),
}


def build_and_run(folder, sources):
    # SIMULATION makes the SRAM wrapper return poisoned data for a read of the
    # entry written in the same cycle
    return verilator_bench(folder, sources, "tb_trace_capture", options=("-O2", "-CFLAGS", "-O2", "-DSIMULATION"),
                           jobs=4, build_timeout=900, run_timeout=600, args=("+seed=1",))


def test_trace_capture_bench():
    code, output = build_and_run(BUILD / "trace" / "good", [REPO / path for path in RTL] + [REPO / BENCH])
    print(output[-2000:])
    assert code == 0
    assert "PASS" in output and "0 errors" in output, output[-3000:]


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_bench_catches_planted_fault(name, tmp_path):
    original, planted = FAULTS[name]
    source = require_file(REPO / "rtl/trace/trace_capture.sv").read_text()
    assert source.count(original) == 1, f"fault site of {name} not found exactly once"
    copy = tmp_path / "trace_capture.sv"
    copy.write_text(source.replace(original, planted))
    sources = [REPO / RTL[0], REPO / RTL[1], copy, REPO / BENCH]
    code, output = build_and_run(BUILD / "trace" / f"fault_{name}", sources)
    print(output[-1500:])
    assert "PASS" not in output, f"testbench passed with the {name} fault planted"
    assert "FAIL" in output


FOUR_STATE_BENCH = "tests/trace/tb_trace_four_state.sv"
MISSING_RESET = ("      read_data_valid <= 1'b0;\n    end else begin", "    end else begin")


def run_four_state(folder, sources):
    require_tool("iverilog")
    require_tool("vvp")
    for source in sources:
        require_file(source)
    folder.mkdir(parents=True, exist_ok=True)
    run(["iverilog", "-g2012", "-o", str(folder / "four_state.vvp"), *map(str, sources)])
    result = subprocess.run(["vvp", "-n", str(folder / "four_state.vvp")], capture_output=True, text=True,
                            timeout=300)
    return result.stdout + result.stderr


def test_four_state_after_reset():
    """Icarus, with the event and register data inputs left unknown: the
    register read data and read_data_valid must be known from the second
    cycle of reset on. Seen to fail with the reset of read_data_valid
    removed."""
    output = run_four_state(BUILD / "trace" / "four_state", [REPO / path for path in RTL] + [REPO / FOUR_STATE_BENCH])
    print(output[-1000:])
    assert "PASS" in output and "0 unknown" in output, output[-2000:]


def test_four_state_catches_missing_reset(tmp_path):
    source = require_file(REPO / "rtl/trace/trace_capture.sv").read_text()
    assert source.count(MISSING_RESET[0]) == 1, "reset site not found exactly once"
    copy = tmp_path / "trace_capture.sv"
    copy.write_text(source.replace(*MISSING_RESET))
    output = run_four_state(BUILD / "trace" / "four_state_fault", [REPO / RTL[0], REPO / RTL[1], copy,
                                                                   REPO / FOUR_STATE_BENCH])
    print(output[-1000:])
    assert "PASS" not in output and "FAIL" in output
