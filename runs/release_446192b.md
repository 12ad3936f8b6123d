# Release Run: make full at 446192b

## 1 Run

Release 1.3 was built by one command from a clean clone of 446192b. Its RTL changes release 1.2
(4781b59) in four places, each a fault of the retained block, the golden image or the clocks:

- CLEAR_FLAGS clears `FP_FLAGS` again (6fe2e8e). The clear was a branch of the CTRL decode that a
  later assignment of the same block, the accumulation of `fp_event`, overrode in every cycle
  outside a core reset. CLEAR_WINC was given the same single assignment, so a write failing in the
  cycle of the clear leaves WINC set with its own range.
- The golden image answers `MEM_RD` and `MEM_WR` with `WR_NACK` 3 (da7b929). Its parser had sent
  both to states that wait for ever on the tied-off memory port, so the link took no request after
  them until the reset button.
- The main PLL is built with `INT_LOCK_STICKY` disabled (b03660f), so a loss of lock now resets the
  SDRAM, keep and core domains. The testbench's PLL model now honours the parameter.
- A cut of the previous sweep's copy-out in the cycle in which a START is accepted no longer sets
  CUT and `CUT_TILE` of the new sweep (446192b). An audit of every register assigned twice in one
  block of the hand-written RTL found this one case beside `FP_FLAGS` and WINC.

The build folder started empty and lay under /var/cache, and the command was

    make -j10 -k full

with its output sent to a file and its exit status written by the shell that started it. The host
had 15 cores. Two CI runs, the `pll` reset kind on eight seeds and the block benches of the new
tests were run beside the seeds. The run started on 25 December 2026 at 18:43:16 UTC and ended at
23:08:37 UTC, after 4 h 25 min, with exit status 0. Every step but seed 4 had passed by 21:41:45
UTC, and seed 4 passed at the end. The summary of `tools/full_status.py` ended with

    full_status: 28 of 28 parts passed, status in build/full/status.tsv

The steps, their results and their wall times are given below, from `build/full/status.tsv`.

| Step | Result | Wall time |
|---|---|---|
| synthesis | 42,366 LUT4, 4,986 CCU2C, 50,380 FF, 149 DP16KD, 41 MULT18X18D | 11 min 30 s |
| seed 1 (`pnr`) | every clock above 1.1 times its frequency, hold, crossing bounds and I/O budgets met | 2 h 46 min 40 s |
| seed 2 (`pnr-2`) | met, as seed 1 | 2 h 7 min 18 s |
| seed 3 (`pnr-3`) | met, as seed 1 | 2 h 24 min 40 s |
| seed 4 (`pnr-4`) | met, as seed 1 | 4 h 13 min 50 s |
| golden image | met | 52 s |
| flash file | assembled and checked | 18 s |
| netlist smoke test | pass, 90 of 90 cells | 24 min 31 s |
| planted netlist fault | failed as required | 25 min 4 s |
| full-size rates | pass, 5 shapes of 2 sweeps and one of 4 | 2 h 33 min 21 s |
| resets on eight seeds | 160 of 160 runs pass | 39 min 28 s |
| line coverage | 92.2%, every run passing | 47 min 59 s |
| four-state run | pass | 21 min 50 s |
| bit-exact model, full size | pass | 2 min 15 s |
| protocol models | pass | 1 min 41 s |
| watchdog unit | 10 passed | 48 s |
| FP26 units out of context | 5 of 5 met 67 MHz | 4 to 6 s each |
| FP26 units against the library | 5 of 5, 0 mismatches | 9 to 14 s each |
| top-level bench build | pass | 2 min 6 s |
| coverage bench build | pass | 1 min 11 s |

Each seed reuses the one netlist, and its time runs from the end of synthesis. Two earlier starts
of the same command were stopped after eight minutes each. The first, at 18:27 UTC on b03660f,
had two steps failing because pytest was not yet installed on this host, which was then given
what `.ci/run` installs. The second, at 18:35 UTC on e447f32, was stopped when the fourth fault was
found.

## 2 Place and Route

