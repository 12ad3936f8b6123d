#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run.py
# Plant each mutation row in a copy, expect failure
# -----------------------------------------------------------------------------
"""Usage: run.py [--rows M01,M02] [--keep]

Each copy is the committed tree (git archive HEAD), so uncommitted edits are
neither planted nor checked.
Exit status 0 only when every active row is caught. A row whose line cannot
be found, whose mutant does not build, or whose check cannot run is an
error, never a pass. Every check used is first run on an unchanged copy and
must pass there, since a check that fails anyway would catch everything.
"""
import argparse
import csv
import os
import shutil
import subprocess
import sys
import tempfile
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import operators

REPO = Path(__file__).resolve().parent.parent.parent
TABLE = Path(__file__).resolve().parent / "table.csv"
PYTEST = [sys.executable, "-m", "pytest", "-x", "-q", "-p", "no:cacheprovider"]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
# The build step tells a mutant that does not build apart from one that is
# caught. The test step is the CI test itself with a smaller random count.
CHECKS = {
    "fp_rtl": {
        "build": [sys.executable, "tests/fp/fpu_sim.py", "build"],
        "test": PYTEST + ["tests/fp/test_fp26_rtl.py"],
    },
    "fp_library": {
        "build": [sys.executable, "tests/fp/fp26_cli.py", "build"],
        "test": PYTEST + ["tests/fp/test_fp26_library.py"],
    },
    "model": {
        "build": [sys.executable, "tests/model/model_cli.py", "build"],
        "test": PYTEST + ["tests/model", "model/tests"],
    },
    "datapath": {
        "build": [sys.executable, "tests/datapath/datapath_sim.py", "build"],
        "test": PYTEST + ["tests/datapath"],
    },
    "constraints": {
        "build": None,
        "test": ["sh", "-c", f"{sys.executable} constr/check_pins.py && {sys.executable} constr/pin_plan.py --check"],
    },
    # Three tiles and two sweeps, one packet in two corrupted while loading,
    # and a cable pulled mid-sweep with the resume after it
    "top": {
        "build": ["make", "-s", "-C", "tb", "top-bench"],
        "test": PYTEST + ["tests/top/test_top.py", "-k", "random_110x7x5 or heavy_link_faults or cable-mid-sweep"],
    },
    # A WR_ACK cut behind its sync word and a second close during the flush
    # run, then a 1,024-word MEM_DATA cut by a core reset in a busy sweep
    "link": {
        "build": ["make", "-s", "-C", "tb", "top-bench"],
        "test": ["sh", "-c", "build/tb/top/Vchepstow_top tests/cases/random_8x6x5 --scenario=reset "
                 "--reset=sync-run --seed=1 && build/tb/top/Vchepstow_top tests/cases/random_110x7x5 "
                 "--scenario=reset --reset=core-cut --seed=1"],
    },
    # Two ports of random traffic with a core reset mid-traffic, five seeds
    "sdram": {
        "build": ["make", "-s", "-C", "tb", "sdram-build"],
        "test": PYTEST + ["tests/top/test_sdram.py", "-k", "sdram_controller_reset_alone and core-reset"],
    },
}

QUICK_ENVIRONMENT = {"FP26_RANDOM_VECTORS": "20000", "DATAPATH_EVALUATIONS": "400"}


def make_copy(destination):
    """The committed tree, as CI checks it out, with its own build folder."""
    destination.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", "HEAD"], cwd=REPO, capture_output=True, check=True)
    subprocess.run(["tar", "-x", "-C", str(destination)], input=archive.stdout, check=True)
    build = destination / "build"
    if build.is_symlink() or build.is_file():
        build.unlink()
    build.mkdir(exist_ok=True)


