# -----------------------------------------------------------------------------
# test_tiles_wait.py
# TILES read and START acknowledge against the recount rule
# -----------------------------------------------------------------------------
import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, verilator_bench  # noqa: E402

RTL = ["rtl/core/stencil_core_pkg.sv", "rtl/host/host_if_pkg.sv", "rtl/host/host_link_pkg.sv",
       "rtl/host/host_regs.sv", "rtl/host/host_retain.sv", "rtl/core/sweep_sequencer.sv"]
BENCH = "tests/host/tb_tiles_wait.sv"

TILE_COLS = 62
TILE_ROWS = 32
COUNT_CYCLES = 12
OFFSETS = range(15)
EVENTS = ("write", "change", "reset", "same")
STARTS = ("change", "same")

# Consecutive shapes change NX alone, NY alone or both, and 512 x 32 to
# 510 x 32 keeps the count of 9. 76 x 2047 has the most tile rows and so
# the longest count.
DIRECTED = [(512, 32), (510, 32), (510, 96), (128, 96), (64, 192), (64, 33), (62, 32), (6, 5),
            (76, 2047), (2046, 76)]
RANDOM_SHAPES = 6
GOLDEN_SHAPES = [(512, 32), (64, 192), (6, 5)]

TRIAL_LINE = re.compile(r"^trial (\w+) nx (\d+) ny (\d+) offset (\d+)$")
CYCLE_LINE = re.compile(r"^cycle (\d+) tiles (\d+) valid ([01]) start ([01]) busy ([01]) "
                        r"read ([01]) ready ([01]) data (\d+)$")
DONE_LINE = re.compile(r"^DONE (\d+) trials$")
REPORT_LINE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)$")


