# Testbench Run: Resets of One Domain on the Full Top Level

## 1 Runs

`tb/scenario_reset.cpp` runs eleven reset cases on the full top level in Verilator 5.046. Each case
powers up, loads its model case, disturbs one domain at a moment drawn from the seed, checks the
outcome that the specification states in section 7.3, and then resumes or loads again and compares
every interior cell in SDRAM, in a `MEM_RD` readback and in the `COPY` stream. A request waits at
the bridge pins from before each release, and the run checks that it was there in the first cycle
after the release and that it was answered at its first attempt. On every simulation step the run
also checks that no core memory port takes or answers a transfer while `core_rst_n` or
`sdram_rst_n` is low, that the bridge strobes stay high while `bridge_rst_n` is low, that the host
link closes for the core within 4 core cycles of a bridge reset, and that the bridge port takes no
word later than 4 bridge cycles into a core reset. The osc_clk and SDRAM-domain resets are forced
through Verilator `forceable` requests listed in `tb/sim/probes.vlt`, because the image raises
them only together with other resets.

The 88 runs below (seeds 1 to 8 of every case) were made on 805b2e9, a clean tree, with

    make top-resets

and it closed with

    11 passed, 12 deselected in 1528.34s (0:25:28)

The same command was run again on a clean checkout of 0d8aa83, with the bridge pins in their I/O
logic behind the bridge PLL and the bridge domain also reset on loss of that PLL's lock, and
closed with

    11 passed, 12 deselected in 1438.75s (0:23:58)

`make top` on the earlier tree, with seed 1 of every case and the planted case of section 4 in CI,
closed with `46 passed, 17 skipped in 1154.81s`. The reset cases and their planted case took
about 3 min of that wall time, three runs at a time.

## 2 Results

The state of each case when the reset arrived and what the host read afterwards are summarized
below over seeds 1 to 8. Every run passed, with every interior cell equal to the model.

| Case | Case file | Disturbance | Host reads after it | Resume |
|---|---|---|---|---|
| core-sweep | random_110x7x5 | button for 10 us, 10 to 350 us into sweep 1 | PAUSED, DONE_TILES 0 or 1 as before the reset, CUT_TILE 0xffff | tile 0 or 1 |
| core-copy | random_110x7x5 | host takes nothing for 30 us, then the button | as core-sweep | tile 0 or 1 |
| core-load | random_8x6x5 | button with a `MEM_WR` cut after 1 to 255 payload words | WINC over exactly the 256-word write, START refused | rewrite, sweep |
| cable-write, clock-write | random_8x6x5 | cable pull or clock stop, 1.2 ms, same cut | as core-load | rewrite, sweep |
| cable-copy, clock-copy | random_110x7x5 | host takes nothing for 30 us, then pull or stop | PAUSED, DONE_TILES 0 or 1; CUT with CUT_TILE 0 in seeds 4, 7 and 8 | tile 0 or 1 |
| osc | random_110x7x5 | osc_clk reset forced for 10 cycles | every register at its reset value | load again, sweep |
| sdram | random_110x7x5 | SDRAM-domain request forced for 150 us | STATUS 0x182 (SDRAM_READY clear), then 0x1c2 | tile 0 or 1 |
| last-tile | random_110x7x5 | cable pull 2 to 17 us into tile 2 of 3 | DONE, DONE_TILES 3, CUT_TILE 2 | tile 2 |
| after-done | random_110x7x5 | host holds from tile 2, pull 0 to 10 us after DONE | DONE, DONE_TILES 3, CUT clear | tile 2 |

The host bridge reopened 8 core cycles after `core_rst_n` was released in every core case, and the
SDRAM port 9 or 10 core cycles after `sdram_rst_n` in the SDRAM case. Every run measured the same
release chain from `osc_rst_n`, at power-up and after the forced osc_clk reset:

    sdram_rst_n released 259.3 osc_clk cycles after osc_rst_n (power-up)
    keep_rst_n released 259.6 osc_clk cycles after osc_rst_n (power-up)
    core_rst_n released 65539.6 osc_clk cycles after osc_rst_n (power-up)
    bridge_rst_n released 25003.5 osc_clk cycles after osc_rst_n (power-up)

