# Testbench Run: Trace Capture on the Full Top Level

## 1 Runs

The trace scenario of the top-level testbench (`tb/scenario_trace.cpp`) arms the trace through
the registers, captures sweeps of random_6x36x5 with single-word host writes to SDRAM beside them,
and reads every one of the 6,144 entries back with `TRACE_RD` after each capture. Before every
core_clk edge the testbench samples the signals behind each trace source, the register bus and the
trace word requests through public probes (`tb/trace_probes.vlt`). It builds each source's event
from the source table of the interface document, models the capture by the rules of its section
2.6, and compares every entry read with the model. An entry read while capture runs may be the
version held at any time within eight core cycles of the request for its first word, but its three
words must come from one version. The flows are

| Flow | Capture | Trigger entry |
|---|---|---|
| never | trigger enabled on unconnected source 5, wraps, full read while armed, 60 short reads at the write pointer, STOP | none |
| first | trigger on START, `TRACE_POST` 6,143 | oldest entry, position 0 |
| middle | at least 3,372 entries before the trigger on START is enabled, `TRACE_POST` 3,072 | 3,071 older and 3,072 newer entries |
| last | mask 0x03, 1,000 entries before the trigger on a finished tile is enabled, `TRACE_POST` 0 | newest entry, no wrap |
| forced | mask 0x01 with an enabled trigger on the masked source 1, FORCE, `TRACE_POST` 300 | entry before the FORCE |
| link-loss | 1.2 ms cable pull in mid-sweep, resume | none |
| core-reset | 10 us reset button press in mid-sweep, register read queued during the reset, full read, re-arm, resume | none |

The CI runs are the three tests of `tests/top/test_top_trace.py`. In the whole top-level target on
d1ae5be (`taskset -c 0-2 python3 -m pytest tests/top --durations=0`), which closed with
"27 passed, 6 skipped, 2 xfailed in 909.33s", they took

    91.51s call     tests/top/test_top_trace.py::test_trigger_positions
    71.89s call     tests/top/test_top_trace.py::test_link_loss_and_core_reset
    29.55s call     tests/top/test_top_trace.py::test_planted_entry_is_caught

The positions run simulates 14.4 ms and reads 31,200 entries. A full read of 6,144 entries takes
503 to 525 us of simulated time, about 3.5 s of wall time, so the event sources set the run time.
A sweep of random_6x36x5 gives 275 entries in 270 us, and a single-word host write gives one entry
every 0.4 us, which is why the flows write to SDRAM above the coordinate regions while they sweep.
The positions run closes with

    result  read while armed: 249 entries captured during the 524.5 us read
    result  read at the pointer: 4 entries overwritten during their own read
    result  never fires: 6144 entries from 945, pointer 945, trigger at -1, 0 dropped, read in 512.1 us
    result  trigger first: 6144 entries from 0, pointer 0, trigger at 0, 0 dropped, read in 512.6 us
    result  trigger middle: 6144 entries from 420, pointer 420, trigger at 3491, 0 dropped, read in 520.6 us
    result  trigger last: 1900 entries from 0, pointer 1900, trigger at 1899, 0 dropped, read in 510.1 us
    result  trace: 23476 cycles with events, 21697 entries written, 0 dropped, 474 cycles with
            commands on two ports, 31200 entries read back, 0 of them unchecked

The slow variant (`pytest -m slow tests/top/test_top_trace.py`) runs every flow on seeds 6 to 8 of
random_6x36x5 and of bubble_60x33x6. Section 5 says which of these were run.

## 2 Faults Found

**The pause request flooded the trace.** Source 2 took `control.pause` as a pulse, but the pause
request is a level that stays up from a link loss, a cut copy-out or a core reset until the next
accepted start or resume. A 1.2 ms cable pull during a captured sweep therefore wrote an entry every
core cycle and overwrote the whole buffer with pause entries:

    link loss: register 0x23 reads 0x000249a4, expected 0x000064e0
    link loss: 1614 entries wrong in all
    link loss: 1331 pause entries, one expected

The top level now traces the rise of the pause request (3510007), and the same flow reads one
pause entry. A capture re-armed after a core reset in mid-sweep showed the same flood until the
resume, and passes with the fix.

**A read of the entry being written returned undefined data.** The SRAM wrapper leaves a read of
the address written in the same cycle undefined, as the ASIC macro does, and poisons it in
simulation. The trace read path had no guard, so a `TRACE_RD` at the write pointer during a sweep
could return garbage, which the interface document rules out:

    read at the pointer: entry 764 reads ffff8615f4f7c9f534, model 00029032001a000603 or an earlier version
    read at the pointer: entry 809 reads ffff82e1f3ff4ffdcc, model 000293dd001a000b9a or an earlier version

