# Window Run: Four Row Groups

## 1 Cause and Fix

At 3c321a4 the overuse of router2 was heaviest in the middle of the die, where the window buffer
sits. Its read path was the largest contributor there. Each of the 16 groups ({plane, row[1:0]},
four 512 × 36 EBR) sent 130 bits to three 16:1 lane multiplexers, and the write data went to all
64 EBR. The window was rebuilt in four row groups (row[1:0] of the addressed row), each holding
all four planes at address {plane, row[4:2], col}. A group is cut into 15 bit slices of one EBR
each (2,048 × 9, the last slice 2,048 × 4), and each lane selects among the four groups slice by
slice, with a kept copy of the 2-bit select for every lane and slice. The register stencil's fetch
orders were changed so that the three lanes read different row groups in every cycle, and the
priming fetch grew from 7 to 10 cycles (specification, sections 4.3 and 4.4).

## 2 Synthesis

The whole image was synthesized with `syn/synth.sh` at bf3b10d, and the cells were counted by name
prefix `u_engine.u_window`. The before figures come from a netlist of 3c321a4, whose RTL is the
same as that of f144c61, the commit before the change. The window alone was synthesized with
`synth_ecp5 -nowidelut -top window_buffer`, and both netlists were packed with
`nextpnr-ecp5 --pack-only`.

    window alone, after:  60 DP16KD   964 LUT4   390 PFUMX     0 L6MUX21   90 TRELLIS_FF
    window alone, before: 64 DP16KD  4014 LUT4  1560 PFUMX   780 L6MUX21   60 TRELLIS_FF
    before: Info:         TRELLIS_COMB:   63599/  83640    76%
    after:  Info:         TRELLIS_COMB:   60822/  83640    72%

The table compares the window's cells in the whole image, and the image's own totals.

| Figure | Before | After |
|---|---|---|
| Window DP16KD | 64 | 60 |
| Window LUT4 | 3,902 | 889 |
| Window PFUMX | 1,560 | 390 |
| Window L6MUX21 | 780 | 0 |
| Window flip-flops | 67 | 93 |
| Image LUT4 | 45,121 | 42,096 |
| Image CCU2C | 5,051 | 5,112 |
| Image DP16KD | 153 | 149 |
| Image flip-flops | 49,264 | 49,295 |
| Packed logic cells (TRELLIS_COMB) | 63,599 | 60,822 |

Yosys maps every 2,048 × 9 slice to one DP16KD in its 9-bit mode, and the 2,048 × 4 slice to one
DP16KD in its 4-bit mode. A single 2,048 × 130 memory also maps to 15 DP16KD, so the slicing is
for placement, not for the mapping.

## 3 Placement and Routing

Both netlists were placed on seed 1 with the static placer and the floorplan of `syn/pnr.sh`, and
the half-perimeter wirelength of the window's nets was summed from the placed netlists.

| Nets | Before | After |
|---|---|---|
| Group read data (`group_cells`, `slice_data`) | 2,080 nets, 60,506 tiles | 520 nets, 9,628 tiles |
| Write data (`win_cell`) | 130 nets, 14,590 tiles | 130 nets, 6,521 tiles |
| Group read addresses (`group_raddr`) | 144 nets, 10,957 tiles | 44 nets, 4,411 tiles |
| All `u_engine.u_window` nets | 79,219 tiles | 15,461 tiles |
| Whole design wirelength after placement | 768,913 | 699,442 |
| core_clk after placement | 50.21 MHz | 51.65 MHz |
| sdram_clock after placement | 123.41 MHz | 137.97 MHz |

Router2 then ran on each placement (seed 1, `--no-place`, three threads after the change and one
before it) and was stopped after its fourth iteration before the change and its sixth after it.
The overused wires at each iteration are given below.

    before: iter=4 wires=1456645 overused=71105 overuse=76694 archfail=NA
    after:  iter=4 wires=1377598 overused=49295 overuse=51719 archfail=NA

| Iteration | 1 | 2 | 3 | 4 | 5 | 6 |
|---|---|---|---|---|---|---|
| Before | 115,680 | 85,012 | 73,070 | 71,105 | | |
| After | 104,033 | 70,287 | 54,617 | 49,295 | 48,378 | 50,165 |

The four row groups cut the overused wires at the fourth iteration by 31%. Router2 still levels
off, now near 48,000, and rises again at the sixth iteration, so the image does not route yet.

## 4 Throughput

The full-size bubble case (128 × 96 × 64) ran on the whole top level with
`make -C tb fullsize`, from clean copies of f144c61 and bf3b10d.

    before: sweep 1 done in 123218.3 us: 6160619 core cycles, 743712 evaluations, 26365 empty slots
    after:  sweep 1 done in 126029.7 us: 6301195 core cycles, 743712 evaluations, 43937 empty slots

| Figure | Before | After |
|---|---|---|
| Core cycles, sweep 1 | 6,160,619 | 6,301,195 |
| Core cycles, sweep 2 | 6,160,676 | 6,301,195 |
| Cycles per issue | 8.284 | 8.473 |
| Empty issue slots, sweep 1 | 26,365 | 43,937 |
| Interior cells a second | 5.56 million | 5.43 million |
| Interior cells wrong, SDRAM and copy-out | 0 | 0 |

The sweep takes 140,576 more cycles and 17,572 more empty slots, which matches one slot for each
of the 17,568 rows of a sweep (section 4.11 of the specification gives 140,544 cycles). The rate
stays 8.6% above the 5.0 million cells a second of the requirements.

The same run at d7f60ec, which adds a copy of the operand registers for each datapath cluster,
took the same 6,301,195 core cycles in each sweep, with every interior cell equal to the model in
SDRAM and in the copy-out stream.

    rate  sweep 2 rate: 5.431 million interior cells a second (684480 cells in 6301195 core cycles)

The same run at e840f9d, whose datapath has a latency of 189 cycles and a flux stage of 132
instead of 207 and 140, took 6,300,979 and 6,300,965 core cycles for the two sweeps (43,910 and
43,908 empty slots), again with every interior cell equal to the model in SDRAM and in the
copy-out stream.

    rate  sweep 1 rate: 5.432 million interior cells a second (684480 cells in 6300979 core cycles)
    rate  sweep 2 rate: 5.432 million interior cells a second (684480 cells in 6300965 core cycles)

At 4195a9a, with register slices in the host bridge's receive, transmit and copy-out paths, the
sweeps took 6,300,984 and 6,300,974 core cycles, 5.432 million interior cells a second, again with
every interior cell equal to the model in SDRAM and in the copy-out stream.

## 5 Not Covered

The standalone engine harness of the engine throughput record is not in the repository, so the
engine-level figures of specification section 4.12 were not measured again. Only seed 1 was
placed and routed, no run routed to the end, and so there is no routed timing for the new
window.
