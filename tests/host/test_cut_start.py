# -----------------------------------------------------------------------------
# test_cut_start.py
# CUT and CUT_TILE of a new sweep against old cuts
# -----------------------------------------------------------------------------
import re
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from conftest import BUILD, REPO, require_file, verilator_bench  # noqa: E402

RTL = ["rtl/host/host_if_pkg.sv", "rtl/host/host_link_pkg.sv", "rtl/host/host_regs.sv",
       "rtl/host/host_retain.sv"]
BENCH = "tests/host/tb_cut_start.sv"

FIRST_OFFSET = -3
LAST_OFFSET = 30
AFTER_PULSE = 8
TILE_NONE = 0xFFFF

# STATUS fields
BUSY = 1 << 0
DONE = 1 << 2
CUT = 1 << 4
REFUSED = 1 << 5
RESUMABLE = 1 << 7

FIRST_LINE = re.compile(r"^first pulse (\d+) offsets (-?\d+) to (\d+)$")
TRIAL_LINE = re.compile(r"^trial offset (-?\d+)((?: \w+ \S+)+)$")
DONE_LINE = re.compile(r"^DONE (\d+) trials$")
REPORT_LINE = re.compile(r"^- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t: .*|Verilator: .*)$")


def sequence(status):
    return (status >> 8) & 0xFF


# =============================================================================
# Bench
# =============================================================================
def run_bench(folder, rtl_paths):
    sources = [require_file(path) for path in rtl_paths] + [REPO / BENCH]
    return verilator_bench(folder, sources, "tb_cut_start", jobs=2, options=("+define+SIMULATION",))


def parse(output):
    """The first sweep's pulse, the trials by offset, the bench's FAIL lines
    and every line that fits no pattern."""
    first, trials, fails, unknown, done = None, [], [], [], None
    for line in output.splitlines():
        if match := FIRST_LINE.match(line):
            first = tuple(int(value) for value in match.groups())
        elif match := TRIAL_LINE.match(line):
            words = match[2].split()
            trial = {key: int(value, 0) for key, value in zip(words[::2], words[1::2])}
            trial["offset"] = int(match[1])
            trials.append(trial)
        elif match := DONE_LINE.match(line):
            done = int(match[1])
        elif line.startswith("FAIL"):
            fails.append(line)
        elif line.strip() and not REPORT_LINE.match(line):
            unknown.append(line)
    return first, trials, fails, unknown, done


# =============================================================================
# Checks
# =============================================================================
def check_trial(trial, decision):
    """Failures of one trial. The old sweep is DONE, and a cut of it before
    the decision edge sets CUT and CUT_TILE of the old sweep (interface,
    section 2.4). After the accepted START the new sweep is BUSY with CUT
    clear and CUT_TILE 0xFFFF, whatever the offset of the old cut (section
    2.2). A cut of the new sweep then sets CUT and gives its tile, and a
    later START clears both again."""
    offset = trial["offset"]
    label = f"offset {offset}"
    failures = []

    # Old sweep in the decision cycle
    before = trial["decision_status"]
    if sequence(before) != trial["old"] or not before & DONE or before & BUSY:
        failures.append(f"{label}: status 0x{before:08x} in the decision cycle, expected sweep "
                        f"{trial['old']} DONE")
    expected_tile = trial["cut_tile"] if offset < decision else TILE_NONE
    if bool(before & CUT) != (offset < decision) or trial["decision_cut_tile"] != expected_tile:
        failures.append(f"{label}: old sweep CUT {int(bool(before & CUT))} CUT_TILE "
                        f"0x{trial['decision_cut_tile']:04x} in the decision cycle, expected "
                        f"{int(offset < decision)} and 0x{expected_tile:04x}")

    # New sweep after its START
    after = trial["status"]
    if sequence(after) != trial["new"] or not after & BUSY or not after & RESUMABLE or after & REFUSED:
        failures.append(f"{label}: status 0x{after:08x} after the START, expected sweep {trial['new']} "
                        f"BUSY and RESUMABLE")
    if after & CUT:
        failures.append(f"{label}: new sweep shows CUT")
    if trial["cut_tile_read"] != TILE_NONE:
        failures.append(f"{label}: CUT_TILE 0x{trial['cut_tile_read']:04x} after the START, expected 0xffff")

    # Positive control
    control = trial["control_status"]
    if sequence(control) != trial["new"] or not control & CUT:
        failures.append(f"{label}: status 0x{control:08x} after a cut of the new sweep, expected CUT")
    if trial["control_cut_tile"] != trial["control_tile"]:
        failures.append(f"{label}: CUT_TILE 0x{trial['control_cut_tile']:04x} after a cut of the new sweep, "
                        f"expected 0x{trial['control_tile']:04x}")

    # Clearing START
    clear = trial["clear_status"]
    if sequence(clear) != trial["clear"] or not clear & BUSY or clear & CUT or trial["clear_cut_tile"] != TILE_NONE:
        failures.append(f"{label}: status 0x{clear:08x} CUT_TILE 0x{trial['clear_cut_tile']:04x} after the "
                        f"clearing START, expected sweep {trial['clear']} BUSY, CUT clear and 0xffff")
    return failures


