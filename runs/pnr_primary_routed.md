# Place-and-Route Runs: Primary Image Routed with Router1

## 1 Runs

The primary image of 34005f1 was placed with the committed floorplan and routed to completion by
nextpnr-ecp5 0.11.1 with router1. Its RTL equals that of eeb659c, and the placements are the four
of eeb659c seeds 1 to 4 in `runs/pnr_routing.md` (the same netlist, the same wirelength on every
seed, 700,865 on seed 1). Two kinds of run were made on them, one core each.

| Run | Command | Routing constraints |
|---|---|---|
| Route only | placed netlist read with `--no-pack --no-place --router router1` | none: every clock at nextpnr's default of 12 MHz |
| Whole flow | `make pnr ROUTER=router1 SEED=N` (place and route in one nextpnr run) | LPF clocks and the PLL outputs' derived constraints |

A route-only run is less timing-driven than the whole flow, but its delays are routed delays of
the same netlist, and `syn/report.py` judges them against each clock's own target. For the whole
flow, the `make pnr` that ran still stopped after nextpnr's exit status 1 on the missed clock, so
`ecppack`, `tools/placement_png.py` and `syn/report.py` were run by hand on its outputs, as
`make pnr` now does.

## 2 Results

Router1 finished seeds 1, 2 and 3 in the whole flow, and seeds 2 and 3 in the route-only runs.
The route-only runs of seeds 1 and 4 were stopped at 12,137 s and 12,143 s with 12,531 and 14,049
of 296,260 arcs left, before it was seen that the other two had finished, and the whole-flow run
of seed 4 was still routing when this record was written. `syn/report.py` gives the figures
below. In the whole flow, which routes against the real targets, seed 3 meets every clock, and
seeds 1 and 2 meet every clock but sdram_clock, which they miss by 0.65 and 1.22 MHz. Every
crossing is within its bound in every run.

| Run | Router1 time | core_clk | sdram_clock | bridge_clk | osc_clk | Worst crossing | Bitstream |
|---|---|---|---|---|---|---|---|
| Seed 1, whole flow | 12,518 s | 59.26 MHz | 124.35 MHz (missed) | 121.48 MHz | 160.85 MHz | 4.58 ns | 1,741,676 bytes |
| Seed 2, whole flow | 10,853 s | 61.31 MHz | 123.78 MHz (missed) | 106.93 MHz | 159.16 MHz | 5.19 ns | 1,739,565 bytes |
| Seed 3, whole flow | 11,331 s | 56.08 MHz | 135.14 MHz | 109.81 MHz | 159.64 MHz | 4.78 ns | 1,740,137 bytes |
| Seed 2, route only | 11,447 s | 63.03 MHz | 130.07 MHz | 104.19 MHz | 155.18 MHz | 5.19 ns | 1,736,771 bytes |
| Seed 3, route only | 11,964 s | 57.35 MHz | 140.33 MHz | 113.01 MHz | 159.64 MHz | 4.76 ns | not packed |
| Target | | 50 MHz | 125 MHz | 100 MHz | 25 MHz | 8 ns (sdram_clock) to 20 ns | |

The bitstreams were packed with `ecppack --compress`.

The worst crossing is the same path in every run, the osc_clk reset chain into the bridge_clk
power-on reset chain.

The utilization after packing is the same in every run.

| Resource | Used | Available | Share |
|---|---|---|---|
| TRELLIS_COMB | 60,113 | 83,640 | 71.9% |
| TRELLIS_FF | 49,829 | 83,640 | 59.6% |
| DP16KD | 149 | 208 | 71.6% |
| MULT18X18D | 41 | 156 | 26.3% |
| TRELLIS_IO | 114 | 365 | 31.2% |
| EHXPLLL | 1 | 4 | 25.0% |

The worst path of each clock in the whole flow of seeds 1 and 2 is listed below, from
`syn/report.py`.

```
seed 1  sdram_clock  8.04 ns  16 logic  u_sdram.u_arbiter.granted_address -> u_sdram.u_arbiter.held_valid
seed 1  bridge_clk   8.23 ns  16 logic  u_host.u_rx_fifo.wptr_bin -> usb_wr_n
seed 1  core_clk    16.87 ns  22 logic  u_host.u_copy_slice.in_data -> u_engine.u_coord.u_columns.raddr
seed 1  osc_clk      6.22 ns   1 logic  u_reset.u_osc_reset.chain -> u_led_sync.meta
seed 2  sdram_clock  8.08 ns   8 logic  u_sdram.g_port[4].u_port.g_write.u_data.rptr_bin -> (same FIFO's level carry chain)
seed 2  bridge_clk   9.35 ns  17 logic  u_host.u_rx_fifo.wptr_bin -> usb_wr_n
seed 2  core_clk    16.31 ns  22 logic  u_engine.u_write.segment_length -> u_engine.u_coord.u_columns.raddr
seed 2  osc_clk      6.28 ns   1 logic  u_reset.u_osc_reset.chain -> u_flash.u_to_osc.meta
```

