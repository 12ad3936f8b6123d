# -----------------------------------------------------------------------------
# test_sdram.py
# SDRAM controller bench with resets in mid-traffic
# -----------------------------------------------------------------------------
import os
import pathlib
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = pathlib.Path(os.environ.get("BUILD", ROOT / "build" / "tb"))
BENCH = BUILD / "sdram" / "Vsdram_controller"

# Whether a transfer is in flight, or taken in the cycles before the port closes, when a reset arrives depends on
# the traffic, so each case runs several seeds and fails if any one of them does.
RESET_SEEDS = range(1, 9)
JOBS = 3


@pytest.fixture(scope="module")
def bench():
    build = subprocess.run(["make", "-s", "-C", str(ROOT / "tb"), "sdram-build"], capture_output=True, text=True,
                           timeout=900)
    print(build.stderr[-2000:])
    assert build.returncode == 0, "SDRAM bench did not build"
    assert BENCH.exists(), f"{BENCH} is missing"
    return BENCH


def run_seeds(binary, *options):
    def run(seed):
        result = subprocess.run([str(binary), *options, f"--seed={seed}"], capture_output=True, text=True,
                                timeout=900)
        return seed, result

    with ThreadPoolExecutor(max_workers=JOBS) as pool:
        results = list(pool.map(run, RESET_SEEDS))
    failed = []
    for seed, result in results:
        print(f"seed {seed}:", result.stdout[-1500:], result.stderr[-500:])
        if result.returncode != 0 or "PASS: 0 errors" not in result.stdout:
            failed.append(seed)
    return results, failed


# =============================================================================
# Resets
# =============================================================================
def test_sdram_controller(bench):
    """Two-port random traffic, a core reset and later an SDRAM-domain reset, each in mid-traffic."""
    results, failed = run_seeds(bench)
    assert not failed, f"seeds {failed} failed"
    for seed, result in results:
        assert "core reset at" in result.stdout and "sdram reset at" in result.stdout, f"seed {seed} missed a reset"
        assert "first open edge: core yes, SDRAM yes" in result.stdout, f"seed {seed}"


@pytest.mark.parametrize("option, reset, line", [
    ("--no-sdram-reset", "core reset at", "first open edge: core yes, SDRAM not run"),
    ("--no-core-reset", "sdram reset at", "first open edge: core not run, SDRAM yes"),
], ids=["core-reset", "sdram-reset"])
def test_sdram_controller_reset_alone(bench, option, reset, line):
    """The same traffic with one domain's reset alone in mid-traffic and an access in the first cycle after it."""
    results, failed = run_seeds(bench, option)
    assert not failed, f"seeds {failed} failed"
    for seed, result in results:
        assert reset in result.stdout and line in result.stdout, f"seed {seed} missed the reset or its access"


class PortOpenInReset(AssertionError):
    """A core port took or offered a transfer while the SDRAM domain was in reset."""


# The core-side ready and valid outputs are cleared from the SDRAM-domain reset request itself (specification,
# section 7.6), so no port takes a transfer at the first edge of that reset.
def test_sdram_reset_refuses_first_edge(bench):
    """A command and a write word offered at the first core edge of an SDRAM-domain reset are both refused, and
    cmd_ready, wr_ready, rd_valid and wr_done stay low at every core edge of that reset, on eight seeds."""
    results, failed = run_seeds(bench, "--offer-at-reset")
    opened = []
    for seed, result in results:
        offer = re.search(r"offer at the first edge of the SDRAM reset: command on port \d (taken|refused), write word "
                          r"on port \d (taken|refused); (\d+) core edges of the reset checked, (\d+) port signals high",
                          result.stdout)
        assert offer, f"seed {seed} made no offer at the SDRAM reset"
        assert int(offer[3]) > 0, f"seed {seed} checked no core edge of the reset"
        if offer[1] != "refused" or offer[2] != "refused" or int(offer[4]):
            opened.append(seed)
    if opened:
        raise PortOpenInReset(f"seeds {opened} took or offered a transfer in the SDRAM-domain reset")
    assert not failed, f"seeds {failed} failed"


# =============================================================================
# Bench self-check
# =============================================================================
def test_sdram_bench_flags_planted_word(bench):
    """One stored bit flipped behind the controller after the traffic must fail the run."""
    result = subprocess.run([str(bench), "--plant-wrong-word", "--seed=1"], capture_output=True, text=True,
                            timeout=900)
    print(result.stdout[-1500:])
    assert "planted a flipped bit" in result.stdout
    assert "1 committed words differ in SDRAM" in result.stdout
    assert result.returncode != 0 and "FAIL:" in result.stdout
