#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# draw.py
# Seeded draw of mutation rows, appended to the table
# -----------------------------------------------------------------------------
"""Usage: draw.py --group GROUP --seed SEED [--count N] [--dry-run]

Lines are drawn from the committed files (HEAD), as the runs check them.
A line is drawn uniformly from the group's files among the lines that at
least one operator of the file's language can change, then an operator and
one of its matches on that line. Rows are only ever appended, and a draw
never repeats a fault already in the table.
"""
import argparse
import csv
import fnmatch
import random
import re
import subprocess
import sys
from pathlib import Path

import operators

REPO = Path(__file__).resolve().parent.parent.parent
TABLE = Path(__file__).resolve().parent / "table.csv"

COLUMNS = ["id", "group", "file", "pattern", "nth", "operator", "occurrence", "mutant", "check", "status", "seed",
           "note"]

# -----------------------------------------------------------------------------
# Groups and the check that must catch their faults
# -----------------------------------------------------------------------------
GROUPS = {
    "fpu":         {"files": ["rtl/fpu/fp26_*.sv"], "check": "fp_rtl"},
    "fp_library":  {"files": ["model/fp26.cpp"], "check": "fp_library"},
    "datapath":    {"files": ["rtl/generated/euler_datapath.sv", "rtl/core/dp_delay.sv"], "check": "datapath"},
    "model":       {"files": ["model/sweep.cpp", "model/shell.cpp", "model/grid.cpp"], "check": "model"},
    "constraints": {"files": ["constr/chepstow.lpf"], "check": "constraints"},
    "host_parser": {"files": ["rtl/host/host_parser.sv"], "check": "top"},
    "sdram":       {"files": ["rtl/sdram/sdram_controller.sv", "rtl/sdram/sdram_engine.sv"], "check": "sdram"},
    "sequencer":   {"files": ["rtl/core/sweep_sequencer.sv"], "check": "top"},
    # Flush run of the framer, only the lines that name its state or counters
    "flush":       {"files": ["rtl/host/host_tx.sv"], "lines": r"\b(FLUSH|run_due|run_left|run_hold)\b",
                    "check": "link"},
}


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def committed_files():
    result = subprocess.run(["git", "ls-tree", "-r", "--name-only", "HEAD"], cwd=REPO, capture_output=True,
                            text=True, check=True)
    return result.stdout.split()


def group_files(group):
    spec = GROUPS[group]
    names = committed_files()
    return sorted({name for pattern in spec["files"] for name in names if fnmatch.fnmatch(name, pattern)})


def committed_text(name):
    return subprocess.run(["git", "show", f"HEAD:{name}"], cwd=REPO, capture_output=True, text=True,
                          check=True).stdout


def candidates(path, only=None):
    """(line index, operator, occurrence) of every possible fault in a file."""
    lang = operators.language(path)
    lines = committed_text(path).splitlines()
    found = {}
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not stripped or stripped.startswith(operators.COMMENT_MARKERS[lang]):
            continue
        if only and not re.search(only, line):
            continue
        faults = [(operator, occurrence)
                  for operator in operators.LANGUAGE_OPERATORS[lang]
                  for occurrence in range(len(operators.matches(line, operator, lang)))]
        if faults:
            found[index] = faults
    return lines, found


def draw(group, seed, count, existing):
    rng = random.Random(f"{group}:{seed}")
    pool = []
    for path in group_files(group):
        lines, found = candidates(path, GROUPS[group].get("lines"))
        for index, faults in found.items():
            pool.append((path, lines, index, faults))
    if not pool:
        sys.exit(f"draw: group {group} has no file with a line to change")

    taken = {(row["file"], row["pattern"], row["nth"], row["operator"], row["occurrence"]) for row in existing}
    next_number = 1 + max([int(row["id"][1:]) for row in existing] or [0])
    rows = []
    attempts = 0
    while len(rows) < count:
        attempts += 1
        if attempts > 10000:
            sys.exit(f"draw: group {group} has no fault left that is not already in the table")
        path, lines, index, faults = rng.choice(pool)
        operator, occurrence = rng.choice(faults)
        lang = operators.language(path)
        pattern = lines[index].strip()
        nth = sum(1 for line in lines[:index] if line.strip() == pattern)
        relative = path
        key = (relative, pattern, str(nth), operator, str(occurrence))
        if key in taken:
            continue
        mutant = operators.apply(lines[index], operator, occurrence, lang, lines)
        if mutant is None:
            taken.add(key)
            continue
        taken.add(key)
        rows.append({
            "id": f"M{next_number:02d}",
            "group": group,
            "file": relative,
            "pattern": pattern,
            "nth": nth,
            "operator": operator,
            "occurrence": occurrence,
            "mutant": mutant.strip(),
            "check": GROUPS[group]["check"],
            "status": "active",
            "seed": seed,
            "note": "",
        })
        next_number += 1
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--group", required=True, choices=sorted(GROUPS))
    parser.add_argument("--seed", required=True, type=int)
    parser.add_argument("--count", type=int, default=1)
    parser.add_argument("--dry-run", action="store_true")
    arguments = parser.parse_args()

    existing = read_table()
    rows = draw(arguments.group, arguments.seed, arguments.count, existing)

    for row in rows:
        print(f"{row['id']} {row['file']}: {row['pattern']!r} -> {row['mutant']!r} ({row['operator']})")
    if arguments.dry_run:
        return

    # Appending only, so earlier rows never move
    new_file = not TABLE.exists()
    with TABLE.open("a", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS)
        if new_file:
            writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
