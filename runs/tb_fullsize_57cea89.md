# Testbench Run: Full-Size Shapes at 62-Cell Tile Rows

## 1 Runs

The tile rows widened from 56 to 62 cells, the interior is now shared among the tiles as evenly
as the cell-pair rule allows (specification, section 4.1), and the core port length grew to 10
bits, so a 62-cell halo row of 279 words is one request. The four full-size rate shapes were
therefore run at TILE_COLS = 62, and 512 × 32 × 48 once more on a top built with TILE_COLS = 56
against a model case tiled 56 × 32. The sixteen smaller shapes of the rate table ran in the same
make at 62. All ran in a worktree at commit 57cea89 with

    make -j6 -O -k -C tb fullsize rates

which took 58 min 55 s of wall time on a host shared with other test runs. The five full-size
runs finished after 48 to 50 minutes. The host is the working host of the earlier runs (bridge
`txe_n` gaps, status polled every 300 us, one coordinate `MEM_RD` a sweep), with the random
bridge clock stops off. The make returned 0. Every interior cell was equal to the model in
SDRAM and in the copy-out stream in every sweep, every copy-out row carried the header of its
own tile, and every halo count equalled the tile geometry. These lines are from the 62-cell run
of 512 × 32 × 48.

    [183881.013 us] loaded 3670784 words with 0 NACKs and 0 resends
    [298895.264 us] sweep 1 host: 378 polls every 300 us, record read at 20209.2 us answered in 9.4 us, 2931917 tx gap cycles, 3204901 words received
    result    sweep 1: 625856 interior cells, SDRAM 0 wrong, readback skipped, COPY 0 wrong 0 missing, 11088 rows 0 misplaced, largest header i 454 j 29
    rate      sweep 1 rate: 5.453 million interior cells a second (625856 cells in 5738284 core cycles)
    rate      sweep 1 busy: datapath 94.1% of issue slots, 42600 empty slots, SDRAM 97.7% of core cycles
    rate      sweep 1 halo: 3760128 words on memory port 0, 6.01 an interior cell
    PASS: 0 errors

The halo words are counted by the fullsize scenario on memory port 0 at each rising core_clk
edge between START and DONE, and the run fails when a sweep's count differs from 4.5 Nz Σ W · H
of the case's tile geometry.

## 2 Results

The figures of each shape and sweep are given below.

| Shape | TILE_COLS | Tiles | Sweep | Cycles | Rate (M/s) | Datapath busy | Empty slots | SDRAM busy | Halo words |
|---|---|---|---|---|---|---|---|---|---|
| 128 × 96 × 64 | 62 | 12 | 1 | 6,301,244 | 5.431 | 94.4% | 43,943 | 93.7% | 4,230,144 |
| 128 × 96 × 64 | 62 | 12 | 2 | 6,301,191 | 5.431 | 94.4% | 43,936 | 93.4% | 4,230,144 |
| 192 × 64 × 64 | 62 | 12 | 1 | 6,237,639 | 5.425 | 94.6% | 41,848 | 97.5% | 4,230,144 |
| 192 × 64 × 64 | 62 | 12 | 2 | 6,237,589 | 5.425 | 94.6% | 41,842 | 97.4% | 4,230,144 |
| 64 × 192 × 64 | 62 | 14 | 1 | 6,302,129 | 5.370 | 93.6% | 50,276 | 99.5% | 4,230,144 |
| 64 × 192 × 64 | 62 | 14 | 2 | 6,302,011 | 5.370 | 93.6% | 50,261 | 99.5% | 4,230,144 |
| 512 × 32 × 48 | 62 | 9 | 1 | 5,738,284 | 5.453 | 94.1% | 42,600 | 97.7% | 3,760,128 |
| 512 × 32 × 48 | 62 | 9 | 2 | 5,738,186 | 5.453 | 94.1% | 42,588 | 97.6% | 3,760,128 |
| 512 × 32 × 48 | 56 | 10 | 1 | 5,760,201 | 5.433 | 93.9% | 44,035 | 92.6% | 3,787,776 |
| 512 × 32 × 48 | 56 | 10 | 2 | 5,760,191 | 5.433 | 93.9% | 44,033 | 92.4% | 3,787,776 |

Every shape now meets 5.0 million cells a second in both sweeps. The table below compares the
shapes of 786,432 cells with the release 1.0 run at 0d8aa83 (fixed 52-cell steps, 56-cell rows)
and with the estimate of the specification, section 4.11.

| Shape | Cycles at 0d8aa83 (sweep 1) | Cycles at 57cea89 (sweep 1) | Estimate | Rate at 0d8aa83 | Rate at 57cea89 |
|---|---|---|---|---|---|
| 128 × 96 × 64 | 6,300,993 | 6,301,244 | 6,295,692 | 5.432 | 5.431 |
| 192 × 64 × 64 | 6,237,413 | 6,237,639 | 6,231,888 | 5.425 | 5.425 |
| 64 × 192 × 64 | 6,968,098 | 6,302,129 | 6,295,458 | 4.856 | 5.370 |

64 × 192 × 64 saved 665,969 cycles a sweep. At 0d8aa83 its 12-cell edge tiles issued in rows
that the −y flux rule held to 17 slots, and balanced it runs 14 tiles of 34 cells, none below
the 19 cells of that rule. The other two shapes keep their tile counts and evaluations, took 251
and 226 cycles more and stay within 0.1% of the estimate. Every full-size sweep took 0.07% to
0.11% more cycles than estimated, with 538 to 834 empty slots more than the priming slots, fills
and drains of its tiles.

