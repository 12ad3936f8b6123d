# chepstow-proto

A pre-silicon prototype of the accelerator chip's Euler stencil subsystem on
one LFE5U-85F, speed grade 8, CABGA381. The subsystem is SystemVerilog ASIC
RTL. The host loads a subdomain of up to 786,432 cells into SDRAM over a
32-bit USB FIFO bridge. The device runs both sweeps of the two-sweep
Runge-Kutta step over the interior through a window buffer and a statically
scheduled FP26 datapath, and returns each updated cell to SDRAM and to the
host.

The design is specified in `doc/specification.rst`, the ports, packets and
registers in `doc/interface.rst`, the pins in `doc/pin_plan.rst` and the
review of the plan in `doc/design_review.rst`. Run records are in `runs/`.

## Test command

    make test

CI runs `.ci/run`, which installs what the checks use and then runs
`make -j6 -O test`: Verilator lint of the whole top level and the pin checks,
regeneration of every generated file, the arithmetic, model, schedule,
datapath (with the wrapper and with the chip's clock-gate cell model),
trace, flash, issue-control, FIFO and register-slice tests, the ECP5 cell
model test, the top-level testbench on short frames (cases, resets, link
faults, trace capture, flash port, SDRAM controller bench, the 62-cell tile
changes) in seven groups
side by side, the mutation check, the hold and I/O budget checks on small
designs, the formal proof of the USB bridge port against its earlier
version (SymbiYosys), Yosys synthesis of the whole design with a check for
undefined constants in the netlist, and nextpnr packing.

Runs outside CI:

| Command | Run |
|---|---|
| `make model` | Murphi models of the host link, the commit pipeline and the link framing and their fault variants, one verifier thread each; rumur is taken from PATH or, as root, installed from the Debian package `rumur` |
| `make fullsize-model` | bit-exact model, the four full-size rate shapes at 62-cell rows and 512 × 32 × 48 at 56, both sweeps |
| `make ooc` | each FP26 unit placed and routed out of context at 67 MHz |
| `make fpu-equiv` | FP26 units against the C++ library on millions of vectors |
| `make seeds` | synthesis, then place and route on seeds 1 to 4, each judged by `syn/report.py` (Fmax, hold, crossings) and `syn/io_budget.py`, with a placement picture |
| `make golden`, `make flash-image` | golden image with its place and route, hold, crossing and I/O budget checks, and the flash file with both images |
| `make tb-fullsize` | top-level testbench, the four full-size rate shapes at 62-cell rows and 512 × 32 × 48 at 56, both sweeps, and 128 × 96 × 64 for two steps (four sweeps) |
| `make tb-netlist` | one sweep of a short case on the synthesized netlist with the ECP5 cell models |
| `make tb-netlist-planted` | the same sweep with one LUT of the netlist inverted, found through a named register, which must end with wrong cells |
| `make fourstate` | Icarus four-state run of the whole top level from power-up |
| `make top-resets` | every reset case of the top level on seeds 1 to 8 |
| `make tb-flash-watchdog` | dead bridge on the whole top level at the image's 10 s watchdog period (about 15 hours), not part of `make full` |
| `make flash-watchdog-unit` | `config_reload` alone at its 10 s period, also in CI's blocks group (30 s at 35797e6, `runs/flash_watchdog_unit.md`) |
| `make coverage` | line coverage of the top-level testbench |
| `make -j10 full` | every run above but `make tb-flash-watchdog`, side by side from committed files; synthesis and then the slowest seed make the longest path (4 h 25 min from a clean clone of 446192b, seed 4's place and route the longest path at 4 h 14 min, `runs/release_446192b.md` section 1; at 4781b59 seed 2 did not finish in three attempts; 3 h 12 min at 1ee912d) |

`make -j10 -k full` needs nothing beyond what `.ci/run` installs and the
tools that it checks for, whose installs also provide ecpmulti, ecpunpack,
verilator_coverage and yosys-config. The one addition is rumur, which
`make model` installs from the Debian package `rumur` when it runs as root
and finds none on PATH. Every step of the run, which is each of its parts
and the synthesis, golden image and bench builds that they share, keeps its
output in `build/full/<step>.log` and one line of `build/full/status.tsv`
with its start, end, wall time and exit status. The run ends with a table of
every step's status and wall time, and make exits non-zero when any step
failed or never ran. Without `-k`, make starts no new step after the first
failure, and the steps left are listed as not run. CI tests this on
stand-in steps (`tests/flow`).

## Layout

| Folder | Content |
|---|---|
| `kernel/` | kernel dataflow graph (Python) and the C++ kernel generator |
| `model/` | bit-exact C++ model, double-precision reference, case driver |
| `sched/` | schedule compiler that emits the datapath RTL |
| `rtl/` | RTL: `fpu`, `core` (stencil engine), `generated` (datapath), `sdram`, `host`, `clk`, `common`, `trace`, `flash`, `tech` (wrappers), `top` |
| `constr/` | LPF and pin checks |
| `syn/` | synthesis, place and route, out-of-context flow, golden image |
| `tb/` | top-level testbench with the SDRAM and host models |
| `tests/` | test suites, `tests/cases/` (cases written by the model driver) |
| `murphi/` | protocol models |
| `runs/` | run records |

## Status

Each figure names the run record it comes from and the commit it was
measured at. "CI at X" is a run of `.ci/run` on a clean clone of commit X
with an empty HOME.

**Release 1.3** is the RTL, constraints and flow of 446192b, on which
`make -j10 -k full` ran from a clean clone (`runs/release_446192b.md`).
Every place-and-route, golden, flash, netlist, four-state, coverage,
full-size and reset figure below comes from that run unless the row names
another commit. Its RTL mends four faults of release 1.2: CLEAR_FLAGS
left `FP_FLAGS` set, the golden image never answered `MEM_RD` or `MEM_WR`
and then took no other request, the main PLL was built with a sticky lock,
so a loss of lock reset none of the PLL domains, and a cut of the previous
sweep's copy-out in the cycle of an accepted START marked the new sweep as
cut. Each has a test that fails on the RTL of 7bd57da and passes now. The
later commits add and tighten those tests and change documents only.
Every step passed, and make exited with status 0. Release 1.3 meets every
clock with a tenth of margin, hold, every crossing bound and every I/O
budget on all four seeds, all 160 reset runs and the new PLL-loss kind on
eight seeds, the rate on every full-size shape and the two-step run, line
coverage, the netlist smoke test with its planted fault, the four-state
run and CI. It does not meet the LUT and EBR estimates (known issues 3 and
4), router2 does not finish (known issue 2), and it has not been loaded
on a device.

**Release 1.2** was the RTL, constraints and flow of 4781b59
(`runs/release_4781b59.md`). It met every clock with a tenth of margin on
seeds 1, 3 and 4, and router1 did not finish seed 2 in three attempts.

**Release 1.1** was the RTL, constraints and flow of 1ee912d, on which
`make -j10 full` ran in 3 h 12 min (`runs/release_1ee912d.md`). It met
every clock on all four seeds but kept less than a tenth of margin on
sdram_clock on two of them, and one of its 88 reset runs failed. Release
1.2 passes that run and keeps the margin on three of its four seeds.

**Release 1.0** was the RTL, constraints and flow of d9cea2a, with tile
rows of 56 cells, documented up to ce945ee (`runs/pnr_d9cea2a.md`).

The figures of each item are given below.

| Item | Target | Result | Source | Commit |
|---|---|---|---|---|
| Kernel | full scheme, count by class | 637 operations (FADD 331, FMUL 286, RCP 7, SQRT 6, EOS 7) | specification, section 2 | CI at bcf9a65 (graph regenerated) |
| Bit-exact model, full size | both sweeps, divergence error reported | divergence error 7.1e-6 and 1.0e-5 (128 × 96 × 64), 7.1e-6 to 1.5e-5 over the five runs; tile order equal to full mesh on the four rate shapes at 62-cell rows and on 512 × 32 × 48 at 56 | `runs/model_fullsize.md` sections 1 and 4, `runs/release_446192b.md` section 4 | 446192b (`make full`), first at 0a5de31 and da6c5c8 |
| Schedule | II = 8 | II = 8 with 43 FADD, 36 FMUL, 1 RCP, 1 SQRT, 1 EOS; latency 189; operations bound in four clusters, one per quarter of the die, each with room for an even share of the units and reading its own copy of the operand registers | `runs/schedule_report.txt`, specification section 5.7 | CI at bcf9a65 (report regenerated) |
| FP26 units alone | 67 MHz out of context | adder 90 to 98 MHz, multiplier 133 to 141 MHz, SFUs above 100 MHz, four seeds; on seed 1 at 446192b adder 92.8, multiplier 133.2, SFUs 102.3 to 103.4 MHz | `runs/ooc_fpu.md`, `runs/release_446192b.md` section 4 | eaf534b, 91e0f4e, 446192b (`make full`) |
| Protocol models | no error, each under 5 min | no error: link model 2,573,878 states in 53 s, commit model 204 states, framing model 44,572 states below 1 s; each of the eleven fault variants finds its error, the release 1.1 framing rule among them | `runs/murphi.md`, `runs/release_446192b.md` section 4 | 446192b (`make full`) |
| Unit, model, datapath and block tests | pass | unit 299 passed and 2 skipped, the balanced tile list and tile order at widths 62 and 56, the rate estimate against specification section 4.11 and the planted netlist pick among them; datapath 6 passed and 1 skipped, the wrapper and the chip's clock-gate cell model giving equal outputs in equal cycles; trace, flash (the confirmation watchdog at its 10 s period among them), sweep sequencer, `TILES` wait, CUT at a START, issue-control, FIFO and register-slice benches 44 passed; hold and I/O budget probes 40 passed | CI, `runs/clock_gate_cell.md`, `runs/io_budget.md`, `runs/flash_watchdog_unit.md`, `runs/tb_resets.md` sections 8 and 9 | CI at 175f669 |
| Bridge port proof | the bus rules of the port before its pins moved into I/O logic | PDR proof of all 50 outputs, 12 of 12 planted faults found; strict data check a listed expected failure | `runs/port_equivalence.md` | CI at 175f669 |
| Top-level testbench | every interior cell equal to the model, each domain's reset alone with its stated outcome | every test passing: twelve cases, a case of three Runge-Kutta steps (six sweeps) in which every buffer takes every role, three of them with tiles of unequal width or height at 62 × 32, directed link faults, resets and a 500 ns bridge clock stop, twenty-one reset kinds on seed 1 (seeds 1 to 8 in the row below), a loss of the main PLL's lock resetting the PLL domains, CLEAR_FLAGS clearing `FP_FLAGS` after a sweep that raised it, the golden image answering a read of registers 0x00 to 0x3F and START, and `MEM_WR` and `MEM_RD` with `WR_NACK` 3, trace capture with all 6,144 entries compared, flash port, SDRAM controller bench with each reset alone on eight seeds and a command and write word refused at the first edge of an SDRAM-domain reset, and the runs of the 62-cell change (a resume at tile 2, 14,080 column records with sweep-time writes refused above the old column region, row headers with i up to 1,042 and j up to 1,097, `txe_n` pulses of 1, 2, 3 and 24 cycles, planted receive faults) | `runs/tb_top_level.md`, `runs/tb_resets.md`, `runs/trace_top_level.md`, `runs/flash_top_level.md`, `runs/tb_sdram_controller.md`, `runs/release_446192b.md` section 5, specification section 11.2 | CI at 175f669 |
| Resets on eight seeds | each domain's reset alone with its stated outcome | 160 of 160 runs passed: the 20 reset kinds of 446192b, every first request after the last reopen answered at its first attempt, every flush run counted to its end 1,030 words; the new kind `pll` (loss of the main PLL's lock) 8 of 8 seeds, fails on the sticky build; on the release 1.1 RTL (009b72a) every kind new in release 1.2 fails | `runs/release_446192b.md` sections 4 and 5, `runs/tb_resets.md` section 7 | 446192b (`make full`), `pll` at e015a8b, a9bbef6 for release 1.1 RTL |
| Mutation check | every active row caught | 9 of 9 active rows caught, among them the host parser, the SDRAM engine, the sweep sequencer and two rows on the framer's flush run | `runs/tests_mutation.md`, `tests/mutation/table.csv` | e1ca76f, CI at 175f669 |
| Pins | every port with its pin, I/O standard and bank | 114 ports, LVCMOS33, each in an allowed bank, bridge_clk on the bridge PLL's dedicated input | `constr/check_pins.py`, pin and bank plan | CI at 175f669 |
| Line coverage | 90% of RTL lines | 92.2% (6,950 of 7,536; trace 100.0%, flash 97.7%, sdram 99.8%, host 95.1%, core 99.0%), every one of its 41 runs passing | `runs/release_446192b.md` section 4 | 446192b (`make full`) |
| Netlist smoke test | passes on the synthesized netlist | sweep 1 of random_10x9x7 on the `synth_ecp5` netlist with both PLLs, 90 of 90 interior cells equal in SDRAM, readback and copy-out; `make tb-netlist-planted` on the same netlist inverted the sign LUT of `u_fadd_00`, found through its result register, and failed with 90 cells wrong; 0 undefined constants in the netlist | `runs/release_446192b.md` section 4, `runs/tb_netlist.md` section 9 | 446192b (`make full`), CI at 175f669 (`make netlist-undefined`) |
| Four-state run | no unknown control output after reset | 0 unknown values in 130,000 checks of every output pin and readable register over 2,000 core cycles after reset; a planted missing reset gives 3,999 | `runs/release_446192b.md` section 4, `runs/fourstate_top.md` | 446192b (`make full`) |
| Sweep rate, whole top level | 5.0 M cells/s in each sweep at full size | under a working host (bridge txe_n gaps, status polled every 300 µs, one coordinate MEM_RD a sweep), every interior cell equal to the model, at 62-cell rows: 128 × 96 × 64 5.431, 192 × 64 × 64 5.425, 64 × 192 × 64 5.370 and 512 × 32 × 48 5.453 M cells/s in both sweeps; 512 × 32 × 48 at 56-cell rows 5.433, with 0.73% more halo words; 128 × 96 × 64 for two Runge-Kutta steps (four sweeps) at 5.431, 5.431, 5.431 and 5.432 | `runs/release_446192b.md` section 4, `runs/tb_fullsize_57cea89.md` sections 2 and 6, `runs/tb_occupancy_7a0f143.md`, specification section 4.12 | 446192b (`make full`), 57cea89 for the smaller shapes |
| Golden image | every clock met, hold too | bridge_clock 131.48, core_clk 103.97, osc_clk 234.14 MHz, worst hold slack 0.359 ns, every crossing within its bound, I/O budget met | `runs/release_446192b.md` section 3 | 446192b (`make full`) |
| Primary image, utilization | about 50,000 LUTs, 136 EBR, 84 multipliers | 52,338 LUT equivalents synthesized (42,366 LUT4, 4,986 CCU2C), 60,329 logic cells after packing (72.1%), 50,155 flip-flops, 149 EBR, 41 multipliers | `runs/release_446192b.md` section 2, specification section 10 | 446192b |
| Primary image, timing | every clock 1.1 times its frequency, hold too, on four seeds | met with a tenth of margin on all four seeds, the committed seed 1 among them: core_clk 64.90 to 69.38, sdram_clock 150.88 to 162.42, bridge_clock 130.14 to 135.70, osc_clk 138.68 to 143.12 MHz against 55, 137.5, 110 and 27.5; no hold violation, worst SDF hold slack 0.317 ns; worst crossing 5.01 ns against 10 ns, the SDRAM reset request into the controller 1.33 to 2.01 ns against 20 ns; bitstreams packed | `runs/release_446192b.md` section 2, `runs/pnr_hold.md` | 446192b (`make full`) |
| I/O budgets | every interface budgeted, assumed figures marked | met on all four seeds: SDRAM worst 0.597 ns, USB bridge worst 0.535 ns (input hold), flash worst 5.083 ns; golden image's bridge and flash met | `runs/release_446192b.md` section 2, `runs/io_budget.md` section 6, specification sections 7.5, 7.8 and 7.9 | 446192b (`make full`) |
| Flash file | both images, each booting the other | primary of seed 1 and golden image assembled, unpacked and checked | `runs/release_446192b.md` section 3, `runs/trace_flash_image.md` section 5 | 446192b (`make full`) |
| CI time | about twenty minutes | 18 min 59 s with nothing else running; 23 min 46 s at e015a8b beside the four place-and-route runs and the full-size simulations of the release run | `.ci/run` | CI at 175f669 |

## Known issues

Each item is a missed target, a failing or expected-failing test, a
weakness found by a check or by reasoning, or a part not yet built, with its
reason.

1. **Shapes with few planes, mostly 12-row tiles or one narrow tile fall
   below the rate.** Every full-size rate shape reaches 5.0 million cells a
   second at 62-cell rows (status table). Of the smaller shapes of
   specification section 4.12, run for one sweep each at 57cea89 (RTL of
   acb058c), 128 × 96 × 24, 128 × 96 × 16 and 128 × 96 × 8 (4.945, 4.538
   and 3.217) are held by their tile fills, 128 × 12 × 64 (4.985) by its
   12-row tiles, which run 1.17 evaluations for each new cell, and
   16 × 16 × 64 (3.819) by its one 16-cell tile, whose rows the −y flux
   rule of section 4.5 holds to 17 slots. Balancing cannot lift a tile to
   19 cells when the interior is narrower than 15 columns. The second
   shape that was planned, 64 × 128 × 96, could not be run, because the
   model's bubble case goes invalid above about 84 levels.
2. **Routing takes about two hours or more a seed, and only router1
   finishes.** Router1 took 9,165, 6,883, 7,840 and 14,434 s on seeds 1 to 4
   of 446192b, with other runs beside them (8,976 to 11,331 s on seeds 1, 3
   and 4 of 4781b59, where it did not finish seed 2 in three attempts, the
   longest with 17,687 s of routing). Which seed is slowest moves with the
   netlist, and the slowest sets the length of `make full`. The same course
   took up to 1.6 times as long from one attempt to another on the build
   host. Router2 levels off at about 35,000 overused wires after the fifth
   or sixth iteration and then rises, also with timing-driven routing off,
   because the general routing is about 68% used over the whole die
   (`runs/pnr_routing.md`, sections 3 to 5.7). Long-lived values kept per
   producing unit in block RAM cut the packed logic cells from 60,113 to
   57,437 in a trial, but with the block RAMs held in their clusters the
   placed wirelength rose by 7% and router2's overuse by about a fifth, so
   that trial is not committed (`runs/pnr_primary_routed.md`, section 3).
3. **LUT use is above the estimate.** The image takes 52,338 LUT
   equivalents at 446192b against about 50,000 (specification section 10.1), so its
   logic fill after packing is 72% rather than the 60% that the
   requirements expect. Each FP26 adder takes about 520 LUT equivalents
   against 350, and three attempts did not reach 380 because a bare
   single-path adder already maps to 438 in this flow (`runs/ooc_fpu.md`,
   section 6.4). Operand routing and value storage take about 14,900 LUT4
   against 6,500 by the schedule compiler's estimate.
4. **EBR use is above the estimate:** 149 against 136. The per-column table
   of a tile needs 18 blocks and the trace 24 (specification, section 10).
5. **The bridge I/O budget rests on assumed figures.** It passes on every
   routed seed and on the golden image with 0.535 ns of input hold and
   0.592 ns of input setup as its smallest margins, an input window of
   1.127 ns. The bridge chip's figures are FT601-class assumptions, and the
   PLL's phase error (±0.5 ns), the equal global network delay on its two
   branches and the uncompensated input buffer of the reference pin are
   assumed, because neither the timing database nor nextpnr gives them
   (specification section 7.8, `runs/io_budget.md`). Every SDRAM, flash,
   board and oscillator figure of the budgets is assumed too, not read
   from a data sheet.
6. **Each bridge clock stop resets the bridge side.** The bridge PLL's
   lock is not sticky, so a stop that its lock detector sees holds the
   bridge domain in reset for about 1 ms, and the host must resend what
   was cut (design review, row R4-15). The lock detector's real threshold
   is not known. The testbench's PLL model drops lock after a gap of
   200 ns, the random stops of the host model are off by default, and one
   500 ns stop is run in CI (`runs/tb_top_level.md`, section 3).
7. **SDRAM contents across an SDRAM-domain reset alone.** The controller
   now closes its core ports from the reset request itself, and the
   controller bench's command and write word offered at the first edge of
   that reset are refused on all eight seeds (ca557c6). SDRAM contents are
   still not guaranteed across that reset, because refresh stops for the
   102.4 µs power-up wait and an open row stays open past tRAS maximum.
   The image resets that domain alone only when the testbench forces it.
8. **Device-to-host bursts run at half rate.** A refused word is known at
   the bridge pins one cycle late, so the bridge writes one word every
   second cycle (200 MB/s). Host-to-device bursts run at the full
   400 MB/s, and the core side limits sustained traffic to 200 MB/s in
   both directions (specification section 8.1).
9. **Read capture uses sdram_clk, not a separate capture clock.** An ECP5
   IOLOGIC block has one clock for a pin's input and output registers, so
   the phase moved to the forwarded SDRAM clock (specification, section 7).
   The SDRAM I/O budget's worst margin is 0.597 ns with the device's timing
   database and assumed SDRAM and board figures, which must be rechecked
   with real ones.
10. **Not run on hardware.** No bitstream has been loaded on a device. The
    bridge PLL's lock and phase, the flash fallback, the PROGRAMN reload
    and the golden image's recovery of a primary image with a dead host
    bridge were checked in simulation, by the I/O budget and by unpacking
    the assembled flash file only.
11. **Release checks with limits.** The netlist smoke test runs one sweep
    of one case, zero-delay and two-state, with assumed pad delays
    (`runs/tb_netlist.md`). The four-state run covers power-up only and
    runs the RTL with four constructs rewritten in build copies for Icarus
    and the PLL's own simulation model (`runs/fourstate_top.md`). The flash
    watchdog's 10 s period is checked on the watchdog's own unit
    (`make flash-watchdog-unit`), while the dead-bridge run of the whole top
    level at that period (`make tb-flash-watchdog`, about 15 hours) was
    started and not run to its end. The line coverage in the status table is
    counted with the generated FP26 tables, whose unaddressed rows make up
    529 of its 586 missed lines (`runs/release_446192b.md`, section 4). The
    planted netlist fault inverts one LUT, found through the sign bit of
    `u_fadd_00`'s result register, so it makes every cell wrong and shows
    that the smoke test sees a gross fault, not a subtle one. It needs that
    bit to stay a flip-flop fed by one LUT4, and stops at its pick when
    synthesis changes that (`runs/tb_netlist.md`, section 9).
12. **Trace limits.** Core memory commands accepted on two ports in one
    cycle give one entry, and the other is neither written nor counted as
    dropped (interface specification, section 3.3). The top-level runs drop
    at most one event and never cut a `TRACE_RD` by a core reset, and trace
    source 3 (floating-point events) never fires in them.
13. **Hold limits.** Neither nextpnr nor the SDF models the skew of the
    global clock network, so the worst hold slack of 0.317 ns stands
    against a skew that no run measures. Hold across clock crossings is not
    checked, and `syn/report.py` accepts only the nextpnr version whose
    hold analysis was read (0.11.1) (`runs/pnr_hold.md`).
14. **Flash model from memory.** The behavioural W25Q128JV model's
    instruction behaviour, figures and section numbers were written without
    a copy of the data sheet and must be checked against one. It has no
    protection bits, Status Registers 2 and 3, suspend, power-down or quad
    instructions (`runs/flash_top_level.md`).
15. **Resets reachable only by assumed board features.** A core reset alone
    comes from the user reset button, and PROGRAMN is driven by an
    open-drain user output wired on the board.
16. **Refresh after PLL loss.** Rows stay open and refresh stops for the
    102 us of re-initialization after a PLL-loss reset, so SDRAM contents
    are not guaranteed across it.
17. **Mutation rows in generated RTL** name lines of
    `rtl/generated/euler_datapath.sv`, which change when the schedule
    changes, so those rows must be edited to follow their lines after each
    regeneration.
18. **SDRAM command path costs.** Decisions now come from flags registered
    a cycle ahead, so a run of one-word bursts goes out at one burst every
    two cycles with a BURST TERMINATE between them, the next bank's row
    opens one cycle later during a burst, and a segment entering an empty
    queue waits two more cycles. The controller bench moved 0.12% fewer
    words over eight seeds, but no bench loads the controller fully. Each
    read FIFO's push is now decoded a stage early against the epoch that
    the last return stage will see. That it matches the old decode when a
    bridge closes rests on reading the code, because the bench never sees a
    word pushed at a close.
19. **Binding model limits.** The binder places the engine's operands at
    one point in the middle of the die, and its site rectangles ignore the
    block RAM and multiplier columns inside them and the logic outside the
    datapath. A compile takes about two and a half minutes, so the schedule
    tests take about ten. The kernel graph sits at the cluster limits of
    the specification's section 5.7 (three of the four clusters hold their
    room of 21 units), so a kernel change that needs one more unit for
    storage in one of them will stop the compile. Each unit's own site
    region did not legalise in the static placer, and was not tried again
    after the shared-logic rule of the floorplan. The binder's die model
    is 126 × 95 tiles, one column and one row short of the device's grid
    of 127 × 96, which moves no region because every region stops inside
    both.
