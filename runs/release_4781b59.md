# Release Run: make full at 4781b59

## 1 Run

Release 1.2 was built by one command from a clean clone of 4781b59. Its RTL adds to release 1.1
the flush run after every reopen of the host link, the PAUSED `EVENT` kept across a core reset,
`TILES` never read partial, the SDRAM controller's core ports closed from the SDRAM-domain reset
request and the SDRAM command decision's readiness flags registered from state. The commit itself
adds the nine new reset kinds to `make coverage`. The build folder started empty and lay under
/var/cache, and the command was

    make -j10 -k full

with its output sent to a file and its exit status written by the shell that started it. `make
full` kept each step's status and wall time in `build/full/status.tsv` itself. The host had 15
cores. A CI run, block testbench runs, and a planted and a clean netlist run on this run's
synthesis were made beside the seeds. The run started on 24 December 2026 at 15:02:59 UTC. Every
step but seed 2 had passed by 18:38:11 UTC, after 3 h 35 min. Seed 2 was still in router1 when
every process of the run was stopped. Its last line, written at 20:05:00 UTC, gave 10,455 arcs
left in router1's queue after 16,662 s of routing. Make had not ended, so this invocation has no
exit status and no summary. Sections 1.1 and 1.2 give a second invocation and a third attempt at
seed 2 alone.

The steps, their results and their wall times are given below, from `build/full/status.tsv`.

| Step | Result | Wall time |
|---|---|---|
| synthesis | 42,334 LUT4, 4,984 CCU2C, 50,380 FF, 149 DP16KD, 41 MULT18X18D, no failed ABC run | 12 min 45 s |
| seed 1 (`pnr`) | every clock above 1.1 times its frequency, hold, crossing bounds and I/O budgets met | 2 h 48 min 4 s |
| seed 2 (`pnr-2`) | cut off in router1 after 16,662 s of routing | more than 4 h 49 min |
| seed 3 (`pnr-3`) | met, as seed 1 | 2 h 43 min 23 s |
| seed 4 (`pnr-4`) | met, as seed 1 | 3 h 22 min 27 s |
| golden image | met | 34 s |
| flash file | assembled and checked | 18 s |
| netlist smoke test | pass, 90 of 90 cells | 22 min 38 s |
| full-size rates | pass, 5 shapes of 2 sweeps and one of 4 | 1 h 59 min 39 s |
| resets on eight seeds | 160 of 160 runs pass | 36 min 18 s |
| line coverage | 92.3%, 40 runs pass | 35 min 16 s |
| four-state run | pass | 22 min 21 s |
| bit-exact model, full size | pass | 1 min 40 s |
| protocol models | pass | 1 min 1 s |
| watchdog unit | 10 passed | 43 s |
| FP26 units out of context | 5 of 5 met 67 MHz | 2 to 5 s each |
| FP26 units against the library | 5 of 5, 0 mismatches | 5 to 9 s each |
| top-level bench build | pass | 1 min 49 s |
| coverage bench build | pass | 1 min 1 s |

Each seed reuses the one netlist, and its time runs from the end of synthesis. The simulations
ran beside the four seeds, and the load averages read during routing lay between 7 and 21.

### 1.1 Second Invocation

The same command was given again at 20:24:55 UTC in the same clone, still at 4781b59 with no
change, and the same build folder. The first invocation's status folder was copied aside, since
`make full` starts a new one. Make and the flow's stages skipped what they found already made:

- Synthesis, the golden image's synthesis and the place and route of seeds 1, 3 and 4 were
  skipped by `tools/stage.py`, because the digests of their inputs were unchanged. Each seed's
  picture, report and I/O budget were made again from its routed files, in 30 to 31 s.
- Make found the bench builds, the protocol models and the FP26 comparisons up to date (0.0 to
  0.5 s each).
- Seed 2 was placed and routed again from the start. Its placement was the same, with the same
  wirelength after each legalisation (664,008.875 and 827,771), and router1 took the same
  course (section 1.2).