The block testbench did not see it because it was built without SIMULATION, which turns the poison
off. The read now takes the written entry when the addresses meet (444cbda), which costs a 72-bit
register and a 13-bit compare. The block testbench is now built with SIMULATION, fails on the old
read path (4 errors, the first "read while armed: entry 0 is ffffc579f19d643359, torn or misplaced"), and
has the bypass removed as a planted fault. With the bypass, the block testbench's overwrites fell on
words 0 and 2 of an entry only, and a tear in word 2 does not show while stamps stay below 2^24,
so its planted torn-entry fault passed. Its last armed-read pass now starts one captured cycle
later, which moves the overwrite to word 1, and the fault is caught again.

**A second command in one cycle is lost.** Source 0 records the lowest port whose command is
accepted in a cycle. A command accepted on another port in the same cycle is neither written nor
counted as dropped, and this happened in 474 of the 23,476 cycles with events of the positions
run. It is documented in the interface document, section 3.3, and not fixed.

## 3 Planted Faults

Each fault below was planted in a copy of the RTL, built with `make -C tb top-bench RTL=... BUILD=...`
and run with the flows named. The first six used the RTL of c6690b1 and its scenario with the mask
of the newest-entry flow already narrowed to 0x03, and the torn-entry fault the RTL and scenario of
68bb586.

| Fault | Flows | First report |
|---|---|---|
| post count ends one entry early | never, first, middle, last | trigger first: register 0x23 reads 0x00037ffa, expected 0x0002000e |
| WRAPPED never set | never, first, middle, last | never fires: register 0x23 reads 0x00002b60, expected 0x00002b64 |
| source 0 length in words, not minus one (top) | never, first, middle, last | read while armed: entry 2 reads 000202130c01b00299, model 000202130c00b00299 |
| ENABLE set by reset | link-loss, core-reset | first access after the core reset: register 0x21 reads 0x00010000, expected 0x00000000 |
| source mask ignored | never, first, middle, last | trigger last: register 0x23 reads 0x000076ca, expected 0x000076aa |
| divide by three with one partial product shifted by 13 for 14 | never, first, middle, last | read while armed: 6143 entries wrong in all |
| words 1 and 2 not held | never | read at the pointer: entry 752 reads 00028f600000b001ff, model 00028f60001a0004bf |
| pause as a level (before 3510007) | link-loss, core-reset | link loss: 1331 pause entries, one expected |
| no read bypass (before 444cbda) | never, first, middle, last | read at the pointer: entry 764 reads ffff8615f4f7c9f534 |
| entry 100 flipped after the read (`--plant-entry=100`, CI) | forced | forced: entry 100 reads ... |

## 4 Line Coverage

`make -C tb coverage` was run on a `git archive` of each commit below. The figures before are those
of the committed coverage target, and the figures after add the two trace runs of the target.

| Folder | Lines before | Hit before, a5842e9 | Lines after | Hit after, d1ae5be |
|---|---|---|---|---|
| trace | 156 | 122, 78.2% | 161 | 161, 100.0% |
| core | 925 | 896, 96.9% | 925 | 907, 98.1% |
| host | 653 | 629, 96.3% | 653 | 629, 96.3% |
| top | 32 | 32, 100.0% | 35 | 35, 100.0% |
| all | 7,392 | 6,668, 90.2% | 7,400 | 6,721, 90.8% |

The target took 14 min 44 s before and 19 min 33 s after, on a shared host with three build jobs.
The core lines gained are the sequencer's pause paths, which the link-loss and core-reset flows
reach. The 64.1% of the earlier top-level record was measured on the working tree after e6225d4,
and was not measured again between then and a5842e9.

## 5 Not Checked

The top level rarely presents two enabled sources in one cycle, so the drop count is barely used
(one drop in some runs), and its saturation at 32,767 is checked only in the block testbench. The
first access after a core reset reaches the trace 18 to 35 core cycles after the release, when the
bridge reopens, so an access in the very first cycle is checked only in the block testbench. A
`TRACE_RD` in progress when the core is reset was not run. Floating-point events (source 3) occur
only in the flags case, which the trace flows do not use. Of the slow variant, seed 6 of
bubble_60x33x6 and seed 7 of random_6x36x5 were run on the RTL and scenario of d1ae5be and passed
in 569 s together, and the other four were not run.
