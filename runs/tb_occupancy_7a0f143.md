# Testbench Run: SDRAM Occupancy, Two Steps at Full Size and the Port Busy Share

## 1 Runs

The SDRAM model now counts its clock edges by kind (top testbench document, section 2.1), and the
fullsize scenario takes those counts, the words of each engine port and a timeline of every tile
over exactly the core cycles of `SWEEP_CYCLES`. The full-size shapes and the rate shapes were
run on commit 7a0f143 in a worktree, with the Verilator builds of that commit, in three makes
side by side on a host shared with other simulations (load average 9 to 18 on 15 cores):

    make -j3 -O -k -C tb fullsize-steps-128x96x64 fullsize-512x32x48 fullsize56-512x32x48
    make -j2 -O -k -C tb fullsize-192x64x64 fullsize-64x192x64
    make -j1 -O -k -C tb rates

They took 84 min 27 s, 53 min 12 s and 96 min 2 s of wall time, and each returned 0. Every
interior cell of every sweep was equal to the model in SDRAM and in the copy-out stream, every
copy-out row was placed by its header, every halo count equalled the tile geometry, every sweep
met the 5.0 million floor where `--min-rate=5.0` was set, and in every sweep the watched cycles
equalled `SWEEP_CYCLES`, the cycles with an engine port word equalled `SDRAM_BUSY`, the SDRAM
edges were 2.5 times the core cycles (within three) and the kinds summed to the edges.
`fullsize-128x96x64` itself (two sweeps) was not run, because the two-step run repeats its
sweeps. These lines are from the two-step run.

    [334996.043 us] wrote the shell of sweep 2's input, 458784 words in 5521 runs
    result    sweep 4: 684480 interior cells, SDRAM 0 wrong, readback skipped, COPY 0 wrong 0 missing, 16560 rows 0 misplaced, largest header i 86 j 93
    rate      sweep 4 rate: 5.432 million interior cells a second (684480 cells in 6300985 core cycles)
    rate      sweep 4 busy: datapath 94.4% of issue slots, 43911 empty slots, engine ports 93.4% of core cycles
    rate      sweep 4 SDRAM: read data 47.0%, write data 19.6%, activate 1.6%, precharge 0.5%, refresh 0.8%, turnaround 0.1%, idle 30.3%
    PASS: 0 errors

## 2 Two Steps at Full Size

128 × 96 × 64 ran for four sweeps from a four-sweep model case, the host writing the shell of
sweeps 2 to 4 from the model's state and the bench comparing the whole input image after each
write. The loaded run took 84 min 27 s of wall time for 766 ms of simulated time, against about
17 min for one preloaded sweep of the same shape in a trial of the bench before this commit.

| Sweep | Cycles | Rate (M/s) | Empty slots | Port busy | SDRAM idle |
|---|---|---|---|---|---|
| 1 | 6,301,220 | 5.431 | 43,940 | 93.7% | 29.7% |
| 2 | 6,301,222 | 5.431 | 43,940 | 93.4% | 30.3% |
| 3 | 6,301,184 | 5.431 | 43,936 | 93.7% | 29.8% |
| 4 | 6,300,985 | 5.432 | 43,911 | 93.4% | 30.3% |

Each shell write took about 26.6 ms of simulated time between the end of a sweep and the last
shell word, which is not part of the rate.

## 3 SDRAM Occupancy

The full-size figures are tabulated in the specification, section 4.12. The rate shapes, one
sweep each from preloaded images, gave the figures below, as shares of the SDRAM clock edges and,
for port busy, of the core cycles.

| Shape | Cycles | Rate (M/s) | Read data | Write data | Activate | Precharge | Refresh | Turnaround | Idle | Port busy |
|---|---|---|---|---|---|---|---|---|---|---|
| 128 × 96 × 48 | 4,703,511 | 5.336 | 47.0% | 19.2% | 2.1% | 0.7% | 0.8% | 0.1% | 30.0% | 93.7% |
| 128 × 96 × 32 | 3,105,830 | 5.142 | 47.0% | 18.5% | 2.1% | 0.7% | 0.8% | 0.1% | 30.7% | 93.7% |
| 128 × 96 × 24 | 2,306,967 | 4.945 | 47.0% | 17.8% | 2.1% | 0.7% | 0.8% | 0.1% | 31.4% | 93.7% |
| 128 × 96 × 16 | 1,508,094 | 4.539 | 47.0% | 16.3% | 2.1% | 0.8% | 0.8% | 0.1% | 32.8% | 93.8% |
| 128 × 96 × 8 | 709,254 | 3.217 | 46.9% | 11.6% | 1.9% | 0.7% | 0.8% | 0.0% | 38.0% | 93.9% |
| 128 × 32 × 64 | 1,902,510 | 5.475 | 46.7% | 19.7% | 2.2% | 0.8% | 0.8% | 0.1% | 29.6% | 93.5% |
| 128 × 33 × 64 | 2,041,694 | 5.284 | 48.1% | 19.0% | 2.2% | 0.8% | 0.8% | 0.1% | 29.0% | 94.5% |
| 128 × 12 × 64 | 597,007 | 4.985 | 50.1% | 17.9% | 2.4% | 0.9% | 0.8% | 0.1% | 27.7% | 96.0% |
| 108 × 96 × 64 | 5,232,347 | 5.486 | 47.0% | 19.7% | 1.8% | 0.5% | 0.8% | 0.1% | 30.0% | 92.4% |
| 112 × 96 × 64 | 5,426,323 | 5.493 | 47.0% | 19.8% | 1.7% | 0.6% | 0.8% | 0.2% | 30.0% | 94.2% |
| 64 × 64 × 64 | 2,040,003 | 5.294 | 47.3% | 19.1% | 2.7% | 1.2% | 0.8% | 0.3% | 28.6% | 99.5% |
| 60 × 96 × 64 | 2,810,123 | 5.500 | 47.0% | 19.8% | 1.6% | 0.6% | 0.8% | 0.2% | 29.9% | 98.3% |
| 56 × 96 × 64 | 2,616,859 | 5.484 | 47.0% | 19.7% | 1.8% | 0.6% | 0.8% | 0.1% | 29.9% | 92.4% |
| 32 × 96 × 64 | 1,456,679 | 5.305 | 47.1% | 19.1% | 2.8% | 1.1% | 0.8% | 0.2% | 28.9% | 94.0% |
| 20 × 96 × 64 | 876,955 | 5.036 | 47.1% | 18.1% | 4.6% | 1.5% | 0.8% | 0.0% | 27.8% | 91.6% |
| 16 × 16 × 64 | 113,074 | 3.821 | 40.7% | 13.8% | 4.5% | 2.4% | 0.8% | 0.0% | 37.8% | 87.2% |

