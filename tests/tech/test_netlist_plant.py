# -----------------------------------------------------------------------------
# test_netlist_plant.py
# Fault site choice and bench verdict of netlist_plant
# -----------------------------------------------------------------------------
"""The probe design below is synthesized with synth_ecp5. Each bit of its
result register is loaded from a LUT4 of its own, while delayed is loaded
straight from another flip-flop. Renamed copies of its netlist stand for the
cell names that synthesis may give.
"""
import json
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, require_tool, run  # noqa: E402

TOOL = REPO / "tools/netlist_plant.py"
FOLDER = BUILD / "tech" / "plant"

PROBE = """\
module plant_probe (
  input  logic       clk,
  input  logic       en,
  input  logic [3:0] a,
  input  logic [3:0] b,
  output logic [1:0] y,
  output logic       z
);

  logic [1:0] result;
  logic       stage, delayed;

  always_ff @(posedge clk) begin
    if (en) result <= {a[0] ^ b[1] ^ a[2], a[1] & b[0] | a[3]};
    stage   <= a[0];
    delayed <= stage;
  end

  assign y = result;
  assign z = delayed;

endmodule
"""


@pytest.fixture(scope="module")
def probe():
    require_tool("yosys")
    FOLDER.mkdir(parents=True, exist_ok=True)
    source = FOLDER / "plant_probe.sv"
    source.write_text(PROBE)
    netlist = FOLDER / "plant_probe.json"
    netlist.unlink(missing_ok=True)
    run(["yosys", "-q", "-p", f"read_slang {source} --top plant_probe; "
         f"synth_ecp5 -nowidelut -top plant_probe -json {netlist}"], timeout=300)
    return json.loads(require_file(netlist).read_text())


def module_of(design):
    return design["modules"]["plant_probe"]


def write(design, name):
    path = FOLDER / name
    path.write_text(json.dumps(design))
    return path


