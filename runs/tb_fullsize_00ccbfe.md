# Testbench Run: Full-Size Shapes under a Working Host

## 1 Run

The top-level testbench ran three shapes of 786,432 cells, two sweeps each, on a clean export of
commit 00ccbfe, whose RTL is that of a5842e9. The host now behaves as in normal use. The bridge's
own `txe_n` and `rxf_n` gaps, its clock wander and its short clock stops stay on, the host never
holds the transmit side, it polls `STATUS` to `SDRAM_BUSY` in one `REG_RD` every 300 us, and it
makes one `MEM_RD` of an 8-word column record about 20 ms into each sweep. The earlier full-size
run (run record "Full-Size Sweep Rate on the Whole Top Level") had all of this switched off and
polled every 5 us. The command was

    make -j3 tb-fullsize BUILD=<run folder>

which runs `make -C tb fullsize-SHAPE` for each shape with

    --scenario=fullsize --faults=0 --no-backpressure --no-readback --min-rate=5.0 --limit-ms=2000

The three runs took about 65 minutes of wall time side by side, about a third of it in the load
through `MEM_WR`. The rate-case run printed these lines.

    [308403.176 us] sweep 1 done in 126123.5 us: 6300918 core cycles, 743712 evaluations, 43902 empty slots, 5895469 SDRAM busy cycles
    [308403.176 us] sweep 1 host: 418 polls every 300 us, record read at 20007.5 us answered in 8.2 us, 3193897 tx gap cycles, 3531813 words received
    rate                         sweep 1 rate: 5.432 million interior cells a second (684480 cells in 6300918 core cycles)
    rate                         sweep 2 rate: 5.432 million interior cells a second (684480 cells in 6300948 core cycles)
    bridge clock and stalls      period 9800 to 10200 ps, 5082285 rx and 11671897 tx gap cycles, 9100 clock stops, 0 stalls
    PASS: 0 errors

## 2 Results

Every interior cell of every sweep matched the model in the SDRAM model's storage and in the
`COPY` stream, with no missing or duplicated cell. The results are given below. Datapath busy is
the issued evaluations over the issue slots (one in eight core cycles). SDRAM busy is
`SDRAM_BUSY` over `SWEEP_CYCLES`, the share of core cycles in which any of the engine's four
memory ports moved a word.

| Shape | Tiles | Sweep | Core cycles | Rate (M/s) | Datapath busy | Empty slots | SDRAM busy |
|---|---|---|---|---|---|---|---|
| 128 × 96 × 64 | 12 | 1 | 6,300,918 | 5.432 | 94.4% | 43,902 | 93.6% |
| 128 × 96 × 64 | 12 | 2 | 6,300,948 | 5.432 | 94.4% | 43,906 | 93.4% |
| 192 × 64 × 64 | 12 | 1 | 6,237,410 | 5.425 | 94.6% | 41,820 | 92.5% |
| 192 × 64 × 64 | 12 | 2 | 6,237,401 | 5.425 | 94.6% | 41,819 | 92.3% |
| 64 × 192 × 64 | 14 | 1 | 6,968,095 | 4.856 | 84.7% | 133,521 | 83.2% |
| 64 × 192 × 64 | 14 | 2 | 6,968,089 | 4.856 | 84.7% | 133,521 | 82.7% |

The host makes no measurable difference. The rate case against the run without host behaviour
on the same datapath (specification, section 4.12) is given below.

| Host | Sweep 1 cycles | Sweep 2 cycles | Rate (M/s) |
|---|---|---|---|
| gaps, stalls, readback and contention off, 5 us polls | 6,300,979 | 6,300,965 | 5.43 |
| working host of this run | 6,300,918 | 6,300,948 | 5.43 |

The bridge was in a `txe_n` gap for about a quarter of its cycles during the sweeps (3,193,897
gap cycles in 126 ms), and the copy-out of about 28 million words a second still fitted in the
bridge's half-rate transmit path. The record read was answered in 2.6 to 8.5 us.

## 3 Cause of the 64 × 192 × 64 Shortfall

The shape 64 × 192 × 64 runs at 4.856 million cells a second, below the 5.0 million of the
requirements, so its two runs fail `--min-rate=5.0`. Its second tile column is 12 cells wide.
The per-tile profile from the live counters shows every 12-cell tile issuing at 52.9% of its
slots with the memory ports busy in 53% of cycles, while the 56-cell tiles issue at 95 to 96%.

    [321651.492 us]    0  56 x 32           787753        94.9%        92.4%
    [321651.492 us]    1  12 x 32           226719        52.9%        52.8%
    [321651.492 us]   13  12 x 24           150866        53.0%        54.0%

52.9% is 9 evaluations in 17 slots. The −y flux rule (specification, section 4.5) lets a row
start only when the row before it has written its fluxes, which at DP_FLUX_STAGE = 132 needs
rows of at least 17 slots, against the 10 slots that a 12-cell row otherwise takes. The SDRAM
is idle for about half of those tiles, so neither the memory nor the copy-out limits them.

The empty slots of all three shapes are accounted for below from the tile geometry alone, with
one priming slot per row, the window fill of 3H + 2 rows at one word a cycle before each tile,
the datapath latency after it, the rows stretched to 17 slots and the planes in which a tile's
SDRAM traffic at 1.75 words a cycle outlasts its datapath time.

| Cause | 128 × 96 × 64 | 192 × 64 × 64 | 64 × 192 × 64 |
|---|---|---|---|
| Priming fetch, one slot a row | 17,568 | 15,372 | 23,790 |
| Window fills | 25,398 | 25,474 | 25,322 |
| Drains | 284 | 284 | 331 |
| Rows stretched by the −y flux rule | 0 | 0 | 83,265 |
| SDRAM-bound planes of 8-row tiles | 0 | 1,708 | 0 |
| Sum | 43,250 | 42,838 | 132,707 |
| Measured, sweep 1 | 43,902 | 41,820 | 133,521 |

The stretched rows cost 666,120 core cycles. Without them the shape would take about 6.30
million cycles, 5.37 million cells a second. The transposed shape 192 × 64 × 64 has the same
interior and meets the rate, because its narrow edge tiles (36 cells) are wider than 19. Making
the edge tiles of such shapes wider, for example by splitting 60 interior columns into two tiles
of 30, would remove the loss, but that changes the tile geometry of the specification and was
not tried.

## 4 Not Covered

The shape 64 × 128 × 96 was not run. Its model case raises the invalid flag and has a NaN
divergence error, because with a 100 m lowest level growing 3% a level, a column of more than
about 84 levels reaches 36 km, where the model's base state of constant buoyancy frequency has a
negative Exner function (at 16 × 16 the case is finite with 80 levels and not with 88). The transposed shape 64 × 192 × 64 replaced it. The `MEM_RD` readback after
each sweep was skipped, as in the earlier run, so cells were compared in SDRAM and in the copy-out
only. The earlier run record gives `SDRAM_BUSY` as 125 MHz cycles and 38% of the sweep, but the
counter counts core cycles with a word on any memory port, 93.6% of the sweep here.