def tile_count(nx, ny):
    """Tiles across times tiles down, each the interior over the tile's
    interior step, rounded up."""
    across = -(-(nx - 4) // (TILE_COLS - 4))
    down = -(-(ny - 4) // (TILE_ROWS - 4))
    return across * down


def shapes():
    generator = random.Random(29)
    chosen = list(DIRECTED)
    while len(chosen) < len(DIRECTED) + RANDOM_SHAPES:
        nx = 2 * generator.randint(3, 1023)
        ny = generator.randint(5, 2047)
        if nx * ny * 5 <= 786432 and (nx, ny) != chosen[-1]:
            chosen.append((nx, ny))
    return chosen


def expected_trials(cases):
    """Event, latched shape and offset of every trial in bench order."""
    trials = []
    latched = cases[-1]
    for offset in OFFSETS:
        for shape in cases:
            trials.append(("write", latched, offset))
            latched = shape
            trials += [(event, shape, offset) for event in EVENTS[1:]]
    return trials


# =============================================================================
# Bench
# =============================================================================
def run_bench(folder, rtl_paths, cases):
    folder.mkdir(parents=True, exist_ok=True)
    shape_file = folder / "shapes.txt"
    shape_file.write_text("".join(f"{nx} {ny}\n" for nx, ny in cases))
    sources = [require_file(path) for path in rtl_paths] + [REPO / BENCH]
    return verilator_bench(folder, sources, "tb_tiles_wait", jobs=2,
                           options=("+define+SIMULATION", f"-GTILE_COLS={TILE_COLS}"),
                           args=(f"+shapes={shape_file}",))


def run_again(folder, cases, *plusargs):
    """Run the bench already built in folder on other shapes."""
    binary = require_file(folder / "obj" / "tb")
    shape_file = folder / "shapes_again.txt"
    shape_file.write_text("".join(f"{nx} {ny}\n" for nx, ny in cases))
    result = subprocess.run([str(binary), f"+shapes={shape_file}", *plusargs], capture_output=True, text=True,
                            timeout=300)
    return result.returncode, result.stdout + result.stderr


def parse(output):
    """Trials with their traced cycles, the bench's FAIL lines and every line
    that fits no pattern."""
    trials, fails, unknown, done = [], [], [], None
    for line in output.splitlines():
        if match := TRIAL_LINE.match(line):
            trials.append({"event": match[1], "shape": (int(match[2]), int(match[3])), "offset": int(match[4]),
                           "rows": [], "closed": False})
        elif (match := CYCLE_LINE.match(line)) and trials and not trials[-1]["closed"]:
            trials[-1]["rows"].append(tuple(map(int, match.groups())))
        elif line == "end" and trials:
            trials[-1]["closed"] = True
        elif match := DONE_LINE.match(line):
            done = int(match[1])
        elif line.startswith("FAIL"):
            fails.append(line)
        elif line.strip() and not REPORT_LINE.match(line):
            unknown.append(line)
    return trials, fails, unknown, done


# =============================================================================
# Checks
# =============================================================================
def check_trial(trial, golden):
    """Failures of one trial. The engine's tiles_valid must be low from the
    first edge after a change of the latched shape, or from a core reset,
    until the edge that makes the count final, at most COUNT_CYCLES later.
    The recount flag is set at an accepted START and cleared at the edge
    after a cycle with tiles_valid high and start low. A TILES read is
    answered in the first cycle from its offset with tiles_valid high and the
    flag clear, and returns the count of the tiling rule. The START
    acknowledge is due in the first cycle with the flag clear."""
    event, offset = trial["event"], trial["offset"]
    nx, ny = trial["shape"]
    label = f"{event} {nx} x {ny} offset {offset}"
    rows = trial["rows"]
    if not trial["closed"]:
        return [f"{label}: trial did not finish"]
    if [row[0] for row in rows] != list(range(len(rows))) or len(rows) < 20:
        return [f"{label}: traced cycles {[row[0] for row in rows]}"]
    _, tiles, valid, start, busy, read, ready, data = (list(column) for column in zip(*rows))
    expected = 0 if golden else tile_count(nx, ny)
    failures = []

    # Read presented from its offset until answered
    first_read = read.index(1) if 1 in read else None
    answer = next((cycle for cycle in range(len(rows)) if read[cycle] and ready[cycle]), None)
    if first_read != offset:
        failures.append(f"{label}: read first presented in cycle {first_read}")
    if answer is None:
        return failures + [f"{label}: TILES read not answered within {len(rows)} cycles"]
    if not all(read[offset:answer + 1]):
        failures.append(f"{label}: read dropped before its answer")

    # Engine count and its flag
    final = next((cycle for cycle in range(len(rows)) if all(value == expected for value in tiles[cycle:])), None)
    if final is None:
        return failures + [f"{label}: count ends at {tiles[-1]}, expected {expected}"]
    if golden or event in ("write", "same"):
        flag = [1] * len(rows)
        if final != 0:
            failures.append(f"{label}: count changed, final only from cycle {final}")
    else:
        flag = [int(cycle >= final) for cycle in range(len(rows))]
        if final > COUNT_CYCLES:
            failures.append(f"{label}: count final in cycle {final}, more than {COUNT_CYCLES} after the {event}")
    first_checked = 1 if event == "change" and not golden else 0
    for cycle in range(first_checked, len(rows)):
        if valid[cycle] != flag[cycle]:
            failures.append(f"{label}: tiles_valid {valid[cycle]} in cycle {cycle}, expected {flag[cycle]}")
            break

    # Start pulse and recount flag
    pulse = [int(event in STARTS and cycle == 0) for cycle in range(len(rows))]
    if start != pulse:
        failures.append(f"{label}: start pulse in cycles {[c for c in range(len(rows)) if start[c]]}")
    recount, flag_set = [], event in STARTS
    for cycle in range(len(rows)):
        recount.append(flag_set)
        if flag_set and valid[cycle] and not start[cycle]:
            flag_set = False
    counted = [valid[cycle] and not recount[cycle] for cycle in range(len(rows))]

    # TILES read
    due = next((cycle for cycle in range(offset, len(rows)) if counted[cycle]), None)
    if answer != due:
        failures.append(f"{label}: TILES answered in cycle {answer}, expected cycle {due}")
    if data[answer] != expected:
        failures.append(f"{label}: TILES read {data[answer]} in cycle {answer}, expected {expected}")
    if answer < final:
        failures.append(f"{label}: TILES answered in cycle {answer}, before the count was final in cycle {final}")

    # START acknowledge
    if event in STARTS:
        acknowledge = busy.index(0) if 0 in busy else None
        due = recount.index(False) if False in recount else None
        if acknowledge != due:
            failures.append(f"{label}: START acknowledged in cycle {acknowledge}, expected cycle {due}")
        elif tiles[acknowledge] != expected or acknowledge < final:
            failures.append(f"{label}: START acknowledged with the count at {tiles[acknowledge]}, "
                            f"expected {expected}")
    elif any(busy):
        failures.append(f"{label}: control busy in cycles {[c for c in range(len(rows)) if busy[c]]}")
    return failures


def check_run(code, output, cases, golden=False):
    """Every failure of one bench run, empty when it passes."""
    trials, fails, unknown, done = parse(output)
    failures = list(fails) + [f"unparsed line: {line}" for line in unknown[:10]]
    wanted = expected_trials(cases)
    if code != 0:
        failures.append(f"bench exited {code}")
    if done != len(wanted):
        failures.append(f"bench reported {done} trials, expected {len(wanted)}")
    seen = [(trial["event"], trial["shape"], trial["offset"]) for trial in trials]
    if seen != wanted:
        failures.append(f"{len(seen)} trials in an order other than the {len(wanted)} expected")
    for trial in trials:
        failures += check_trial(trial, golden)
    return failures, trials


def summary(trials):
    """Longest wait of a TILES read beyond its offset, by event."""
    latest = {}
    for trial in trials:
        answer = next((row[0] for row in trial["rows"] if row[5] and row[6]), None)
        if answer is not None:
            latest[trial["event"]] = max(latest.get(trial["event"], 0), answer - trial["offset"])
    return latest


# =============================================================================
# Tests
# =============================================================================
@pytest.fixture(scope="module")
def bench():
    folder = BUILD / "host" / "tiles_wait"
    cases = shapes()
    code, output = run_bench(folder, [REPO / path for path in RTL], cases)
    return folder, cases, code, output


def test_tiles_read_waits_for_count(bench):
    """A TILES read at every offset after a change of shape, a core reset or
    an accepted START is held until the count is final and the recount flag
    clear, and returns the count of the balanced tiling rule. The START
    acknowledge is held while the recount flag is set."""
    folder, cases, code, output = bench
    failures, trials = check_run(code, output, cases)
    print(f"{len(trials)} trials, longest wait beyond the offset by event: {summary(trials)}")
    assert not failures, "\n".join(failures[:40])

    waits = {trial["event"]: 0 for trial in trials}
    for trial in trials:
        if trial["offset"] == 0:
            answer = next(row[0] for row in trial["rows"] if row[5] and row[6])
            waits[trial["event"]] = max(waits[trial["event"]], answer)
    assert waits["write"] == 0 and waits["same"] == 2, waits
    assert 9 <= waits["reset"] <= COUNT_CYCLES and 10 <= waits["change"] <= COUNT_CYCLES + 1, waits


def test_golden_tiles_read_not_held(bench):
    """With tiles_valid tied high a TILES read is answered in the cycle it is
    presented, except in the two cycles of the recount flag after a START."""
    folder, _, code, _ = bench
    assert code == 0
    code, output = run_again(folder, GOLDEN_SHAPES, "+golden")
    failures, trials = check_run(code, output, GOLDEN_SHAPES, golden=True)
    assert not failures, "\n".join(failures[:40])
    assert summary(trials) == {"write": 0, "change": 2, "reset": 0, "same": 2}, summary(trials)


# =============================================================================
# Planted faults
# =============================================================================
# Each fault is applied to a copy of one RTL file in the build folder, and
# the run must report the failures listed with it.
FAULTS = {
    "read_not_held": (
        "rtl/host/host_regs.sv",
        "assign held_read      = !bus_write && bus_index == R_TILES && !tiles_valid;",
        "assign held_read      = 1'b0;",
        ["change 512 x 32 offset 0: TILES answered in cycle 0, expected cycle 10",
         "reset 76 x 2047 offset 0: TILES read 0 in cycle 0, expected 146",
         "same 512 x 32 offset 0: TILES answered in cycle 0, expected cycle 2"]),
    "no_recount": (
        "rtl/host/host_retain.sv",
        "          recount              <= 1'b1;",
        "          recount              <= 1'b0;",
        ["change 76 x 2047 offset 0: START acknowledged in cycle 0, expected cycle 13",
         "change 76 x 2047 offset 0: TILES read 1 in cycle 0, expected 146",
         "same 512 x 32 offset 0: START acknowledged in cycle 0, expected cycle 2"]),
    "recount_cleared_with_pulse": (
        "rtl/host/host_retain.sv",
        "if (recount && !start_pulse && status.tiles_valid) recount <= 1'b0;",
        "if (recount && status.tiles_valid) recount <= 1'b0;",
        ["change 512 x 32 offset 0: START acknowledged in cycle 1, expected cycle 10",
         "same 512 x 32 offset 1: TILES answered in cycle 1, expected cycle 2"]),
    "count_valid_early": (
        "rtl/core/sweep_sequencer.sv",
        "(count_stage == PRODUCT && multiplier_y[10:2] == '0)",
        "(count_stage == PRODUCT && multiplier_y[10:4] == '0)",
        ["change 510 x 96 offset 0: tiles_valid 1 in cycle 9, expected 0",
         "reset 510 x 96 offset 0: TILES read 0 in cycle 9, expected 36"]),
}


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_planted_fault_fails(name):
    path, original, planted, messages = FAULTS[name]
    source = require_file(REPO / path).read_text()
    assert source.count(original) == 1, f"fault site of {name} not found exactly once"
    folder = BUILD / "host" / f"tiles_wait_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    copy.write_text(source.replace(original, planted))

    cases = shapes()
    sources = [copy if rtl == path else REPO / rtl for rtl in RTL]
    code, output = run_bench(folder, sources, cases)
    failures, trials = check_run(code, output, cases)
    print("\n".join(failures[:20]))
    assert code == 0 and len(trials) == len(expected_trials(cases)), output[-3000:]
    for message in messages:
        assert message in failures, f"{name}: no failure '{message}'"