In the after-done case the copy-out of tile 2 was lost in the bridge FIFO every time, where CUT is
not set, so the host's own rule found the tile and the resume after DONE repeated it with the roles
and sequence latched at START. The next sweep's `BUF_SEL` and `SWEEP_SEQ` were written before
every resume and were not taken.

## 3 Faults and Fixes

**SDRAM-domain reset alone.** Forced at the request of `u_sdram_reset` on the tree before
3d52cec, the reset left the core domain running. The core memory ports took commands for about
three core cycles after `sdram_rst_n` fell, the engine then waited for reads and completions that
the SDRAM side had dropped, and the sweep stayed BUSY:

    4074.200 us: a core port accepted or answered a transfer during SDRAM-domain reset
    after the SDRAM-domain reset: STATUS 0x1c1, DONE_TILES 1
    6976.147 us: sweep neither paused nor done after the cable pull

The core reset now follows the SDRAM-domain request (`rtl/clk/clk_reset.sv`, 3d52cec), so the
host sees a core reset and resumes. After main's controller fix was merged (cd741da), the same
run without the coupling stops on the controller's own assertion, "SDRAM-side bridge FIFOs in
reset while the core ports are open", because the top level drives `sdram_por_n` from
`sdram_rst_n`.

**Packet cut by a core reset.** With the host stalled, a core reset cut the `COPY` packet being
sent. The host bridge port still held the next word of that packet and sent it as the first word
after the reopen 2.6 ms later, and the host, still inside the cut packet, took the following
answers as its payload:

    host link  215 packets, 0 faults planted, 0 NACKs, 25 resends, 25 time-outs
    host 24053.698 us: payload CRC failed on device packet type 0x90, 261 words
    host 24053.718 us: word 0xfcc293a6 outside a packet

The port now drops its held word when the bridge closes (`rtl/host/host_port.sv`, 869b732), so the
first word after a reopen is a sync word, and the host model drops a packet that has stopped for
100 us while the host could take words, which specification 7.3 states as a host rule. Only seed 1
of core-copy cut a packet in the runs of section 2.

The table below compares seed 1 before both changes and after them.

| Run, seed 1 | Before | After |
|---|---|---|
| sdram | STATUS 0x1c1 (BUSY) for good, 77 errors | PAUSED, resumed at tile 1, all cells |
| core-copy | 25 time-outs, a payload CRC failure, a word outside a packet | answered at the first attempt, all cells |

## 4 Checks Seen to Fail

Each check was run once against a copy of the RTL with one planted fault, built with
`make -C tb top-bench RTL=<copy> BUILD=<folder>`. The copies were taken from the RTL of 9bb08ce.
The first two were repeated on 805b2e9. The second failed as before, and the first stopped on the
controller's assertion of section 3 before any check of the scenario. The wrong kept cell is a testbench
plant (`--plant-kept`) and runs in CI.