def check_run(code, output):
    """Every failure of one run and the decision offset, which is the cycle
    before the start pulse."""
    first, trials, fails, unknown, done = parse(output)
    failures = list(fails) + [f"unparsed line: {line}" for line in unknown[:10]]
    if code != 0:
        failures.append(f"bench exited {code}")
    if first is None:
        return failures + ["no first sweep line"], None, trials
    pulse, low, high = first
    decision = pulse - 1
    offsets = list(range(FIRST_OFFSET, max(LAST_OFFSET, pulse + AFTER_PULSE) + 1))
    if (low, high) != (offsets[0], offsets[-1]):
        failures.append(f"bench swept offsets {low} to {high}, expected {offsets[0]} to {offsets[-1]}")
    if [trial["offset"] for trial in trials] != offsets or done != len(offsets):
        failures.append(f"{len(trials)} trials reported, expected offsets {offsets[0]} to {offsets[-1]}")
    if not FIRST_OFFSET < decision < offsets[-1] - 1:
        failures.append(f"decision offset {decision} outside the swept offsets")
    for trial in trials:
        if trial["pulse"] != pulse or trial["clear_pulse"] != pulse:
            failures.append(f"offset {trial['offset']}: start pulses at {trial['pulse']} and "
                            f"{trial['clear_pulse']}, first sweep at {pulse}")
        failures += check_trial(trial, decision)
    return failures, decision, trials


# =============================================================================
# Tests
# =============================================================================
def test_old_cut_never_marks_new_sweep():
    """A cut of the DONE sweep at every offset from 3 cycles before the CTRL
    write of START to beyond its decision leaves the new sweep with CUT clear
    and CUT_TILE 0xFFFF, and the new sweep's own first cut is recorded."""
    code, output = run_bench(BUILD / "host" / "cut_start", [REPO / path for path in RTL])
    failures, decision, trials = check_run(code, output)
    print(f"{len(trials)} trials, START decided at offset {decision}")
    assert not failures, "\n".join(failures[:40])


# =============================================================================
# Planted faults
# =============================================================================
# Each fault is applied to a copy of host_retain.sv in the build folder, and
# must fail at the offsets and with the lines listed with it. Without the
# exclusion of the decision cycle, the old cut in that cycle marks the new
# sweep, which then loses its own first cut. With the sequence ignored, every
# old cut after the decision marks the new sweep. Matched against the
# register instead of the latched sequence, old cuts after the host's write of
# SWEEP_SEQ are lost.
SITE = "if (cut && cut_seq == params.sweep_seq && !start_taken) begin"


def marks_new_sweep(trial):
    label = f"offset {trial['offset']}"
    return [f"{label}: new sweep shows CUT",
            f"{label}: CUT_TILE 0x{trial['cut_tile']:04x} after the START, expected 0xffff",
            f"{label}: CUT_TILE 0x{trial['cut_tile']:04x} after a cut of the new sweep, "
            f"expected 0x{trial['control_tile']:04x}"]


def old_cut_lost(trial):
    return [f"offset {trial['offset']}: old sweep CUT 0 CUT_TILE 0xffff in the decision cycle, "
            f"expected 1 and 0x{trial['cut_tile']:04x}"]


FAULTS = {
    "cut_in_decision_cycle": ("if (cut && cut_seq == params.sweep_seq) begin",
                              lambda decision, last: {decision}, marks_new_sweep),
    "sequence_ignored": ("if (cut && !start_taken) begin",
                         lambda decision, last: set(range(decision + 1, last + 1)), marks_new_sweep),
    "register_sequence": ("if (cut && cut_seq == reg_sweep_seq && !start_taken) begin",
                          lambda decision, last: set(range(FIRST_OFFSET, decision)), old_cut_lost),
}


@pytest.mark.parametrize("name", sorted(FAULTS))
def test_planted_fault_fails(name):
    planted, failing, required = FAULTS[name]
    path = "rtl/host/host_retain.sv"
    source = require_file(REPO / path).read_text()
    assert source.count(SITE) == 1, f"fault site of {name} not found exactly once"
    folder = BUILD / "host" / f"cut_start_{name}"
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / Path(path).name
    copy.write_text(source.replace(SITE, planted))

    sources = [copy if rtl == path else REPO / rtl for rtl in RTL]
    code, output = run_bench(folder, sources)
    failures, decision, trials = check_run(code, output)
    print("\n".join(failures[:20]))
    assert code == 0 and decision is not None and trials, output[-3000:]
    failed = {int(line.split(":")[0].split()[1]) for line in failures if line.startswith("offset ")}
    expected = failing(decision, trials[-1]["offset"])
    assert failed == expected, f"{name}: failing offsets {sorted(failed)}, expected {sorted(expected)}"
    for trial in trials:
        if trial["offset"] in expected:
            for line in required(trial):
                assert line in failures, f"{name}: no failure '{line}'"
