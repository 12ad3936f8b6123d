# Release Run: make full at 1ee912d

## 1 Run

Release 1.1 was built by one command from a clean clone of 1ee912d, whose RTL is the 62-cell RTL
of a8ec20b with the traced command length written as a size cast (45a422d). The build folder
started empty and lay under /var/cache, and the command was

    make -j10 -k -O full SHELL=<logging shell>

The logging shell ran each recipe line through `/bin/sh` and wrote its start, end and status to a
file, which gave the wall times below. `-k` let the other parts finish after one failed. The host
had 15 cores. A CI run, a coverage run, a planted netlist run and short testbench runs were made
beside the seeds. The run started on 24 December 2026 at 01:11:18 UTC, and its last part ended at 04:23:45 UTC, after
3 h 12 min. Make ended with "Target 'full' not remade because of errors", and the only failed
part was `top-resets` (section 4). Its exit status was not kept, because the shell that was to
write it ended first.

A first attempt at cd362bd was stopped after three minutes. Its four-state run stopped at
compile, because Icarus refused the part-select `mem_cmd_len[command_port][7:0]` of a
variable-indexed array element, and its golden synthesis passed although ABC had aborted. The
size cast of 45a422d compiles in Icarus with the same bits. ABC's `&mfs` step failed an assertion
(`Abc_LitIsCompl`) on the golden netlist of cd362bd, and Yosys reports a failed ABC run only as a
warning and goes on with the mapping written before that step. `syn/synth.sh` now fails when the
log holds such a warning, and the golden image is mapped with Yosys's default ABC9 script less its
final `&mfs` (1ee912d). With `&mfs` the golden synthesis of 1ee912d now stops with status 1, and
without it the golden netlist has the same 2,365 LUT4, 369 CCU2C and 1,538 flip-flops as the
mapping that the aborted run had left. The primary image's synthesis logs no failed ABC run.

The parts, their results and their wall times are given below.

| Part | Result | Wall time |
|---|---|---|
| synthesis | 42,300 LUT4, 4,970 CCU2C, 50,358 FF, 149 DP16KD, 41 MULT18X18D, no failed ABC run | 9 min 57 s |
| seed 1 (`pnr`) | every clock, hold, crossing bound and I/O budget met | 1 h 41 min |
| seed 2 (`pnr-2`) | met | 3 h 2 min |
| seed 3 (`pnr-3`) | met | 2 h 49 min |
| seed 4 (`pnr-4`) | met | 2 h 28 min |
| golden image | met | 32 s |
| flash file | assembled and checked | 17 s |
| netlist smoke test | pass, 90 of 90 cells | 18 min 0 s |
| full-size rates | pass, 5 runs of 2 sweeps | 1 h 5 min |
| resets on eight seeds | 87 of 88 runs pass, failed | 18 min 31 s |
| line coverage | 91.7% | 24 min 47 s |
| four-state run | pass | 17 min 33 s |
| bit-exact model, full size | pass | 1 min 19 s |
| protocol models | pass | 1 min 6 s |
| watchdog unit | 10 passed | 37 s |
| FP26 units out of context | 5 of 5 met 67 MHz | 3 to 4 s each |
| FP26 units against the library | 5 of 5, 0 mismatches | 5 to 6 s each |

Each seed reuses the one netlist, and its time runs from the end of synthesis. The top-level and coverage benches were built in 1 min 33 s and 52 s before the
simulations started.

## 2 Place and Route

Each seed ran `syn/pnr.sh --placer static --router router1` on the netlist of the one synthesis,
then `syn/report.py` and `syn/io_budget.py`, by the same recipe as `make seeds`. No allow-fail or
allow-unconstrained option was given. The table gives `syn/report.py`'s figures, with seed 1 of
release 1.0 (`runs/pnr_d9cea2a.md`) beside them.