def run_step(command, copy, log):
    # The testbenches take their build folder from BUILD and their RTL from
    # RTL, which an outer make may have set for the unchanged tree.
    environment = dict(os.environ, TEST_BUILD=str(copy / "build" / "tests"), BUILD=str(copy / "build" / "tb"),
                       **QUICK_ENVIRONMENT)
    for name in ("PYTEST_ADDOPTS", "RTL"):
        environment.pop(name, None)
    try:
        result = subprocess.run(command, cwd=copy, env=environment, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        log.append(f"$ {' '.join(command)}\ntime-out\n")
        return None
    log.append(f"$ {' '.join(command)}\nexit {result.returncode}\n{result.stdout[-4000:]}\n{result.stderr[-4000:]}\n")
    return result.returncode


def plant(copy, row):
    path = copy / row["file"]
    if not path.exists():
        return f"file {row['file']} is missing"
    lang = operators.language(path)
    lines = path.read_text().splitlines(keepends=True)
    index = operators.find_line(lines, row["pattern"], int(row["nth"]))
    if index is None:
        return f"no line of {row['file']} reads {row['pattern']!r}; update the row's pattern to follow the line"
    mutant = operators.apply(lines[index], row["operator"], int(row["occurrence"]), lang, lines)
    if mutant is None or mutant == lines[index]:
        return f"operator {row['operator']} has no match {row['occurrence']} on {row['pattern']!r}"
    lines[index] = mutant
    path.write_text("".join(lines))
    return None


def baseline(workspace, check):
    """Outcome of one check on an unchanged copy: (passed, text, log)."""
    log = []
    if check not in CHECKS:
        return False, "ERROR unknown check", log
    copy = workspace / f"base-{check}"
    make_copy(copy)
    started = time.time()
    steps = [CHECKS[check]["build"], CHECKS[check]["test"]]
    codes = [run_step(step, copy, log) for step in steps if step]
    passed = all(code == 0 for code in codes)
    state = "passes" if passed else "ERROR fails on the unchanged design"
    return passed, f"{state} ({time.time() - started:.0f} s)", log


def mutant(workspace, row):
    """Outcome of one row: (caught, text, log)."""
    log = []
    check = CHECKS.get(row["check"])
    copy = workspace / row["id"]
    make_copy(copy)
    error = plant(copy, row) if check else f"unknown check {row['check']}"
    started = time.time()
    caught = False
    state = ""
    if error is None and check["build"]:
        if run_step(check["build"], copy, log) != 0:
            error = "mutant does not build; the row leaves the table and another is drawn"
    if error is None:
        code = run_step(check["test"], copy, log)
        if code is None:
            error = "check timed out"
        else:
            caught = code != 0
            state = "caught" if caught else "MISSED"
    if error is not None:
        state = f"ERROR {error}"
    return caught, f"{state} ({time.time() - started:.0f} s) {row['file']}: {row['mutant']!r}", log


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--rows", help="comma-separated row ids, default all active rows")
    parser.add_argument("--keep", action="store_true", help="keep the copies for inspection")
    parser.add_argument("--jobs", type=int, default=6, help="checks run side by side")
    arguments = parser.parse_args()

    with TABLE.open(newline="") as handle:
        rows = list(csv.DictReader(handle))
    if arguments.rows:
        wanted = set(arguments.rows.split(","))
        rows = [row for row in rows if row["id"] in wanted]
    active = [row for row in rows if row["status"] == "active"]
    for row in rows:
        if row["status"] != "active":
            print(f"{row['id']:4} {row['status']:11} {row['file']}: {row['note']}")
    if not active:
        sys.exit("run: no active rows")

    # Baselines and mutants side by side, since each copy has its own build
    workspace = Path(tempfile.mkdtemp(prefix="mutation-"))
    checks = sorted({row["check"] for row in active})
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        base_jobs = {check: pool.submit(baseline, workspace, check) for check in checks}
        row_jobs = {row["id"]: pool.submit(mutant, workspace, row) for row in active}
        base_results = {check: job.result() for check, job in base_jobs.items()}
        row_results = {name: job.result() for name, job in row_jobs.items()}

    failures = 0
    with (workspace / "run.log").open("w") as log:
        for check in checks:
            passed, text, lines = base_results[check]
            failures += not passed
            print(f"base {check:11} {text}")
            log.write(f"===== base {check}\n" + "".join(lines))
        for row in active:
            caught, text, lines = row_results[row["id"]]
            failures += not caught
            print(f"{row['id']:4} {row['check']:11} {text}")
            log.write(f"===== {row['id']}\n" + "".join(lines))

    print(f"log in {workspace / 'run.log'}")
    if not arguments.keep:
        for path in workspace.iterdir():
            if path.is_dir():
                shutil.rmtree(path, ignore_errors=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
