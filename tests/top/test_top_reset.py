# -----------------------------------------------------------------------------
# test_top_reset.py
# Resets of one clock domain on the full top level
# -----------------------------------------------------------------------------
import concurrent.futures
import os
import pathlib
import re
import subprocess

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build" / "tb"))
CASES = ROOT / "tests" / "cases"
BENCH = BUILD / "top" / "Vchepstow_top"
LOGS = BUILD / "reset_logs"

# Reset case, the model case it runs on, and the line that shows its access
# in the first cycle after the reset ended
KINDS = {
    "core-sweep":  ("random_110x7x5", "first cycle after core_rst_n released"),
    "core-copy":   ("random_110x7x5", "first cycle after core_rst_n released"),
    "core-load":   ("random_8x6x5",   "first cycle after core_rst_n released"),
    "cable-write": ("random_8x6x5",   "first cycle after bridge_rst_n released"),
    "clock-write": ("random_8x6x5",   "first cycle after bridge_rst_n released"),
    "cable-copy":  ("random_110x7x5", "first cycle after bridge_rst_n released"),
    "clock-copy":  ("random_110x7x5", "first cycle after bridge_rst_n released"),
    "osc":         ("random_110x7x5", "first cycle after bridge_rst_n released"),
    "sdram":       ("random_110x7x5", "first cycle after sdram_rst_n released"),
    "last-tile":   ("random_110x7x5", "first cycle after bridge_rst_n released"),
    "after-done":  ("random_110x7x5", "first cycle after bridge_rst_n released"),
    "core-cut":    ("random_110x7x5", "first cycle after core_rst_n released"),
    "lock-cut":    ("random_8x6x5",   "first cycle after bridge_rst_n released"),
    "cable-cut":   ("random_8x6x5",   "first cycle after bridge_rst_n released"),
    "core-sync":   ("random_8x6x5",   "first cycle after core_rst_n released"),
    "lock-sync":   ("random_8x6x5",   "first cycle after bridge_rst_n released"),
    "run-lock":    ("random_8x6x5",   "first cycle after bridge_rst_n released"),
    "run-core":    ("random_8x6x5",   "first cycle after core_rst_n released"),
    "sync-run":    ("random_8x6x5",   "first cycle after core_rst_n released"),
    "tiles":       ("random_110x7x5", "first cycle after core_rst_n released"),
    "pll":         ("random_110x7x5", "first cycle after core_rst_n released"),
}

# Lines that the cases of a cut device packet, a close during the flush run
# and the TILES reads must print, beyond the pass
INSIDE = r"flush run after the {}: (\d+) words, host inside the cut packet at the reopen"
EVENT = r", first packet after it type 0xa0, info 0x[0-9a-f]*[26ae]\b"
TILES = r"TILES {}: (\d+)"
LINES = {
    "core-cut":  [INSIDE.format("core reset") + EVENT],
    "lock-cut":  [INSIDE.format("bridge PLL lock loss")],
    "cable-cut": [INSIDE.format("cable pull")],
    "core-sync": [r"host stalled behind the sync word of a WR_ACK", INSIDE.format("core reset")],
    "lock-sync": [r"host stalled behind the sync word of a WR_ACK", INSIDE.format("bridge PLL lock loss")],
    "run-lock":  [r"first flush run cut by the second close after \d+ words",
                  INSIDE.format("bridge PLL lock loss during the flush run")],
    "run-core":  [r"first flush run cut by the second close after \d+ words",
                  INSIDE.format("core reset during the flush run")],
    "sync-run":  [r"host stalled behind the sync word of a WR_ACK",
                  r"first flush run cut by the second close after 1 words",
                  INSIDE.format("core reset during the flush run")],
    "tiles":     [TILES.format(when) for when in ("read right behind START", "read after the WR_ACK of START",
                                                  "read right behind an NX write", "read right behind an NY write",
                                                  "read waiting through a core reset")],
    "pll":       [r"into the loss: PLL lock 0, LEDs 0x4, asserted: sdram_rst_n, keep_rst_n, core_rst_n",
                  r"sdram_rst_n released 2[56]\d\.\d osc_clk cycles after the PLL locked again",
                  r"keep_rst_n released 2[56]\d\.\d osc_clk cycles after the PLL locked again"],
}

