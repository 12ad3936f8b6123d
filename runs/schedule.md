# Schedule Compiler and Generated Datapath

## 1 Result

The compiler was run on the kernel graph (637 operations) by `python3 -m sched --graph build/kernel/graph.json --units kernel/units.json --out rtl/generated --report runs/schedule_report.txt`. It schedules at II = 8 with the starting unit counts of every class, and the generated datapath has the figures below.

| Class | Operations | Units | Slots used |
|-------|-----------:|------:|-----------:|
| FADD  | 331 | 46 | 90% |
| FMUL  | 286 | 40 | 89% |
| RCP   | 7   | 1  | 88% |
| SQRT  | 6   | 1  | 75% |
| EOS   | 7   | 1  | 88% |

DP_FLUX_STAGE is 132 and DP_LATENCY is 196 cycles after the issue. The report's summary lines follow.

```
Ports 175, inputs 832, LUT4 11497, PFUMX 6110, L6MUX 130
Flip-flops outside the units: 26109
Delay lines: 87 of 26 bits, depth 16 x 73, 32 x 14, 707 TRELLIS_DPR16X4, 45248 LUTRAM bits
Total LUT4                   12855
Clock-enable copies: 85, largest load 509 flip-flops (unit registers counted from synthesis)
```

## 2 Operand Routing Cost

The first binding gave each produced value its own capture register, so every read of a value is a separate multiplexer input unless two reads of the same register meet on one port. In the kernel graph 695 of 777 operand sources are read once, and the estimate for the multiplexers alone came to 15,530 LUT4, against 6,500 LUTs for schedule and routing in the requirements' resource table.

Four changes reduced it. Annealing over slot exchanges replaced the pairwise exchange. The move pass spreads repeated reads of one operand over different slots, because reads in one slot can never share a port. Each unit got one tap line, a shift register of its results, so that reads of one unit's results at the same distance share an input. Finally, the y and z faces start one and two cycles after the x face, the 132 aligned face triples are bound to one unit each, and the random annealing was replaced by a descent that only accepts moves that do not raise the cost, since annealing from a good greedy start made it worse (987 inputs against 843).

| Binding | Mux LUT4 (estimate) | Routing LUT4 (estimate) |
|---------|--------------------:|------------------------:|
| Capture register per value, greedy and pairwise exchange | 15,530 | 16,787 |
| Annealing | 14,912 | 16,150 |
| Read spreading in the move pass | 14,294 | 15,525 |
| Unit tap lines | 12,523 | 13,754 |
| Face triples, descent | 10,662 | 11,916 |
| Operand registers (section 4) | 11,497 | 12,855 |

With per-value registers and read spreading the ports had 1,056 inputs, against 943 for a bound that lets every operand share one input across all slots of a class. The binding with face triples has 777 inputs, below that bound, because the tap lines let reads of different values share an input. A descent of 400,000 moves instead of 150,000 gave 10,203 multiplexer LUT4 for that datapath, and weights of 0 to 100 for read spreading and other seeds gave 10,662 to 11,203. The longer descent was not adopted, because it doubles the compile time of every test run.

## 3 Clock Enable

The first datapath sampled `en` in phase 7 and registered it again in its clock-gate copies. The stencil engine already passes its enable through `tech_clock_gate` and raises it at the phase-0 boundary of the issue slot, so the datapath's own enable rose one slot late and the first issue after an idle stretch was dropped. The datapath now uses each registered copy of `en` directly and registers the issue bit, the tag and the phase with it, so it runs one cycle behind its ports and reads the operand bus in cycles 1 to 7 of the slot. The package constants count from the issue at the ports.

The copies are equal registers, and the first synthesis merged all of them into one flip-flop that enabled 29,083 flip-flops. Each copy is now its own `tech_clock_gate` instance with `keep_hierarchy`, read with `read_slang --keep-hierarchy`, and the units' registers are counted apart from the value registers when the copies are shared out. The summary script traces every copy to the flip-flops it enables, adding the out-of-context register counts of the black-box units.

```
enable copies 1, largest load 29083 flip-flops with the units' own, 29083 in all
synth_summary: an enable copy drives 29083 flip-flops, above 512
enable copies 62, largest load 511 flip-flops with the units' own, 29083 in all
```

## 4 Operand Registers

