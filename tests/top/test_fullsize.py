# -----------------------------------------------------------------------------
# test_fullsize.py
# Working-host scenario of the full-size runs, on a short case
# -----------------------------------------------------------------------------
import pathlib
import re
import subprocess

ROOT = pathlib.Path(__file__).resolve().parents[2]
RUN = ROOT / "tb" / "run.sh"
CASE = ROOT / "tests" / "cases" / "random_110x7x5"

# The host of make -C tb fullsize, scaled to a sweep of about a millisecond
HOST = ["--scenario=fullsize", "--faults=0", "--no-backpressure", "--no-readback", "--preload", "--poll-us=20"]


def bench(*options, read_at=100):
    result = subprocess.run([str(RUN), str(CASE), *HOST, f"--read-at-us={read_at}", *options], cwd=ROOT, capture_output=True, text=True,
                            timeout=900)
    print(result.stdout[-6000:])
    print(result.stderr[-2000:])
    return result


def test_working_host_sweeps():
    """Polls, one record read inside each sweep, txe_n gaps, counters and every cell equal to the model."""
    result = bench("--min-rate=0.5")
    assert result.returncode == 0 and "PASS: 0 errors" in result.stdout
    hosts = re.findall(r"sweep (\d) host: (\d+) polls every 20 us, record read at ([\d.]+) us answered in ([\d.]+) us, "
                       r"(\d+) tx gap cycles", result.stdout)
    assert [int(sweep) for sweep, *_ in hosts] == [1, 2]
    for _, polls, read_at, latency, gaps in hosts:
        assert int(polls) >= 5 and float(read_at) >= 100 and float(latency) > 0 and int(gaps) > 0
    assert len(re.findall(r"sweep \d busy: datapath [\d.]+% of issue slots, \d+ empty slots, SDRAM [\d.]+% of core",
                          result.stdout)) == 2
    assert len(re.findall(r"COPY 0 wrong 0 missing", result.stdout)) >= 2


def test_planted_host_faults_fail():
    """No txe_n gaps, a record read after the sweep and an unreachable rate floor each fail the run."""
    result = bench("--no-gaps", "--min-rate=100", "--sweeps=1", read_at=1000000)
    assert result.returncode != 0
    assert "sweep 1 saw no txe_n gap" in result.stdout
    assert "sweep 1 ended before its coordinate read was answered" in result.stdout
    assert re.search(r"sweep 1 rate [\d.]+ million is below 100\.000 million", result.stdout)
