# -----------------------------------------------------------------------------
# test_io_budget.py
# I/O budget script on the routed I/O probe
# -----------------------------------------------------------------------------
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, place_and_route_probe, require_file  # noqa: E402

PROBE = REPO / "tests" / "pnr" / "io_probe"
LPF = PROBE / "io_probe.lpf"
WRAPPERS = ["rtl/clk/clk_pll.sv", "rtl/sdram/sdram_clock_out.sv", "rtl/sdram/sdram_in_bit.sv",
            "rtl/sdram/sdram_out_bit.sv", "rtl/sdram/sdram_pad_bit.sv"]
SOURCES = ["rtl/common/sync_2ff.sv", "rtl/flash/flash_spi.sv", "rtl/flash/flash_mclk.sv",
           "tests/pnr/io_probe/io_probe.sv"]


@pytest.fixture(scope="module")
def probe():
    for source in WRAPPERS + SOURCES:
        require_file(REPO / source)
    return place_and_route_probe(BUILD / "io_budget" / "probe",
                                 f"read_verilog -sv {' '.join(WRAPPERS)}; read_slang {' '.join(SOURCES)} "
                                 "--top io_probe; hierarchy -check -top io_probe", "io_probe", LPF)


def budget(folder, *extra, lpf=LPF):
    result = subprocess.run([sys.executable, "syn/io_budget.py", str(folder), "--lpf", str(lpf), *extra],
                            cwd=REPO, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def copy_run(source, tmp_path):
    target = tmp_path / "run"
    target.mkdir()
    for name in ("routed.sdf", "routed.json"):
        shutil.copy(source / name, target / name)
    return target


def replace_once(path, old, new):
    text = path.read_text()
    assert text.count(old) == 1, f"{old!r} not found once in {path.name}"
    path.write_text(text.replace(old, new))


def expected_sdram():
    """Probe SDRAM margins from the database and the assumed figures.

    Every SDRAM pin sits in its I/O logic, so these margins do not depend on
    placement and can be worked out apart from the script.
    """
    database = Path(shutil.which("ecppack")).resolve().parent.parent / "share" / "trellis" / "database"
    cells = json.loads((database / "ECP5" / "timing" / "speed_8" / "cells.json").read_text())

    def arc(cell, source, target):
        entry = next(item for item in cells[cell] if item.get("type") == "IOPath" and
                     item["from_pin"] == source and item["to_pin"] == target)
        return min(entry["rising"]) / 1000.0, max(entry["rising"]) / 1000.0

    def check(cell, pin):
        entry = next(item for item in cells[cell] if item.get("type") == "SetupHold" and item["pin"] == pin)
        return max(entry["setup"]) / 1000.0, max(entry["hold"]) / 1000.0

    output = arc("PIO:IOTYPE=LVCMOS33", "PADDO", "PAD")
    pad_in = arc("PIO:IOTYPE=LVCMOS33", "PAD", "PADDI")
    oreg = arc("IOLOGIC:MODE=OREG", "CLK", "IOLDO")
    oddr = arc("IOLOGIC:MODE=ODDRX1F", "CLK", "IOLDO")
    ireg_setup, ireg_hold = check("IOLOGIC:MODE=IREG", "DI")

    # Routes between the I/O logic and the pad, as nextpnr gives them
    output_route, input_route = 0.1, 0.05
    board = (0.4, 0.6)
    period, phase = 8.0, 3.25
    edge = (phase - 0.3 + oddr[0] + output_route + output[0] + board[0],
            phase + 0.3 + oddr[1] + output_route + output[1] + board[1])
    arrival = (oreg[0] + output_route + output[0] + board[0], oreg[1] + output_route + output[1] + board[1])
    opens = edge[1] + 2 * period + 5.4 + board[1]
    closes = edge[0] + 3 * period + 2.7 + board[0]
    return {
        "out setup": edge[0] - arrival[1] - 1.5,
        "out hold": period + arrival[0] - edge[1] - 0.8,
        "in setup": 4 * period - (pad_in[1] + input_route + ireg_setup) - opens,
        "in hold": closes - 4 * period - (ireg_hold - pad_in[0] - input_route),
    }


def test_probe_budget(probe):
    code, output = budget(probe)
    print(output)
    assert code == 2, output

    expected = expected_sdram()
    for key, value in expected.items():
        direction, label = key.split()
        match = re.search(rf"^  SDRAM +{direction} +{label} +(-?[\d.]+)  ", output, re.M)
        assert match, f"no worst SDRAM {key} line"
        assert abs(float(match.group(1)) - value) < 0.0015, (key, match.group(1), value)

    # The fabric-registered bridge pins miss the budget, and nothing else fails
    failures = re.findall(r"^FAIL (.*)$", output, re.M)
    assert len(failures) == 2, failures
    assert any(failure.startswith("bridge out setup:") for failure in failures)
    assert any(failure.startswith("bridge in hold:") for failure in failures)
    for label in ("out +setup", "out +hold", "in +setup", "in +hold"):
        match = re.search(rf"^  flash +{label} +(-?[\d.]+)  ", output, re.M)
        assert match and float(match.group(1)) > 0, label
    assert re.search(r"^    user_reset_n +in +two-flop, osc_clk", output, re.M)
    assert (probe / "io_budget.txt").exists()


def test_long_pin_route_fails(probe, tmp_path):
    folder = copy_run(probe, tmp_path)
    replace_once(folder / "routed.sdf",
                 r"(INTERCONNECT sdram_a\$tr_io\$IOL/IOLDO sdram_a\$tr_io/IOLDO (100:100:100) (100:100:100))",
                 r"(INTERCONNECT sdram_a\$tr_io\$IOL/IOLDO sdram_a\$tr_io/IOLDO (1000:1000:1000) (1000:1000:1000))")
    code, output = budget(folder)
    print(output)
    assert code == 2
    worst = expected_sdram()["out setup"] - 0.9
    match = re.search(r"^FAIL SDRAM out setup: 1 negative margins, worst (-[\d.]+) ns on sdram_a$", output, re.M)
    assert match and abs(float(match.group(1)) - worst) < 0.0015, output


def test_missing_sdf_fails(probe, tmp_path):
    folder = copy_run(probe, tmp_path)
    (folder / "routed.sdf").unlink()
    code, output = budget(folder)
    print(output)
    assert code == 1
    assert "FAIL missing" in output and "routed.sdf" in output
    assert "PASS" not in output


def test_unreadable_sdf_line_fails(probe, tmp_path):
    folder = copy_run(probe, tmp_path)
    sdf = (folder / "routed.sdf").read_text()
    (folder / "routed.sdf").write_text(sdf.replace("(IOPATH CLK Q", "(IOPATH CLK Q Q", 1))
    code, output = budget(folder)
    print(output)
    assert code == 1
    assert "not understood" in output


def test_unrouted_pin_fails(probe, tmp_path):
    folder = copy_run(probe, tmp_path)
    sdf = (folder / "routed.sdf").read_text()
    line = re.search(r"^.*\(INTERCONNECT \S+ flash_mosi\\\$tr_io/I .*\n", sdf, re.M)
    assert line, "route into flash_mosi not found"
    (folder / "routed.sdf").write_text(sdf.replace(line.group(0), ""))
    code, output = budget(folder)
    print(output)
    assert code == 1
    assert "flash_mosi$tr_io/I has no driver in the SDF" in output


def test_programn_without_enable_fails(probe, tmp_path):
    folder = copy_run(probe, tmp_path)
    sdf = (folder / "routed.sdf").read_text()
    line = re.search(r"^.*\(INTERCONNECT \S+ programn_n\\\$tr_io/T .*\n", sdf, re.M)
    assert line, "enable of programn_n not found"
    (folder / "routed.sdf").write_text(sdf.replace(line.group(0), ""))
    code, output = budget(folder)
    print(output)
    assert code == 2
    assert "programn_n has no output enable in the routed netlist" in output


def test_pin_setting_not_applied_fails(probe, tmp_path):
    folder = copy_run(probe, tmp_path)
    lpf = tmp_path / "probe.lpf"
    lpf.write_text(LPF.read_text().replace(
        'IOBUF  PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=8;',
        'IOBUF  PORT "sdram_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST DRIVE=12;'))
    code, output = budget(folder, lpf=lpf)
    print(output)
    assert code == 2
    assert "FAIL 1 pins lack DRIVE=12 in the routed netlist (sdram_cs_n)" in output


def test_missing_database_fails(probe, tmp_path):
    code, output = budget(probe, "--database", str(tmp_path / "none"))
    print(output)
    assert code == 1
    assert "timing database for speed grade 8 not found" in output
