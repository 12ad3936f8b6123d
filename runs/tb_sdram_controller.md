# Testbench Run: SDRAM Controller Against the SDRAM Model

## 1 Runs

The SDRAM controller (rtl/sdram) was run in Verilator 5.046 with two core ports of random traffic
against the testbench's SDRAM model, which checks the timing parameters, the power-up sequence, the
mode register and the refresh interval. Requests are 1 to 256 words long, cross rows, and go to
three rows in each of the four banks, so row hits, row misses and bank interleaving all occur. Reads
cover only words whose writes have been acknowledged, and every read word and every stored word is
compared. The commands were

    make -C tb selftest
    make -C tb sdram-build
    build/tb/sdram/Vsdram_controller --seed=N [--no-core-reset] [--no-sdram-reset]

and `tests/top/test_sdram.py` runs seeds 1 to 8 of the run with both resets and of each reset alone.

The model self-tests plant each violation once and also run the legal neighbour of each sequence.
All 39 pass, for example

    ok   sdram check tRCD flags the planted violation   sdram 100.992 us: tRCD violated on bank 0: 16.0 ns, needs 20.0 ns
    ok   sdram check refresh interval flags the planted violation   ... 4 refreshes in 101.6 us, more than 8 overdue
    ok   link host flags device words on consecutive edges   device words on two consecutive edges

## 2 Forwarded Clock Pad Model

The first bench run saw no command at all. The simulation branch of sdram_clock_out then drove the
pin through `assign #(PAD_DELAY) pad = level` with a 4.5 ns delay. A continuous assignment delay is
inertial, so it swallowed the 4 ns clock pulses, and Icarus and Verilator both held the pin
constant. The next form, `pad <= #(PAD_DELAY) ~clk`, lost the inversion in Verilator 5.046, which
takes the right side when the delay ends. The testbench carried a substitute with one delayed
process per clock edge until the pad model was rewritten to a delay shorter than the half period,
and the substitute was then removed. The controller now takes a forwarded clock 3.25 ns behind
sdram_clk in place of the capture clock, and the bench drives it.

Two-state simulation also starts every output register at zero, which is a LOAD MODE command on the
pins. The model therefore ignores the pins until the design has held its reset for two core cycles.

## 3 Results

Each reset now arrives in mid-traffic, at the first core edge after 45% (core) or 70% (SDRAM) of
the 600 us run at which a transfer is in flight and, for the SDRAM reset, a port is presenting a
command or write word. A requester drops every request without its completion when it sees
`core_open` low, as specification sections 6.3 and 7.6 require. After each reset, port 0 presents a
command in the first core cycle after the reset ends and holds it, and the bench fails unless the
port takes it at the first edge with `core_open` high. In the SDRAM reset the bench also fails if
the port is open after the third core edge of the reset, and it checks that no port takes or returns
a transfer while closed. The results with seed 1 on the controller of this change are given below.

| Run | Requests | Words written | Words read | Lost at the close | Taken in the reset before the close | Errors |
|---|---|---|---|---|---|---|
| no resets | 1,597 | 26,557 | 21,981 | - | - | 0 |
| core reset alone at 270.01 us | 1,704 | 25,475 | 23,774 | 12 (at the reset) | - | 0 |
| SDRAM reset alone at 420.01 us | 1,357 | 20,900 | 17,609 | 12 | 3 | 0 |
| core reset, then SDRAM reset at 420.39 us | 1,418 | 19,166 | 19,107 | 11 | 2 | 0 |

Seeds 1 to 8 of each reset run pass. In every SDRAM reset the port closed at the third core edge of
the reset and opened again at the ninth or tenth core edge after it ended, with 10 to 12 requests in
flight. The port took 1 to 6 commands or write words in the first three edges of the SDRAM reset on
15 of the 16 seeds that reset the SDRAM domain, which is the case that failed before. A typical
report:

    sdram reset at 420.050 us with 10 transfers in flight, port closed at core edge 3 of the reset, open again at core edge 9 after it
    access presented in the first cycle after the reset taken at the first open edge: core not run, SDRAM yes
    port closes 1, transfers lost at a close 10, commands and words taken while sdram_rst_n was low 6, refusals while closed 60

With `--plant-wrong-word` one stored bit is flipped behind the controller after the traffic stops,
and the final comparison reports "1 committed words differ in SDRAM". The largest gap between
refreshes was 9.6 us against an average limit of 7.8 us, inside the eight refreshes that may be
postponed.

## 4 Reset Fault