## 4 Port Busy at 62 and 56 Cells

`SDRAM_BUSY` counts core cycles with a word on any engine port, which the interface document
described as SDRAM data cycles. 512 × 32 × 48 shows 97.7% at 62-cell rows and 92.6% at 56, but
its SDRAM pins show the same kinds to 0.1 point (46.7% read data, 19.6% write data, 30.4% idle in
sweep 1 at both widths), with 1.658 and 1.656 words a core cycle. The difference is the overlap
of the halo and center words at the core side: they share a cycle in 19.9% of the cycles at 62
against 31.1% at 56, and 32.2% if they were independent. Single tiles of 62 × 32 × 24 to
56 × 32 × 24 cells give 97.4%, 97.6%, 94.0% and 92.4% at W = 62, 60, 58 and 56, with overlaps of
17.6%, 17.8%, 25.6% and 29.4%, and the same SDRAM figures. The mean delay from a halo request to
the next center request fell from 544 to 280 cycles across those four, but it is 340 and 338 on
the two full-size widths, so it does not explain the step, and the cause of the step between 58
and 60 cells was not traced further.

## 5 Empty Slots over the Estimate

The tile timeline splits the excess of every sweep over the estimate of section 4.11 into four
parts that sum to it exactly: the sweep start with the level-table load (16 Nz + about 50 cycles),
the window fills, the runs (8 cycles short of the estimate a tile, every empty slot in a run being
a priming slot) and the commits. The table is in section 4.12. For a fill, a scratch copy of the
scenario printed each port's words in 40-cycle bins of the first 1,600 cycles of the tile of
62 × 32 × 24. The halo words stop from about cycle 300 to 430 and from 1,190 to 1,260 while center
and column-record words arrive:

    BIN  280 halo 40 center 40 coord 35
    BIN  320 halo 16 center 40 coord 40
    BIN  360 halo  0 center 40 coord 40
    BIN  400 halo  0 center 32 coord 40
    BIN  440 halo 10 center  0 coord 40

That print was not committed.

## 6 Short Runs and Planted Faults

- `box_10x34x7`, three steps on two tiles, passed with every interior cell of all six sweeps equal
  in SDRAM, readback and copy-out (`tests/top/test_top.py`, 111 s for both of its tests), and
  `--plant-wrong-cell=6` failed it with the cell named in all three comparisons of sweep 6 only.
- The occupancy self-tests pass three hand-worked scripts. Shortening the activate window to tRCD
  failed two of them, and counting a gap of exactly five edges as idle failed the third.
- A scratch copy of the scenario with four planted faults (one extra watched cycle, write words
  left out, one edge lost from a phase, the edges held against two extra core cycles) failed all
  four checks on 16 × 16 × 64. Counting `wr_valid` without `wr_ready` was not caught, because the
  write FIFO never refused a word in that run.
- The SDRAM controller bench with `--offer-at-reset` fails on all eight seeds: the command and
  the write word offered at the first core edge of the SDRAM-domain reset are both taken, and
  `cmd_ready` is high at core edges 1 to 3. Its test is a strict expected failure. A scratch RTL
  copy whose port bridges see `core_open && sdram_rst_n` passed all eight seeds, which the strict
  mark then reports as a failure.

## 7 Failed or Not Checked

- The runs were made in a worktree, not from a clean checkout, and the two-sweep
  `fullsize-128x96x64` target was not run.
- The `MEM_RD` readback was skipped in the full-size runs, as in earlier ones.
- The SDRAM occupancy is counted only in the testbench's model. The controller has no such
  counters, so a device cannot report them.
- The step in the port busy share between 58- and 60-cell tiles was measured but not explained.
- `tools/rate_estimate.py` still leaves out the level-table load, the fill start-up and the last
  write burst of each tile.
- The runs came before main's link RTL (flush run, owed EVENT, `tiles_valid`) was merged at
  fa3c87a. After the merge all seven top-level groups pass (`make -j3 -O top`, 12 min 20 s, the
  controller bench's reset-edge test a strict expected failure), but the full-size and rate runs
  were not repeated.
- The golden bench did not compile from 3ca8e2c to d82b332, because the fullsize scenario read
  the sequencer state, which the golden image lacks. The runs above used the full top only.
