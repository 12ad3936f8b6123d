# Place-and-Route Runs: FIFO Level and Tile-Size Paths

## 1 Cause

The routed image of 34005f1 (`make pnr ROUTER=router1`, seeds 1 and 2) named the paths below as
the worst of their clocks. Their cells were looked up by their source attribute in each seed's
`routed.json`, because nextpnr prints names that synthesis derived from neighbouring nets. The
core_clk path is printed as running from `u_host.u_copy_slice.in_data` or
`u_engine.u_write.segment_length` to `u_engine.u_coord.u_columns.raddr`, but every one of its cells
comes from `sweep_sequencer.sv` or `halo_streamer.sv`. It runs from the sequencer register
block (line 173) through the subtract `ny - y0` (line 171) and the clip to the tile height (line
343), then through `height - 1` and a row compare in the halo streamer (line 166), into the enable
of a halo request register (line 68). The column table, the write streamer and the copy-out slice
are not on it.

The routed paths are listed below.

| Seed | Clock | Delay | Budget | Levels | Path by source line |
|---|---|---|---|---|---|
| 2 | sdram_clock | 8.08 ns | 8.00 ns | 8 | port 4 write-data FIFO `rptr_bin`, pointer difference (`async_fifo_level.sv` 114), `stored != 0`, read enable into the `rptr_bin` enable |
| 1 | bridge_clk | 8.23 ns | 10.00 ns | 16 | receive FIFO `wptr_bin`, level (81), `rx_room` compare (`host_port.sv` 86), bus sequencer, `usb_wr_n` |
| 2 | bridge_clk | 9.35 ns | 10.00 ns | 17 | the same |
| 1 | core_clk | 16.87 ns | 20.00 ns | 22 | sequencer `ny` or `y0`, `ny - y0`, height clip, `height - 1` and row compare, halo request enable |
| 2 | core_clk | 16.31 ns | 20.00 ns | 22 | the same |

```
Info: Critical path report for clock '$glbnet$sdram_clock' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source u_sdram.g_port[4].u_port.g_write.u_data.rptr_bin_TRELLIS_FF_Q_6.Q
Info:                               rtl/common/async_fifo_level.sv:114.26-114.50
Info: 1.98 ns logic, 6.10 ns routing
```

In every case a pointer difference or a tile size was computed with carry chains from a register
and used in the same cycle for a decision, an enable or a pin strobe.

## 2 Fix

`async_fifo_level` keeps `wptr_next` and `rptr_next` (the pointer plus one) as registers beside
the binary pointers. The full flag is registered from the next write pointer, compared in gray code
with the synchronized read pointer, and the not-empty flag (`filled`) likewise from the next read
pointer. The synchronized gray pointer is the value that the decoded far pointer takes at the same
edge, so `wready` and every read start fall in the same cycles as before. The pointer enables now
depend only on these flags and the handshake inputs.

`wlevel` and `rlevel` are registered from the next pointer values and take the decoded far pointer
before its update, so they count a far-side move one cycle late. The write side's level can then
only overstate the words held and the read side's level can only understate the words ready, which
is the direction that the arbiter's burst reservations and the host port's read stop rely on.
`rlevel` is counted as the synchronized write pointer less the words handed to the reader
(`taken`), which removes the `+ rvalid` adder from its path.

`host_port` registers `rx_room`. In a cycle that writes a word the level can rise by that word at
most, so the registered flag is taken from the level with that word added (threshold
`RX_DEPTH - 5` when a word is written, `RX_DEPTH - 4` otherwise). It never grants room that the
combinational flag would refuse, and reading still stops with two words of margin.

`sweep_sequencer` registers `width` and `height`. Every statement that writes `nx`, `ny`, `x0`
or `y0` also writes them, with the clip of the new values, so they equal the old combinational
values in every cycle and no consumer sees a change. A simulation check in the sequencer stops the
testbench if either register differs from the clip of `nx - x0` or `ny - y0`.

## 3 Results

The synthesized netlists were made by `make synth` at 7750a29 (RTL equal to that of 34005f1) and
at 4c02a7c, and measured with
`tools/path_depth.py build/synth/chepstow.json <endpoint> ...`, which counts levels as nextpnr
lists them (one per LUT4, one per CCU2C half). The worst path into each group of registers is
given below.

| Endpoint | 7750a29 | 4c02a7c |
|---|---|---|
| `usb_wr_n` | 16 (5 LUT4, 6 CCU2C), from the receive FIFO's `wptr_bin` | 5 (5 LUT4), from the `usb_rxf_n` input register |
| Every `host_port` register | 16, the same path | 11, the level into `rx_room` (line 93) |
| Receive FIFO enables | 14, from the decoded write pointer (line 114) | 2 |
| SDRAM port data FIFO enables | 13, from `wptr_bin` (line 81) | 2 |
| SDRAM port data FIFO data inputs | 11, `rptr_bin` into `rptr_gray` | 11, `wptr_bin` into the level register (line 114) |
| Halo streamer enables | 24, through `sweep_sequencer.sv` 170 and 342 | 18, row limit compare inside the halo streamer (line 96) |

