#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# full_status.py
# Status and wall time of each make full part
# -----------------------------------------------------------------------------
"""Usage: full_status.py --folder DIR run PART -- COMMAND ...
       full_status.py --folder DIR summary PART ...

run executes the command with its output in DIR/PART.log, appends the part's
line to DIR/status.tsv and exits with the command's status. summary prints
every named part's status and wall time and exits 1 unless each one passed.
A part without a line is a failure, "unfinished" when its log exists and
"not run" otherwise.
"""
import argparse
import fcntl
import os
import signal
import subprocess
import sys
import time
from datetime import datetime, timezone
from pathlib import Path

COLUMNS = ["part", "status", "exit", "start", "end", "seconds"]
FAILED_LOG_LINES = 20


def timestamp():
    return datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def dry_run():
    """Make runs lines that call make even under -n, so they record nothing."""
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and "n" in flags[0]


def wall_time(seconds):
    minutes, seconds = divmod(round(seconds), 60)
    hours, minutes = divmod(minutes, 60)
    return f"{hours}:{minutes:02d}:{seconds:02d}"


# =============================================================================
# One part
# =============================================================================
def append_line(status_path, fields):
    with open(status_path, "a") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        # Another part may have written since the open, so the position is
        # taken again under the lock before the header is judged.
        if handle.seek(0, os.SEEK_END) == 0:
            handle.write("\t".join(COLUMNS) + "\n")
        handle.write("\t".join(str(field) for field in fields) + "\n")


def run_part(folder, part, command):
    folder.mkdir(parents=True, exist_ok=True)
    log_path = folder / f"{part}.log"
    start = timestamp()
    started = time.monotonic()

    with open(log_path, "w") as log:
        log.write(f"# {part}: {' '.join(command)}\n# started {start}\n")
        log.flush()
        try:
            process = subprocess.Popen(command, stdin=subprocess.DEVNULL, stdout=log,
                                       stderr=subprocess.STDOUT, close_fds=False)
        except OSError as error:
            log.write(f"full_status: cannot start {command[0]}: {error}\n")
            code = 127
        else:
            # Make and the terminal signal the whole group, so the wrapper
            # waits for the command's own exit and records it.
            signal.signal(signal.SIGINT, signal.SIG_IGN)
            signal.signal(signal.SIGTERM, lambda number, frame: process.send_signal(number))
            code = process.wait()
            if code < 0:
                code = 128 - code
        end = timestamp()
        seconds = time.monotonic() - started
        log.write(f"# ended {end}, exit {code}, {seconds:.1f} s\n")

    status = "pass" if code == 0 else "fail"
    append_line(folder / "status.tsv", [part, status, code, start, end, f"{seconds:.1f}"])

    if code == 0:
        print(f"{part}: pass in {wall_time(seconds)} ({log_path})", flush=True)
    else:
        tail = log_path.read_text(errors="replace").splitlines()[-FAILED_LOG_LINES:]
        lines = "\n".join(f"  {line}" for line in tail)
        print(f"{part}: FAIL, exit {code} after {wall_time(seconds)} ({log_path})\n{lines}", flush=True)
    return code


# =============================================================================
# Summary
# =============================================================================
def read_status(status_path):
    """Lines of the status file by part, and the lines that cannot be read."""
    records = {}
    errors = []
    if not status_path.exists():
        return records, errors
    lines = status_path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        return records, [f"{status_path}: header is not {' '.join(COLUMNS)}"]
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(COLUMNS):
                raise ValueError(f"{len(fields)} fields")
            record = dict(zip(COLUMNS, fields))
            record["exit"] = int(record["exit"])
            record["seconds"] = float(record["seconds"])
            if record["status"] not in ("pass", "fail"):
                raise ValueError(f"status {record['status']}")
        except ValueError as error:
            errors.append(f"{status_path} line {number} unreadable ({error}): {line}")
            continue
        if record["part"] in records:
            errors.append(f"{status_path} line {number}: {record['part']} recorded twice")
            continue
        records[record["part"]] = record
    return records, errors


def summary(folder, parts):
    records, errors = read_status(folder / "status.tsv")
    rows = []
    failures = 0
    for part in parts:
        record = records.pop(part, None)
        if record is None:
            state = "unfinished" if (folder / f"{part}.log").exists() else "not run"
            rows.append((part, state, "-"))
            failures += 1
            continue
        passed = record["status"] == "pass" and record["exit"] == 0
        if passed:
            state = "pass"
        elif record["status"] == "pass":
            state = f"pass with exit {record['exit']}"
        else:
            state = f"fail (exit {record['exit']})"
        rows.append((part, state, wall_time(record["seconds"])))
        failures += 0 if passed else 1
    for part in records:
        errors.append(f"{part} is recorded but is not a part of this run")

    width = max(len(row[0]) for row in rows + [("Part",)])
    state_width = max(len(row[1]) for row in rows + [("", "Status")])
    print(f"{'Part':<{width}}  {'Status':<{state_width}}  Wall time")
    for part, state, wall in rows:
        print(f"{part:<{width}}  {state:<{state_width}}  {wall:>9}")
    for error in errors:
        print(f"full_status: {error}")
    problems = f", {len(errors)} faults in the status file" if errors else ""
    print(f"full_status: {len(parts) - failures} of {len(parts)} parts passed{problems}, "
          f"status in {folder / 'status.tsv'}")
    return 1 if failures or errors else 0


def main():
    argv = sys.argv[1:]
    command = []
    if "--" in argv:
        split = argv.index("--")
        argv, command = argv[:split], argv[split + 1:]
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("action", choices=["run", "summary"])
    parser.add_argument("parts", nargs="+")
    args = parser.parse_args(argv)

    if args.action == "run":
        if len(args.parts) != 1 or not command:
            parser.error("run takes one part and a command after --")
        if dry_run():
            return subprocess.run(command).returncode
        return run_part(args.folder, args.parts[0], command)
    if command:
        parser.error("summary takes no command")
    if dry_run():
        print("full_status: dry run, no status kept")
        return 0
    return summary(args.folder, args.parts)


if __name__ == "__main__":
    sys.exit(main())
