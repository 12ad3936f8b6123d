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
faults, trace capture, flash port, SDRAM controller bench), the mutation
check, the hold and I/O budget checks on small designs, Yosys synthesis of
the whole design with a check for undefined constants in the netlist, and
nextpnr packing.

Runs outside CI:

| Command | Run |
|---|---|
| `make model` | Murphi models of the host link and the commit pipeline (Debian package `rumur`) |
| `make fullsize-model` | bit-exact model, 128 × 96 × 64, both sweeps |
| `make ooc` | each FP26 unit placed and routed out of context at 67 MHz |
| `make fpu-equiv` | FP26 units against the C++ library on millions of vectors |
| `make seeds` | synthesis, then place and route on seeds 1 to 4, each judged by `syn/report.py` (Fmax, hold, crossings) and `syn/io_budget.py`, with a placement picture |
| `make golden`, `make flash-image` | golden image, and the flash file with both images |
| `make tb-fullsize` | top-level testbench, full-size cases, both sweeps |
| `make tb-netlist` | one sweep of a short case on the synthesized netlist with the ECP5 cell models |
| `make fourstate` | Icarus four-state run of the whole top level from power-up |
| `make tb-flash-watchdog` | dead bridge at the image's 10 s watchdog period (about 15 hours) |
| `make coverage` | line coverage of the top-level testbench |
| `make full` | every run above, from committed files |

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
measured at. "CI at bcf9a65" is a run of `.ci/run` on a clean clone of that
commit with an empty HOME.

| Item | Target | Result | Source | Commit |
|---|---|---|---|---|
| Kernel | full scheme, count by class | 637 operations (FADD 331, FMUL 286, RCP 7, SQRT 6, EOS 7) | specification, section 2 | CI at bcf9a65 (graph regenerated) |
| Bit-exact model, full size | both sweeps, divergence error reported | divergence error 7.1e-6 and 1.0e-5, tile order equal to full mesh | `runs/model_fullsize.md`, `runs/tb_fullsize_0a5de31.md` | 0a5de31 |
| Schedule | II = 8 | II = 8 with 43 FADD, 36 FMUL, 1 RCP, 1 SQRT, 1 EOS; latency 189; operations bound in four clusters, one per quarter of the die, each with room for an even share of the units and reading its own copy of the operand registers | `runs/schedule_report.txt`, specification section 5.7 | CI at bcf9a65 (report regenerated) |
| FP26 units alone | 67 MHz out of context | adder 90 to 98 MHz, multiplier 133 to 141 MHz, SFUs above 100 MHz, four seeds | `runs/ooc_fpu.md` | eaf534b, 91e0f4e |
| Protocol models | no error, each under 5 min | no error: link model 2,573,878 states in 48 s, commit model 204 states | `runs/murphi.md` | 59b45a5 (`make model`) |
| Unit, model, datapath, trace, flash, issue-control and register-slice tests | pass | 193, 3 and 19 passed, 3 slow sweeps skipped (run with `-m slow`) | CI | CI at bcf9a65 |
| Top-level testbench | every interior cell equal to the model | 24 passed, 2 strict expected failures (SDRAM controller resets) | `runs/tb_top_level.md` | CI at bcf9a65 |
| Mutation check | every active row caught | 4 of 4 active rows caught | `tests/mutation/table.csv` | CI at bcf9a65 |
| Line coverage | 90% | 96.2% of RTL lines | `runs/tb_top_level.md` | not recorded |
| Sweep rate, engine harness | 5.0 M cells/s | 5.45 M cells/s (SDRAM port model, generated datapath) | `runs/engine_throughput.md` | not recorded |
| Sweep rate, whole top level | 5.0 M cells/s | 5.43 M cells/s in both sweeps (6,300,984 and 6,300,974 core cycles), every interior cell equal to the model | `runs/window_row_groups.md` | 4195a9a (`make tb-fullsize`) |
| Golden image | every clock met | met on seed 1 (bridge_clk 154.32, core_clk 110.18, osc_clk 265.39 MHz), every crossing within its bound, bitstream packed | `runs/pnr_full.md` | e60a860 (`make golden`) |
| Primary image, utilization | about 50,000 LUTs, 136 EBR, 84 multipliers | 51,893 LUT equivalents (72% of the logic cells after packing), 149 EBR, 41 multipliers | `runs/pnr_routing.md`, specification section 10 | eeb659c |
| Primary image, timing | every clock met | not met on the committed seed: whole flow with router1, seed 1 core_clk 59.26, sdram_clock 124.35 (against 125), bridge_clk 121.48, osc_clk 160.85 MHz; seed 2 sdram_clock 123.78 MHz, other clocks met; seed 3 every clock met (56.08, 135.14, 109.81, 159.64 MHz); every crossing within its bound; bitstreams packed; seed 4 not finished; hold unchecked | `runs/pnr_primary_routed.md` | 34005f1 (`make pnr ROUTER=router1`, seeds 1 to 3) |

