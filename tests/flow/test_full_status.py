# -----------------------------------------------------------------------------
# test_full_status.py
# Release status of make full on stand-in parts
# -----------------------------------------------------------------------------
import fcntl
import os
import shutil
import subprocess
import time
from datetime import datetime
from pathlib import Path

import pytest

REPO = Path(__file__).resolve().parent.parent.parent
STATUS_TOOL = REPO / "tools" / "full_status.py"

# Stand-in parts, read ahead of the project Makefile through MAKEFILES so that
# the real full, full-parts and full/% rules run them
STAND_INS = """\
.PHONY: stand-in-pass stand-in-fail stand-in-after stand-in-slow

stand-in-pass:
\t@echo stand-in output

stand-in-fail:
\t@echo stand-in failure; exit 3

stand-in-after:
\t@echo stand-in after the failure

stand-in-slow:
\t@sleep 0.4

full/stand-in-after: full/stand-in-fail
"""


def make(*arguments, makefiles=None, **kwargs):
    """Make outside any make that runs this test, so none of its flags leak in."""
    if shutil.which("make") is None:
        pytest.fail("required tool make is not installed")
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEFILES")}
    if makefiles:
        environment["MAKEFILES"] = str(makefiles)
    return subprocess.run(["make", *arguments], env=environment, capture_output=True, text=True,
                          timeout=60, **kwargs)


def make_full(tmp_path, parts, *flags, steps=None):
    stand_ins = tmp_path / "stand_ins.mk"
    stand_ins.write_text(STAND_INS)
    steps = parts if steps is None else steps
    return make("-C", str(REPO), *flags, "full", f"BUILD={tmp_path / 'build'}",
                f"FULL_PARTS={' '.join(parts)}", f"FULL_STEPS={' '.join(steps)}", makefiles=stand_ins)


def status_lines(tmp_path):
    lines = (tmp_path / "build" / "full" / "status.tsv").read_text().splitlines()
    assert lines[0].split("\t") == ["part", "status", "exit", "start", "end", "seconds"]
    return {fields[0]: fields for fields in (line.split("\t") for line in lines[1:])}


def summary_rows(output):
    rows = {}
    for line in output.splitlines():
        fields = line.split(None, 1)
        if len(fields) == 2 and fields[0].startswith("stand-in-"):
            rows[fields[0]] = fields[1]
    return rows


def times(fields):
    return [datetime.fromisoformat(field.replace("Z", "+00:00")) for field in fields[3:5]]


# =============================================================================
# make full on stand-in parts
# =============================================================================
def test_failing_part_under_keep_going(tmp_path):
    stale = tmp_path / "build" / "full"
    stale.mkdir(parents=True)
    (stale / "status.tsv").write_text("part\tstatus\texit\tstart\tend\tseconds\n"
                                      "stand-in-after\tpass\t0\t2000-01-01T00:00:00Z\t2000-01-01T00:00:01Z\t1.0\n")

    parts = ["stand-in-pass", "stand-in-fail", "stand-in-after", "stand-in-slow"]
    result = make_full(tmp_path, parts, "-j3", "-k", "-O")
    assert result.returncode != 0, result.stdout + result.stderr

    status = status_lines(tmp_path)
    assert sorted(status) == ["stand-in-fail", "stand-in-pass", "stand-in-slow"]
    assert status["stand-in-pass"][1:3] == ["pass", "0"]
    assert status["stand-in-fail"][1:3] == ["fail", "2"]
    assert status["stand-in-slow"][1:3] == ["pass", "0"]
    assert float(status["stand-in-slow"][5]) >= 0.4
    start, end = times(status["stand-in-slow"])
    assert end >= start

    log = tmp_path / "build" / "full"
    assert "stand-in output" in (log / "stand-in-pass.log").read_text()
    assert "stand-in failure" in (log / "stand-in-fail.log").read_text()
    assert "stand-in-fail] Error 3" in (log / "stand-in-fail.log").read_text()
    assert not (log / "stand-in-after.log").exists()

    rows = summary_rows(result.stdout)
    assert rows["stand-in-pass"].split()[0] == "pass"
    assert rows["stand-in-fail"].startswith("fail (exit 2)")
    assert rows["stand-in-after"].startswith("not run")
    assert "2 of 4 parts passed" in result.stdout


