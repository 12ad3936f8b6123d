# Place-and-Route Runs: Routing of the Whole Primary Image

## 1 Runs

The primary image was synthesized at six commits with `syn/synth.sh` (Yosys 0.69, `synth_ecp5
-nowidelut`, 12 to 19 minutes each) from a clean worktree of the commit, and placed and routed with
nextpnr-ecp5 0.11.1 on several seeds side by side, one core each:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json chepstow.json --lpf constr/chepstow.lpf \
      --placer static --router router2 --seed N --pre-place syn/floorplan.py --detailed-timing-report \
      [--router2-heatmap PREFIX]

This is the command of `syn/pnr.sh` and `make pnr`, with the heatmap option added on some seeds.
Each commit changed one thing, listed below with the runs made on it.

| Commit | Change | Runs |
|---|---|---|
| a5fe019 | 42 adders and 36 multipliers, `tech_mux` operand multiplexers, SDRAM strip floorplan | static seeds 1 to 3 (seed 3 with router1), seed 4 without floorplan, heap placer with `--placer-heap-beta 0.7`, seed 2 with `--router2-alt-weights` |
| 2a2f926 | SDRAM arbiter without carry chains, command engine held at mid height, USB-side host logic held by its pins | seeds 1 to 3 |
| d2c980f | every datapath unit keeps its own select register | seeds 1 and 2 |
| 151da48 | locality-aware binding of operations to units | seeds 1 to 3, and seed 1 with each unit held in a region around its site |
| 4b1b26b | each unit decodes its selects from its own copy of phase | seeds 1 and 2; seeds 1 and 2 with the floorplan of 9bbf0d5 (bridge_clk port logic alone held by the USB pins); seed 1 with each unit held in a region around its site |
| c4248f2 | SDRAM command path from flags registered a cycle ahead, prefetched head segment | seeds 1 and 2 |

The runs with unit regions read the site table `rtl/generated/euler_dp_sites.json` through a
pre-place script that is not committed, with every site rectangle widened by 3 tiles (151da48) or
6 tiles (4b1b26b) on each side. A run on seed 1 of every commit stopped after placement (`--no-route --write`) to give the netlist
with placement for the path and wirelength figures below and for the picture
`runs/pnr_c4248f2_seed1.png` (grey for slice use, blue for block RAM, red for multipliers, green
for pins). `runs/pnr_4b1b26b_congestion.png` maps router2's overused wires after its third
iteration on seed 1 of 4b1b26b, from black through red to yellow.

## 2 Utilization

nextpnr packed the netlist of c4248f2 as given below.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 63,214 | 83,640 | 76% |
| TRELLIS_FF | 47,705 | 83,640 | 57% |
| DP16KD | 153 | 208 | 74% |
| MULT18X18D | 41 | 156 | 26% |
| TRELLIS_RAMW | 810 | 10,455 | 8% |
| TRELLIS_IO | 114 | 365 | 31% |
| IOLOGIC | 57 | 224 | 25% |
| EHXPLLL | 1 | 4 | 25% |

## 3 Routing

No run finished routing. Router2 reached its lowest count of overused wires after two to three
iterations on every seed and commit and then stayed between 105,000 and 121,000, with about ten
minutes an iteration. Router1 on seed 3 of a5fe019 still had 247,322 of about 306,000 arcs to route
after 3,710 s. The overused wires at each router2 iteration are listed below.

