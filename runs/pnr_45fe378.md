# Place-and-Route Run: Four Seeds at 45fe378

## 1 Runs

`make seeds` was run from a clean checkout of 45fe378, which carries the shortened arbiter segment
path (`runs/pnr_sdram_phy.md`, section 4), the FIFO flags and levels registered from the next
pointers, the registered host read-room flag and the registered tile size of the sweep sequencer
(`runs/pnr_level_paths.md`), and the floorplan region that holds the trace capture in the bottom
block RAM row (specification, section 10.4). Each seed ran `syn/pnr.sh --placer static --router
router1`, then `syn/report.py` on its folder. No allow-fail or allow-unconstrained option was given.
The four seeds ran side by side, one core each, on a host shared with simulation jobs.

The table below gives `syn/report.py`'s figures. Hold is nextpnr's count after routing and the
worst slack of the SDF check with least route delays (specification, section 11.4).

| Seed | core_clk | sdram_clock | bridge_clk | osc_clk | Hold | Worst crossing | Router1 time |
|---|---|---|---|---|---|---|---|
| 1 | 68.88 MHz | 151.95 MHz | 121.89 MHz | 132.56 MHz | 0 violations, 0.359 ns | 7.59 ns against 10 ns | 8,428 s |
| 2 | not finished | | | | | | |
| 3 | 69.59 MHz | 149.97 MHz | 141.18 MHz | 142.05 MHz | 0 violations, 0.359 ns | 5.83 ns against 10 ns | 8,171 s |
| 4 | 70.22 MHz | 143.47 MHz | 146.76 MHz | 137.74 MHz | 0 violations, 0.359 ns | 6.64 ns against 10 ns | 8,003 s |
| target | 50 | 125 | 100 | 25 | | | |

Every clock, hold and every crossing bound is met on the committed seed 1 and on seeds 3 and 4:

    PASS every clock met, hold met, every crossing within its bound

Seed 2 had 10,613 arcs left after 8,592 s of routing when these figures were taken. Utilization
after packing is the same on every seed: 60,184 logic cells (72.0%), 50,086 flip-flops, 149
DP16KD, 41 MULT18X18D and 114 I/O. The placement pictures are `pnr_45fe378_seed1.png`,
`pnr_45fe378_seed3.png` and `pnr_45fe378_seed4.png`.

## 2 Before and After

The worst path of each clock on seed 1 is compared below with seed 1 of 34005f1
(`runs/pnr_primary_routed.md`).

| Clock | 34005f1 seed 1 | 45fe378 seed 1 |
|---|---|---|
| sdram_clock | 8.04 ns, 16 levels, arbiter segment split into held_valid | 6.58 ns, 9 levels, engine command decode |
| bridge_clk | 8.23 ns, 16 levels, receive FIFO write pointer into usb_wr_n | 8.20 ns, 1 level, transmit FIFO memory into a data pin register |
| core_clk | 16.87 ns, 22 levels, sequencer tile size into a halo request register | 14.52 ns, 30 levels, inside an FP26 adder |

The named paths are gone from the top of every clock. sdram_clock gained 27.6 MHz on seed 1 and
meets with at least 18.47 MHz of margin on the three finished seeds, where 34005f1 missed on two
of three. core_clk rose from 56.08 to 61.31 MHz on 34005f1 to 68.88 to 70.22 MHz, and its worst
paths now lie inside the FP26 adders. The bridge_clk worst path on seed 1 is a LUTRAM read into a
fabric pin register, one level with 7 ns of routing.

The placed wirelength after legalisation fell from 784,990 to 786,754 on 34005f1 to 767,568 to
781,165, and router1 took 8,003 to 8,428 s against 10,853 to 12,518 s, about a quarter less.
The trace region and the RTL changes were not routed apart, so the share of each in that gain is
not known.

## 3 I/O Budget

`syn/io_budget.py` was run on seeds 1, 3 and 4 with the LPF of 45fe378 and fails on every seed.
The SDRAM margins are the same on all three (worst 0.597 ns, command setup). The bridge outputs
miss setup (worst −4.410, −3.147 and −4.052 ns) and its inputs miss hold (worst −1.844, −1.159 and
−1.554 ns), because the bridge pins use fabric registers on an undeskewed bridge_clk (specification,
section 7.8). The script also reports that `programn_n` has no output enable, so it drives PROGRAMN
low, and that 87 bus pins and the LEDs lack their drive and slew settings. Both were found on
these runs and fixed after 45fe378 (PROGRAMN formed at the top level, one `IOBUF` line per bus bit),
and neither fix has been routed yet.

## 4 Not Checked

Seed 2 had not finished routing. The RTL changes after 45fe378 (SDRAM power-up reset wiring,
clock-gate port, trace fixes, PROGRAMN, host port byte enables) and the per-bit LPF were not placed
and routed. Hold across clock crossings and the skew of the global clock network are not checked
(specification, section 11.4). No bitstream was loaded on a device.