- The top-level simulations and the full-size model ran again and gave the same figures: line
  coverage 92.3% with its 40 runs passing, 160 of 160 reset runs, 0 unknown values in the
  four-state run, 90 of 90 netlist cells equal, and each full-size sweep in the same number of
  core cycles as in section 4.

Seed 2 was still in router1 when every process of this invocation was stopped. Its last line,
written at 01:29 UTC on 25 December, gave 11,228 arcs left to route after 17,687 s of routing
and 1,786,000 iterations. Make had not ended, so this invocation has no exit status either.

### 1.2 Seed 2 Alone

Seed 2 was routed a third time, alone on the host, by `make pnr-2` in the same clone and build
folder, from 01:53 UTC on 25 December. `tools/stage.py` skipped synthesis. The placement was the
same as in both invocations. Router1 gave the same counts in every column of its progress table
as the second invocation at each of the 1,017 lines that it printed, and the second
invocation gave the same as the first at all 1,786 lines that both printed. Router1 ran slower
than in either invocation, although nothing else ran on the host and the kernel counted 0.01 s
of stolen time in a 10 s sample taken during routing:

| Iterations | First invocation | Second invocation | Seed 2 alone |
|---|---|---|---|
| 100,000 | 100 s | 102 s | 131 s |
| 500,000 | 1,923 s | 1,310 s | 2,077 s |
| 600,000 | 2,680 s | 1,842 s | 2,848 s |
| 1,000,000 | 5,740 s | 4,184 s | 6,410 s |
| 1,786,000 | 16,116 s | 17,687 s | |

The first invocation had the other three seeds and the simulations beside seed 2, the second the
simulations for the first hour and a CI run later. At the time of this record, the third attempt had
51,933 arcs left to route after 6,636 s of routing and 1,017,000 iterations at 03:55 UTC. At that
pace it could not finish before it was stopped with the host's other processes, which live at most
eight hours. The same course thus took up to 1.6 times as long from one attempt to another on this
host, and router1 has not finished seed 2 in any of the three; the longest reached 17,687 s of
routing. With synthesis and placement ahead of it, a run that includes seed 2 needs more than five
hours, so seed 2 has no routed figure (section 2) and `make full` no exit status.

## 2 Place and Route

Each seed ran `syn/pnr.sh --placer static --router router1` on the netlist of the one synthesis,
then `syn/report.py` and `syn/io_budget.py`, by the same recipe as `make seeds`. No allow-fail or
allow-unconstrained option was given. The table gives `syn/report.py`'s figures for each seed
before and after, with release 1.1 (1ee912d, `runs/release_1ee912d.md`) and the SDRAM change
alone (cd5fd40, `runs/sdram_margin_cd5fd40.md`) beside this run. The margin target is 1.1 times
each clock: core_clk 55, sdram_clock 137.5, bridge_clock 110 and osc_clk 27.5 MHz.

| Seed | Run | core_clk | sdram_clock | bridge_clock | osc_clk | Hold (nextpnr, SDF worst) | Worst crossing | Request crossing | Router1 |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1ee912d | 73.65 | 130.98 | 128.34 | 130.40 | 0, 0.317 ns | 7.22 ns | not present | 5,504 s |
| 1 | cd5fd40 | 70.03 | 165.18 | 133.07 | 130.17 | 0, 0.359 ns | 6.53 ns | 1.64 ns | 10,670 s |
| 1 | 4781b59 | 68.18 | 149.66 | 133.19 | 149.61 | 0, 0.317 ns | 4.46 ns | 1.84 ns | 9,315 s |
| 2 | 1ee912d | 72.22 | 135.52 | 137.01 | 155.88 | 0, 0.317 ns | 5.96 ns | not present | 10,242 s |
| 2 | cd5fd40 | 73.34 | 161.19 | 137.04 | 138.47 | 0, 0.332 ns | 6.36 ns | 1.83 ns | 9,519 s |
| 2 | 4781b59 | not routed (section 1.2) | | | | | | | more than 17,687 s |
| 3 | 1ee912d | 71.51 | 139.43 | 133.74 | 141.70 | 0, 0.359 ns | 6.15 ns | not present | 9,447 s |
| 3 | cd5fd40 | 69.24 | 165.15 | 136.00 | 134.05 | 0, 0.317 ns | 6.69 ns | 1.53 ns | 8,387 s |
| 3 | 4781b59 | 69.84 | 144.57 | 134.07 | 139.41 | 0, 0.317 ns | 5.09 ns | 1.65 ns | 8,976 s |
| 4 | 1ee912d | 71.00 | 145.67 | 134.21 | 142.67 | 0, 0.359 ns | 6.19 ns | not present | 8,224 s |
| 4 | cd5fd40 | 69.51 | 168.75 | 132.77 | 142.57 | 0, 0.359 ns | 5.83 ns | 1.84 ns | 10,297 s |
| 4 | 4781b59 | 67.71 | 153.87 | 133.64 | 135.72 | 0, 0.317 ns | 5.29 ns | 1.82 ns | 11,331 s |
| margin target | | 55 | 137.5 | 110 | 27.5 | | | 20 ns | |