20. **Phase copies assume a free-running phase.** Each datapath unit
    decodes its selects from a register loaded with phase + 1, which equals
    phase only while phase advances every cycle. A simulation check in the
    generated datapath stops on a difference, but nothing checks it in the
    image itself.
21. **Window buffer block.** Holding the window buffer of 16 groups in a
    block over EBR rows 22 to 70 cut router2's overuse by about 5% on one
    seed of f2713f7, but with the lane select copies of 68e3a00 the static
    placer's legaliser stalled on every seed with the block, and the cause
    was not found. A block was not tried with the four row groups.
22. **The static placer does not place every seed.** With the clusters held
    in their regions, some seeds stay in the strict legaliser for more than
    ten minutes or end without a legal placement. On the netlist that
    merged the window's row groups and the operand copies, with the copies
    held, seed 3 found none and seed 4 stalled, and cluster regions sized
    by each cluster's logic stalled on both seeds tried with a margin of
    two tiles. Seed 1 of d7f60ec stalled with a margin of two and placed
    with four. A region for the engine's streamers and the host bridge's
    core side stalled on both seeds tried at e840f9d. The cause was not
    found.
23. **Register slice bench limits.** The slice's block testbench holds
    out_ready low whenever flush is high, so a word leaving in a flush
    cycle is not checked (in the host bridge the FIFO side is gated by the
    link state in that cycle, so no word moves then), checks in_ready only
    after reset is released, and runs the 32-bit width only.
