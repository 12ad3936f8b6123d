# Testbench Run: Short Cases on the Full Top Level

## 1 Runs

The top-level testbench was run on rtl/top/chepstow_top.sv as committed at 95f80b6, exported with
`git archive` so that no uncommitted edit entered the build. Verilator 5.046 built it in about a
minute with eight jobs. The whole pytest wrapper, with the model self-tests, the SDRAM controller
bench, the nine cases of tests/cases and ten directed runs, took 5 min 30 s. The command was

    RTL=build/tb/snap/rtl BUILD=build/tb/snapbuild python3 -m pytest tests/top -rA

and it closed with

    21 passed, 1 xfailed in 330.45s (0:05:30)

The expected failure is the SDRAM controller fault recorded in the SDRAM controller bench's run
record, section 4, which the full top does not reach because its SDRAM domain is reset only with
every other domain.

The same wrapper, with the later directed runs (core reset during the load and before START) and
the golden image added, was run again at cdfd5b3 and at 9908631. Both closed with
"1 failed, 23 passed, 1 xfailed", in 16 and 15 min on a host whose load average was between 13 and
57. Every top-level test passed both times. The failure at cdfd5b3 was the SDRAM bench's own, which
still drove the capture clock that the controller had replaced, and the failure at 9908631 is the
SDRAM-domain reset alone on the controller (SDRAM controller run record, section 4).

Every case ran with the default disturbances: a bridge clock that wanders by up to 2% and stops for
up to 800 ns, random gaps on both FIFO flags, host stalls of the transmit side during sweeps, host
reads of coordinate records during sweeps, one header fault and one payload fault planted in the
load and one packet in twenty corrupted at random.

## 2 Cases

Each interior cell of each sweep was compared in the SDRAM model's storage, in a MEM_RD readback and
in the COPY stream, and FP_FLAGS was compared after each sweep. The results are given below.

| Case | Tiles | Sweeps | Cells compared | Wrong | Faults planted | Empty slots | Simulated |
|---|---|---|---|---|---|---|---|
| rest_8x6x5 | 1 | 2 | 16 | 0 | 2 | 343 of 403 | 2.87 ms |
| random_8x6x5 | 1 | 2 | 16 | 0 | 2 | 343 of 403 | 2.87 ms |
| uniform_8x6x6 | 1 | 2 | 32 | 0 | 4 | 394 of 484 | 2.94 ms |
| random_10x9x7 | 1 | 2 | 180 | 0 | 2 | 698 of 1,034 | 3.21 ms |
| flags_10x9x7 | 1 | 2 | 180 | 0 | 2 | 698 of 1,034 | 3.21 ms |
| box_12x10x8 | 1 | 4 | 768 | 0 | 3 | 1,640 of 2,900 | 4.21 ms |
| random_6x36x5 | 2 | 2 | 128 | 0 | 4 | 2,301 of 2,709 | 3.74 ms |
| random_110x7x5 | 3 | 2 | 636 | 0 | 5 | 3,549 of 5,293 | 5.57 ms |
| bubble_60x33x6 | 4 | 2 | 6,496 | 0 | 15 | 11,235 of 22,023 | 12.63 ms |

The flags case expects invalid (FP_FLAGS 1) in both sweeps and got it. Empty slots are counted from
SWEEP_CYCLES and DP_BUSY, one slot in eight core cycles less the issued evaluations, so they include
the window fill of every tile column, which dominates at these sizes.

## 3 Directed Runs

The directed runs use random_110x7x5 unless named otherwise, with the disturbance 100 to 200 us
after the first START.

| Run | Device state after it | Resume | Result |
|---|---|---|---|
| cable pulled mid-sweep | PAUSED, DONE_TILES 1, no cut | tile 1 | all 318 cells |
| host stalls 30 us, then cable pulled | PAUSED, CUT, DONE_TILES 1, CUT_TILE 0 | tile 0 | all cells, 52 sent twice with equal bits |
| bridge clock stopped, cable in | PAUSED, DONE_TILES 1 | tile 1 | all cells |
| new BUF_SEL and SWEEP_SEQ before RESUME | PAUSED, DONE_TILES 1 | tile 1 | all cells, latched roles kept |
| user reset for 10 us (core alone) | PAUSED, DONE_TILES 0 | tile 0 | all cells |
| PLL lock taken away for 5 us (random_8x6x5) | every domain reset | reload, sweeps again | all cells |
| MEM_WR cut halfway by a pull (random_8x6x5) | WINC over 0x000000 to 0x0000FF | CLEAR_WINC, rewrite | no word outside changed |
| cable pulled during the load (random_10x9x7) | 4 writes unanswered | sent again | all cells |
| one packet in two corrupted (random_8x6x5) | 6 faults, 2 NACKs | | all cells |
| one expected word corrupted (rest_8x6x5) | | | run fails as planned |
| bridge clock stopped for 500 ns, cable in (`--short-stop=200`) | bridge PLL out of lock, bridge side reset, PAUSED, DONE_TILES 1 | tile 1 | all cells |