Seeds 1, 3 and 4 meet every clock with a tenth of margin or more, hold, every crossing bound and
the I/O budget of every interface:

    PASS every clock met, hold met, every crossing within its bound
    PASS every margin at or above zero

Seed 2 placed and entered router1 with the other seeds. The arcs left in its router1 queue fell from
64,861 at 4,934 s of routing to 23,336 at 11,514 s, 12,188 at 14,879 s and 10,455 at 16,662 s
(1,817,000 iterations), when the run was stopped. It was the slowest of the four, with the machine
loaded by the simulations for the first two hours of routing. At 1,401,000 iterations it still had
25,058 arcs left, where seeds 1, 3 and 4 had 15,099 to 17,445, and those three finished at 1,523,685
to 1,567,110 iterations. Its placed wirelength after the last legalisation was 827,771, against
781,246 to 812,369 on the other three. The second invocation and the third attempt (sections 1.1 and
1.2) took the same course and did not finish either.

Router2 was run on the placement of each seed to see where seed 2 differs, as nextpnr
`--router router2 --router2-heatmap` on three threads with the same netlist, constraints, placer,
seed and floorplan, and stopped after its eighth or ninth iteration. Each seed placed with the same
wirelength as in the release run. Router2 reached its lowest count of overused wires at the sixth
iteration on every seed: 38,102 on seed 2 against 34,276, 34,980 and 34,913 on seeds 1, 3 and 4.
Summed over the congestion map of that iteration, seed 2 has 77,597 against 69,490 to 70,987, and
most of the difference lies in the middle of the die, between X 32 and 95 and Y 32 and 79; in the
block from X 32 to 63 and Y 48 to 79 alone it has 16,632 against 13,140 to 14,995. So seed 2's
placement is about a tenth more congested than the other three, in the middle of the die, while the
other three lie within about 2% of each other. Router1's time does not follow the same order among
seeds 1, 3 and 4 (seed 4, the slowest, lies between the other two), so the count marks seed 2 as the
outlier but does not predict router1's time.

Seed 2 therefore has no routed timing, hold, crossing or I/O budget figure, and no worst path.
What nextpnr gave for it is the timing estimate that it prints after placement, before routing.
That estimate is listed below beside the routed figures of the other seeds; it is not a result
against the target. On the three routed seeds, sdram_clock routed between 4.0% below and 2.8%
above its estimate, and core_clk, bridge_clock and osc_clk routed 12% to 55% above theirs.

| Seed | core_clk estimate, routed | sdram_clock estimate, routed | bridge_clock estimate, routed | osc_clk estimate, routed |
|---|---|---|---|---|
| 1 | 54.70, 68.18 | 145.58, 149.66 | 118.92, 133.19 | 98.41, 149.61 |
| 2 | 56.68, not routed | 158.30, not routed | 119.80, not routed | 94.93, not routed |
| 3 | 58.04, 69.84 | 150.63, 144.57 | 118.92, 134.07 | 94.38, 139.41 |
| 4 | 55.14, 67.71 | 157.06, 153.87 | 118.92, 133.64 | 87.70, 135.72 |