```
u_host\.u_port\.pin_wr_n: 1 registers, worst 16 levels into usb_wr_n.DI      (7750a29)
  LUT4 5, CCU2C 6, through rtl/common/async_fifo_level.sv:81 > rtl/host/host_port.sv:86
u_host\.u_port\.pin_wr_n: 1 registers, worst 5 levels into usb_wr_n.DI       (4c02a7c)
  LUT4 5, CCU2C 0, through no RTL line
```

Each unit was also placed and routed out of context with `syn/ooc/paths.sh 1 2 3`, which wraps
it with registered inputs and times each clock at its image frequency. The old RTL was timed with
`RTL=<absolute path of a checkout of 7750a29>/rtl`. The routed figures are given below.

| Unit, clock | 7750a29, seeds 1 to 3 | 4c02a7c, seeds 1 to 3 |
|---|---|---|
| SDRAM port bridge, sdram_clk | 174.00, 168.29, 178.95 MHz | 266.81, 245.88, 253.42 MHz |
| SDRAM port bridge, core_clk | 169.18, 170.33, 174.83 MHz | 244.92, 255.17, 261.10 MHz |
| Host port and FIFOs, bridge_clk | 162.84, 152.84, 164.64 MHz | 180.15, 181.49, 178.25 MHz |
| Host port and FIFOs, core_clk | 181.06, 170.42, 161.97 MHz | 249.63, 249.13, 262.54 MHz |
| Sequencer and halo streamer, core_clk | 99.80, 106.96, 99.74 MHz | 145.54, 142.25, 144.63 MHz |

On seed 1 the old worst paths were the same paths as in the image: the SDRAM-side read enable of a
port FIFO (9 levels, 5.75 ns), the receive FIFO level into the pin controls (12 levels, 6.14 ns)
and the sequencer's width into a halo enable (17 levels, 10.02 ns). The new worst paths are a full
flag (4 levels, 3.75 ns), a block RAM output into the pin data register (1 level, 5.55 ns, of which
4.44 ns is the block RAM's output delay) and the registered tile height's own input (14 levels,
6.87 ns).

Synthesis of the whole image changed as listed below.

| Cell | 7750a29 | 4c02a7c |
|---|---|---|
| LUT4 | 41,727 | 42,131 |
| CCU2C | 5,083 | 4,958 |
| LUT equivalents (LUT4 + 2 × CCU2C) | 51,893 | 52,047 |
| TRELLIS_FF | 49,949 | 50,157 |

## 4 Tests

`tests/common/test_async_fifo_level.py` runs the FIFO at the image's clock ratios (bridge, to and
from the SDRAM side, and 10 against 10.37 ns), full, in a free stream into a faster reader and
through a reset of both halves in mid-traffic with a write in the first cycle after it. In every
cycle it checks `wready` and the read enable against the pointer difference of the old design,
checks both levels against their one-cycle-late definition and their bounds, and checks that they
settle on the exact count when traffic stops. It passes (7 cases, 151,078 checks). Each of these
planted faults made it fail:

| Planted fault | Failing check |
|---|---|
| `full` taken from `wptr_gray` on a write | word read out of order |
| `filled` taken from `rptr_gray` on a read | read from an empty FIFO |
| `rlevel` without the word taken in the same cycle | `rlevel` against its definition |
| `wlevel` without the word written in the same cycle | `wlevel` below the words in memory |
| Full mask with one bit instead of two | `wready` against the pointer difference |

With the width update removed from the sequencer's column step, the top-level bench stopped in
case `random_110x7x5` on the sequencer's check (`registered tile width differs from the width of
nx and x0`).

`make lint` passes, `make blocks` gives 20 passed and `make top` gives 24 passed and 2 expected
failures, as before. The SDRAM controller bench gives the outcomes below for the RTL of 7750a29
and of 4c02a7c.

| Resets | 7750a29, seeds 1 to 8 failing | 4c02a7c, seeds 1 to 8 failing |
|---|---|---|
| None | none | none |
| Core alone | none | none |
| SDRAM domain alone | 3 to 8 | 1 to 6, 8 |
| Core, then SDRAM domain | all | 2, 5, 6, 8 |

The combined-reset fault of the SDRAM controller bench record (section 4) is still present, but
seed 1 no longer shows it, so its expected-failure test now runs seeds 1 to 5 like the test of the
SDRAM-domain reset alone. Without resets, seeds 1 to 3 moved 79.4, 79.7 and 80.5 words per
microsecond against 79.8, 80.9 and 79.1 before, a difference within the spread between seeds.

## 5 Not Checked

The whole image was not placed or routed again, so no routed delay of these paths in context is
known, and hold was not examined. The out-of-context wrappers register every input, so they leave
out the arbiter and engine logic in front of `write_word_take`, `rd_valid` and the other handshakes.
That the flags and levels keep the stated relation to the old pointer difference rests on the block
bench's cycle checks, not on a formal proof. The registered `rx_room` has no check of its own
beyond the argument in section 2 and the top-level bench. The gray decode into each far-pointer
register (up to 9 LUT levels in the whole-image netlist of 7750a29) was not changed.