| Commit | Seed | Iteration 1 | 2 | 3 | 4 |
|---|---|---|---|---|---|
| a5fe019 | 1 | 126,346 | 114,408 | 113,114 | |
| a5fe019 | 2 | 125,208 | 111,946 | 110,641 | 115,086 |
| a5fe019 | 4, no floorplan | 138,332 | 126,610 | | |
| a5fe019 | 1, heap placer | 134,957 | 120,881 | 120,255 | |
| a5fe019 | 2, alternate weights | 91,360 | 107,241 | | |
| 2a2f926 | 1 | 133,910 | 120,968 | 120,810 | |
| 2a2f926 | 2 | 130,463 | 110,267 | 106,367 | 109,580 |
| d2c980f | 1 | 124,555 | 108,195 | 105,981 | |
| 151da48 | 1 | 124,835 | 108,069 | 105,828 | 109,473 |
| 151da48 | 2 | 124,170 | 108,057 | 105,945 | |
| 4b1b26b | 1 | 132,227 | 119,445 | 119,671 | |
| 4b1b26b | 2 | 122,969 | 108,427 | 106,314 | |
| 4b1b26b, floorplan 9bbf0d5 | 1 | 130,299 | 117,391 | 116,906 | |
| 4b1b26b, floorplan 9bbf0d5 | 2 | 123,636 | 109,294 | 107,781 | 112,791 |
| c4248f2 | 1 | 127,731 | 112,473 | | |
| c4248f2 | 2 | 124,184 | 111,245 | 110,525 | |

The heatmaps show one broad patch of overuse over the middle of the die, while slice use after
placement is roughly even (55% to 75% of the logic cells in the 8 × 8 tile blocks of a5fe019 seed
1, counting every tile). A quarter of the overused wires
(24% to 28% after the third iteration) lie in the middle ninth of the die. Apart from wires without
a type, the overused wires are mostly V02, H06, H02 and V06 segments, which carry wiring across the
die.

```
WIRE_TYPE_V02  overused 24,055     WIRE_TYPE_H06  overused 22,903
WIRE_TYPE_H02  overused 15,970     WIRE_TYPE_V06  overused 13,324     (a5fe019 seed 1, iteration 1)
```

## 4 Timing After Placement

The estimates after placement are given below in MHz. nextpnr reports no path before routing, so
the paths named in section 5 come from the placed netlist with a simple delay model (0.45 ns a
LUT, 0.35 ns and 0.1 ns a tile for each connection), which ranks paths but does not give their
delay.

| Commit | Seed | core_clk | sdram_clock | bridge_clk | osc_clk |
|---|---|---|---|---|---|
| a5fe019 | 1 | 56.14 | 98.07 | 131.06 | 212.81 |
| a5fe019 | 2 | 50.72 | 103.08 | 117.59 | 221.29 |
| a5fe019 | 3 | 50.98 | 105.10 | 66.91 | 245.16 |
| a5fe019 | 4, no floorplan | 51.90 | 68.09 | 131.93 | 114.47 |
| a5fe019 | 1, heap placer | 43.76 | 60.89 | 134.34 | 215.38 |
| 2a2f926 | 1 | 52.44 | 114.88 | 115.23 | 112.08 |
| 2a2f926 | 2 | 51.09 | 116.54 | 106.91 | 104.80 |
| 2a2f926 | 3 | 52.55 | 115.70 | 113.61 | 103.46 |
| d2c980f | 1 | 42.93 | 111.32 | 136.61 | 112.87 |
| d2c980f | 2 | 36.10 | 114.30 | 146.67 | 105.49 |
| 151da48 | 1 | 41.36 | 119.57 | 134.34 | 105.49 |
| 151da48 | 2 | 47.33 | 105.27 | 126.84 | 94.38 |
| 151da48 | 3 | 41.65 | 117.38 | 146.41 | 106.88 |
| 4b1b26b | 1 | 48.05 | 112.66 | 125.94 | 99.01 |
| 4b1b26b | 2 | 42.82 | 91.17 | 121.21 | 99.62 |
| 4b1b26b, floorplan 9bbf0d5 | 1 | 52.17 | 110.24 | 108.79 | 99.01 |
| 4b1b26b, floorplan 9bbf0d5 | 2 | 50.90 | 94.87 | 142.65 | 99.62 |
| c4248f2 | 1 | 52.90 | 117.83 | 131.16 | 109.05 |
| c4248f2 | 2 | 53.51 | 116.97 | 118.46 | 89.16 |
| Target | | 50 | 125 | 100 | 25 |

## 5 Cause and Fixes

