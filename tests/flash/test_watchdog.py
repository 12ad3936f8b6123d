# -----------------------------------------------------------------------------
# test_watchdog.py
# Confirmation watchdog at the image's own period
# -----------------------------------------------------------------------------
"""Edges are counted from the release of the osc_clk reset, the first rising
edge after it being edge 1. config_reload is built with its own default
parameters, so each run simulates every edge of the 10 s period.
"""
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool, run  # noqa: E402

# 10 s of the 25 MHz oscillator and a 2 us pulse
PERIOD = 250_000_000
PULSE = 50
END = PERIOD + 10_000

UNIT = "rtl/flash/config_reload.sv"
HARNESS = "tests/flash/watchdog_tb.cpp"
WORKERS = 3

# The expiry run confirms one edge late, which must neither stop nor shorten
# the pulse.
RUNS = {
    "expiry": ["--confirm-at", str(PERIOD + 1)],
    "confirm_last": ["--confirm-at", str(PERIOD)],
    "confirm_first": ["--confirm-at", "1"],
    "reset_before_expiry": ["--reset-again-at", str(PERIOD - 1)],
}

# Fault, its run and the edge at which that run must first fail
FAULTS = {
    "period_one_short": ("WATCHDOG_CYCLES - 1)", "WATCHDOG_CYCLES - 2)", "expiry", PERIOD - 1),
    "period_one_long": ("WATCHDOG_CYCLES = 250_000_000", "WATCHDOG_CYCLES = 250_000_001", "expiry", PERIOD),
    "confirm_at_expiry_ignored": ("(expired && !confirm)", "expired", "confirm_last", PERIOD),
}

# The period as the image passes it from the top level to config_reload
PERIOD_CHAIN = {
    "rtl/top/chepstow_top.sv": [r"parameter int WATCHDOG_CYCLES = 250_000_000\b",
                                r"flash_port #\([^;]*\.WATCHDOG_CYCLES \(WATCHDOG_CYCLES\)[^;]*\) u_flash"],
    "rtl/flash/flash_port.sv": [r"parameter int WATCHDOG_CYCLES = 250_000_000\b",
                                r"config_reload #\([^;]*\.WATCHDOG_CYCLES \(WATCHDOG_CYCLES\)[^;]*\) u_reload"],
    UNIT: [r"parameter int WATCHDOG_CYCLES = 250_000_000\b"],
}


def build(folder, unit):
    require_tool("verilator")
    require_file(unit)
    require_file(REPO / HARNESS)
    folder.mkdir(parents=True, exist_ok=True)
    run(["verilator", "--cc", "--exe", "--build", "-j", "1", "-O3", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "config_reload", "--Mdir", str(folder / "obj"), "-o", "watchdog_tb", "-CFLAGS", "-O2",
         str(unit), str(REPO / HARNESS)], timeout=600)
    return folder / "obj" / "watchdog_tb"


def simulate(binary, name):
    command = [str(binary), "--period", str(PERIOD), "--pulse", str(PULSE), "--end", str(END), *RUNS[name]]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def planted_copy(name):
    original, planted, _, _ = FAULTS[name]
    source = require_file(REPO / UNIT).read_text()
    assert source.count(original) == 1, f"fault site of {name} not found exactly once"
    copy = BUILD / "watchdog" / f"fault_{name}" / "config_reload.sv"
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(source.replace(original, planted))
    return copy


@pytest.fixture(scope="module")
def results():
    """Every run and every planted fault, three at a time."""
    faults = {name: planted_copy(name) for name in FAULTS}
    with ThreadPoolExecutor(WORKERS) as pool:
        good = pool.submit(build, BUILD / "watchdog" / "good", REPO / UNIT)
        planted = {name: pool.submit(build, copy.parent, copy) for name, copy in faults.items()}
        binary = good.result()
        runs = {name: pool.submit(simulate, binary, name) for name in RUNS}
        runs.update({f"fault_{name}": pool.submit(simulate, planted[name].result(), FAULTS[name][2])
                     for name in FAULTS})
        yield {name: future.result() for name, future in runs.items()}


def summary(output, name):
    match = re.search(rf"^{name}: (.*)$", output, re.M)
    assert match, f"no '{name}' line in the output\n{output[-2000:]}"
    return match.group(1)


def test_pulse_at_the_period(results):
    code, output = results["expiry"]
    print(output)
    assert code == 0 and "PASS: 0 errors" in output
    assert summary(output, "pulses") == f"1, first at edge {PERIOD}, low for {PULSE} edges"
    assert summary(output, "edges after the last release") == str(END)


@pytest.mark.parametrize("run", ["confirm_first", "confirm_last"])
def test_confirm_stops_it(results, run):
    code, output = results[run]
    print(output)
    assert code == 0 and "PASS: 0 errors" in output
    assert summary(output, "pulses").startswith("0,")
    assert "watchdog_running 0, confirmed 1, pulsed 0" in output.splitlines()


def test_reset_restarts_the_count(results):
    code, output = results["reset_before_expiry"]
    print(output)
    assert code == 0 and "PASS: 0 errors" in output
    assert f"osc reset again after edge {PERIOD - 1}" in output
    assert summary(output, "pulses") == f"1, first at edge {PERIOD}, low for {PULSE} edges"


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_planted_fault_fails(results, name):
    code, output = results[f"fault_{name}"]
    print(output[-1500:])
    assert code != 0 and "PASS" not in output, f"run passed with the {name} fault planted"
    first = re.search(r"^FAIL at edge (\d+) ", output, re.M)
    assert first and int(first.group(1)) == FAULTS[name][3], f"first failure of {name} not at edge {FAULTS[name][3]}"


def chain_misses(texts):
    return [f"{path} does not match {pattern}"
            for path, patterns in PERIOD_CHAIN.items() for pattern in patterns
            if not re.search(pattern, texts[path], re.S)]


def test_image_passes_the_period():
    texts = {path: require_file(REPO / path).read_text() for path in PERIOD_CHAIN}
    assert chain_misses(texts) == []


@pytest.mark.parametrize("path, original, planted", [
    ("rtl/top/chepstow_top.sv", "WATCHDOG_CYCLES = 250_000_000", "WATCHDOG_CYCLES = 250_000_001"),
    ("rtl/flash/flash_port.sv", ".WATCHDOG_CYCLES (WATCHDOG_CYCLES)", ".WATCHDOG_CYCLES (1000)"),
])
def test_period_check_catches_a_changed_chain(path, original, planted):
    texts = {item: require_file(REPO / item).read_text() for item in PERIOD_CHAIN}
    assert texts[path].count(original) == 1, f"fault site in {path} not found exactly once"
    texts[path] = texts[path].replace(original, planted)
    assert len(chain_misses(texts)) == 1
