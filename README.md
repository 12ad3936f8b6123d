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
datapath, trace and flash tests, the top-level testbench on short frames,
the mutation check, Yosys synthesis of the whole design and nextpnr packing.

Runs outside CI:

| Command | Run |
|---|---|
| `make model` | Murphi models of the host link and the commit pipeline (Debian package `rumur`) |
| `make fullsize-model` | bit-exact model, 128 × 96 × 64, both sweeps |
| `make ooc` | each FP26 unit placed and routed out of context at 67 MHz |
| `make fpu-equiv` | FP26 units against the C++ library on millions of vectors |
| `make seeds` | synthesis, then place and route on seeds 1 to 4 with a placement picture each |
| `make golden`, `make flash-image` | golden image, and the flash file with both images |
| `make tb-fullsize` | top-level testbench, full-size case, both sweeps |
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
measured at. "CI at 3c321a4" is a run of `.ci/run` on a clean clone of that
commit with an empty HOME.

| Item | Target | Result | Source | Commit |
|---|---|---|---|---|
| Kernel | full scheme, count by class | 637 operations (FADD 331, FMUL 286, RCP 7, SQRT 6, EOS 7) | specification, section 2 | CI at 3c321a4 (graph regenerated) |
| Bit-exact model, full size | both sweeps, divergence error reported | divergence error 7.1e-6 and 1.0e-5, tile order equal to full mesh | `runs/model_fullsize.md`, `runs/tb_fullsize_0a5de31.md` | 0a5de31 |
| Schedule | II = 8 | II = 8 with 42 FADD, 38 FMUL, 1 RCP, 1 SQRT, 1 EOS; latency 207; operations bound in four clusters, one per quarter of the die | `runs/schedule_report.txt`, specification section 5.7 | CI at 3c321a4 (report regenerated) |
| FP26 units alone | 67 MHz out of context | adder 90 to 98 MHz, multiplier 133 to 141 MHz, SFUs above 100 MHz, four seeds | `runs/ooc_fpu.md` | eaf534b, 91e0f4e |
| Protocol models | no error, each under 5 min | no error: link model 2,573,878 states in 48 s, commit model 204 states | `runs/murphi.md` | 59b45a5 (`make model`) |
| Unit, model, datapath, trace and flash tests | pass | 181, 3 and 17 passed, 3 slow sweeps skipped (run with `-m slow`) | CI | CI at 3c321a4 |
| Top-level testbench | every interior cell equal to the model | 24 passed, 2 strict expected failures (SDRAM controller resets) | `runs/tb_top_level.md` | CI at 3c321a4 |
| Mutation check | every active row caught | 4 of 4 active rows caught | `tests/mutation/table.csv` | CI at 3c321a4 |
| Line coverage | 90% | 96.2% of RTL lines | `runs/tb_top_level.md` | not recorded |
| Sweep rate, engine harness | 5.0 M cells/s | 5.45 M cells/s (SDRAM port model, generated datapath) | `runs/engine_throughput.md` | not recorded |
| Sweep rate, whole top level | 5.0 M cells/s | 5.56 M cells/s in both sweeps, every interior cell equal to the model | `runs/tb_fullsize_0a5de31.md` | 0a5de31 |
| Golden image | every clock met | met, bitstream packed | `runs/pnr_full.md` | not recorded |
| Primary image, utilization | about 50,000 LUTs, 136 EBR, 84 multipliers | 55,081 LUT equivalents (75% of the logic cells after packing), 153 EBR, 43 multipliers | `runs/pnr_routing.md`, specification section 10 | 68e3a00 |
| Primary image, timing | every clock met | not met: no seed finished routing (router2 levels off at 69,000 to 76,000 overused wires); after placement on seeds 1 to 4 core_clk 49.14 to 52.54 MHz (target 50, seed 3 below), sdram_clock 123.41 to 146.41 MHz (target 125, seed 1 below), bridge_clk 118.71 to 135.57 MHz and osc_clk 99.01 to 116.12 MHz met | `runs/pnr_routing.md` | 3c321a4 |

## Known issues

Each item is a missed target, a failing or expected-failing test, or a part
not yet built, with its reason.