sdram_clock keeps 15.7% to 23.1% of margin on the three finished seeds, against 4.8% to 16.5% at
1ee912d, but 15 to 21 MHz less than the SDRAM change alone reached at cd5fd40. Its worst paths
now lie inside the command decision itself.

| Seed | Delay | Levels | Path |
|---|---|---|---|
| 1 | 6.68 ns | 8 | an engine register that synthesis named after `timers_closed` into the register named after `bank_change` |
| 3 | 6.92 ns | 8 | the arbiter's head register into the register named after `bank_change` |
| 4 | 6.50 ns | 7 | the arbiter's head register into the register named after `timers_closed` |

The names are those that nextpnr prints, which synthesis takes from nearby nets. The two registers
of each path were then looked up by their source attribute in `routed.json` and
`build/synth/chepstow.json`. On seed 1 the path starts in the bank timer block of `sdram_engine.sv`
(its `always_ff` at line 338), on seeds 3 and 4 in the head and next registers of `sdram_arbiter.sv`
(line 283), and on every seed it ends in the block at line 423 that registers the readiness flags
and the command of the cycle before. On seeds 1 and 3 the end register takes the decision's
`bank_change` as its input, so it is `bank_change_last`, and the path runs through the whole command
decision. The LUTs between carry only the cell library's source and nets that synthesis named
itself, so the expression that each maps was not found. The deepest chain from the head register
into the readiness flags was seven levels at cd5fd40 (its run record, section 3). Why these paths
place longer beside the link changes than on the netlist of cd5fd40 was not traced. core_clk's worst
path on every seed runs through an FP26 adder, as at release 1.1 (14.32 to 14.77 ns, a margin of 35%
to 40%). The worst crossing runs from the oscillator-domain reset chain into the bridge power-up
reset chain on every seed, and the named crossing of the SDRAM reset request into the controller's
core ports is 1.65 to 1.84 ns against 20 ns.

Utilization after packing is the same on every seed: 60,291 logic cells (72.1%), 50,155
flip-flops, 149 DP16KD and 41 MULT18X18D, against 60,207, 50,133, 149 and 41 at release 1.1.
`syn/io_budget.py` gave the margins of release 1.1 for the SDRAM and bridge pins (SDRAM command
setup 0.597 ns, bridge input hold 0.535 ns and setup 0.592 ns), and flash MISO hold of 6.124 to
6.366 ns. The bitstream of every finished seed was packed. The placement pictures are
`pnr_4781b59_seed1.png`, `pnr_4781b59_seed3.png` and `pnr_4781b59_seed4.png`, with logic cells
in grey, block RAM in blue, multipliers in red and pins in green.

## 3 Golden Image and Flash File

`make golden` placed and routed the golden image with the default placer and no regions and met
every clock with hold, every crossing bound and its I/O budget.

| Clock | Release 1.1 (1ee912d) | Release 1.2 (4781b59) |
|---|---|---|
| bridge_clock | 124.95 MHz | 127.83 MHz |
| core_clk | 96.43 MHz | 96.87 MHz |
| osc_clk | 233.54 MHz | 244.68 MHz |
| Worst hold slack | 0.317 ns | 0.359 ns |

The golden image takes 3,542 logic cells and 3 DP16KD. Its worst crossing is 2.08 ns from the
oscillator reset chain into the bridge power-up reset chain, against 10 ns. Its bridge margins
equal the primary image's (input hold 0.535 ns, input setup 0.592 ns), and its flash MISO hold
margin is 15.402 ns.

`make flash-image` packed seed 1's image with the golden image as its next boot and the golden
image with the primary as its own, laid both into the 128 Mbit file, took the jump table from
ecpmulti, unpacked both images from the file and checked both next-boot addresses and the jump
to the golden image:

    build/flash/flash.bin: primary 1739018 bytes at 0x000000, golden 339733 bytes at 0x400000

## 4 Release Checks

The netlist smoke test ran sweep 1 of random_10x9x7 on the `synth_ecp5` netlist with the ECP5
cell models and both PLLs. Every interior cell was equal in SDRAM, readback and copy-out:

    [  3007.888 us] sweep 1: 90 interior cells, SDRAM 0 wrong, readback equal, COPY 0 wrong 0 missing, 15 rows 0 misplaced, largest header i 2 j 6
    PASS: 0 errors

