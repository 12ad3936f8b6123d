# -----------------------------------------------------------------------------
# test_fullsize.py
# Working-host scenario of the full-size runs, on a short case
# -----------------------------------------------------------------------------
import json
import math
import os
import pathlib
import re
import shutil
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUN = ROOT / "tb" / "run.sh"
CASE = ROOT / "tests" / "cases" / "random_110x7x5"

# The host of make -C tb fullsize, scaled to a sweep of about a millisecond
HOST = ["--scenario=fullsize", "--faults=0", "--no-backpressure", "--no-readback", "--preload", "--poll-us=20"]


def bench(*options, read_at=100, case=CASE):
    result = subprocess.run([str(RUN), str(case), *HOST, f"--read-at-us={read_at}", *options], cwd=ROOT, capture_output=True, text=True,
                            timeout=900)
    print(result.stdout[-6000:])
    print(result.stderr[-2000:])
    return result


def halo_words(shape, tile):
    """Words on the halo port a sweep: every tile adds four halo columns and rows, nine words a cell pair."""
    nx, ny, nz = shape
    across = math.ceil((nx - 4) / (tile[0] - 4))
    down = math.ceil((ny - 4) / (tile[1] - 4))
    return 9 * nz * (nx - 4 + 4 * across) * (ny - 4 + 4 * down) // 2


def test_working_host_sweeps():
    """Polls, one record read inside each sweep, txe_n gaps, counters and every cell equal to the model."""
    result = bench("--min-rate=0.5")
    assert result.returncode == 0 and "PASS: 0 errors" in result.stdout
    hosts = re.findall(r"sweep (\d) host: (\d+) polls every 20 us, record read at ([\d.]+) us answered in ([\d.]+) us, "
                       r"(\d+) tx gap cycles", result.stdout)
    assert [int(sweep) for sweep, *_ in hosts] == [1, 2]
    for _, polls, read_at, latency, gaps in hosts:
        assert int(polls) >= 5 and float(read_at) >= 100 and float(latency) > 0 and int(gaps) > 0
    assert len(re.findall(r"sweep \d busy: datapath [\d.]+% of issue slots, \d+ empty slots, engine ports [\d.]+% of core",
                          result.stdout)) == 2
    assert len(re.findall(r"COPY 0 wrong 0 missing", result.stdout)) >= 2
    setup = json.loads((CASE / "case.json").read_text())
    halo = re.findall(r"sweep (\d) halo: (\d+) words on memory port 0", result.stdout)
    assert halo == [(str(sweep), str(halo_words(setup["shape"], setup["tile"]))) for sweep in (1, 2)]
    occupancy = re.findall(r"^rate +sweep (\d) SDRAM: read data ([\d.]+)%, write data ([\d.]+)%, activate ([\d.]+)%, "
                           r"precharge ([\d.]+)%, refresh ([\d.]+)%, turnaround ([\d.]+)%, idle ([\d.]+)%$",
                           result.stdout, re.M)
    assert [sweep for sweep, *_ in occupancy] == ["1", "2"]
    for _, *shares in occupancy:
        shares = [float(share) for share in shares]
        assert abs(sum(shares) - 100) < 0.5 and shares[0] > 0 and shares[1] > 0 and shares[4] > 0


def test_planted_host_faults_fail():
    """No txe_n gaps, a record read after the sweep and an unreachable rate floor each fail the run."""
    result = bench("--no-gaps", "--min-rate=100", "--sweeps=1", read_at=1000000)
    assert result.returncode != 0
    assert "sweep 1 saw no txe_n gap" in result.stdout
    assert "sweep 1 ended before its coordinate read was answered" in result.stdout
    assert re.search(r"sweep 1 rate [\d.]+ million is below 100\.000 million", result.stdout)


def test_wrong_tile_width_fails():
    """A case tiled for the other row width reads a different halo count than the bench derives."""
    # The case goes beside the bench build, because the top-level groups set a
    # pytest basetemp whose parent folder may not exist yet
    case = pathlib.Path(os.environ.get("BUILD", ROOT / "build" / "tb")) / "cases" / f"{CASE.name}_other_width"
    shutil.rmtree(case, ignore_errors=True)
    shutil.copytree(CASE, case)
    setup = json.loads((case / "case.json").read_text())
    nx, ny, _ = setup["shape"]
    cols = 62 if setup["tile"][0] == 56 else 56
    setup["tile"] = [cols, setup["tile"][1]]
    setup["tiles"] = math.ceil((nx - 4) / (cols - 4)) * math.ceil((ny - 4) / (setup["tile"][1] - 4))
    (case / "case.json").write_text(json.dumps(setup))
    result = bench("--sweeps=1", case=case)
    assert result.returncode != 0
    expected = halo_words(setup["shape"], setup["tile"])
    assert re.search(rf"sweep 1 halo words \d+ differ from {expected} by the tile geometry", result.stdout)


def test_fullsize_rules():
    """make fullsize runs the four shapes at the default width, 512 x 32 x 48 on a 56-cell build and case, and
    128 x 96 x 64 for two steps (four sweeps), each at the rate floor."""
    result = subprocess.run(["make", "-n", "-C", str(ROOT / "tb"), "fullsize", f"BUILD={ROOT}/build/dry-run"], cwd=ROOT,
                            capture_output=True, text=True, timeout=120)
    assert result.returncode == 0, result.stderr
    commands = result.stdout.replace("\\\n", " ")
    runs = re.findall(r"/(top|tile56)/Vchepstow_top \S+/(fullsize|tile56)/bubble_(\w+) .*--min-rate=5\.0", commands)
    assert sorted(runs) == sorted([("top", "fullsize", shape) for shape in ("128x96x64", "192x64x64", "64x192x64", "512x32x48")]
                                  + [("tile56", "tile56", "512x32x48")])
    assert re.search(r"-GTILE_COLS=56 .*--Mdir \S+/tile56 ", commands)
    assert re.search(r"--shape 512x32x48 .*--tile 56x32 +--out \S+/fullsize/tile56", commands)
    assert re.search(r"--shape 128x96x64 --sweeps 4 .*--out \S+/fullsize/steps ", commands)
    assert re.search(r"/top/Vchepstow_top \S+/fullsize/steps/bubble_128x96x64 .*--min-rate=5\.0", commands)