1. **The primary image does not route.** No seed finished routing, so there
   is no routed Fmax, hold check, crossing report or primary bitstream.
   Binding the operations in four clusters, each held in its quarter of the
   die, cut the wirelength after placement from about 900,000 to 780,000
   tiles and router2's lowest overuse from 105,000 to 121,000 wires to
   69,000 to 76,000, reached at the fourth iteration, after which it rises
   again. The general routing is 50% to 63% used over the whole die, and the
   overuse is heaviest along the boundary between the upper and lower
   clusters, where the window buffer's read crossbar and the operand bus
   meet. The fixes that follow are a window read path with fewer crossbar
   inputs, a smaller FP26 adder (its shifts in the 113 unused multipliers),
   and consumer-side storage of unit results (`runs/pnr_routing.md`,
   section 5.2).
2. **core_clk and sdram_clock are marginal after placement.** With the
   clusters, core_clk is estimated at 50.21, 52.54, 49.14 and 51.21 MHz on
   seeds 1 to 4 of 3c321a4 against 50 MHz, before routing, where c4248f2
   had 52.90 and 53.51 MHz, and sdram_clock at 123.41 to 146.41 MHz against
   125 MHz. By a crude delay model on the placement of b1ba371 seed 1, the
   longest core_clk paths ran from the datapath's phase decode through the
   shared slot counter into delay-line read-address subtractors that
   synthesis had shared between quarters. 3c321a4 gives each cluster a kept
   copy of the counter, which moved the estimates by less than the spread
   between seeds, and its limiting paths were not ranked again. bridge_clk
   and osc_clk meet their targets on every seed, also before routing. The
   SDRAM pins now take their preset from local reset copies and each read
   FIFO's write enable is registered. Placed and routed alone with its
   pins, in a test top that is not committed, the controller reaches 146 to
   154 MHz.
3. **LUT use is above the estimate.** The image takes 55,081 LUT equivalents
   against about 50,000, so its logic fill after packing is 75% rather than
   the 60% that the requirements expect. Each FP26 adder takes about 520 LUT
   equivalents against 350, and three attempts did not reach 380 because a
   bare single-path adder already maps to 438 in this flow
   (`runs/ooc_fpu.md`, section 6.4). Operand routing and value storage take
   about 14,900 LUT4 against 6,500 by the schedule compiler's estimate.
4. **EBR use is above the estimate:** 153 against 136. The per-column table
   of a tile needs 18 blocks and the trace 24 (specification, section 10).
5. **The full-size rate was measured on one case.** The whole top level
   sweeps the 128 × 96 × 64 bubble case at 5.56 million cells a second with every
   interior cell equal to the model, but only with the host's stalls turned
   off, one seed, and no MEM_RD readback. The 12-row edge tiles are
   SDRAM-bound, and shapes with fewer than about 28 planes or narrow edge
   tiles fall below 5.0 million (specification, section 4.12). The rate was
   not measured again after the schedules of 664b8ff and 0aa98b1 (latency
   207 cycles) and the SDRAM command path of c4248f2, which adds cycles to
   short bursts.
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
10. **Release checks not yet run:** four seeds meeting every clock, the
   synthesized-netlist smoke test, a four-state Icarus run of the whole top
   level (each block has had its own), and the primary bitstream.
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
    tests take about ten. When a value cannot be stored, the compiler adds a
    unit to a cluster without checking the cluster limits of the
    specification's section 5.7 again. The kernel graph sits at those
    limits (38 of 39 multipliers, 22 units in two clusters), and the
    cluster tests would fail on a breach.
    Each unit's own site region did not legalise in the static placer, and
    was not tried again after the shared-logic rule of the floorplan.
19. **Phase copies assume a free-running phase.** Each datapath unit decodes
    its selects from a register loaded with phase + 1, which equals phase
    only while phase advances every cycle. A simulation check in the
    generated datapath stops on a difference, but nothing checks it in the
    image itself.
20. **Window buffer block.** Holding the window buffer in a block over EBR
    rows 22 to 70 cut router2's overuse by about 5% on one seed of f2713f7,
    but with the lane select copies of 68e3a00 the static placer's
    legaliser stalled on every seed with the block, and the cause was not
    found, so the floorplan leaves the window buffer free.