## 3 512 × 32 × 48 at 56 and 62 Cells

The two widths are compared below on sweep 1.

| Figure | TILE_COLS = 56 | TILE_COLS = 62 | Change |
|---|---|---|---|
| Tiles, widths | 10, four of 56 and six of 54 | 9, two of 62 and seven of 60 | one tile fewer |
| Core cycles | 5,760,201 | 5,738,284 | −21,917 (−0.38%) |
| Rate | 5.433 M/s | 5.453 M/s | +0.020 |
| Halo words | 3,787,776 | 3,760,128 | −27,648 (−0.73%) |
| Empty slots | 44,035 | 42,600 | −1,435 |
| SDRAM busy | 92.6% | 97.7% | +5.1 points |

The gain is what the geometry gives. The tile saved removes four halo columns from every row
read, one evaluation column and one priming slot from every row of evaluations, and one drain,
which the estimate puts at 22,833 cycles. The port takes a 62-cell halo row as one request of
279 words, and the measured cycles stay within 0.09% of the estimate at both widths, so the
longer requests cost no issue slots. The SDRAM busy share rises by 5.1 points although both
widths move about 1.64 words a core cycle (the halo words plus 4.5 words a cell each for the
center and write streams). The share counts cycles in which any port moves a word, so the rise
means that the streams overlap less. Its cause was not examined.

## 4 Rate Table

The sixteen smaller shapes ran one sweep each, preloaded into the SDRAM model, and are tabulated
in the specification, section 4.12. Five stay below 5.0 million cells a second: 128 × 96 × 24,
× 16 and × 8 (4.945, 4.538 and 3.217) on the window fills of 12 tiles, 128 × 12 × 64 (4.985) on
its 12-row tiles with an estimate of 5.004 and 0.38% of excess empty slots, and 16 × 16 × 64
(3.819) on the −y flux rule. 112 × 96 × 64, 64 × 64 × 64 and 60 × 96 × 64 now meet the rate,
since their 8- and 12-cell edge tiles are gone. The 2.3% of unexplained empty slots of
128 × 33 × 64 at 60dfed6 no longer appears, because its 5-row edge tiles became rows of 19 and
18 (5.126 to 5.284).

## 5 Failed or Not Checked

- Before the runs, the case flow of the top-level bench failed on every short case tried
  (random_110x7x5, random_10x9x7, bubble_60x33x6) with `TILES reads 0, case has N` at the read
  right after the first START, all cells being equal. The fullsize scenario reads no `TILES`,
  and its short test passed. Commit efffe45 shortens the sweep sequencer's tile count, and with
  it random_110x7x5 passes the case flow. The cause was not examined further here.
- efffe45 came after these runs. On it, 128 × 96 × 8, 128 × 12 × 64 and 16 × 16 × 64 took 40 to
  49 fewer cycles a sweep (709,254, 596,998 and 113,066). The full-size shapes were not run on
  it.
- The runs were made in a worktree at 57cea89 with its Verilator builds, not from a clean
  checkout. `make tb-fullsize` runs the same tb target without the rate shapes.
- The `MEM_RD` readback was skipped, so cells were compared in the SDRAM model's storage and in
  the copy-out stream. No copy-out back-pressure and no bridge clock stops were planted.
- The smaller shapes ran one sweep each. The rate rule sets no rate floor for them.
- Halo words were counted at the core side of memory port 0 only. The words of the center, write
  and coordinate ports were not counted.

## 6 Run Again on the Final RTL of the Change

The RTL moved after these runs: the sweep sequencer counts the tiles by long division (efffe45
and 2aa3e6f) and the coordinate loader's outstanding-word count grew to 14 bits (a8ec20b). The
five full-size runs were therefore made again on a clean worktree of bd40823, whose RTL is that of
a8ec20b, with

    make -j5 -O -k -C tb fullsize

which ended with status 0 after 57 min 37 s on a host shared with place and route and a CI run.
Every interior cell was equal to the model in SDRAM and in the copy-out stream in every sweep,
every copy-out row was placed by its header, and every halo count equalled the tile geometry. The
rates and halo words are unchanged, and no sweep moved by more than 127 core cycles.

| Shape | TILE_COLS | Sweep 1 cycles | Sweep 2 cycles | Rate (M/s) | Empty slots (sweep 1) | SDRAM busy (sweep 1) |
|---|---|---|---|---|---|---|
| 128 × 96 × 64 | 62 | 6,301,220 | 6,301,222 | 5.431 | 43,940 | 93.7% |
| 192 × 64 × 64 | 62 | 6,237,599 | 6,237,586 | 5.425 | 41,843 | 97.5% |
| 64 × 192 × 64 | 62 | 6,302,002 | 6,302,021 | 5.370 | 50,260 | 99.5% |
| 512 × 32 × 48 | 62 | 5,738,236 | 5,738,226 | 5.453 | 42,594 | 97.7% |
| 512 × 32 × 48 | 56 | 5,760,201 | 5,760,187 | 5.433 | 44,035 | 92.6% |

The smaller shapes of the rate table were not run again on this RTL.
