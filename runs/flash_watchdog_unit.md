# Unit Run: Confirmation Watchdog at Its 10 s Period

## 1 Runs

The 10 s period of the confirmation watchdog had been checked only by `make tb-flash-watchdog`,
which runs the whole top level for about 15 hours and was never run to its end
(`runs/flash_top_level.md`, section 5). `tests/flash/test_watchdog.py` now runs `config_reload`
alone, built by Verilator 5.046 with its own default parameters (250,000,000 cycles, 50-cycle
pulse) and driven edge by edge from `tests/flash/watchdog_tb.cpp` (g++ 12.4, `-O2`). Edges are
counted from the release of the osc_clk reset, and each run ends 10,000 edges after the period.
The rule checked is the one in the specification, section 9.7. The command was

    make flash-watchdog-unit

on the tree of 35797e6 (test of e6788e9, RTL unchanged), on a 15-core host shared with other
work. It closed with

    10 passed in 29.90s

Each run simulates about 250 million edges in 9 s, and the fixture runs three at a time, so the
test takes about 30 s of wall time and 80 s of processor time. It is collected by CI's `blocks`
group (`tests/flash`). `make blocks` on the same tree closed with 31 passed in 117 s, the flash
port, trace, engine and FIFO benches included.

## 2 Results

The table below gives the summary line of each run.

| Run | Events | Pulses | Result |
|---|---|---|---|
| expiry | confirm at edge 250,000,001 | 1, first at edge 250,000,000, low for 50 edges | pass |
| confirm at the last edge | confirm at edge 250,000,000 | 0 | pass, confirmed 1, pulsed 0 |
| confirm at the first edge | confirm at edge 1 | 0 | pass, confirmed 1, pulsed 0 |
| reset before expiry | second reset after edge 249,999,999 | 1, first at edge 250,000,000 of the second release | pass |

In every run the outputs `programn_low`, `pulsed`, `confirmed` and `watchdog_running` were
compared with the rule after every edge, and `programn_low` was also checked low in every reset
cycle. A separate check reads the source text of `chepstow_top`, `flash_port` and `config_reload`
and requires the same default of 250,000,000 in each and the parameter passed through both
instances.

## 3 Planted Faults

Each fault was planted in a copy of `config_reload.sv`, and the test requires its run to fail at
the edge given. All three did, as shown below.

| Fault | Run | First failure |
|---|---|---|
| expiry compare at `WATCHDOG_CYCLES - 2` | expiry | `FAIL at edge 249999999 after release: programn_low is 1, expected 0` |
| default period 250,000,001 | expiry | `FAIL at edge 250000000 after release: programn_low is 0, expected 1` |
| `expired && !confirm` taken as `expired` | confirm at the last edge | `FAIL at edge 250000000 after release: programn_low is 1, expected 0` |

The source check failed, as intended, on a copy of `chepstow_top.sv` with the default
250,000,001 and on a copy of `flash_port.sv` that passes 1,000 to `config_reload`.

## 4 Before and After

The table below compares the two ways of checking the image's period.

| Figure | `make tb-flash-watchdog` | `make flash-watchdog-unit` |
|---|---|---|
| design | whole top level, dead bridge clock | `config_reload` alone |
| wall time | about 15 hours, not finished | 30 s |
| pulse edge checked | within three osc_clk periods | exactly, and not one edge earlier |
| confirm edge checked | no | first edge, last edge and one edge late |
| in CI | no | yes, `blocks` group |

## 5 Not Checked

The unit is driven at its `confirm` input, so the two-flop synchronizer of `flash_port`, the
`CONFIRM` register write and the latency between them are not part of this run. They are covered
at a period of 2,000 cycles by the flash port testbench, which allows three osc_clk periods either
side of the expected pulse, and at 100,000 cycles by the top-level flash runs.
The top level is not run at the 10 s period, so the release of `osc_rst_n` after power-up and the
open-drain PROGRAMN pad are checked only at the shortened periods. The source check is a text
match, and would miss a period changed in some other way, such as a `defparam`. The golden image
has no watchdog at any period, which rests on the flash port testbench. A confirm between the
first and the last edge of the period was not run at 10 s. Nothing was run on hardware.