The planted run reports

    sweep 1 cell (2,2,2) in SDRAM: 0000000 0000000 0000000 0000000 0000000, model 0000001 0000000 ...
    sweep 1 cell (2,2,2) differs in the MEM_RD readback
    sweep 1 cell (2,2,2) differs in the COPY stream
    FAIL: 3 errors

The 500 ns stop was added with the bridge PLL at 7d87e67 and run in `make top` (all 24 runs of
`tests/top/test_top.py` passed at 0d8aa83). Its check that the bridge side is reset within 100 us
of the stop was seen to fail on a copy of the RTL whose `clk_reset` ignores the bridge PLL's lock,
built with `RTL=<copy> BUILD=<folder> tb/run.sh`:

    4170.503 us: bridge side not reset within 100 us of a 500 ns bridge clock stop
    FAIL: 1 errors

On that copy the link rode through the stop in simulation, whose PLL model passes the clock on
unchanged. The random short stops that the host model used to plant (one in about 5,000 bridge
cycles) are now asked for by rate with `--clock-stops=RATE` and are off by default, because each
stop that the PLL's lock detector sees holds the bridge side in reset for 1 ms.

## 4 Line Coverage

`make -C tb coverage` built the full top with Verilator line coverage and ran the nine cases and
four directed runs (cable pull after a host stall, user reset, cut write and loss of lock) in
11.5 min. The RTL was that of the working tree after e6225d4. The summary was

    Folder         Lines     Hit   Cover
    core             922     902   97.8%
    fpu             1857    1713   92.2%
    generated       3321    3321  100.0%
    host             653     622   95.3%
    sdram            323     322   99.7%
    flash             87      54   62.1%
    trace            156     100   64.1%
    all             7512    7224   96.2%

The misses are mostly the eos table rows that the cases never address, and the trace and flash
units, which no case exercises beyond the image confirmation.

The same target was run again at a4992b5, which adds the flash update and two trace runs to the
nine cases and four directed runs, with `make coverage` from a clean checkout:

    Folder         Lines     Hit   Cover
    clk               47      47  100.0%
    common           148     145   98.0%
    core             946     928   98.1%
    flash             86      84   97.7%
    fpu             1866    1266   67.8%
    generated       3102    3102  100.0%
    host             658     634   96.4%
    sdram            389     388   99.7%
    tech              12      12  100.0%
    top               36      36  100.0%
    trace            161     161  100.0%
    all             7451    6803   91.3%

At dba28d9, with the reset and rate runs added to the target and the later RTL fixes in place,
the total was again 91.3% (6,808 of 7,453 lines), with core at 98.4% and host at 96.4%, and every
other folder as above.

At 0d8aa83, with the bridge pins in their I/O logic and the bridge PLL, `make coverage` from a
clean checkout gave 91.3% again (6,827 of 7,474 lines): clk 96.6% (57 of 59, the bridge PLL's
model among them), common 98.0%, core 98.4%, flash 97.7%, fpu 67.8%, generated 100.0%, host 96.4%,
sdram 99.7%, tech, top and trace 100.0%.

Of the 600 missed fpu lines, 595 are rows of the generated reciprocal and EOS tables that no case
addresses. The first run gave fpu 92.2% and did not list the clk, common, tech and top folders. The
cause of the lower fpu figure was not looked into. Trace rose from 64.1% to 100.0% and flash from
62.1% to 97.7%.

## 5 Rate Data Point

A 108 × 60 × 12 bubble case, four full tiles with 8 interior planes, was run for one sweep without
faults, contention, stalls or readback. The device reported

    sweep 1 done in 10879.2 us: 543700 core cycles, 55332 evaluations, 12630 empty slots, 510412 SDRAM data cycles
    sweep 1 rate: 4.285 million interior cells a second (46592 cells in 543700 core cycles)