The units' out-of-context Fmax was measured with registered operands, and the adder's first stage alone takes 11.9 ns of the 20 ns period. The datapath fed each unit straight from its multiplexer, so that path also carried the select fan-out, up to three LUT levels and a route from the far side of the datapath. An out-of-context placement of the whole datapath (`sched/flow/pnr_datapath.sh`, seed 1, 50 MHz) estimated 33.26 MHz after placement, with the worst endpoint at -10.1 ns. Every unit now has an operand register after its multiplexer, which adds one cycle per operation and raises DP_LATENCY from 162 to 196. The same placement then started from a timing cost of 2,098 instead of 13,676 and estimated 39.75 MHz, with a few endpoints left below zero slack.

```
without operand registers  Info: Max frequency for clock 'clk': 33.26 MHz (FAIL at 50.00 MHz)
                           Info: [-10067,  -8592) |+
with operand registers     Info: Max frequency for clock 'clk': 39.75 MHz (FAIL at 50.00 MHz)
                           Info: [ -5157,  -3927) |+
                           Info: [ -1467,   -237) |+
```

The delay-line read addresses were then registered one cycle ahead, so that the slot counter's fan-out to 87 delay lines no longer sits in front of the RAM read. The estimate after placement rose to 41.06 MHz, with the worst endpoint at -4.36 ns.

```
with registered read addresses  Info: Max frequency for clock 'clk': 41.06 MHz (FAIL at 50.00 MHz)
                                Info: [ -4357,  -3167) |+
```

None of these designs was routed. The router left 144,119 of 218,791 arcs unrouted after 62 minutes on the design without operand registers, and 213,587 of 233,874 after 47 minutes on the design with them, and both runs were stopped. A placement without routing (`--no-route`) writes no critical path, so the failing endpoints are not yet identified.

| Datapath | DP_LATENCY | Routing LUT4 (estimate) | DPR16X4 | Flip-flops outside the units |
|----------|-----------:|------------------------:|--------:|-----------------------------:|
| Multiplexers into the units | 162 | 11,916 | 581 | 18,172 |
| Operand registers | 196 | 12,855 | 707 | 25,747 |

## 5 Synthesis

`sched/flow/synth_datapath.sh` synthesizes the datapath twice with Yosys 0.69 (`read_slang`, `synth_ecp5`), once with the units as black boxes and kept hierarchy and once flattened with the units of `rtl/fpu`.

| Cells | Estimate | Routing and storage | Whole datapath |
|-------|---------:|--------------------:|---------------:|
| LUT4 | 12,855 | 15,559 | 37,548 |
| PFUMX | 6,110 | 2,494 | 4,770 |
| L6MUX21 | 130 | 0 | 393 |
| CCU2C | | 12 | 3,372 |
| TRELLIS_FF | 26,109 | 25,584 | 35,842 |
| TRELLIS_DPR16X4 | 707 | 707 | 707 |
| MULT18X18D | 45 | 0 | 44 |

The whole-datapath column comes from a flattened run before the read addresses were registered, in which the enable copies are merged. Synthesis takes about 21% more LUT4 than the estimate and far fewer PFUMX and L6MUX21 cells than it assumes. In the placement of section 4 the datapath alone took 61% of the device's logic cells (51,075 TRELLIS_COMB) before the operand registers were added.

## 6 Checks

The tests in `sched/tests` pass (18 tests). The checker rejects each planted fault listed in the specification's section 5.13, the symbolic simulation matches a straight evaluation of the kernel graph over 40 slots with random empty slots and random `en`, and the emitted RTL matches the graph in Verilator with hash-function units. Loading one tap register once a slot instead of every cycle made both the symbolic run and the RTL run fail. The team's datapath testbench with the real FP26 units against `euler_evaluate` (`tests/datapath`, 3 passed and 1 skipped) passes on the final datapath. Verilator lint of the datapath with `rtl/fpu` (`-Wall` without the unused-signal, unused-parameter and file-name warnings) reports nothing.

## 7 Not Checked

No routed Fmax exists for the datapath, and the endpoints that still fail after placement with operand registers are not identified. The slow routing of the datapath alone, at 61% of the device's logic cells, points to congestion that the floorplan will have to address. The hash-function RTL run covers `en` dropping in whole slots, and the testbench with real units keeps `en` asserted. The units' own flip-flops in the enable count are the out-of-context figures, not a count from the whole netlist.