Each seed ran `syn/pnr.sh --placer static --router router1` on the netlist of the one synthesis,
then `syn/report.py` and `syn/io_budget.py`, by the same recipe as `make seeds`. No allow-fail or
allow-unconstrained option was given. Synthesis gave 42,366 LUT4, 4,986 CCU2C, 50,380 flip-flops,
149 DP16KD and 41 MULT18X18D, which is 52,338 LUT equivalents, and packing gave 60,329 logic cells
(72%) and 50,155 flip-flops. The margin target is 1.1 times each clock: core_clk 55, sdram_clock
137.5, bridge_clock 110 and osc_clk 27.5 MHz. The table gives `syn/report.py`'s figures for each
seed, with release 1.2 (`runs/release_4781b59.md`) above this run.

| Seed | Run | core_clk | sdram_clock | bridge_clock | osc_clk | Hold (nextpnr, SDF worst) | Worst crossing | Request crossing | Router1 |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 4781b59 | 68.18 | 149.66 | 133.19 | 149.61 | 0, 0.317 ns | 4.46 ns | 1.84 ns | 9,315 s |
| 1 | 446192b | 67.96 | 155.84 | 130.14 | 138.68 | 0, 0.359 ns | 4.45 ns | 2.01 ns | 9,165 s |
| 2 | 4781b59 | not routed | | | | | | | more than 17,687 s |
| 2 | 446192b | 68.53 | 152.00 | 135.30 | 139.20 | 0, 0.317 ns | 5.01 ns | 1.36 ns | 6,883 s |
| 3 | 4781b59 | 69.84 | 144.57 | 134.07 | 139.41 | 0, 0.317 ns | 5.09 ns | 1.65 ns | 8,976 s |
| 3 | 446192b | 69.38 | 162.42 | 130.91 | 143.12 | 0, 0.359 ns | 4.70 ns | 1.33 ns | 7,840 s |
| 4 | 4781b59 | 67.71 | 153.87 | 133.64 | 135.72 | 0, 0.317 ns | 5.29 ns | 1.82 ns | 11,331 s |
| 4 | 446192b | 64.90 | 150.88 | 135.70 | 141.24 | 0, 0.359 ns | 3.21 ns | 1.64 ns | 14,434 s |
| margin target | | 55 | 137.5 | 110 | 27.5 | | 10 ns | 20 ns | |

The worst crossing of every routed seed runs from osc_clk into bridge_clock, the oscillator's
reset chain into the bridge power-up reset chain. The worst paths inside each clock are given
below.

| Seed | sdram_clock | core_clk |
|---|---|---|
| 1 | 6.42 ns, 8 levels, from a register named after the arbiter's `head_full` | 14.71 ns, 16 levels, a datapath operand register into `u_fadd_24`'s first stage |
| 2 | 6.58 ns, 8 levels, between registers named after the arbiter's `grant` | 14.59 ns, 41 levels, from a register of the write streamer's FIFO |
| 3 | 6.16 ns, 7 levels, between registers named after the arbiter's `grant` | 14.41 ns, 44 levels, from the same register |
| 4 | 6.63 ns, 8 levels, from a register named after the arbiter's `head_full` | 15.41 ns, 9 levels, between cells that synthesis named after the retained block's `start_pulse` and the framer's `copy_slot` |

All four seeds meet every clock with a tenth of margin or more, hold, every crossing bound and
the I/O budget of every interface (SDRAM worst 0.597 ns, bridge input hold 0.535 ns, flash MISO
hold 5.083 to 6.061 ns). `syn/report.py` and `syn/io_budget.py` ended each of them with

    PASS every clock met, hold met, every crossing within its bound
    PASS every margin at or above zero

Utilization after packing is the same on every seed, and the bitstream of every finished seed was
packed. The placement pictures are `pnr_446192b_seed1.png` to `pnr_446192b_seed4.png`, with
logic cells in grey, block RAM in blue, multipliers in red and pins in green.