| Planted fault | Case, seed 1 | Check that failed |
|---|---|---|
| core reset without the SDRAM-domain request | sdram | core port accepted a transfer during SDRAM-domain reset; core_rst_n not asserted with it; sweep neither paused nor done |
| port keeps its held word through a close | core-copy | host: word outside a packet |
| core reset clears DONE_TILES | core-sweep | DONE_TILES changed across a core reset |
| bridge side of the host speed bridge not reset by `bridge_rst_n` | cable-copy | host link still open for the core 4 core cycles into bridge reset |
| port reads while the bridge is closed | core-sweep, cable-write | bridge port took a word into core reset; access in the first cycle after bridge_rst_n not answered at once |
| `BUTTON_CYCLES` 65,000 | core-load | core_rst_n released 65003.6 osc_clk cycles after osc_rst_n |
| `CUT_TILE` one higher | last-tile | CUT_TILE 3 names a tile beyond DONE_TILES |
| WINC range one short, START ignoring WINC | cable-write | WINC not over exactly its range; START accepted with WINC set |
| `BUF_SEL` reset value 0x25, `bridge_por_n` not following `osc_rst_n` | osc | register 0x07 reads 0x25; bridge_por_n not asserted by the osc_clk reset |
| RESUME takes the input role from `BUF_SEL` | after-done | cells (106,2,2) and on wrong in SDRAM, readback and COPY |
| core memory port ready without the bridge open | core-sweep | a core port accepted a transfer during core reset |
| one expected kept cell corrupted | core-sweep | 1 cells of finished tiles changed across the reset |

## 5 Line Coverage

The coverage build of `tb/Makefile` was run on 805b2e9 over the cases, the four directed runs, the
flash update and the eleven reset cases (seed 1), three at a time, and the files were merged with
and without the reset runs. The reset runs add ten lines in `core`, the sequencer's pause before
the first issue of a tile and its abandon path.

| Folder | Lines | Before | After |
|---|---|---|---|
| clk | 47 | 100.0% | 100.0% |
| common | 148 | 98.0% | 98.0% |
| core | 946 | 96.9% | 98.0% |
| host | 661 | 96.4% | 96.4% |
| sdram | 389 | 99.7% | 99.7% |
| flash | 87 | 97.7% | 97.7% |
| trace | 156 | 78.2% | 78.2% |
| all | 7,446 | 90.7% | 90.8% |

## 6 Not Checked

The kick of `bridge_reset` while its core side is releasing (three lines) is still not reached. A
core reset shorter than 100 us, such as a brief loss of lock, was not run with a packet in flight,
and the host then stays inside the cut packet until its CRC fails. The SDRAM contents across an
SDRAM-domain or osc_clk reset are those of the testbench's model, which keeps them, while the part
does not guarantee them through the 102 us without refresh. The osc_clk reset and the SDRAM-domain
reset alone are reached only by forcing them. Setup and hold at the pins are not checked.

## 7 Link Resynchronization

