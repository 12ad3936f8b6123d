# Place-and-Route Runs: Hold Analysis

## 1 What nextpnr Checks

nextpnr-ecp5 0.11.1 computes hold slack in every timing analysis, for every register input that
has a setup and hold arc (the D, M, CE and LSR inputs of a TRELLIS_FF, block RAM, multiplier,
I/O logic and distributed RAM write ports). There is no option that turns it on or off. It is
printed only in the path report after routing, which router1 writes when it finishes and which
router2 reaches because it hands its result to router1. The behaviour was read in the source of
the timing analyser (`get_min_delay_violations`, `walk_forward`, `walk_backward`,
`log_crit_paths`) and of the ECP5 architecture (`getPortClockingInfo`, `getNetinfoRouteDelay`),
and then seen on the probe design of section 2.

The analysis covers the paths in the table below.

| Path | Hold checked by nextpnr |
|---|---|
| Launch and capture on one clock net and one edge | yes |
| Clocks derived from one driver through fabric logic | yes, with the clock-to-clock delay added with the wrong sign (section 2) |
| Opposite edges of one clock | no, the two edges are separate domains that are not related |
| Two PLL outputs, or a PLL output and a pin clock | no, the PLL is ignored in timing, so its outputs are not related |
| From or to an I/O pin | no, pins are asynchronous start and end points |

Cell delays and clock-to-output times enter at their least value and the hold time at its
greatest, but every route enters at its greatest delay, so nextpnr's hold slack is optimistic by
the spread of the route delays. A net on the global clock network has a delay of zero, so no
clock skew is seen on the image's five clocks.

When no path violates, nothing about hold is printed. A violation gives a count line, then each
of the ten worst paths under an error line, ending in a `hold` row whose running total is the
slack, and nextpnr exits with status 1. With `--timing-allow-fail` the error line becomes a
warning and the count line stays.

```
Info: 1 Hold/min time violations (showing 10 worst paths):

ERROR: Hold/min time violation for path 'posedge delayed[8]' -> 'posedge $glbnet$osc_clk$TRELLIS_IO_IN':
Info:       type curr  total name
Info: clk-to-clk -1.44 -1.44 Net  (2,15) -> (2,14)
Info:   clk-skew  0.51 -0.93 Net  (2,15) -> (2,14)
Info:   clk-to-q  0.33 -0.60 Source late_launch_TRELLIS_FF_Q.Q
Info:    routing  0.55 -0.05 Net late_launch (2,15) -> (2,14)
Info:       hold -0.23 -0.28 Source early_capture_TRELLIS_FF_Q.M
```

## 2 Probe Design

`tests/pnr/hold_probe.sv` holds a 16-bit counter, a 16-stage shift register and one register on
the falling edge, all on osc_clk at 25 MHz. With `DELAYED_CLOCK` it adds a copy of osc_clk
delayed through eight LUTs and two register pairs between the two clocks. `make pnr-hold` builds
both variants with Yosys and `syn/pnr.sh` (seed 1, heap placer, router1) and runs the checks.

In the delayed variant nextpnr reports the path from late_launch (delayed clock) to
early_capture (osc_clk) at -0.28 ns. That path is safe, because its launch clock is later than
its capture clock. From the probe's SDF, late_launch is clocked 1.49 to 2.46 ns after
early_capture, so its hold slack is about +2.0 ns. The unsafe path, from early_launch (osc_clk)
to late_capture (delayed clock), is not reported, yet its data arrives 0.77 to 0.91 ns after
the common clock point and its capture clock 1.49 to 2.46 ns after it, a slack between -1.92
and -0.81 ns. The clock-to-clock delay of 1.44 ns also counts the LUTs alone and none of the
routes between them. The image has no clock derived through fabric logic, so this affects only
the probe, and the SDF check refuses such a clock.

## 3 Checks in syn/report.py

`syn/report.py` now prints a hold section and fails when any of the following holds:

- nextpnr's count line after routing is present (a violation), or the count disagrees with the
  paths listed under it;
- the log has no path report after the last `Router1 time` line, so the analysis that would
  have printed a violation did not run;
- the version in `nextpnr.version` is not one whose behaviour was read (0.11.1), since an
  absent count line means no violation only for those;
- `routed.sdf` is missing, cannot be read line by line, or its check in `syn/hold_sdf.py`
  finds a violation.