The image does not route because the datapath's wiring crosses the middle of the die. The
half-perimeter wirelength after placement is 883,000 to 967,000 tiles, and most of it is
26-bit buses: unit results held in tap lines (fadd taps 95,000 to 130,000, fmul taps 61,000 to
98,000), the engine's operands (39,000 to 61,000), the window groups (35,000 to 55,000) and the
unit inputs and outputs. A unit's own cells sit in a box of about 10 × 7 tiles, but the bits of
its port multiplexers are spread over most of the die, because each is pulled towards up to
eight sources placed anywhere.

The changes and their measured effect are listed below.

| Change | Commit | Effect |
|---|---|---|
| SDRAM arbiter grant by prefix OR, command engine held at mid height | 2a2f926 | sdram_clock 98 to 105 MHz becomes 115 to 117 MHz |
| Kept select register for each unit | d2c980f | router2 108,000 and 118,000 after two iterations, against 110,000 to 121,000 before; core_clk falls to 36 to 43 MHz |
| Locality-aware binding | 151da48 | wirelength 938,000 (d2c980f seed 2) becomes 900,000 (seed 1); router2 108,000 after two iterations on both seeds |
| Phase copy for each unit | 4b1b26b | core_clk 48.05 and 42.82 MHz |
| Host FIFOs released from the USB region | 9bbf0d5 | core_clk 52.17 and 50.90 MHz |
| SDRAM decisions from flags registered a cycle ahead, prefetched head segment | c4248f2 | sdram_clock 110.24 and 94.87 MHz become 117.83 and 116.97 MHz on the same seeds |

The merged select registers of a5fe019 drove up to 2,288 loads across the die and led router2's
congestion list, so each unit was given its own copy. A kept behavioural register did not stay
apart, because Yosys turned each unit's select table into a ROM and took the register in as its
read register, so the copies are FD1S3AX cells. The core_clk estimate then fell, because Yosys
shared the phase decode between the units and the engine's issue logic, and the engine's control
paths ran through decode logic placed beside distant units (35 tiles to 100 tiles in x and back
on the worst path). Each unit now decodes from a copy of phase of its own. The worst core_clk path
at 4b1b26b then ran from the host bridge's reset handshake through FIFO pointer logic held beside
the USB pins, about ninety columns from the rest of the host bridge, so the floorplan of 9bbf0d5
holds only the bridge_clk port logic there.

The SDRAM command path now takes 7 LUT levels at most in a synthesis of the controller alone,
against 10 before, and the controller alone routes at 141 to 143 MHz out of context. In the whole
image the longest sdram_clk paths after placement are the domain's reset to the pin registers'
preset, and the read return from the epoch register through a port's read-FIFO write enable to its
pointer carry chain, about 17 levels by the simple model.

The binder's own estimate gave 18% less wiring and a third fewer buses across the centre lines,
but placement gave 4% less wirelength than d2c980f, on another seed, and router2 stayed where it
was. The binder places
the engine's operands at one point in the middle of the die, which pulls the units that read them
towards the most congested area, and the placer does not keep the units on their sites. Both runs
with each unit held in a region around its site stopped in the static placer's strict legalisation
of 372 cells, for more than 40 minutes at 3 tiles of margin, when that run was stopped after 72
minutes, and for more than 30 minutes at 6 tiles.

The fix that follows must lower the wiring across the die, not the logic. The candidates are
register copies of the engine's operands for each group of units, so that one trunk per operand
crosses the die instead of one bus per reader, binding within clusters of units with hard
boundaries and matching floorplan regions, and holding long-lived unit results in LUT RAM delay
lines instead of tap lines.

## 6 Not Checked

No seed finished routing, so there is no routed Fmax, no hold analysis, no crossing report from
routed delays and no primary bitstream. The path delays of section 5 are estimates from the
placed netlist and not nextpnr's timing. sdram_clock varies from 91 to 120 MHz between seeds, so
the effect of each change on it is known only to about that spread. The runs on the floorplan of
9bbf0d5 and c4248f2 were stopped during their second to fourth router2 iteration, with no sign
of falling below the plateau.