These are the paths that the post-placement estimates had named (`runs/pnr_routing.md`, section
5.6): the receive FIFO's level through the USB pin controls, a port FIFO's level logic, and the
column-table read address, here reached through carry logic that synthesis shares between the
write streamer, the copy-out slice and the table address. `runs/pnr_34005f1_seed2.png` is the
placement of seed 2, and `runs/pnr_34005f1_seed1.png` and `runs/pnr_34005f1_seed3.png` those of
seeds 1 and 3 (grey for slice use, blue for block RAM, red for multipliers, green for pins).

The core_clk path names above are names that synthesis gave to nets near the path. Looked up by
their source attributes in `routed.json` of seeds 1 and 2, every cell of that path lies in the sweep
sequencer (the tile height, `ny - y0` and its clip) and the halo streamer (a row compare into the
enable of a halo request register), not in the column table. The fix was made there
(`runs/pnr_level_paths.md`).

## 3 Cause and Fix

Router2 never finished on these placements, because it levels off at about 35,000 overused wires
and then rises (`runs/pnr_routing.md`, sections 3 and 5.7). Router1 binds no wire twice and rips up
instead. Its count of arcs left fell by about a fifth every 20 minutes in the second and third
hours and then fell fast at the end (seed 2: 10,457 at 10,800 s, none at 11,447 s), so the image
routes, slowly. `make pnr` therefore uses router1, and `syn/pnr.sh` packs the bitstream whenever
nextpnr wrote a configuration, so that a run that misses a clock still leaves its reports.

sdram_clock misses in the whole flow on two SDRAM-side paths. On seed 1 it runs from a register of the
arbiter's grant logic to its held-valid flag (16 levels, 8.04 ns against 8.00 ns).
On seed 2 it is the level logic of port 4's write FIFO, from the SDRAM-side read pointer through
the pointer-difference carry chain into a register (8 levels, 8.08 ns). The post-placement
estimates had named the FIFO level logic on a failing seed (`runs/pnr_routing.md`, section 5.6). Computing the FIFO level from pointers registered a cycle ahead and taking a level of logic
out of the grant would shorten them, and neither is done.

A floorplan that holds the trace capture in the bottom EBR row (y 82), which the image barely
uses, cut the placed wirelength of seed 2 from 697,676 to 683,400 and router2's overuse at the
sixth iteration from 36,327 to 29,555. Its lowest count was 29,177 at the seventh iteration, and
it rose again from the eighth (38,163 at the eleventh), so router2 still does not finish. It is not
committed.

Long-lived datapath values kept per producing unit in block RAM were tried on a branch of the
schedule compiler that is not committed: 51 of the 94 delay-line values of 21 units in 21 DP16KD,
with the datapath, top-level and mutation tests passing. Synthesis gave 170 DP16KD and 390
TRELLIS_DPR16X4 against 149 and 810, and packing 57,437 logic cells against 60,113. With each block
RAM held in its unit's cluster, the upper clusters found their EBR rows (y 22 and 46) taken by the
window and the trace, the window's blocks moved to the lower rows, and the placed wirelength rose
from 697,676 to 746,213 on seed 2. Router2's lowest overuse rose from 36,327 to 43,811 on seed 2
and from 37,833 to 43,926 on seed 1. With the trace held in the bottom row as well, it was 36,247
on seed 2, no better than without either change, so the branch is kept aside.

| Seed 2 | Placed wirelength | Router2 overuse, iteration 6 |
|---|---|---|
| 34005f1 | 697,676 | 36,327 |
| 34005f1, trace in the bottom EBR row | 683,400 | 29,555 |
| Block-RAM values | 746,213 | 44,557 (lowest 43,811 at iteration 5) |
| Block-RAM values, trace in the bottom EBR row | 720,319 | 36,247 |

## 4 Not Checked

The whole-flow run of seed 4 was still routing when this record was written. No hold analysis
appears in nextpnr's report, and whether its ECP5 timing analysis checks hold was not established.
No bitstream was loaded on a device.