def test_failing_part_without_keep_going(tmp_path):
    result = make_full(tmp_path, ["stand-in-pass", "stand-in-fail", "stand-in-after"], "-j3", "-O")
    assert result.returncode != 0, result.stdout + result.stderr
    assert status_lines(tmp_path)["stand-in-fail"][1:3] == ["fail", "2"]
    rows = summary_rows(result.stdout)
    assert rows["stand-in-fail"].startswith("fail (exit 2)")
    assert rows["stand-in-after"].startswith("not run")


def test_all_parts_pass(tmp_path):
    result = make_full(tmp_path, ["stand-in-pass", "stand-in-slow"], "-j3", "-k", "-O")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "2 of 2 parts passed" in result.stdout
    assert all(fields[1:3] == ["pass", "0"] for fields in status_lines(tmp_path).values())


def test_step_that_no_part_needs(tmp_path):
    result = make_full(tmp_path, ["stand-in-pass"], "-j3", steps=["stand-in-pass", "stand-in-slow"])
    assert result.returncode != 0, result.stdout + result.stderr
    assert summary_rows(result.stdout)["stand-in-slow"].startswith("not run")


def test_dry_run_keeps_no_status(tmp_path):
    result = make_full(tmp_path, ["stand-in-pass"], "-n")
    assert result.returncode == 0, result.stdout + result.stderr
    assert not (tmp_path / "build" / "full" / "status.tsv").exists()


# =============================================================================
# Release graph with stand-in recipes
# =============================================================================
# Steps that must end before another starts, as the flow needs them
ORDER = [("synth", "pnr"), ("synth", "pnr-2"), ("synth", "pnr-3"), ("synth", "pnr-4"),
         ("synth", "tb-netlist"), ("synth", "tb-netlist-planted"), ("tb-netlist", "tb-netlist-planted"), ("synth", "tb-fullsize"),
         ("synth", "top-resets"), ("synth", "coverage"),
         ("tb-top-bench", "tb-fullsize"), ("tb-top-bench", "top-resets"), ("tb-top-bench", "coverage-bench"),
         ("coverage-bench", "coverage"), ("golden", "flash-image"), ("pnr", "flash-image")]


# Steps that a later make finds done and skips, as stage.py skips synthesis
# and the testbench makefile an unchanged bench
SKIPPED_WHEN_DONE = ("synth", "tb-top-bench", "coverage-bench")


def full_steps():
    result = make("-C", str(REPO), "--no-print-directory", "-f", "Makefile", "-f", "-", "print-steps",
                  input="print-steps:\n\t@echo $(FULL_STEPS)\n")
    assert result.returncode == 0, result.stderr
    return result.stdout.split()


def test_release_graph(tmp_path):
    steps = full_steps()
    assert len(steps) == 28 and "synth" in steps and "flash-image" in steps

    # Each step's recipe is replaced by one that logs its times. Synthesis
    # waits up to five seconds for the golden image to start, and each seed
    # for the other three, so that the side-by-side checks below do not rest
    # on how fast the machine starts each step.
    trace = tmp_path / "trace"
    seeds = ["pnr", "pnr-2", "pnr-3", "pnr-4"]
    partners = {"synth": ["golden"], **{seed: seeds for seed in seeds}}
    makefile = (REPO / "Makefile").read_text()
    for step in steps:
        done = tmp_path / f"done-{step}"
        skip = f"[ -e {done} ] && exit 0; touch {done}; " if step in SKIPPED_WHEN_DONE else ""
        started = " && ".join(f"[ -e {tmp_path}/started-{partner} ]" for partner in partners.get(step, []))
        wait = f"for i in $$(seq 50); do {started} && break; sleep 0.1; done; " if started else ""
        makefile += (f"\n{step}:\n\t@{skip}echo \"$@ start $$(date +%s.%N)\" >> {trace}; "
                     f"touch {tmp_path}/started-$@; {wait}sleep 0.2; echo \"$@ end $$(date +%s.%N)\" >> {trace}\n")
    (tmp_path / "Makefile").write_text(makefile)
    for folder in ("tools", "syn"):
        (tmp_path / folder).symlink_to(REPO / folder)

    result = make("-C", str(tmp_path), "-j10", "-k", "-O", "full", f"BUILD={tmp_path / 'build'}")
    assert result.returncode == 0, result.stdout + result.stderr
    assert f"{len(steps)} of {len(steps)} parts passed" in result.stdout

    events = {}
    for line in trace.read_text().splitlines():
        step, kind, when = line.split()
        assert (step, kind) not in events, f"{step} ran twice"
        events[step, kind] = float(when)
    assert sorted({step for step, _ in events}) == sorted(steps)

    for before, after in ORDER:
        assert events[before, "end"] <= events[after, "start"], f"{after} started before {before} ended"
    assert events["golden", "start"] < events["synth", "end"], "golden waited for synthesis"
    assert max(events[seed, "start"] for seed in seeds) < min(events[seed, "end"] for seed in seeds), \
        "the seeds did not run side by side"

    moments = sorted((when, 1 if kind == "start" else -1) for (_, kind), when in events.items())
    running = peak = 0
    for _, change in moments:
        running += change
        peak = max(peak, running)
    assert 2 < peak <= 10