`syn/pnr.sh` now writes `nextpnr.version` and the routed SDF (`--sdf routed.sdf`) beside the log.
`syn/hold_sdf.py` reads the SDF's interconnect, cell path and setup-hold entries. It traces each
register clock back through global buffers to its root pin, so that clocks are grouped by root,
and stops with an error on a clock that passes through any other cell, because the SDF gives
no LUT function. For every register-to-register path in one clock it computes the least
arrival from the launch register's clock input (least clock-to-output and route delays) and
the capture clock's greatest latency plus the greatest hold time. Registers on one global
buffer share the clock path above it, so only their last wire counts. Opposite-edge paths are
checked as if both were on one edge, which drops half a period of margin. Crossings between
clocks are counted and listed as not checked. `syn/report.py` writes its output to
`summary.txt` and `summary.json` in the run folder.

Each check was seen to fail on a planted fault in `tests/pnr/test_pnr_hold.py`, as listed below.

| Planted fault | Result |
|---|---|
| Delayed-clock probe (nextpnr violation) | FAIL nextpnr reports 1 hold violations, worst slack -0.28 ns, and the SDF check refuses the LUT clock |
| Log cut after `Router1 time` | FAIL nextpnr hold result cannot be established: no path report after routing |
| Count line of 3 with no listed path | FAIL hold count 3 does not match 0 listed paths |
| `nextpnr.version` removed | FAIL hold result of nextpnr (version not recorded) cannot be established |
| `routed.sdf` removed | FAIL missing routed.sdf |
| Clock of shift[3] made 0.9 ns late in the SDF | `hold_sdf.py` finds 2 violations (worst -0.537 ns), report fails |
| One IOPATH line garbled | FAIL line not understood |

The plain probe passes: nextpnr reports no violation, and the SDF gives a worst hold slack of
0.359 ns over 66 endpoints, from shift[4] to shift[5].

## 4 Routed Image

The whole-flow logs of 34005f1 (router1, seeds 1 to 3) were judged by the new `syn/report.py` on
copies of their folders. Those runs wrote no SDF, so each was written from the run's own routed
netlist by `nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json --no-pack
--no-place --no-route --lpf constr/chepstow.lpf --sdf routed.sdf`. Its interconnect delays equal
the 77 route delays listed in seed 1's path report after routing, to the log's two decimals. The
runs predate `nextpnr.version`, so they were judged with `--nextpnr-version nextpnr-0.11.1`,
the only version installed. The results are given below.

| Seed | nextpnr hold violations | core_clk | sdram_clock | bridge_clk | osc_clk |
|---|---|---|---|---|---|
| 1 | 0 | 0.359 ns | 0.359 ns | 0.361 ns | 0.359 ns |
| 2 | 0 | 0.359 ns | 0.359 ns | 0.359 ns | 0.361 ns |
| 3 | 0 | 0.359 ns | 0.359 ns | 0.359 ns | 0.359 ns |
| Endpoints | | 250,914 | 7,964 | 1,172 | 634 |

The clock columns give the worst hold slack from the SDF. On every clock the worst path is one
flip-flop feeding another's M input over the shortest route: 0.329 ns least clock-to-output,
0.261 ns least route and a 0.231 ns hold time. `syn/report.py` passes hold on all three seeds.
Seeds 1 and 2 still fail on sdram_clock Fmax (124.35 and 123.78 MHz) and seed 3 passes.

```
Hold
  nextpnr               0 violations  none listed  met
  bridge_clk        0.359 ns  worst slack, 1172 endpoints, 0 violations  met
  core_clk          0.359 ns  worst slack, 250914 endpoints, 0 violations  met
  osc_clk           0.359 ns  worst slack, 634 endpoints, 0 violations  met
  sdram_clock       0.359 ns  worst slack, 7964 endpoints, 0 violations  met
  core_clk -> sdram_clock: 192 endpoints, hold not checked
  sdram_clock -> core_clk: 196 endpoints, hold not checked
```

The golden image, placed and routed by `make golden` with the new `syn/pnr.sh` at 85537d4,
passes every check of `syn/report.py`: nextpnr reports no hold
violation, and the worst hold slack from its SDF is 0.317 ns on core_clk (6,956 endpoints),
0.359 ns on osc_clk and 0.361 ns on bridge_clk, with bridge_clk 154.32, core_clk 110.18 and
osc_clk 265.39 MHz.

## 5 Not Checked

The skew of the global clock network is not modelled by nextpnr, whose global nets have zero
delay in both its analysis and its SDF, so the margin of 0.359 ns stands against a skew that no
run here measures. Hold is not checked on the 512 crossing endpoints (core_clk and sdram_clock
196 and 192, bridge_clk and core_clk 44 and 42, and the osc_clk reset and status paths). Each
ends in a synchronizer or a gray-coded FIFO pointer register whose timing is bounded by the
crossing check, and core_clk and sdram_clock come from one PLL whose output phases are not in the
SDF. Paths to and from I/O pins are left to the I/O budget. Seed 4 was not routed.