| Seed | core_clk | sdram_clock | bridge_clock | osc_clk | Hold | Worst crossing | Router1 time |
|---|---|---|---|---|---|---|---|
| 1 | 73.65 MHz | 130.98 MHz | 128.34 MHz | 130.40 MHz | 0 violations, 0.317 ns | 7.22 ns against 10 ns | 5,504 s |
| 2 | 72.22 MHz | 135.52 MHz | 137.01 MHz | 155.88 MHz | 0 violations, 0.317 ns | 5.96 ns against 10 ns | 10,242 s |
| 3 | 71.51 MHz | 139.43 MHz | 133.74 MHz | 141.70 MHz | 0 violations, 0.359 ns | 6.15 ns against 10 ns | 9,447 s |
| 4 | 71.00 MHz | 145.67 MHz | 134.21 MHz | 142.67 MHz | 0 violations, 0.359 ns | 6.19 ns against 10 ns | 8,224 s |
| 1 at d9cea2a | 72.68 MHz | 133.58 MHz | 136.02 MHz | 141.34 MHz | 0 violations, 0.359 ns | 6.76 ns against 10 ns | 8,749 s |
| target | 50 | 125 | 100 | 25 | | | |

Every clock, hold and every crossing bound is met on all four seeds, the committed seed 1 among
them:

    PASS every clock met, hold met, every crossing within its bound

The worst crossing on every seed runs from the oscillator-domain reset chain into the bridge
power-up reset chain, as at release 1.0.

Utilization after packing is the same on every seed and is compared below with release 1.0.

| Resource | Release 1.0 (d9cea2a) | Release 1.1 (1ee912d) |
|---|---|---|
| LUT4 synthesized | 42,090 | 42,300 |
| CCU2C synthesized | 4,932 | 4,970 |
| LUT equivalents | 51,954 | 52,240 |
| Logic cells after packing | 59,847 (71.6%) | 60,207 (72.0%) |
| Flip-flops after packing | 50,094 | 50,133 |
| DP16KD | 149 | 149 |
| MULT18X18D | 41 | 41 |

The worst core_clk path of every seed again runs from an adder's operand register into its
alignment stage (13.58 ns and 16 levels on seed 1, `u_fadd_26`), with a margin of 42% to 47%.
sdram_clock keeps less than a tenth of margin on two seeds: 4.8% on seed 1 and 8.4% on seed 2,
against 11.5% and 16.5% on seeds 3 and 4 and 6.9% on seed 1 of release 1.0. Its worst path is
shown below.

| Seed | Delay | Levels | Path |
|---|---|---|---|
| 1 | 7.63 ns | 8 | a controller register in the cone of `slot_last` into the engine's command decision |
| 2 | 7.38 ns | 8 | the same |
| 3 | 7.17 ns | 9 | inside the engine's command decision |
| 4 | 6.87 ns | 8 | as seed 1 |

On seed 1 the path has 1.8 ns of logic in seven LUTs and 5.8 ns of routing, so the placement of the
controller rather than its depth sets the figure. The paths were not pipelined in this release,
because a change of the command decision needs another release run. They are listed in the
README's known issues. bridge_clock's worst path on every seed is again one level from the transmit FIFO's
block RAM into a data pin's I/O logic.

`syn/io_budget.py` passed on every seed with the margins of release 1.0 for the SDRAM and bridge
pins (SDRAM command setup 0.597 ns, bridge input hold 0.535 ns and setup 0.592 ns), because every
SDRAM and bridge pin is registered in its I/O logic. The flash margins differ by placement (MISO
hold 5.846 ns on seed 1). The bitstream of every seed was packed. The placement pictures are
`pnr_1ee912d_seed1.png` to `pnr_1ee912d_seed4.png`, with logic cells in grey, block RAM in blue,
multipliers in red and pins in green.

## 3 Golden Image and Flash File

`make golden` placed and routed the golden image with the default placer and no regions and met
every clock with hold, every crossing bound and its I/O budget.

| Clock | Release 1.0 (d9cea2a) | Release 1.1 (1ee912d) |
|---|---|---|
| bridge_clock | 129.27 MHz | 124.95 MHz |
| core_clk | 100.89 MHz | 96.43 MHz |
| osc_clk | 236.63 MHz | 233.54 MHz |
| Worst hold slack | 0.317 ns | 0.317 ns |

The golden image takes 3,478 logic cells and 3 DP16KD. Its bridge margins equal the primary
image's, and its flash MISO hold margin is 14.832 ns. `make flash-image` packed seed 1's image
with the golden image as its next boot and the golden image with the primary as its own, laid
both into the 128 Mbit file, took the jump table from ecpmulti, unpacked both images from the
file and checked both next-boot addresses and the jump to the golden image:

    build/flash/flash.bin: primary 1735300 bytes at 0x000000, golden 337635 bytes at 0x400000

## 4 Release Checks