24. **Clock-gate port and the netlist.** With the `gated_clock` port every
    flip-flop stays on the same clock nets and the flip-flop count is
    unchanged, but synthesis maps the FP26 adders to 30 more CCU2C and the
    design to 49 more LUT4. The cause was not found
    (`runs/clock_gate_cell.md`).
25. **Reset outcomes left to the host.** CUT is not set when copy-out words
    are lost inside the bridge's transmit FIFO at a link loss (the
    after-done case lost tile 2 that way on all eight seeds), so the host
    relies on its resume rule of the interface specification, section 2.4.
    A host inside a device packet cut by a reset of either side now leaves
    it in the flush run that follows every reopen (interface document,
    section 1.3). The bridge reset path
    that is reset again while the core side still releases is never reached
    (`runs/tb_resets.md`).
26. **Bridge port proof, strict data check.** The proof of the bridge port
    against its earlier version checks the bus rules, not the earlier
    port's exact drive. The check that the driven word equals the earlier
    port's in every driven cycle fails at the first write cycle, in which
    `wr_n` is still high and the bridge takes no word, and is kept as a
    strict expected failure (`runs/port_equivalence.md`, section 3).
27. **Trace length field.** A traced core memory command keeps bits 7:0 of
    its words minus one, because the 72-bit entry has no spare bit, so a
    request of 257 to 512 words, such as a 62-cell halo row of 279 words,
    is traced with its length modulo 256 (interface specification,
    section 3.3).
