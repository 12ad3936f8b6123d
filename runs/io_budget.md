# I/O Budget of the Routed Image

## 1 Runs

`syn/io_budget.py` was run on the whole-flow runs of 34005f1 (router1, seeds 1 to 3). Those runs
wrote no SDF, so each was written from the run's own routed netlist, on a copy of the folder, by
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json routed.json --no-pack --no-place
--no-route --lpf chepstow.lpf --sdf routed.sdf` with the LPF of 34005f1 (44.6 s for seed 1).
The script was then run as `syn/io_budget.py RUN --lpf chepstow.lpf`. It reads the SDF and the
routed netlist of the run, the LPF, the speed grade 8 timing database installed with the ECP5
tools, and the assumed figures of specification sections 7.5, 7.8 and 7.9. `make pnr` now runs it
after `syn/report.py`. Seed 4 of 34005f1 was not routed. The four-seed run of the later commit had
written no routed outputs when this record was made, so it was not budgeted.

## 2 Results

Every seed fails the budget (exit status 2). The worst margins are given below.

| Margin (ns) | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|
| SDRAM command setup | 0.597 | 0.597 | 0.597 |
| SDRAM command hold | 3.351 | 3.351 | 3.351 |
| SDRAM read setup | 1.477 | 1.477 | 1.477 |
| SDRAM read hold | 1.821 | 1.821 | 1.821 |
| Bridge output setup | −3.223 (`usb_data[2]`) | −3.635 (`usb_data[22]`) | −3.571 (`usb_data[20]`) |
| Bridge output hold | 5.299 | 4.998 | 4.659 |
| Bridge input setup | 1.034 | 1.036 | 0.984 |
| Bridge input hold | −1.674 (`usb_data[16]`) | −1.699 (`usb_data[16]`) | −1.695 (`usb_rxf_n`) |
| Flash MOSI setup, hold | 35.155, 33.100 | 35.546, 32.678 | 35.615, 32.677 |
| Flash MISO setup, hold | 62.512, 5.898 | 61.949, 6.349 | 62.454, 5.847 |

The failure lines of seed 1 follow. Seeds 2 and 3 give the same lines with their own figures.

```
FAIL 4 pins lack DRIVE=4 in the routed netlist (led)
FAIL 87 pins lack DRIVE=8 in the routed netlist (sdram_a, sdram_ba, sdram_dq, sdram_dqm, usb_be, usb_data)
FAIL 87 pins lack SLEWRATE=FAST in the routed netlist (sdram_a, sdram_ba, sdram_dq, sdram_dqm, usb_be, usb_data)
FAIL 4 pins lack SLEWRATE=SLOW in the routed netlist (led)
FAIL programn_n has no output enable in the routed netlist, so it drives PROGRAMN low at all times
FAIL bridge out setup: 35 negative margins, worst -3.223 ns on usb_data[2]
FAIL bridge in hold: 34 negative margins, worst -1.674 ns on usb_data[16]
```

The SDRAM budget was 0.25 ns of worst slack on the assumed figures alone. With the pad and I/O
logic figures of the database it is 0.597 ns, the same on every seed because every SDRAM pin is
registered in its I/O logic. The change is given below.

| Figure (ns) | Assumed before | Now | Source now |
|---|---|---|---|
| Output clock-to-pad, data | 3.5 to 4.5 | 3.087 to 3.461 | database and routed SDF |
| Output clock-to-pad, forwarded clock | 3.5 to 4.5 | 2.808 to 3.186 | database and routed SDF |
| Input setup, hold at the pin | 1.0, 0.5 | 1.187, −0.563 | database and routed SDF |
| Command setup margin | 0.25 | 0.597 | |
| Read setup margin | 0.35 | 1.477 | |

## 3 Causes and fixes

The bridge pins are registered in fabric flip-flops, which the placer puts up to 3.4 ns of routing
away from the pins, and bridge_clk reaches them after 2.0 to 3.4 ns of input buffer, routing and
global network. Against a bridge that launches and samples on the clock at its own pin, every
output then arrives up to 3.6 ns too late and every input is sampled too late to meet hold. The
proposed fix is the pair of changes in specification section 7.8: the pin registers in the I/O
logic, and bridge_clk through a PLL whose feedback runs through the clock tree. On the same
figures that gives 0.46 ns as the worst margin (input setup), by arithmetic only. Neither change
is made here, since both touch RTL and the pin plan.

nextpnr applies an `IOBUF PORT` line only to a port of that exact name. A line that names a bus
(`IOBUF PORT "usb_data" ... SLEWRATE=FAST DRIVE=8`) is ignored with no warning, so every bus pin
of the image keeps the default drive and slow slew. This was seen on a two-bit test design: with
the bus line, the configuration of `q[0]` and `q[1]` had no `SLEWRATE` or `DRIVE` entry, and with
one line per bit it had `PIOA.SLEWRATE FAST` and `PIOA.DRIVE 8`. The fix is one `IOBUF` line per
bit in `constr/chepstow.lpf`, which is not made here because the runs that would check it take
three hours a seed. The pull-ups on the bus pins are not affected, since the buses have none.

`flash_port` forms the PROGRAMN tristate below the top level, and synthesis reduced it to a
constant 0, so the routed I/O cell has its data tied low and no enable and would hold PROGRAMN low
whenever the device runs. The fix is to form the tristate at the top level or to instantiate the
output buffer with its enable. The golden image uses the same flash port and was not budgeted.

## 4 Checks

`tests/pnr/test_io_budget.py` (in `make pnr-hold`, so in CI) routes a probe with one pin of each
interface, built from the image's own pin modules, and budgets it in about 6 s. Each check was
seen to fail on a planted fault, as listed below.

| Planted fault | Result |
|---|---|
| IOLDO route of `sdram_a` made 1.0 ns instead of 0.1 ns in the SDF | `FAIL SDRAM out setup: 1 negative margins`, margin 0.597 − 0.9 as computed by the test |
| `routed.sdf` removed | `FAIL missing`, exit status 1 |
| One IOPATH line garbled | `not understood`, exit status 1 |
| Route into `flash_mosi` removed | `flash_mosi$tr_io/I has no driver in the SDF`, exit status 1 |
| Enable of `programn_n` removed | `programn_n has no output enable`, exit status 2 |
| LPF asks DRIVE=12 on `sdram_cs_n` | `FAIL 1 pins lack DRIVE=12 in the routed netlist (sdram_cs_n)` |
| Database folder missing | `timing database for speed grade 8 not found`, exit status 1 |
| Script's tIS changed from 1.5 to 1.4 ns | the probe test's recomputed SDRAM margin differs by 0.1 ns and fails |

The probe itself fails the budget on its two bridge pins (output setup −1.756 ns on `usb_wr_n`,
input hold −1.728 ns on `usb_data`), which the test expects, and passes every other check.

## 5 Not checked

Every figure of the bridge chip, the SDRAM, the flash, the oscillator and the board is assumed and
was not read from a data sheet here. The global network delay (0.8 to 2.2 ns) and the delay from
`USRMCLK` to the configuration clock pin (1.0 to 4.0 ns) are assumed because nextpnr models
neither. The database gives one pad figure per I/O type, not per drive or slew setting. The
metastability constants behind the resolution times are assumed. The PLL's input jitter limits
were not checked against the ECP5 data sheet. The SDRAM pad models of the simulation still use
4.5 ns and 0.5 ns, and the top-level testbench was not run again with the new figures.