The netlist smoke test ran sweep 1 of random_10x9x7 on the `synth_ecp5` netlist with the ECP5
cell models and both PLLs. Every interior cell was equal in SDRAM, readback and copy-out:

    [  2982.164 us] sweep 1: 90 interior cells, SDRAM 0 wrong, readback equal, COPY 0 wrong 0 missing, 15 rows 0 misplaced, largest header i 2 j 6
    PASS: 0 errors

Its planted run was made on the same synthesis after the release run, because the LUT that
section 4 of the netlist run record names no longer exists under that name. The sign LUT of
`u_fadd_00` (`s2_sign_LUT4_D`, INIT 16'hef40) was given its complement (16'h10bf), the only
difference between the two netlists, and the run failed with all 90 cells wrong and status 2.

The four-state run passed with the RTL rewritten in four places for Icarus (two array
parameters, one check function and one loop select):

    top four-state: 0 unknown values in 130000 checks over 2000 core cycles after reset
    PASS

and its planted missing reset failed with 3,999 unknown values.

Line coverage of the top-level testbench was 91.7% (6,858 of 7,476 lines: core 98.9%, host
96.4%, sdram 99.7%, trace 100.0%, flash 97.7%, fpu 69.1% with the generated reciprocal and EOS
tables making up 571 of the 618 missed lines). Every one of its 31 runs passed. `make coverage`
was run again on a clean clone of cd057b9, where it fails below 90% or on a run without a pass,
with the same figure and status 0.

`make tb-fullsize` ran both sweeps of the four full-size shapes at 62-cell rows and
512 × 32 × 48 at 56, with every interior cell equal to the model in SDRAM and copy-out and every
halo count equal to the tile geometry.

| Shape | TILE_COLS | Sweep 1 | Sweep 2 | Halo words a sweep |
|---|---|---|---|---|
| 128 × 96 × 64 | 62 | 5.431 (6,301,220 cycles) | 5.431 (6,301,222) | 4,230,144 |
| 192 × 64 × 64 | 62 | 5.425 (6,237,599) | 5.425 (6,237,586) | 4,230,144 |
| 64 × 192 × 64 | 62 | 5.370 (6,302,002) | 5.370 (6,302,021) | 4,230,144 |
| 512 × 32 × 48 | 62 | 5.453 (5,738,236) | 5.453 (5,738,226) | 3,760,128 |
| 512 × 32 × 48 | 56 | 5.433 (5,760,201) | 5.433 (5,760,187) | 3,787,776 |

The rates are in million interior cells a second at 50 MHz. Every sweep is within 127 cycles of
the runs of specification section 4.12.

`make top-resets` ran every reset case on seeds 1 to 8. 87 of the 88 runs passed. Seed 4 of the
SDRAM-domain reset failed:

    7017.204 us: access in the first cycle after sdram_rst_n not answered at once
    7017.204 us: SDRAM_READY set while the SDRAM is initialized again
    FAIL: 2 errors

The forced reset of 150 µs cut a COPY packet after 168 of its 271 payload words, and the host's
back-pressure bursts held `txe_n` high for more than 50 µs of the reset. A run of the same seed
with the host's receive words printed showed the device's sync word and status answer at
4163.815 µs, 0.5 µs after the release, taken by the host as payload of the cut packet, and the
host dropping that packet at 4338.919 µs. The read was answered only by its resend after the
3 ms time-out. The device follows the interface specification, section 1.3, so the miss is in
that rule, which lets a host that stalled during a core reset lose the first answer after it. It
is listed in the README's known issues with the fix that was not made. With the back-pressure
bursts off the same seed passes, because no packet is then cut.

The other parts passed: the protocol models (link model 2,573,878 states in 39 s, commit model
204 states, every fault variant finding its error), the bit-exact model on the full-size shapes
(tile order equal to the full mesh in both sweeps, divergence error 7.1e-6 to 1.5e-5), each FP26
unit out of context at 67 MHz on seed 1 (adder 92.8, multiplier 133.2, reciprocal 103.4, square
root 103.2, EOS 102.3 MHz), each FP26 unit against the C++ library (1,000,256 to 1,262,144
vectors, 0 mismatches) and the confirmation watchdog at its 10 s period (10 passed).

## 5 Not Checked

The dead-bridge run of the whole top level at the 10 s period is not part of `make full` and was
not run. Hold across clock crossings and the skew of the global clock network are not checked.
The figures of the bridge chip, SDRAM, flash and board in the I/O budgets are assumed. No
bitstream was loaded on a device.