# The moment of every disturbance is drawn from the seed, so each case runs
# one seed in CI and eight in `make top-resets`.
CI_SEED = 1
SEEDS = range(1, 9)
WORKERS = 3


def build():
    result = subprocess.run(["make", "-s", "-C", str(ROOT / "tb"), "top-bench", f"BUILD={BUILD}"],
                            capture_output=True, text=True, timeout=1800)
    if result.returncode != 0 or not BENCH.exists():
        pytest.fail(f"top-level bench did not build\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")


def run(kind, seed, *options):
    case = KINDS[kind][0]
    result = subprocess.run([str(BENCH), str(CASES / case), "--scenario=reset", f"--reset={kind}", f"--seed={seed}",
                             *options], cwd=ROOT, capture_output=True, text=True, timeout=1800)
    LOGS.mkdir(parents=True, exist_ok=True)
    (LOGS / f"{kind}_{seed}{''.join(options).replace('--', '_')}.log").write_text(result.stdout + result.stderr)
    return result


def passed(result, kind):
    if not (result.returncode == 0 and "PASS: 0 errors" in result.stdout and f"reset {kind}" in result.stdout
            and KINDS[kind][1] in result.stdout and "answered at the first attempt" in result.stdout):
        return False
    for line in LINES.get(kind, []):
        found = re.search(line, result.stdout)
        if not found:
            print(f"missing line: {line}")
            return False
        if found.groups() and kind != "tiles" and int(found.group(1)) < 1030:
            return False
    return True


# =============================================================================
# CI: every case once, three runs at a time
# =============================================================================
@pytest.fixture(scope="module")
def ci_runs():
    build()
    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        runs = {kind: pool.submit(run, kind, CI_SEED) for kind in KINDS}
        runs["plant-kept"] = pool.submit(run, "core-sweep", CI_SEED, "--plant-kept")
        yield runs


@pytest.mark.parametrize("kind", KINDS)
def test_reset(ci_runs, kind):
    """The outcome that the specification states for the reset, then the resume or reload, every interior cell
    compared, and an access waiting in the first cycle after the reset ended answered at its first attempt. The
    cases of a cut device packet keep the host stalled inside it until after the reopen, and the flush run that
    follows must be at least 1,030 fillers."""
    result = ci_runs[kind].result()
    print(result.stdout[-8000:])
    print(result.stderr[-2000:])
    assert passed(result, kind)


def test_planted_kept_cell_is_caught(ci_runs):
    """One expected cell of a finished tile corrupted must fail the check of what a core reset keeps."""
    result = ci_runs["plant-kept"].result()
    print(result.stdout[-4000:])
    assert result.returncode != 0
    assert "1 cells of finished tiles changed across the reset" in result.stdout


# =============================================================================
# Outside CI: eight seeds of every case
# =============================================================================
@pytest.mark.slow
@pytest.mark.parametrize("kind", KINDS)
def test_reset_seeds(kind):
    """The same checks over seeds 1 to 8, each with its own moment of reset or cut."""
    build()
    with concurrent.futures.ThreadPoolExecutor(WORKERS) as pool:
        results = list(pool.map(lambda seed: run(kind, seed), SEEDS))
    failed = []
    for seed, result in zip(SEEDS, results):
        print(f"seed {seed}: {result.stdout.strip().splitlines()[-1] if result.stdout.strip() else 'no output'}")
        if not passed(result, kind):
            failed.append(seed)
            print(result.stdout[-3000:])
    assert not failed, f"seeds {failed} failed"