28. **Rate estimate leaves out three terms.** The excess of every
    measured sweep over the estimate of specification section 4.11 is
    accounted for cycle by cycle (section 4.12): the level-table load at
    the start of a sweep, the halo port standing idle behind the first
    column-record and center bursts of each tile's fill, and the last
    write burst of each tile before its commit. `tools/rate_estimate.py`
    still leaves these out, with the coordinate port's words, and is
    checked against the section's tables by
    `tests/model/test_rate_estimate.py`. The higher port busy share of the
    62-cell rows (97.7% against 92.6% on 512 × 32 × 48) comes from how
    the halo and center words overlap at the core side, while the SDRAM
    pins show the same occupancy at both widths. Why the two streams part
    between tiles of 58 and 60 cells was not traced further. The SDRAM
    occupancy counters sit in the testbench's SDRAM model, so a device's
    host cannot read them (`runs/tb_occupancy_7a0f143.md`).
29. **Testbench limits.** The expected `FP_FLAGS` of the CLEAR_FLAGS test,
    0x5 for a cell of zero total density, is read from the RTL, because the
    model's case driver has no kind for that input. The block bench of CUT
    at a START drives each cut as a pulse of one cycle and tries no RESUME
    against an old cut. The `pll` kind joined the coverage runs after the
    release run, so the release's line coverage does not include it. In the
    62-cell tests the reset cases find a running tile by the sweep
    sequencer's state code, so a new state must be encoded after the others.
    The write-protection probes run only while BUSY, not while PAUSED, and
    the balanced-tile resume is run at one tile index. The three large cases
    (128 × 110 × 5, 1,100 × 6 × 5 and 6 × 1,100 × 5) are written by the
    model at test time rather than committed. The model refuses odd tile
    widths, and `TILE_COLS` must be even, so seams at odd tile widths are no
    longer tested. A read of `TILES` through the link reaches the register
    bus 17 or 19 cycles after a START or a core reset, after the 12-cycle
    recount, so the read wait is shown by the TILES wait bench on the
    register bus alone, at 62-cell rows, without the parser
    (`runs/tb_resets.md`, section 8).
30. **Flush run limits.** By a reading of `host_tx` that no run checks, an
    `EVENT` carries the `STATUS` value at the time it is sent, so one owed
    by DONE and sent behind a stalled `COPY` after a new START reports BUSY.
    An `EVENT` that the framer has taken and a later close cuts is not sent
    again, and sweep state changes made before the framer takes an owed
    `EVENT` give one `EVENT`. Every reopen holds packets back for the run,
    20.6 µs without host traffic and 26 to 39 µs with the bench's host
    stalls. The claim that every close reaches the framer as a link loss
    rests on reading `bridge_reset`, `host_bridge` and `host_port`, not on a
    proof, and the framing model has no word values, so a packet cut just
    before a CRC word equal to the filler is completed with the device's own
    words and is not shown by it. The testbench's host learns of each close
    from the design's reset nets, not from the pins, and the run before the
    first sync word after power-up is not held to 1,030 words
    (specification, sections 8.7 and 8.11, `runs/tb_resets.md`).