and all 46,592 cells matched. The window fill at each tile-column start is paid over 8 planes here
against 60 at the full size, so this figure is not the full-size rate. The full-size case (`make -C tb fullsize`, 128 × 96 × 64, 12 tiles) ran once, on the working tree
of 09:05, in 78 min of wall time and 490 ms of simulated time. Host stalls of the transmit side were
still on in that run (11,517 stalls), so copy-out back-pressure is inside its figures.

    sweep 1 done in 140919.7 us: 7044850 core cycles, 743712 evaluations, 136894 empty slots
    sweep 1 rate: 4.858 million interior cells a second (684480 cells in 7044850 core cycles)
    sweep 2 rate: 4.848 million interior cells a second (684480 cells in 7059185 core cycles)

All 684,480 interior cells of both sweeps matched in SDRAM and in the COPY stream. Both rates are
below the 5.0 million target. The run has to be repeated without host stalls before the rate can
be judged, and the target now turns them off.

## 6 Faults Met on the Way

The first full-top run answered nothing for 1 ms after power-up, because the bridge stays in reset
until its clock has run steadily for that long, and the host's resends then met late answers with
tags it had dropped. The session now waits for a request that is still in the host's queue instead
of sending it again. Two-state simulation starts every register at zero, which puts a LOAD MODE
command on the SDRAM pins and strobes on the bridge pins at time zero, so both models ignore the
pins for the first microseconds. A pulled cable first let one more bridge clock edge through and
moved a word. The host model now stops its clock at once and moves nothing while the cable is out.

An earlier state of the engine and datapath, built into the engine stand-in, matched the model only
for the rest case and sweep 1 of the uniform case, and every cell of the random, flags, box and
bubble cases differed in SDRAM, readback and COPY alike. The state at 95f80b6 matches every cell.

## 7 Not Checked

Setup and hold at the pins and the read capture phase beyond the scrambled window of the SDRAM
model are not checked. TRACE_RD and the flash port are not exercised, apart from the image
confirmation and a FLASH_STATUS check that PROGRAMN was never pulsed. The 1 ms bridge hold is
checked only after a stop of the testbench's own, not after power-up. Only one seed was run for
each case.

## 8 Regression Tests of Three RTL Fixes

Three faults were fixed after 7bd57da, and each now has a test in the top-level testbench. In
6fe2e8e CLEAR_FLAGS clears `FP_FLAGS` again. The clear had been a branch of the CTRL decode that
the later accumulation of `fp_event` overrode in every cycle outside a core reset, against the
interface document, sections 2.1 and 2.8. In da7b929 the golden image answers `MEM_WR` and
`MEM_RD` with `WR_NACK` 3 and skips the write's payload. Before, the parser sent both to its memory
states, whose port the golden image ties idle, so neither the request nor any request behind it
was answered (interface document, sections 1.2 and 1.3). In b03660f the main PLL is built with
`INT_LOCK_STICKY` disabled. The primitive's default keeps `LOCK` high after the first lock, so a
loss of lock reset none of the domains that the specification, section 7.3, resets on it.

The tests are listed below.

| Test | CI group | Run |
|---|---|---|
| `test_clear_flags` | top-links | Scenario `clear-flags` on random_10x9x7, with cell (5,4,3) given ρ' = −lev_rho so that its total density is zero. NX 10, NY 9, NZ 7, `BUF_SEL` 0x24, RK_A 0, RK_B 1.0, RK_C 0 and `SWEEP_SEQ` 0x55, then START, a second START while BUSY (REFUSED) and one header with a bad CRC (`LINK_ERR` 1). After DONE `FP_FLAGS` must read 0x5, and 0 in a read queued right behind CLEAR_FLAGS, 50 us later and behind a second CLEAR_FLAGS, with REFUSED and `LINK_ERR` clear and DONE kept. |
| `test_golden_memory_requests` | top-links | Scenario `golden-memory` on the golden image. A `MEM_WR` of 4 words at 0x100 with good CRCs, then a `MEM_RD` of 4 words there, each with a `REG_RD` of `ID` queued behind it. Each must get `WR_NACK` 3 and the read its `REG_DATA`, within 500 us. |
| `test_reset[pll]` | top-reset-cases | Reset kind `pll` on random_110x7x5, with lock held off for 2 to 20 us (drawn from the seed) 10 to 350 us into sweep 1. While it is off, `sdram_rst_n`, `keep_rst_n` and `core_rst_n` must be asserted and the LEDs read 0x4 (lock, SDRAM ready and core port dark). `sdram_rst_n` and `keep_rst_n` are released 256 to 264 osc_clk cycles after lock returns, `core_rst_n` within 1 us of `keep_rst_n`, and neither osc_clk nor the bridge side is reset. A `STATUS` read waiting at the pins is answered at its first attempt with 0 (SDRAM_READY clear), and `STATUS` to `TILES` read their reset values. The host then loads again, and every interior cell of the sweep is compared. |