The planted run was made on this run's synthesis beside the seeds by `make tb-netlist-planted`,
which was added after this commit and reads the netlist in place (`runs/tb_netlist.md`, section
9). It found the sign LUT of `u_fadd_00` through bit 25 of its result register
(`s2_sign_LUT4_A`), inverted its INIT from 16'haae2 to 16'h551d, and the sweep ended with 90 of
90 cells wrong and `FAIL: 16 errors`.

The four-state run passed with the RTL rewritten in four places for Icarus:

    top four-state: 0 unknown values in 130000 checks over 2000 core cycles after reset

and its planted missing reset failed with 3,999 unknown values.

Line coverage of the top-level testbench was 92.3% (6,950 of 7,526 lines: core 99.0%, host
96.5%, sdram 99.8%, trace 100.0%, flash 97.7%, fpu 71.4%, with the generated reciprocal and EOS
tables making up 529 of the 576 missed lines). Every one of its 40 runs passed, the nine reset
kinds of the link resynchronization and the `TILES` wait among them. Of the host lines still
missed, 21 are in the parser and one in the framer.

`make tb-fullsize` ran the four full-size shapes at 62-cell rows and 512 × 32 × 48 at 56 for
both sweeps, and 128 × 96 × 64 for two Runge-Kutta steps, with every interior cell equal to the
model in SDRAM and copy-out and every halo count equal to the tile geometry.

| Shape | TILE_COLS | Sweeps | Rate of each sweep (core cycles) | Halo words a sweep |
|---|---|---|---|---|
| 128 × 96 × 64 | 62 | 2 | 5.431 (6,301,231), 5.431 (6,301,193) | 4,230,144 |
| 192 × 64 × 64 | 62 | 2 | 5.425 (6,237,586), 5.425 (6,237,592) | 4,230,144 |
| 64 × 192 × 64 | 62 | 2 | 5.370 (6,302,069), 5.370 (6,302,001) | 4,230,144 |
| 512 × 32 × 48 | 62 | 2 | 5.453 (5,738,212), 5.453 (5,738,225) | 3,760,128 |
| 512 × 32 × 48 | 56 | 2 | 5.433 (5,760,209), 5.433 (5,760,190) | 3,787,776 |
| 128 × 96 × 64 | 62 | 4 | 5.431 (6,301,231), 5.431 (6,301,193), 5.431 (6,301,170), 5.432 (6,301,014) | 4,230,144 |

The rates are in million interior cells a second at 50 MHz, and every sweep reaches the 5.0 of
the requirements. Each sweep is within 70 cycles of the same sweep at 1ee912d, so the flush run
and the SDRAM change cost no measurable rate.

`make top-resets` ran the 20 reset kinds on seeds 1 to 8, and all 160 runs passed. The SDRAM-domain
reset on seed 4, the one failure of release 1.1, passed. Every first request after the last reopen
was answered at its first attempt. Each of the 96 flush runs that the testbench counted to
their end was 1,030 words, and the 24 first runs that a second close cut on purpose were counted
again from the next reopen.

The other parts passed: the protocol models (link model 2,573,878 states in 42 s, commit model
204 states, framing model 44,572 states below 1 s, every fault variant finding its error), the
bit-exact model on the full-size shapes (tile order equal to the full mesh in both sweeps,
divergence error 7.1e-6 to 1.5e-5), each FP26 unit out of context at 67 MHz on seed 1 (adder
92.8, multiplier 133.2, reciprocal 103.4, square root 103.2, EOS 102.3 MHz), each FP26 unit
against the C++ library (1,000,256 to 1,262,144 vectors, 0 mismatches) and the confirmation
watchdog at its 10 s period (10 passed).

## 5 Not Checked

The dead-bridge run of the whole top level at the 10 s period is not part of `make full` and was
not run. Hold across clock crossings and the skew of the global clock network are not checked.
The figures of the bridge chip, SDRAM, flash and board in the I/O budgets are assumed. No
bitstream was loaded on a device.