Nine kinds were added for the flush run of the interface document, section 1.3, and for the
`TILES` rules of section 2.2: core-cut, lock-cut and cable-cut cut a 1,024-word `MEM_DATA` behind a
host stalled inside it until after the reopen, core-sync and lock-sync cut a `WR_ACK` right behind
its sync word (the framing model's release 1.1 counterexample), run-lock, run-core and sync-run
close the link a second time during the flush run, and tiles reads `TILES` behind START, behind
`NX` and `NY` writes and through a core reset. The host model now requires at least 1,030 filler
words between every reopen and the next sync word, and core-sweep, core-copy, sdram and core-cut
require the PAUSED `EVENT` as the first packet after the run.

**Release 1.1 RTL.** The testbench of c4f2fc5 was built against the RTL of 009b72a (release 1.1
behaviour) and run on seed 1 of all 20 kinds. Every kind failed, each on `VERSION` 0x00010000 and
on a flush run of 0 words at its reopen. The checks that failed beyond those two are given below.

| Kind, seed 1 | Checks that failed on 009b72a |
|---|---|
| core-sweep, core-copy, sdram | first packet after the flush run is not the owed PAUSED EVENT |
| core-cut | access not answered at once (answered after the 3 ms resend), no EVENT first, the cut packet dropped by the 100 us rule instead of a CRC |
| lock-cut, cable-cut | access not answered at once, the cut packet dropped by the 100 us rule |
| core-sync, lock-sync | access not answered at once; the host took the answer's sync, header and info words as words 1 to 3 of the cut `WR_ACK`, failed its header CRC and saw the rest as words outside a packet |
| run-lock, run-core, sync-run | the flush run after the first reopen never reached the words at which the second close was planned |
| tiles | `TILES` read right behind START reads 0, the latched shape has 2 (the read reached the register bus 7 core cycles after the START pulse), no EVENT first |

    host 5370.858 us: flush run of 0 words after the reopen at 5360.688 us, at least 1030 needed
    host 5370.918 us: word 0x0db1884b outside a packet
    access in the first cycle after core_rst_n not answered at once

**Link RTL merged.** The branch with the flush run, the owed `EVENT` and the `TILES` wait (1e0b970)
was merged as a9bbef6 and the benches built from that tree. `make top-resets` closed with

    20 passed, 21 deselected in 1978.47s (0:32:58)

All 160 runs (seeds 1 to 8 of every kind) passed, seed 4 of sdram among them, whose status read
is now answered at its first attempt. No request in any run was sent again (0 resends, 0
time-outs), every flush run after a reopen was exactly 1,030 words, and every core reset of a
busy sweep (core-sweep, core-copy, sdram, core-cut and tiles, all 40 seeds busy) was followed by
the PAUSED `EVENT` as the first packet after the run. The host was stalled 124 to 839 words into
the cut `MEM_DATA` at the close, and the second close of run-lock and run-core fell after 74 to
610 words of the first run. In CI, `make top-reset-cases` closed with `21 passed, 20 skipped in
247.63s`, and on the same tree top-links (17), top-cases (12), top-tiles (5), top-flash (7) and
top-trace (3) passed. A first run of `make top-reset-cases` lost cable-copy to an `OSError` (Errno
14) when starting the bench, while top-links ran beside it; the rerun passed.

The `TILES` reads all gave 2. Behind START the read reached the register bus 17 core cycles after
the START pulse and after a core reset 19 cycles after the release, in all eight seeds, so neither
fell in the 12 cycles of the recount. With the RTL of 009b72a the read behind START arrived after 7
cycles and read 0. The wait of the START acknowledge is therefore checked, and the wait of a
`TILES` read on the register bus is not reached through the link.

The table below compares seed 1 before and after the merge.

| Run, seed 1 | 009b72a | a9bbef6 |
|---|---|---|
| sdram | no EVENT after the reset | EVENT first after 1,030 fillers |
| core-cut | status read answered after the 3 ms resend, no EVENT | first attempt, EVENT first after 1,030 fillers |
| core-sync, lock-sync | answer lost until the resend | first attempt |
| run-lock | no run to close in | first run cut after 197 words, 1,030 after the second reopen |
| tiles | 0 behind START | 2 in all five reads |

**Checks seen to fail on planted faults.** Three copies of the merged RTL were built with one
fault each. The golden image with `tiles_valid` tied low (the fault of a `TILES` wait in an image
without an engine) left the `REG_RD` of 0x00 to 0x3F and every request behind it unanswered within
100 us, 18 errors in all. `FLUSH_WORDS` one short failed core-cut and lock-cut with "flush run of
1029 words". `FILLER_WORD` 0x00000001 failed core-cut with "word 0 of the flush run ... is
0x00000001, not filler", at power-up as well as after the reset. The host model's own self-test
plants the release 1.1 rule, a run of 1,029, a non-filler word, a run not started again after a
close and a packet completed across a close, and flags each.

**Not checked.** The power-up run is not held to 1,030 words, because power-up is not a reopen.
The host model learns of closes from `core_rst_n` and `bridge_rst_n` inside the design, so a
close that the link saw without either reset would go unseen. The cut kinds on random_8x6x5 draw
their moments from one sequence per seed, so lock-cut and cable-cut cut at the same word for a
given seed, as do run-lock and run-core. The netlist build has no reset probe and was not run.

## 8 TILES Wait on the Register Bus

Section 7 left the wait of a `TILES` read on the register bus unreached, because a read through the
link arrives after the recount has ended. `tests/host/tb_tiles_wait.sv` drives that bus directly.
It wires `host_regs` and `host_retain` as `host_bridge` does, with the sweep sequencer of 62-cell
tiles as the source of `tiles` and `tiles_valid`. An access holds its valid and index until ready,
as the parser does, and a CTRL write is acknowledged in the first later cycle with `control_busy`
low. The coordinate loader never answers, so every accepted START leaves the sweep busy until the
next core reset.

For each of 16 shapes (10 directed, 6 drawn from seed 29) the bench reads `TILES` at every offset
of 0 to 14 cycles after four events: an `NX` and `NY` write alone, a START of the new shape, a core
reset and a START of the same shape. That makes 960 trials, each traced cycle by cycle for 24
cycles. `tests/host/test_tiles_wait.py` checks every trace against the specification, sections
4.1 and 8.10. The expected count is worked out in Python from the balanced tiling rule. The
engine's `tiles_valid` must be low from the first edge after the change or from the reset until
the count is final, at most 12 cycles later. The recount flag is modelled from the rule that sets
it at the decision and clears it after a cycle with `tiles_valid` high and `start` low. A read must
be answered in the first cycle from its offset in which both allow it, and must return the final
count. The START acknowledge must fall in the first cycle with the flag clear. The same build runs
3 shapes with `tiles_valid` tied high, as in the golden image, for another 180 trials.

On 36f3a93 all 960 trials and the 180 golden trials passed, and the test file closed with
`6 passed in 21.63s` on two cores. `make blocks`, held to two cores, closed with `40 passed in
306.52s`. The longest wait of a read issued in cycle 0 of each event is given below.

| Event | Engine | Golden image |
|---|---|---|
| NX and NY write | 0 | 0 |
| START of a new shape | 10 to 13 | 2 |
| core reset | 9 to 12 | 0 |
| START of the same shape | 2 | 2 |

The longest count is that of 76 × 2047 (2 × 73 tiles). Its trace at offset 0 ends as follows, the
read held in cycle 12 by the recount flag although the count is already final.

    cycle 11 tiles 18 valid 0 start 0 busy 1 read 1 ready 0 data 18
    cycle 12 tiles 146 valid 1 start 0 busy 1 read 1 ready 0 data 146
    cycle 13 tiles 146 valid 1 start 0 busy 0 read 1 ready 1 data 146

The state of the check before and after the bench is compared below.

| Check | Before | After |
|---|---|---|
| `TILES` read held on the bus during a recount | not reached | 720 trials after changes, resets and STARTs |
| read at each offset 0 to 14 | not run | every offset, 16 shapes |
| START acknowledge held by the recount flag | top level only, 17 cycles after the pulse | 480 trials, cycle by cycle |

**Checks seen to fail on planted faults.** Four faults are planted in copies of one RTL file each in
the build folder, and each runs as a test that requires the listed lines.

| Planted fault | Failing trials | Lines required |
|---|---|---|
| `held_read` tied to 0 in `host_regs` | 358 of 960 | change 512 x 32 offset 0: TILES answered in cycle 0, expected cycle 10; reset 76 x 2047 offset 0: TILES read 0 in cycle 0, expected 146 |
| recount flag never set | 480 | change 76 x 2047 offset 0: START acknowledged in cycle 0, expected cycle 13; change 76 x 2047 offset 0: TILES read 1 in cycle 0, expected 146 |
| recount flag cleared while `start` is high | 480 | change 512 x 32 offset 0: START acknowledged in cycle 1, expected cycle 10; same 512 x 32 offset 1: TILES answered in cycle 1, expected cycle 2 |
| sequencer's `tiles_valid` one product step early | 210 | change 510 x 96 offset 0: tiles_valid 1 in cycle 9, expected 0; reset 510 x 96 offset 0: TILES read 0 in cycle 9, expected 36 |

**Not checked.** The parser is not in the bench. It takes one request at a time, so on the link no
read can sit on the bus while a START acknowledge waits, as it does here. The 56-cell tiles and a
core reset during a held read were not run. With `tiles_valid` tied high the recount flag still
holds a `TILES` read and the START acknowledge for the two cycles after an accepted START. The
specification, section 8.10, says that nothing waits in the golden image, which is true only of
the engine's count.

## 9 Cut Copy-out at a START Decision
A cut of the previous sweep's `COPY` packet in the cycle in which a START is decided and accepted
set CUT and `CUT_TILE` of the new sweep, against the interface specification, sections 2.2 and 2.4.
In that cycle the latched sequence still held the old value, so the cut matched, and its branch of
`host_retain` came after the START's clear in the same block. The new sweep's own first cut was
then never recorded, because CUT was already set. One cycle later the same cut was ignored. The cut
condition now leaves out the cycle in which a START is taken (446192b).

`tests/host/tb_cut_start.sv` wires `host_regs` and `host_retain` as `host_bridge` does and drives
the register bus as the parser does and the cut inputs as `host_tx` does, one cycle a packet. An
engine model is busy for about 40 cycles after each start and then shows DONE, or PAUSED when a
pause was requested. Each trial writes the parameter registers with a new `SWEEP_SEQ`, presents the
CTRL write of START with the old sweep DONE, and cuts a packet of the old sweep at one offset from
3 cycles before that write to 8 cycles beyond the start pulse, at least to 30. The decision is
taken to be the cycle before the start pulse that the block sends to the engine, and the first
sweep after power-up gives the pulse offset, so the bench does not rely on the length of the shape
check. After each START the bench reads `STATUS` and `CUT_TILE`. It then cuts a packet of the new
sweep as a positive control, reads both again, and clears CUT with a further START without a cut.
`tests/host/test_cut_start.py` requires, at every offset, the old sweep DONE and CUT set in the
decision cycle only for offsets before it, the new sweep BUSY with CUT clear and `CUT_TILE` 0xFFFF,
the control's CUT with its own tile, and CUT clear again after the further START.

On 4847578 the START was decided at offset 23, and all 36 offsets (-3 to 32) passed. The test file
closed with `4 passed in 20.24s`, and `make blocks` with `44 passed in 246.44s` at a load average
of 23. The same test on the four host RTL files of 7bd57da fails at offset 23 alone, as below, and
the bench's line for that offset is given before and after the change.

    offset 23: new sweep shows CUT
    offset 23: CUT_TILE 0x011a after the START, expected 0xffff
    offset 23: CUT_TILE 0x011a after a cut of the new sweep, expected 0x021a
    1 failed, 3 deselected in 4.88s

| Read at offset 23 | 7bd57da | 4847578 |
|---|---|---|
| `STATUS` after the START | 0x000036d1 (CUT set) | 0x000036c1 |
| `CUT_TILE` after the START | 0x011a, the old sweep's tile | 0xFFFF |
| `CUT_TILE` after a cut of the new sweep (tile 0x021a) | 0x011a | 0x021a |

**Checks seen to fail on planted faults.** Three faults are planted in copies of `host_retain` in
the build folder, and each must fail at the offsets listed and with the lines that go with them.

| Planted fault | Failing offsets | Lines required at each |
|---|---|---|
| cut condition of 7bd57da, decision cycle not left out | 23 | new sweep shows CUT; `CUT_TILE` of the old cut after the START and after the control |
| sequence not compared | 24 to 32 | the same three lines |
| register `SWEEP_SEQ` compared instead of the latched value | -3 to 22 | old sweep CUT 0 in the decision cycle |

**Not checked.** The parser and `host_tx` are not in the bench, so each cut is a pulse of one
cycle, and cuts in consecutive cycles were not driven. A RESUME, which also clears CUT, was not
tried against an old cut, and no core reset or link loss was made during a trial.
