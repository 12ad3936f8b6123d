# Testbench Run: Full-Size Shapes and Rate Table after the Arbiter Changes

## 1 Runs

While the full-size runs of 00ccbfe were going, the SDRAM arbiter, the FIFO level logic and the
sequencer's tile size were changed to registered forms for timing. The same three shapes were
therefore run again on a clean export of commit 60dfed6, which holds those changes, with the
working host of the run record "Full-Size Shapes under a Working Host". The command was

    make -j3 tb-fullsize BUILD=<run folder>

and the three runs took about an hour of wall time side by side. The sixteen smaller shapes of
the specification's rate table then ran from the same export, two at a time, with

    make -j2 -C tb rates BUILD=<run folder>

which runs each shape for one sweep with `--preload`, so the images are written straight into
the SDRAM model rather than loaded through `MEM_WR`, and reads its column record at the first
poll 500 us into the sweep. These runs took 56 minutes. Every run passed its cell comparison in
SDRAM and in the copy-out, and only the 64 × 192 × 64 run failed, on its rate floor.

    rate                         sweep 1 rate: 4.856 million interior cells a second (676800 cells in 6968102 core cycles)
    rate                         sweep 2 rate: 4.856 million interior cells a second (676800 cells in 6968081 core cycles)
      321658.792 us: sweep 1 rate 4.856 million is below 5.000 million
      494261.798 us: sweep 2 rate 4.856 million is below 5.000 million
    FAIL: 2 errors

## 2 Results

The registered arbiter, FIFO levels and tile size moved no full-size sweep by more than 107 core
cycles, as the table below shows.

| Shape | Sweep | Cycles at 00ccbfe | Cycles at 60dfed6 | Rate (M/s) |
|---|---|---|---|---|
| 128 × 96 × 64 | 1 | 6,300,918 | 6,300,917 | 5.432 |
| 128 × 96 × 64 | 2 | 6,300,948 | 6,300,929 | 5.432 |
| 192 × 64 × 64 | 1 | 6,237,410 | 6,237,401 | 5.425 |
| 192 × 64 × 64 | 2 | 6,237,401 | 6,237,294 | 5.425 |
| 64 × 192 × 64 | 1 | 6,968,095 | 6,968,102 | 4.856 |
| 64 × 192 × 64 | 2 | 6,968,089 | 6,968,081 | 4.856 |

The smaller shapes are tabulated with their busy shares and causes in the specification, section
4.12. Against the rates that the engine harness gave before the current flux stage and priming
fetch, most shapes changed by −1.5% to +1.8%, while those with edge tiles narrower than 19 cells
lost 3 to 14% (64 × 64 × 64 from 5.05 to 4.789, 60 × 96 × 64 from 4.79 to 4.511, 112 × 96 × 64 from 5.11 to
4.934, 16 × 16 × 64 from 4.43 to 3.821). The 12-row shape 128 × 12 × 64 rose from 4.64 to 4.987.

For every shape the empty issue slots were compared with the sum of the priming slots, window
fills, drains, rows stretched by the −y flux rule and SDRAM-bound planes that the tile geometry
gives. The difference is within 0.7% of the issue slots except for 16 × 16 × 64 (176 slots, 1.2%)
and 128 × 33 × 64 (5,964 slots, 2.3%), whose 5-row edge tiles were not examined further.

## 3 Coverage

The coverage target now also runs the fullsize scenario on random_110x7x5. On the RTL of 60dfed6
the merged line coverage is 90.3% (6,715 of 7,439 lines) with and without that run, so it covers
no line that the short cases and directed runs miss. The figures by folder were clk 100.0%,
common 98.0%, core 96.9%, flash 62.1%, fpu 67.8%, generated 100.0%, host 96.4%, sdram 99.7%,
tech 100.0%, top 100.0% and trace 78.2%.

## 4 Not Covered

The commits merged after 60dfed6 change the generated datapath, the engine's probe ports and the
clock-gate wrapper and were not run at full size. They leave DP_LATENCY = 189 and
DP_FLUX_STAGE = 132, which set the issue timing. The smaller shapes ran one sweep each, because
both sweeps of every full-size shape agree within 107 cycles. No shape was run with the readback
after each sweep.
