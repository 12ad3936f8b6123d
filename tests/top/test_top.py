# -----------------------------------------------------------------------------
# test_top.py
# Short top-level testbench runs and the model self-tests
# -----------------------------------------------------------------------------
import json
import os
import pathlib
import re
import shutil
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build" / "tb"))
CASES = ROOT / "tests" / "cases"
RUN = ROOT / "tb" / "run.sh"

# Tiles of unequal width and height at 62 x 32: 118 x 33 has W 62, 60 and
# H 19, 18, 122 x 9 three tile columns and 8 x 63 three tile rows. They are
# named so that a missing folder fails instead of dropping out.
UNEVEN_CASES = ["random_118x33x5", "random_122x9x5", "random_8x63x5"]
LISTED = [path.name for path in CASES.iterdir() if (path / "case.json").exists()] if CASES.exists() else []
MULTI_TILE = "random_110x7x5"

# Three Runge-Kutta steps on two tiles, run by its own tests below
MULTI_STEP = "box_10x34x7"
SHORT_CASES = sorted((set(LISTED) | set(UNEVEN_CASES)) - {MULTI_STEP})
ROLES = ("input", "start_of_step", "output")

# Cases too large to commit, written by the model's driver into the build
# folder at test time
MODEL = BUILD / "model" / "euler_model"
GENERATED = BUILD / "cases"


def bench(case, *options, timeout=900, top=None):
    env = dict(os.environ)
    if top:
        env["TB_TOP"] = top
    folder = case if isinstance(case, pathlib.Path) else CASES / case
    result = subprocess.run([str(RUN), str(folder), *options], cwd=ROOT, capture_output=True, text=True,
                            timeout=timeout, env=env)
    print(result.stdout[-6000:])
    print(result.stderr[-2000:])
    return result


def passed(result):
    return result.returncode == 0 and "PASS: 0 errors" in result.stdout