def pick(netlist, register, bit=None, name="edit.ys"):
    edit = FOLDER / name
    command = [sys.executable, str(require_file(TOOL)), "pick", str(netlist), "--register", register,
               "--edit", str(edit), "--top", "plant_probe"]
    if bit is not None:
        command += ["--bit", str(bit)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(result.stdout, result.stderr)
    return result, edit


def chosen_lut(result):
    return next(line.split()[1] for line in result.stdout.splitlines() if line.startswith("LUT4 "))


def apply_edit(netlist, edit, name):
    output = FOLDER / name
    output.unlink(missing_ok=True)
    script = edit.read_text().strip()
    run(["yosys", "-q", "-p", f"read_json {netlist}; {script}; write_json {output}"], timeout=120)
    return module_of(json.loads(require_file(output).read_text()))


def rename(design, old, new):
    cells = module_of(design)["cells"]
    cells[new] = cells.pop(old)


# =============================================================================
# Fault site
# =============================================================================
def test_lut_of_the_register_bit(probe):
    netlist = write(probe, "probe.json")
    result, edit = pick(netlist, "result", 1)
    assert result.returncode == 0, result.stderr

    # Bit 1 is a[0] ^ b[1] ^ a[2], so its LUT reads exactly those three inputs
    module = module_of(probe)
    lut = module["cells"][chosen_lut(result)]
    assert lut["type"] == "LUT4"
    a, b = module["netnames"]["a"]["bits"], module["netnames"]["b"]["bits"]
    used = {bit for pin in "ABCD" for bit in lut["connections"][pin] if isinstance(bit, int)}
    assert used == {a[0], b[1], a[2]}
    assert edit.read_text().startswith("select -assert-count 1 ")


def test_edit_inverts_that_lut_alone(probe):
    netlist = write(probe, "probe.json")
    result, edit = pick(netlist, "result", 0)
    assert result.returncode == 0, result.stderr
    name = chosen_lut(result)

    before = module_of(probe)["cells"]
    after = apply_edit(netlist, edit, "probe_planted.json")["cells"]
    assert sorted(after) == sorted(before)
    changed = [cell for cell in before if after[cell]["parameters"] != before[cell]["parameters"]]
    assert changed == [name]
    old, new = before[name]["parameters"]["INIT"], after[name]["parameters"]["INIT"]
    assert len(old) == len(new) == 16
    assert all(x != y for x, y in zip(old, new))
    assert f"16'h{int(old, 2):04x} to 16'h{int(new, 2):04x}" in result.stdout


def test_internal_cell_name(probe):
    design = json.loads(json.dumps(probe))
    result, _ = pick(write(design, "probe.json"), "result", 0)
    old = chosen_lut(result)
    rename(design, old, "$abc$42$lut")
    netlist = write(design, "probe_internal.json")

    result, edit = pick(netlist, "result", 0, "edit_internal.ys")
    assert result.returncode == 0, result.stderr
    assert chosen_lut(result) == "$abc$42$lut"
    assert "$" not in edit.read_text()
    after = apply_edit(netlist, edit, "probe_internal_planted.json")["cells"]
    before = module_of(design)["cells"]["$abc$42$lut"]["parameters"]["INIT"]
    assert all(x != y for x, y in zip(before, after["$abc$42$lut"]["parameters"]["INIT"]))


def test_refuses_a_register_without_lut(probe):
    result, edit = pick(write(probe, "probe.json"), "delayed")
    assert result.returncode == 1
    assert result.stderr.strip() == "netlist_plant: 0 LUT4 cells drive the DI of a flip-flop of delayed"
    assert not edit.exists()


def test_refuses_two_luts(probe):
    result, edit = pick(write(probe, "probe.json"), "result")
    assert result.returncode == 1
    assert result.stderr.startswith("netlist_plant: 2 LUT4 cells drive the DI of a flip-flop of result (")
    assert len(result.stderr.strip().splitlines()) == 1
    assert not edit.exists()


def test_stale_edit_is_removed(probe):
    netlist = write(probe, "probe.json")
    result, edit = pick(netlist, "result", 0, "edit_stale.ys")
    assert result.returncode == 0 and edit.exists()
    result, edit = pick(netlist, "result", None, "edit_stale.ys")
    assert result.returncode == 1
    assert not edit.exists()


def test_refuses_an_ambiguous_pattern(probe):
    design = json.loads(json.dumps(probe))
    first, _ = pick(write(design, "probe.json"), "result", 0)
    second, _ = pick(write(design, "probe.json"), "result", 1)
    rename(design, chosen_lut(first), "sign$lut")
    rename(design, chosen_lut(second), "sign%lut")
    result, edit = pick(write(design, "probe_ambiguous.json"), "result", 0)
    assert result.returncode == 1
    assert result.stderr.strip() == "netlist_plant: pattern sign?lut for cell sign$lut selects 2 cells"
    assert not edit.exists()


@pytest.mark.parametrize("register, bit, reason", [
    ("missing", None, "no net missing in the netlist"),
    ("result", 2, "result has 2 bits, so bit 2 does not exist"),
])
def test_refuses_a_missing_register(probe, register, bit, reason):
    result, _ = pick(write(probe, "probe.json"), register, bit)
    assert result.returncode == 1
    assert result.stderr.strip() == f"netlist_plant: {reason}"


# =============================================================================
# Bench verdict
# =============================================================================
SWEEP_WRONG = ("[  2976.445 us] sweep 1: 90 interior cells, SDRAM 89 wrong, readback wrong, COPY 89 wrong "
               "0 missing, 40 rows 0 misplaced, largest header i 2 j 6")
SWEEP_EQUAL = ("[  2976.445 us] sweep 1: 90 interior cells, SDRAM 0 wrong, readback equal, COPY 0 wrong "
               "0 missing, 40 rows 0 misplaced, largest header i 2 j 6")


def verdict(tmp_path, lines, status):
    log = tmp_path / "bench.log"
    log.write_text("\n".join(lines) + "\n")
    result = subprocess.run([sys.executable, str(require_file(TOOL)), "verdict", str(log), "--status", str(status)],
                            capture_output=True, text=True, timeout=60)
    print(result.stdout, result.stderr)
    return result


def test_verdict_accepts_wrong_cells(tmp_path):
    result = verdict(tmp_path, [SWEEP_WRONG, "simulated time               2.980 ms", "FAIL: 16 errors",
                                "make: *** [Makefile:225: netlist] Error 1"], 2)
    assert result.returncode == 0
    assert "SDRAM 89 wrong" in result.stdout and "FAIL: 16 errors" in result.stdout


@pytest.mark.parametrize("lines, status, reason", [
    ([SWEEP_EQUAL, "PASS: 0 errors"], 0, "passed with status 0"),
    ([SWEEP_WRONG, "FAIL: 16 errors"], 0, "passed with status 0"),
    (["%Error: netlist.v:12: syntax error", "make: *** Error 1"], 2, "before any sweep line"),
    (["ERROR: Assertion failed: selection contains 0 elements"], 2, "before any sweep line"),
    (["FAIL: host link lost"], 2, "before any sweep line"),
    ([SWEEP_EQUAL, "FAIL: 3 errors"], 2, "found no wrong cell"),
    ([SWEEP_WRONG, "Segmentation fault"], 2, "no closing FAIL line"),
])
def test_verdict_refuses(tmp_path, lines, status, reason):
    result = verdict(tmp_path, lines, status)
    assert result.returncode == 1
    assert reason in result.stderr


def test_verdict_without_output(tmp_path):
    result = subprocess.run([sys.executable, str(require_file(TOOL)), "verdict", str(tmp_path / "absent.log"),
                             "--status", "2"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "cannot read the bench output" in result.stderr
