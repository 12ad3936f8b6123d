# -----------------------------------------------------------------------------
# test_fourstate.py
# Four-state run of the top level and its planted fault
# -----------------------------------------------------------------------------
"""The whole top level runs in Icarus from power-up until every clock domain
has left reset, and then for 2,000 core cycles in which every output pin and
the source of every host-readable register must be free of X and Z. The same
run with the reset of the flash port's chip-select register removed must
fail. Both runs start together, since each takes about twenty minutes.
"""
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file  # noqa: E402

FLASH_PORT = "rtl/flash/flash_port.sv"
MISSING_RESET = ("      selected        <= 1'b0;\n      bytes_minus_one <= '0;",
                 "      bytes_minus_one <= '0;")


def start(name, *extra):
    folder = BUILD / "fourstate" / name
    folder.mkdir(parents=True, exist_ok=True)
    log = open(folder / "run.log", "w")
    process = subprocess.Popen([sys.executable, str(REPO / "tests/fourstate/run.py"), "--build", str(folder), *extra],
                               cwd=REPO, stdout=log, stderr=subprocess.STDOUT)
    return process, folder / "run.log"


def test_top_level_four_state():
    source = require_file(REPO / FLASH_PORT).read_text()
    assert source.count(MISSING_RESET[0]) == 1, "reset site of the flash port not found exactly once"
    planted = BUILD / "fourstate" / "flash_port_no_reset.sv"
    planted.parent.mkdir(parents=True, exist_ok=True)
    planted.write_text(source.replace(*MISSING_RESET))

    clean, clean_log = start("clean")
    fault, fault_log = start("missing_reset", "--replace", FLASH_PORT, str(planted))
    clean_code = clean.wait(timeout=5400)
    fault_code = fault.wait(timeout=5400)

    clean_output = clean_log.read_text()
    fault_output = fault_log.read_text()
    print(clean_output[-3000:])
    print(fault_output[-2000:])
    assert clean_code == 0 and "PASS" in clean_output.splitlines(), clean_output[-3000:]
    assert " 0 unknown values" in clean_output
    assert fault_code != 0 and "FAIL" in fault_output.splitlines(), "run passed with the planted missing reset"
    assert "flash_cs_n is unknown" in fault_output and "u_top.u_flash.selected is unknown" in fault_output