A core reset followed later by an SDRAM-domain reset corrupted writes, and from 9908631 the SDRAM
reset alone did as well (708 read mismatches and 1,823 stored words wrong, and seeds 3 to 5 of five
after c4248f2). The bench then reset the SDRAM domain only once every port was idle,
but its requesters issued new commands in the same cycle. The reset reaches the core side through
the two-flop synchronizer of `bridge_reset`, so the ports stayed open for three core edges and took
those commands. The closing bridge then dropped them with the rest of its queues, as the DR-07 fix
intends, while the requesters, which are not reset, waited for them and took the read words and
`wr_done` pulses of later requests in their place. With `TB_WATCH` on a word read wrong after the
reset (seed 3, SDRAM reset alone), its last write was complete before the reset and the word was
right in the SDRAM. The read that returned it had been answered with the words of the next read of
the same port.

Reading the controller showed a second fault. `bridge_reset` took `sdram_rst_n` as the power-up reset
of its SDRAM side, so an SDRAM-domain reset cleared the SDRAM-side FIFO halves and the arbiter at
once, while the core side was still open. The core side's read and completion FIFOs then saw the
write pointer jump. By the code, the stale words reach the ports one cycle after `core_open` has
fallen. The kick that closes the ports and the jumped pointer each pass a two-flop synchronizer,
and the pointer then a decode register. A kick synchronizer that resolves a cycle late uses up
that margin, and a pointer crossing without the decode register would then let a stale word
through.

The fixes are these:

- `sdram_controller` takes a separate SDRAM power-up reset, `sdram_por_n`. An SDRAM-domain reset
  alone now closes the bridge through the handshake, and the SDRAM-side halves are reset only after
  the core side has closed. The top level drives `sdram_por_n` from `sdram_rst_n`, since in this image
  that reset comes only with power-up and PLL loss.
- The specification gives the outcome at the core ports, including the three edges in which a port
  can still take a transfer, and the rule that a fall of `core_open` loses every incomplete request.
- The bench resets in mid-traffic, its requesters follow that rule, and it checks the close edge,
  the refusals while closed and the access in the first cycle after each reset.
- A simulation check in `sdram_controller` stops the run if the SDRAM-side FIFO halves are in reset
  while the core ports are open, or if the core-side halves are reset while the SDRAM side is open.

With the new bench, a copy of the controller whose SDRAM power-up reset is tied to `sdram_rst_n`
again, as before, passes seeds 1 to 8 of both SDRAM reset runs when the simulation check is left
out, because the stale words stay off the ports by one cycle. With the check, every seed stops:

    [420030000] %Error: sdram_controller.sv:87: Assertion failed in TOP.sdram_controller: SDRAM-side bridge FIFOs in reset while the core ports are open

The bench and its checks were each seen to fail on a planted fault, two seeds each.

| Planted fault | Run | Result |
|---|---|---|
| `b_por_n` from `sdram_rst_n` | SDRAM reset alone | simulation check stops the run at the reset |
| `a_por_n` from `core_rst_n` | core reset alone | "core-side bridge FIFOs reset while the SDRAM side is open" |
| `cmd_ready` not gated by `core_open` | SDRAM reset alone | "port accepted or returned a transfer while closed" |
| command FIFO and `cmd_ready` opened a cycle after `core_open` | SDRAM reset alone | "access after the SDRAM reset not taken at the first open edge" |
| side B of `bridge_reset` not reset by `sdram_rst_n` | SDRAM reset alone | "port still open 4 core edges into the SDRAM reset" |
| requesters keep their requests at the close (bench) | both resets and SDRAM reset alone, seeds 1 to 8 | every seed fails, with read mismatches or committed words wrong |

## 5 Not Checked

Setup and hold at the SDRAM pins are not checked, since the pad delays are fixed figures of the
simulation models, and the capture phase is covered only by the scrambled bus between tOH and tAC.
Power-down, self refresh and interleaved bursts are not used by the controller and are not modelled.
The testbench treats an SDRAM-domain reset as a restart of the model (open rows dropped, the
power-up sequence checked again) one core cycle into the reset, as a PLL loss that stops the SDRAM
clock would give. It does not check what a device that keeps its clock through a reset of the
domain alone retains, which the specification leaves unguaranteed. The synchronizer that resolves
late, which moves the close to the fourth core edge, does not occur in two-state simulation. The
requesters of the image (stencil engine and host bridge) do not watch `core_open`, since the image
never resets the SDRAM domain without the core domain.