## Known issues

Each item is a missed target, a failing or expected-failing test, or a part
not yet built, with its reason.

1. **sdram_clock misses by up to 1.2 MHz on two of three routed seeds.**
   In the whole flow (`make pnr`, now with router1), seed 3 meets every
   clock (core_clk 56.08, sdram_clock 135.14, bridge_clk 109.81, osc_clk
   159.64 MHz). On the committed seed 1, sdram_clock reaches 124.35 MHz
   against 125 on the arbiter's grant (16 levels), and on seed 2 123.78 MHz
   on a port's write FIFO level logic (8 levels). core_clk (56.08 to 61.31
   MHz), bridge_clk (106.93 to 121.48 MHz) and osc_clk meet their targets
   on all three, and every crossing is within its bound (worst 5.19 ns
   against 10 ns). Computing the FIFO level from pointers registered a
   cycle ahead and taking a level out of the grant are not done. The
   whole-flow run of seed 4 had not finished when these figures were
   taken. nextpnr's report has no hold analysis, and whether it checks
   hold on the ECP5 was not established (`runs/pnr_primary_routed.md`).
2. **Routing takes about three hours a seed, and only router1 finishes.**
   Router1 took 10,853 to 12,518 s on seeds 1 to 3. Router2 levels off at
   about 35,000 overused wires after the fifth or sixth iteration and then
   rises, also with timing-driven routing off, because the general routing
   is about 68% used over the whole die (`runs/pnr_routing.md`, sections 3
   to 5.7). Holding the trace capture in the bottom EBR row cut router2's
   lowest overuse on seed 2 from 36,327 to 29,177, not enough to finish,
   and is not committed. Long-lived values kept per producing unit in
   block RAM cut the packed logic cells from 60,113 to 57,437 in a trial,
   but with the block RAMs held in their clusters the placed wirelength
   rose by 7% and router2's overuse by about a fifth, so that trial is not
   committed (`runs/pnr_primary_routed.md`, section 3). The estimates after
   placement vary widely between placements of nearly the same netlist
   (bridge_clk 86.69 to 154.56 MHz) and are well below the routed figures
   for core_clk (46 to 52 MHz against 56 to 61 MHz after routing).
3. **LUT use is above the estimate.** The image takes 51,893 LUT equivalents
   against about 50,000, so its logic fill after packing is 72% rather than
   the 60% that the requirements expect. Each FP26 adder takes about 520 LUT
   equivalents against 350, and three attempts did not reach 380 because a
   bare single-path adder already maps to 438 in this flow
   (`runs/ooc_fpu.md`, section 6.4). Operand routing and value storage take
   about 14,900 LUT4 against 6,500 by the schedule compiler's estimate.
4. **EBR use is above the estimate:** 149 against 136. The per-column table
   of a tile needs 18 blocks and the trace 24 (specification, section 10).
5. **The full-size rate was measured on one case.** The whole top level
   sweeps the 128 × 96 × 64 bubble case at 5.43 million cells a second with
   every interior cell equal to the model, but only with the host's stalls
   turned off, one seed, and no MEM_RD readback. The ten-cycle priming fetch
   of the window's row groups leaves one issue slot of every tile row empty,
   which cost 2.3% against the 5.56 million measured before. The other
   shapes of specification section 4.12 were measured with an earlier
   datapath and priming fetch and were not measured again, so their rates
   there are higher than the current RTL gives. By the flux rule of section
   4.5, shapes with tiles narrower than 19 cells fall below the rate, as do
   shapes with fewer than about 28 planes or mostly 12-row tiles.
6. **SDRAM controller resets.** An SDRAM-domain reset alone, and a core reset
   followed by an SDRAM-domain reset, corrupt later writes in the
   controller's own bench. Both tests stay in as strict expected failures.
   The image never resets the SDRAM domain alone, since that domain is
   reset only by power-up or PLL loss, which resets every domain.
7. **Device-to-host bursts run at half rate.** With the bridge pins
   registered, a refused word is known one cycle late, so the bridge writes
   one word every second cycle (200 MB/s). Host-to-device bursts run at the
   full 400 MB/s, and the core side limits sustained traffic to 200 MB/s in
   both directions. The bridge pins use fabric registers, not IOLOGIC.