Seed 4 was the slowest of the four. Its arcs left to route fell from 62,977 at 3,698 s of routing to
30,030 at 7,414 s, 17,441 at 11,850 s and 10,590 at 13,349 s, and router1 finished at 14,434 s and
1,641,101 iterations, where seeds 1 to 3 had finished at 1,326,497 to 1,483,924. Its estimate after
placement, core_clk 49.19 and sdram_clock 137.87 MHz, was the lowest of the four, and it routed to
64.90 and 150.88 MHz. On every seed core_clk routed 25% to 32% above its estimate.

Seed 2 routed this time. Its placement is a new one, because the netlist changed, and router1
finished it in 6,883 s of routing and 1,332,973 iterations, the fastest of the four. At 4781b59
router1 had not finished seed 2 in any of three attempts, so the seed that router1 finds hardest
moves with the netlist.

## 3 Golden Image and Flash File

`make golden` placed and routed the golden image with the default placer and no regions and met
every clock with hold, every crossing bound and its I/O budget. The parser's answer to memory
requests added no block RAM and no clock.

| Clock | Release 1.2 (4781b59) | Release 1.3 (446192b) |
|---|---|---|
| bridge_clock | 127.83 MHz | 131.48 MHz |
| core_clk | 96.87 MHz | 103.97 MHz |
| osc_clk | 244.68 MHz | 234.14 MHz |
| Worst hold slack | 0.359 ns | 0.359 ns |

The golden image takes 3,350 logic cells and 3 DP16KD. Its worst crossing is 1.81 ns from osc_clk
into bridge_clock, against 10 ns. Its bridge margins equal the primary image's (input hold 0.535
ns, input setup 0.592 ns), and its flash MISO hold margin is 14.962 ns.

`make flash-image` packed seed 1's image with the golden image as its next boot and the golden
image with the primary as its own, laid both into the 128 Mbit file, took the jump table from
ecpmulti, unpacked both images from the file and checked both next-boot addresses and the jump
to the golden image:

    build/flash/flash.bin: primary 1737665 bytes at 0x000000, golden 335994 bytes at 0x400000

## 4 Release Checks

The netlist smoke test ran sweep 1 of random_10x9x7 on the `synth_ecp5` netlist with the ECP5
cell models and both PLLs. Every interior cell was equal in SDRAM, readback and copy-out:

    [  3007.888 us] sweep 1: 90 interior cells, SDRAM 0 wrong, readback equal, COPY 0 wrong 0 missing, 15 rows 0 misplaced, largest header i 2 j 6
    PASS: 0 errors

`make tb-netlist-planted` on the same netlist found the sign LUT of `u_fadd_00` through bit 25 of
its result register, inverted it, and failed as required:

    netlist_plant: planted run failed as required, sweep 1: 90 interior cells, SDRAM 90 wrong, readback wrong, COPY 90 wrong, FAIL: 16 errors

The four-state run passed, and its planted missing reset failed with 3,999 unknown values:

    top four-state: 0 unknown values in 130000 checks over 2000 core cycles after reset

Line coverage of the top-level testbench was 92.2% (core 99.0%, host 95.1%, sdram 99.8%, trace
100.0%, flash 97.7%, clk 96.6%, fpu 71.4%), and every run passed. The generated reciprocal and EOS
tables make up 529 of the missed lines. The host parser has 31 lines missed, among them the golden
branches of `MEM_RD`, `MEM_WR` and `TRACE_RD` (15 lines), which the primary build cannot reach. The
`pll` kind is not among the coverage runs of this commit, and was added to them with its test
(fc17996).

`make tb-fullsize` ran the four full-size shapes at 62-cell rows and 512 × 32 × 48 at 56 for
both sweeps, and 128 × 96 × 64 for two Runge-Kutta steps, with every interior cell equal to the
model in SDRAM and copy-out and every halo count equal to the tile geometry. Every sweep took the
same number of core cycles as at 4781b59, so the four fixes cost no rate.