The `MEM_WR` payload of the golden test is itself a whole `REG_RD` frame under a tag that no
request uses, so a parser that hunted through the payload would answer it. On a copy of the RTL
whose golden parser hunts after that `WR_NACK` instead of skipping, the run failed with

    2666.356 us: session: answer type 0x81 with unknown tag 240
    FAIL: 1 errors

The zero-density input is made by the testbench from random_10x9x7 and not committed as a case
folder, because the model's driver has no kind for it and tests/cases holds exactly the folders
that `make -C model cases` writes. The model therefore gives no expected flags for it, and the
test takes 0x5 (invalid and divide by zero) as read from the RTL of 38b9f9d.

Each test was run on the tree of 7bd57da with the present `tb/` and `tests/top/`, so with the
behavioural EHXPLLL that keeps a sticky lock high through `tb_pll_hold()`, and on the working
tree at 38b9f9d. The command was `python3 -m pytest tests/top/test_top.py -k "clear_flags or
golden_memory"`, or `tests/top/test_top_reset.py -k "test_reset and pll"`, with `BUILD` and
`TEST_BUILD` set to a build folder of each tree. The results are given below.

| Test | 7bd57da | 38b9f9d | Wall time at 38b9f9d |
|---|---|---|---|
| `test_clear_flags` | failed, `FP_FLAGS` 0x5 in all three reads | passed, 0x0 in all three | 19 s |
| `test_golden_memory_requests` | failed, no answer to either request or the reads behind them | passed, each answered within 1 us | 0.8 s |
| `test_reset[pll]` | failed, lock kept, no domain reset, LEDs 0xF | passed, seeds 1 to 8 | 38 to 41 s, one of three workers |

The failing runs on 7bd57da ended with

    2955.360 us: FP_FLAGS reads 0x5 right behind CLEAR_FLAGS, expected 0
    3007.012 us: FP_FLAGS reads 0x5 50 us after CLEAR_FLAGS, expected 0
    3007.947 us: FP_FLAGS reads 0x5 right behind a second CLEAR_FLAGS, expected 0
    FAIL: 3 errors

    3161.805 us: MEM_WR of 4 words at 0x100 not answered within 500 us in the golden image
    3661.805 us: REG_RD of ID behind the MEM_WR not answered within 500 us in the golden image
    4161.805 us: MEM_RD of 4 words at 0x100 not answered within 500 us in the golden image
    4661.805 us: REG_RD of ID behind the MEM_RD not answered within 500 us in the golden image
    FAIL: 9 errors

    [  4109.575 us] 7 us into the loss: PLL lock 1, LEDs 0xf, asserted: none
    4109.575 us: sdram_rst_n not asserted while PLL lock is lost
    4109.575 us: keep_rst_n not asserted while PLL lock is lost
    4109.575 us: core_rst_n not asserted while PLL lock is lost
    FAIL: 7 errors

and the passing runs at 38b9f9d with

    result    clear flags: FP_FLAGS 0x5 after the sweep, 0x0 right behind CLEAR_FLAGS, 0x0 50 us later, 0x0 behind a second CLEAR_FLAGS
    result    golden memory: MEM_WR of 4 words at 0x100 WR_NACK 3, ID behind it read; MEM_RD of 4 words at 0x100 WR_NACK 3, ID behind it read
    [  4109.572 us] 7 us into the loss: PLL lock 0, LEDs 0x4, asserted: sdram_rst_n, keep_rst_n, core_rst_n
    [  4149.648 us] sdram_rst_n released 258.3 osc_clk cycles after the PLL locked again
    [  4149.648 us] keep_rst_n released 258.6 osc_clk cycles after the PLL locked again

At 38b9f9d `make top-links` closed with `19 passed, 19 deselected in 540.49s` and
`make top-reset-cases` with `22 passed, 21 skipped in 299.17s`, both at a load average of 11 to
14 from other jobs on the host. The earlier PLL test (`--pll-drop=10`) also fails on 7bd57da with
the sticky model, but only through 241 errors of the SDRAM model, such as "command before the
100 us power-up wait", because the testbench restarts the model while the device runs on.

**Not checked.** `make coverage` and `make top-resets`, whose lists now hold the `pll` kind, were
not run, and the `pll` kind was run on seeds 1 to 8 only by hand. The flags of the zero-density
sweep are not compared with the model.