# =============================================================================
# Wrapper and summary on their own
# =============================================================================
def status_tool(folder, *arguments):
    environment = {name: value for name, value in os.environ.items() if name != "MAKEFLAGS"}
    return subprocess.run(["python3", str(STATUS_TOOL), "--folder", str(folder), *arguments],
                          env=environment, capture_output=True, text=True, timeout=30)


def test_command_that_cannot_start(tmp_path):
    result = status_tool(tmp_path, "run", "absent", "--", str(tmp_path / "no_such_command"))
    assert result.returncode == 127
    line = (tmp_path / "status.tsv").read_text().splitlines()[1].split("\t")
    assert line[:3] == ["absent", "fail", "127"]


def test_parts_ending_together(tmp_path):
    # The status file is held locked until every part has ended, so that all
    # of them open it empty and then queue for the lock.
    status = tmp_path / "status.tsv"
    status.touch()
    environment = {name: value for name, value in os.environ.items() if name != "MAKEFLAGS"}
    names = [f"part-{number}" for number in range(8)]
    with open(status) as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        processes = [subprocess.Popen(["python3", str(STATUS_TOOL), "--folder", str(tmp_path), "run", name,
                                       "--", "true"], env=environment, stdout=subprocess.DEVNULL)
                     for name in names]
        deadline = time.monotonic() + 20
        while not all("# ended" in read_or_empty(tmp_path / f"{name}.log") for name in names):
            assert time.monotonic() < deadline, "parts did not end"
            time.sleep(0.05)
        time.sleep(0.3)
    assert all(process.wait(timeout=30) == 0 for process in processes)

    lines = status.read_text().splitlines()
    assert lines[0].startswith("part\t") and len(lines) == len(names) + 1
    assert sorted(line.split("\t")[0] for line in lines[1:]) == sorted(names)


def read_or_empty(path):
    return path.read_text() if path.exists() else ""


HEADER = "part\tstatus\texit\tstart\tend\tseconds\n"
PASS = "good\tpass\t0\t2000-01-01T00:00:00Z\t2000-01-01T00:00:01Z\t1.0\n"


@pytest.mark.parametrize("content, log, message", [
    (HEADER + PASS + "bad\tpass\t1\t2000-01-01T00:00:00Z\t2000-01-01T00:00:01Z\t1.0\n", None, "pass with exit 1"),
    (HEADER + PASS + "bad\tpass\t0\t2000-01-01T00:00:00Z\n", None, "unreadable"),
    (HEADER + PASS + PASS.replace("good", "bad") + PASS.replace("good", "bad"), None, "recorded twice"),
    (HEADER + PASS, "bad.log", "unfinished"),
    (HEADER + PASS, None, "not run"),
    (PASS + PASS.replace("good", "bad"), None, "header"),
    (HEADER + PASS + PASS.replace("good", "bad") + PASS.replace("good", "other"), None, "not a part"),
])
def test_summary_refuses(tmp_path, content, log, message):
    (tmp_path / "status.tsv").write_text(content)
    if log:
        (tmp_path / log).write_text("# bad: started\n")
    result = status_tool(tmp_path, "summary", "good", "bad")
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_summary_passes_recorded_parts(tmp_path):
    (tmp_path / "status.tsv").write_text(HEADER + PASS + PASS.replace("good", "bad"))
    result = status_tool(tmp_path, "summary", "good", "bad")
    assert result.returncode == 0, result.stdout
    assert "2 of 2 parts passed" in result.stdout
