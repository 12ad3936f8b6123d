# -----------------------------------------------------------------------------
# test_top_flash.py
# Configuration flash, reload and watchdog at the top level
# -----------------------------------------------------------------------------
"""The flash scenarios run on the flash build of the top (TB_TOP=flash),
whose watchdog period is cut to 100,000 oscillator cycles (4 ms) through
chepstow_top's WATCHDOG_CYCLES, and on the golden image. The scenarios load
no case, so the smallest case folder is passed.

The tests marked slow plant a fault in a copy of the RTL, build the flash
top from it and expect the named scenario to fail with the given text. They
take about three minutes each and run outside CI (pytest -m slow).
"""
import os
import pathlib
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
CASE = ROOT / "tests" / "cases" / "rest_8x6x5"
RUN = ROOT / "tb" / "run.sh"


def bench(*options, top="flash", env=None, timeout=900):
    environment = dict(os.environ, **(env or {}))
    environment["TB_TOP"] = top
    result = subprocess.run([str(RUN), str(CASE), *options], cwd=ROOT, capture_output=True, text=True,
                            timeout=timeout, env=environment)
    print(result.stdout[-6000:])
    print(result.stderr[-2000:])
    return result


def passed(result):
    return result.returncode == 0 and "PASS: 0 errors" in result.stdout


# =============================================================================
# Flash model
# =============================================================================
def test_flash_model_checks():
    """Each misuse and timing check of the flash model flags its planted pin sequence, and a legal
    sequence of reads, erases and programs runs clean."""
    result = bench("--scenario=flash-model")
    assert passed(result)
    assert "26 of 26 planted misuses flagged, legal sequence clean" in result.stdout


MISUSES = {
    "no-write-enable": "Page Program at 0x030000 without Write Enable",
    "page-wrap": "Page Program of 32 bytes at 0x0310F0 wraps at the page boundary",
    "busy": "instruction 03h while busy",
    "unaligned-erase": "Sector Erase (20h) at 0x033100 not aligned",
}


def test_planted_host_misuse_fails():
    """Four illegal instruction sequences sent through the host link each fail the run with the model's text."""
    result = bench("--scenario=flash-misuse", "--misuse=" + ",".join(MISUSES))
    assert result.returncode != 0 and "FAIL: 4 errors" in result.stdout
    for name, text in MISUSES.items():
        assert text in result.stdout, f"{name} not flagged"


# =============================================================================
# Image update, watchdog and reload
# =============================================================================
def test_image_update():
    """Confirm, JEDEC ID, status and WEL, sector and block erase, page programs from mid-page, Read Data and
    Fast Read back through FLASH_DATA, no pulse after the confirmed period, RELOAD with a wrong key and the key."""
    assert passed(bench("--scenario=flash-update"))


def test_golden_image_update():
    """The golden image rewrites part of the primary slot and pulses PROGRAMN on RELOAD."""
    assert passed(bench("--scenario=flash-update", top="golden"))


def test_watchdog_expiry():
    """No confirmation: one PROGRAMN pulse of 50 oscillator cycles exactly WATCHDOG_CYCLES after the oscillator
    reset, while a user reset that cut a Page Program in mid-byte holds the core."""
    assert passed(bench("--scenario=flash-watchdog"))


@pytest.mark.parametrize("dead", ["clock", "cable"])
def test_dead_bridge(dead):
    """An intact primary whose bridge clock is stopped, or whose cable is out, from power-up: the watchdog
    alone pulses PROGRAMN, and FLASH_STATUS shows it once the link is back."""
    assert passed(bench("--scenario=flash-dead-bridge", f"--dead={dead}"))


# =============================================================================
# Planted RTL faults, outside CI
# =============================================================================
RTL_FAULTS = {
    "short-pulse": ("rtl/flash/config_reload.sv",
                    "pulse_count  <= PULSE_W'(PULSE_CYCLES);", "pulse_count  <= PULSE_W'(PULSE_CYCLES / 2);",
                    "--scenario=flash-update", "PROGRAMN pulse of 1000 ns"),
    "confirm-ignored": ("rtl/flash/config_reload.sv",
                        "end else if (confirm) begin", "end else if (1'b0 && confirm) begin",
                        "--scenario=flash-update", "FLASH_STATUS 0xC after CONFIRM, expected 0x14"),
    "watchdog-core-reset": ("rtl/flash/flash_port.sv",
                            ".rst_n              (osc_rst_n),", ".rst_n              (osc_rst_n && core_rst_n),",
                            "--scenario=flash-watchdog", "0 PROGRAMN pulses after the watchdog period"),
    "miso-early": ("rtl/flash/flash_spi.sv",
                   "received  <= {received[30:0], miso};", "received  <= {received[29:0], miso, 1'b0};",
                   "--scenario=flash-update", "JEDEC ID reads"),
    "no-hold-off": ("rtl/flash/flash_port.sv",
                    "assign reg_ready = !(busy && (reg_index == FLASH_CMD || reg_index == FLASH_DATA));",
                    "assign reg_ready = 1'b1;", "--scenario=flash-update", "in mid-byte"),
    "period-dropped": ("rtl/top/chepstow_top.sv",
                       ".WATCHDOG_CYCLES (WATCHDOG_CYCLES)", ".WATCHDOG_CYCLES (250_000_000)",
                       "--scenario=flash-dead-bridge", "0 PROGRAMN pulses with a dead bridge"),
}


@pytest.mark.slow
@pytest.mark.parametrize("name", sorted(RTL_FAULTS))
def test_planted_rtl_fault_fails(name, tmp_path):
    path, original, planted, scenario, text = RTL_FAULTS[name]
    shutil.copytree(ROOT / "rtl", tmp_path / "rtl")
    copy = tmp_path / path
    source = copy.read_text()
    assert source.count(original) == 1, f"fault site of {name} not found exactly once"
    copy.write_text(source.replace(original, planted))
    result = bench(scenario, env={"RTL": str(tmp_path / "rtl"), "BUILD": str(tmp_path / "build")}, timeout=1800)
    assert result.returncode != 0 and "FAIL" in result.stdout
    assert text in result.stdout
