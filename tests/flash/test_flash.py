# -----------------------------------------------------------------------------
# test_flash.py
# Flash port testbench and its planted faults
# -----------------------------------------------------------------------------
"""The testbench reads the JEDEC ID and data from a behavioural SPI flash,
programs a page with back-to-back FLASH_DATA writes (the second must be held
off), lets the watchdog of a primary image expire, confirms it in a second
power-up, sends RELOAD with a wrong key and then twice with the key, and
resets the core domain in mid-transfer and while a RELOAD is in flight. A
golden-image instance runs beside it and must never pulse PROGRAMN. Every
PROGRAMN pulse must last PULSE_CYCLES osc_clk periods and at least 1 us, and
the watchdog pulse must come WATCHDOG_CYCLES periods after the osc_clk
reset, moved by no core reset.

Each planted fault below is applied to a copy of the named file, and the
testbench must fail on it. A reload edge taken on either edge of the request
level was tried as a fault and passed, and is equivalent here, because the
request always falls within three osc_clk cycles of rising, while the pulse
that its rise started still holds off a second one.
"""
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool, run, verilator_bench  # noqa: E402

RTL = ["rtl/common/sync_2ff.sv", "rtl/flash/flash_pkg.sv", "rtl/flash/flash_mclk.sv", "rtl/flash/flash_spi.sv",
       "rtl/flash/config_reload.sv", "rtl/flash/flash_port.sv"]
BENCH = "tests/flash/tb_flash_port.sv"

FAULTS = {
    "confirm_ignored": ("rtl/flash/config_reload.sv",
                        "end else if (confirm) begin", "end else if (1'b0 && confirm) begin"),
    "short_pulse": ("rtl/flash/config_reload.sv",
                    "pulse_count  <= PULSE_W'(PULSE_CYCLES);", "pulse_count  <= PULSE_W'(PULSE_CYCLES / 2);"),
    "reload_ignored": ("rtl/flash/config_reload.sv",
                       "|| reload_edge) begin", "|| 1'b0) begin"),
    "watchdog_core_reset": ("rtl/flash/flash_port.sv",
                            ".rst_n              (osc_rst_n),", ".rst_n              (osc_rst_n && core_rst_n),"),
    "miso_early": ("rtl/flash/flash_spi.sv",
                   "received  <= {received[30:0], miso};", "received  <= {received[29:0], miso, 1'b0};"),
    "no_hold_off": ("rtl/flash/flash_port.sv",
                    "assign reg_ready = !(busy && (reg_index == FLASH_CMD || reg_index == FLASH_DATA));",
                    "assign reg_ready = 1'b1;"),
}


def build_and_run(folder, sources):
    return verilator_bench(folder, sources, "tb_flash_port", options=("-O2", "-CFLAGS", "-O2", "+define+SIMULATION"),
                           jobs=4, build_timeout=900, run_timeout=600)


def test_flash_port_bench():
    code, output = build_and_run(BUILD / "flash" / "good", [REPO / path for path in RTL] + [REPO / BENCH])
    print(output[-2000:])
    assert code == 0
    assert "PASS" in output and "0 errors" in output, output[-3000:]


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_bench_catches_planted_fault(name, tmp_path):
    path, original, planted = FAULTS[name]
    source = require_file(REPO / path).read_text()
    assert source.count(original) == 1, f"fault site of {name} not found exactly once"
    copy = tmp_path / Path(path).name
    copy.write_text(source.replace(original, planted))
    sources = [copy if item == path else REPO / item for item in RTL] + [REPO / BENCH]
    code, output = build_and_run(BUILD / "flash" / f"fault_{name}", sources)
    print(output[-1500:])
    assert "PASS" not in output, f"testbench passed with the {name} fault planted"
    assert "FAIL" in output


FOUR_STATE_BENCH = "tests/flash/tb_flash_four_state.sv"
MISSING_RESET = ("      selected        <= 1'b0;\n", "")


def run_four_state(folder, sources):
    require_tool("iverilog")
    require_tool("vvp")
    for source in sources:
        require_file(source)
    folder.mkdir(parents=True, exist_ok=True)
    run(["iverilog", "-g2012", "-DSIMULATION", "-o", str(folder / "four_state.vvp"), *map(str, sources)])
    result = subprocess.run(["vvp", "-n", str(folder / "four_state.vvp")], capture_output=True, text=True,
                            timeout=300)
    return result.stdout + result.stderr


def test_four_state_after_reset():
    """Icarus, with MISO and the write data unknown: reg_ready, the register
    read data, the flash pins, the serial clock and PROGRAMN must be known in
    every cycle from the second cycle of reset on, through one watchdog pulse.
    Seen to fail with the reset of the SELECT register removed."""
    output = run_four_state(BUILD / "flash" / "four_state", [REPO / path for path in RTL] + [REPO / FOUR_STATE_BENCH])
    print(output[-1000:])
    assert "PASS" in output and "0 unknown" in output, output[-2000:]


def test_four_state_catches_missing_reset(tmp_path):
    source = require_file(REPO / "rtl/flash/flash_port.sv").read_text()
    assert source.count(MISSING_RESET[0]) == 1, "reset site not found exactly once"
    copy = tmp_path / "flash_port.sv"
    copy.write_text(source.replace(*MISSING_RESET))
    sources = [copy if item == "rtl/flash/flash_port.sv" else REPO / item for item in RTL] + [REPO / FOUR_STATE_BENCH]
    output = run_four_state(BUILD / "flash" / "four_state_fault", sources)
    print(output[-1000:])
    assert "PASS" not in output and "FAIL" in output