| Shape | TILE_COLS | Sweeps | Rate of each sweep (core cycles) |
|---|---|---|---|
| 128 × 96 × 64 | 62 | 2 | 5.431 (6,301,231), 5.431 (6,301,193) |
| 192 × 64 × 64 | 62 | 2 | 5.425 (6,237,586), 5.425 (6,237,592) |
| 64 × 192 × 64 | 62 | 2 | 5.370 (6,302,069), 5.370 (6,302,001) |
| 512 × 32 × 48 | 62 | 2 | 5.453 (5,738,212), 5.453 (5,738,225) |
| 512 × 32 × 48 | 56 | 2 | 5.433 (5,760,209), 5.433 (5,760,190) |
| 128 × 96 × 64 | 62 | 4 | 5.431 (6,301,231), 5.431 (6,301,193), 5.431 (6,301,170), 5.432 (6,301,014) |

The rates are in million interior cells a second at 50 MHz, and every sweep reaches the 5.0 of
the requirements.

`make top-resets` ran the 20 reset kinds of this commit on seeds 1 to 8, and all 160 runs passed.
Every request after the last reopen was answered at its first attempt. Summed over the 160 logs,
160 flush runs were counted to their end, each of 1,030 words, and 24 were cut by a second close
on purpose and counted again from the next reopen. The new kind `pll` came with its test after this
commit and was run on seeds 1 to 8 in a clean clone of e015a8b, whose RTL is that of 446192b, and
all eight passed (`seed 1: PASS: 0 errors` to `seed 8: PASS: 0 errors`, `1 passed in 120.06s`).

The other parts passed: the protocol models (link model 2,573,878 states in 53 s, commit model
204 states, framing model 44,572 states below 1 s, each of the eleven fault variants finding its
error), the bit-exact model on the full-size shapes (divergence error 7.1e-6 to 1.5e-5), each FP26
unit out of context at 67 MHz on seed 1 (adder 92.8, multiplier 133.2, reciprocal 103.4, square
root 103.2, EOS 102.3 MHz), each FP26 unit against the C++ library (1,000,256 to 1,262,144
vectors, 0 mismatches) and the confirmation watchdog at its 10 s period (10 passed).

## 5 Tests of the Four Faults

Each fault has a test that fails on the RTL of 7bd57da and passes on 446192b. The top-level tests
are described in `runs/tb_top_level.md`, section 8, and the block bench of the cut in
`runs/tb_resets.md`, section 9.

| Fault | Test | On 7bd57da | On 446192b |
|---|---|---|---|
| CLEAR_FLAGS leaves `FP_FLAGS` set | `test_clear_flags` (top-links) | `FP_FLAGS reads 0x5 right behind CLEAR_FLAGS, expected 0`, 3 errors | 0x5 after the sweep, then 0x0 three times |
| golden image hangs on a memory request | `test_golden_memory_requests` (top-links) | `MEM_WR of 4 words at 0x100 not answered within 500 us in the golden image`, 9 errors | `WR_NACK` 3 to each, `ID` read behind each |
| sticky main PLL lock | `test_reset[pll]` (top-reset-cases) | `7 us into the loss: PLL lock 1, LEDs 0xf, asserted: none`, 7 errors | lock 0, LEDs 0x4, the three resets asserted, released 258.3 osc_clk cycles after lock |
| old cut sets CUT of a new sweep | `tests/host/test_cut_start.py` (blocks) | offset 23: `new sweep shows CUT`, `CUT_TILE 0x011a` | 36 offsets pass, three planted faults fail |

The failing runs of the PLL test used the new PLL model with the old `clk_pll`. The existing
`--pll-drop` case of the link tests fails on the sticky build as well, but only through 241
errors of the SDRAM model, such as a command before the 100 µs power-up wait.

## 6 Not Checked

The dead-bridge run of the whole top level at the 10 s period is not part of `make full` and was
not run. Hold across clock crossings and the skew of the global clock network are not checked.
The figures of the bridge chip, SDRAM, flash and board in the I/O budgets are assumed. The
expected `FP_FLAGS` of the zero-density cell, 0x5, is taken from the RTL, not from the model. No
bitstream was loaded on a device.