def generated_case(kind, shape, sweeps):
    """Write one case with the model's driver; a failed build or run fails the test."""
    make = subprocess.run(["make", "-s", "-C", str(ROOT / "tb"), f"BUILD={BUILD}", "fullsize-model"],
                          capture_output=True, text=True, timeout=900)
    if make.returncode != 0 or not MODEL.exists():
        pytest.fail(f"model driver did not build\n{make.stdout[-3000:]}\n{make.stderr[-3000:]}")
    folder = GENERATED / f"{kind}_{shape}"
    shutil.rmtree(folder, ignore_errors=True)
    command = [str(MODEL), "case", "--kind", kind, "--shape", shape, "--sweeps", str(sweeps), "--seed", "1",
               "--out", str(GENERATED)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=900)
    if result.returncode != 0 or not (folder / "case.json").exists():
        pytest.fail(f"{' '.join(command)} exited {result.returncode}\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return folder


def header_extremes(result):
    """Largest COPY row header i and j of each sweep, from the summary's result lines."""
    return [(int(i), int(j)) for i, j in
            re.findall(r"^result +sweep \d+: .*largest header i (\d+) j (\d+)$", result.stdout, re.M)]


# =============================================================================
# Models
# =============================================================================
def test_model_selftest():
    """SDRAM model checks each seen to flag a planted violation and pass the legal sequence."""
    result = subprocess.run(["make", "-s", "-C", str(ROOT / "tb"), "selftest"], capture_output=True, text=True,
                            timeout=600)
    print(result.stdout)
    assert result.returncode == 0
    assert "0 failed" in result.stdout


# =============================================================================
# Top level
# =============================================================================
@pytest.mark.parametrize("case", SHORT_CASES)
def test_case(case):
    """Every interior cell in SDRAM and in the COPY stream equals the model, with faults, stalls and wander."""
    seed = SHORT_CASES.index(case) + 1
    assert passed(bench(case, f"--seed={seed}"))


def sweep_results(result):
    """(sweep, cells, SDRAM wrong, readback, COPY wrong, COPY missing) from the summary's result lines."""
    return [(int(sweep), int(cells), int(sdram), readback, int(wrong), int(missing)) for sweep, cells, sdram, readback,
            wrong, missing in re.findall(r"^result +sweep (\d+): (\d+) interior cells, SDRAM (\d+) wrong, readback (\w+), "
                                         r"COPY (\d+) wrong (\d+) missing", result.stdout, re.M)]


def test_case_multi_step():
    """Three Runge-Kutta steps, six sweeps, on two tiles: the host writes the shell of every later sweep's input,
    the buffer roles rotate so that every buffer takes every role, and every interior cell of every sweep equals the
    model in SDRAM, in the MEM_RD readback and in the COPY stream."""
    setup = json.loads((CASES / MULTI_STEP / "case.json").read_text())
    sweeps = setup["sweeps"]
    assert [sweep["sweep"] for sweep in sweeps] == [1, 2, 3, 4, 5, 6] and setup["tiles"] > 1
    taken = {(sweep[role], role) for sweep in sweeps for role in ROLES}
    assert taken == {(buffer, role) for buffer in range(3) for role in ROLES}, f"roles taken: {sorted(taken)}"

    result = bench(MULTI_STEP, "--seed=13")
    assert passed(result)
    nx, ny, nz = setup["shape"]
    cells = (nx - 4) * (ny - 4) * (nz - 4)
    assert sweep_results(result) == [(sweep, cells, 0, "equal", 0, 0) for sweep in range(1, 7)]
    shells = re.findall(r"wrote the shell of sweep (\d)'s input", result.stdout)
    assert shells == ["2", "3", "4", "5", "6"]


def test_case_multi_step_planted_wrong_cell():
    """A wrong expected word in the last of the six sweeps fails the run in all three comparisons, after five
    sweeps that pass."""
    result = bench(MULTI_STEP, "--seed=13", "--plant-wrong-cell=6")
    assert result.returncode != 0
    for path in ("in SDRAM", "differs in the MEM_RD readback", "differs in the COPY stream"):
        assert f"sweep 6 cell (2,2,2) {path}" in result.stdout
    results = sweep_results(result)
    assert [row[0] for row in results] == [1, 2, 3, 4, 5, 6]
    assert all(row[2:] == (0, "equal", 0, 0) for row in results[:5])
    assert results[5][2:] == (1, "wrong", 1, 0)


def test_planted_wrong_cell_is_caught():
    """One corrupted expected word must fail the run and name the cell."""
    result = bench("rest_8x6x5", "--plant-wrong-cell", "--sweeps=1")
    assert result.returncode != 0
    assert "sweep 1 cell (2,2,2) in SDRAM" in result.stdout


@pytest.mark.parametrize("options", [
    ("--cable-pull=200",),
    ("--cable-pull=150", "--cable-stall"),
    ("--cable-pull=200", "--clock-stop-only"),
    ("--cable-pull=200", "--early-bufsel"),
    ("--core-reset=100",),
    ("--short-stop=200",),
], ids=["cable-mid-sweep", "cable-mid-copy-out", "clock-stop", "early-bufsel", "core-reset", "short-clock-stop"])
def test_link_loss_and_resume(options):
    """A lost link or a core reset during a sweep, then a resume by the host rule; every interior cell compared."""
    assert passed(bench(MULTI_TILE, *options, "--sweeps=1"))


def test_link_loss_uneven_tiles():
    """A cable pull once two tiles of 118 x 33 x 5 are finished; the host resumes by the rule of the interface
    document, section 2.4, at a tile above 0, and every interior cell is compared."""
    result = bench("random_118x33x5", "--cable-pull-tile=2", "--sweeps=1")
    assert passed(result)
    resumed = re.findall(r"resumed at tile (\d+)", result.stdout)
    assert len(resumed) == 1 and int(resumed[0]) > 0


def test_wide_columns_above_12288():
    """128 x 110 x 5 has 14,080 column records, so rows from j = 96 read records above 0xA39000. Every interior
    cell equal, and MEM_WRs during the sweep into the coordinate regions refused with WR_NACK 2, nothing written,
    while the free words at 0xB55000 and an unnamed buffer are written."""
    case = generated_case("random", "128x110x5", 1)
    result = bench(case, "--protect-probe", "--chunk=1024", "--limit-ms=200")
    assert passed(result)
    assert "protection: 6 MEM_WR probes during sweep 1" in result.stdout
    assert len(re.findall(r"during the sweep: WR_NACK 2, 0 words changed", result.stdout)) == 4
    assert len(re.findall(r"during the sweep: WR_ACK, 16 words changed", result.stdout)) == 2


@pytest.mark.parametrize("shape, axis", [("1100x6x5", 0), ("6x1100x5", 1)], ids=["nx-1100", "ny-1100"])
def test_wide_copy_headers(shape, axis):
    """Row headers with i or j above 1,023: every copied cell placed by its header and equal to the model."""
    case = generated_case("random", shape, 1)
    result = bench(case, "--chunk=1024", "--limit-ms=200")
    assert passed(result)
    extremes = header_extremes(result)
    assert len(extremes) == 1 and extremes[0][axis] > 1023


def test_txe_pulses_during_copy_out():
    """txe_n pulses of exactly 1, 2, 3 and 24 bridge cycles during copy-out, each seen to refuse COPY words; every
    packet's CRC good, every row in order and every interior cell equal."""
    result = bench("random_118x33x5", "--txe-pulses", "--sweeps=1")
    assert passed(result)
    refused = re.search(r"COPY words refused by pulses of 1, 2, 3 and 24 cycles: (\d+) (\d+) (\d+) (\d+)",
                        result.stdout)
    assert refused and all(int(count) > 0 for count in refused.groups())


@pytest.mark.parametrize("plant", ["swap", "drop"])
def test_planted_receive_fault_is_caught(plant):
    """A COPY payload word swapped with the next or dropped in the host's receive path must fail the run."""
    result = bench("random_8x6x5", "--txe-pulses", f"--plant-rx={plant}", "--sweeps=1")
    assert result.returncode != 0
    assert "payload CRC failed on device packet type 0x90" in result.stdout


def test_pll_loss_mid_sweep():
    """Loss of lock resets every domain during a sweep; the host loads again and the case still matches."""
    assert passed(bench("random_8x6x5", "--pll-drop=10"))


def test_cut_write():
    """A cable pull halfway through a MEM_WR payload sets WINC over its range and nothing outside changes."""
    assert passed(bench("random_8x6x5", "--cut-write", "--sweeps=1"))


def test_core_reset_during_load():
    """A core reset with a host write in progress sets WINC over that write; resent writes are acknowledged
    only once stored."""
    assert passed(bench("random_10x9x7", "--load-reset=60", "--sweeps=1"))


def test_core_reset_before_start():
    """Parameters written before a core reset are kept, and the sweep started after it uses them."""
    assert passed(bench("random_10x9x7", "--reset-before-start", "--sweeps=1"))


def test_cable_pull_during_load():
    """Requests lost to a cable pull in the middle of the load are sent again."""
    assert passed(bench("random_10x9x7", "--load-pull=100", "--sweeps=1"))


def test_heavy_link_faults():
    """One packet in two corrupted in its header, length, address or payload while loading."""
    assert passed(bench("random_8x6x5", "--faults=0.5", "--sweeps=1"))


def test_clear_flags():
    """A sweep over a cell of zero total density raises FP_FLAGS 0x5 (invalid and divzero). CLEAR_FLAGS with no
    sweep running clears FP_FLAGS, REFUSED and LINK_ERR at once, and FP_FLAGS still reads 0 50 us later and after a
    second CLEAR_FLAGS."""
    result = bench("random_10x9x7", "--scenario=clear-flags")
    assert passed(result)
    assert ("clear flags: FP_FLAGS 0x5 after the sweep, 0x0 right behind CLEAR_FLAGS, 0x0 50 us later, "
            "0x0 behind a second CLEAR_FLAGS") in result.stdout


def test_golden_image():
    """The golden variant answers registers, refuses TRACE_RD with WR_NACK 3 and keeps PROGRAMN released. It has no
    engine, so a REG_RD of 0x00 to 0x3F, in one packet and in three, and a START are each answered within 100 us and
    TILES reads 0."""
    result = bench("rest_8x6x5", top="golden")
    assert passed(result)
    assert "golden image: REG_RD of 0x00 to 0x3F in one and in three packets, START, each answered" in result.stdout


def test_golden_memory_requests():
    """The golden image has no SDRAM controller, so MEM_WR (its payload skipped) and MEM_RD are each answered by
    WR_NACK 3 within 500 us, and a REG_RD of ID queued behind each is answered after it."""
    result = bench("rest_8x6x5", "--scenario=golden-memory", top="golden")
    assert passed(result)
    assert ("golden memory: MEM_WR of 4 words at 0x100 WR_NACK 3, ID behind it read; "
            "MEM_RD of 4 words at 0x100 WR_NACK 3, ID behind it read") in result.stdout