8. **Read capture uses sdram_clk, not a separate capture clock.** An ECP5
   IOLOGIC block has one clock for a pin's input and output registers, so
   the phase moved to the forwarded SDRAM clock (specification, section 7).
   The I/O budget's worst slack is 0.25 ns on assumed board and datasheet
   figures, which must be rechecked with real ones.
9. **Not run on hardware.** The flash fallback, the PROGRAMN reload and the
   golden image's recovery of a primary image with a dead host bridge were
   checked in simulation and by unpacking the assembled flash file only.
10. **Release checks not yet run:** four seeds meeting every clock in the
   whole flow, the synthesized-netlist smoke test and a four-state Icarus
   run of the whole top level (each block has had its own). The primary
   bitstream packs (seeds 1 to 3) but has not been loaded on a device.
11. **Trace contents** are read back but not compared in the top-level
    testbench, and trace and flash have the lowest line coverage (64% and
    62%).
12. **The 62-cell tile rows** are supported by parameters in the engine and
    the model and pass the model's tiling test, but have not been closed.
13. **Resets reachable only by assumed board features.** A core reset alone
    comes from the user reset button, and PROGRAMN is driven by an
    open-drain user output wired on the board.
14. **Refresh after PLL loss.** Rows stay open and refresh stops for the
    102 us of re-initialization after a PLL-loss reset, so SDRAM contents
    are not guaranteed across it.
15. **The last-tile resume case** of the second review is covered by the
    protocol model, while the top-level directed run pulls the cable in
    tile 1 of 3, not in the last tile.
16. **Mutation rows in generated RTL** name lines of
    `rtl/generated/euler_datapath.sv`, which change when the schedule
    changes, so those rows must be edited to follow their lines after each
    regeneration.
17. **SDRAM command path costs.** Decisions now come from flags registered a
    cycle ahead, so a run of one-word bursts goes out at one burst every two
    cycles with a BURST TERMINATE between them, the next bank's row opens one
    cycle later during a burst, and a segment entering an empty queue waits
    two more cycles. The controller bench moved 0.12% fewer words over eight
    seeds, but no bench loads the controller fully. The combined-reset
    expected failure still runs one seed only, and its outcome depends on
    timing as the reset-alone case did. Each read FIFO's push is now decoded
    a stage early against the epoch that the last return stage will see.
    That it matches the old decode when a bridge closes rests on reading the
    code, because the bench never sees a word pushed at a close.
18. **Binding model limits.** The binder places the engine's operands at one
    point in the middle of the die, and its site rectangles ignore the block
    RAM and multiplier columns inside them and the logic outside the
    datapath. A compile takes about two and a half minutes, so the schedule
    tests take about ten. The kernel graph sits at the cluster limits of
    the specification's section 5.7 (three of the four clusters hold their
    room of 21 units), so a kernel change that needs one more unit for
    storage in one of them will stop the compile.
    Each unit's own site region did not legalise in the static placer, and
    was not tried again after the shared-logic rule of the floorplan.
19. **Phase copies assume a free-running phase.** Each datapath unit decodes
    its selects from a register loaded with phase + 1, which equals phase
    only while phase advances every cycle. A simulation check in the
    generated datapath stops on a difference, but nothing checks it in the
    image itself.
20. **Window buffer block.** Holding the window buffer of 16 groups in a
    block over EBR rows 22 to 70 cut router2's overuse by about 5% on one
    seed of f2713f7, but with the lane select copies of 68e3a00 the static
    placer's legaliser stalled on every seed with the block, and the cause
    was not found. A block was not tried with the four row groups.
21. **The static placer does not place every seed.** With the clusters held
    in their regions, some seeds stay in the strict legaliser for more than
    ten minutes or end without a legal placement. On the netlist that
    merged the window's row groups and the operand copies, with the copies
    held, seed 3 found none and seed 4 stalled, and cluster regions sized by
    each cluster's logic stalled on both seeds tried with a margin of two
    tiles. Seed 1 of d7f60ec stalled with a margin of two and placed with
    four. A region for the engine's streamers and the host bridge's core
    side stalled on both seeds tried at e840f9d. The cause was not found.
22. **Register slice bench limits.** The slice's block testbench holds
    out_ready low whenever flush is high, so a word leaving in a flush
    cycle is not checked (in the host bridge the FIFO side is gated by the
    link state in that cycle, so no word moves then), checks in_ready only
    after reset is released, and runs the 32-bit width only.
