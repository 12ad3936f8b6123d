# Place-and-Route Run: SDRAM PHY and Arbiter

## 1 Runs

The SDRAM controller, clocks and resets were placed and routed alone before the full design, in a
development top level that drives the five core memory ports from a pseudo-random sequence and
folds the read data into the LEDs. That top level and its pin subset of constr/chepstow.lpf lived
in the build folder and are not kept. Each run was Yosys synth_ecp5 followed by

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf mini.lpf --seed 1

## 2 Read Capture Clock

The first plan captured read data in the I/O input registers on a second clock, capture_clk, 1.25 ns
behind sdram_clk, with output and tristate registers of the same pins on sdram_clk. nextpnr refused
to pack it:

    ERROR: IOLOGIC 'u_sdram.u_phy.g_data[9].u_pad.u_pad$IOL' has conflicting clocks 'sdram_clock' and 'capture_clock'

An ECP5 I/O logic block has one clock for its input and output registers. Every SDRAM register
therefore runs on sdram_clk, and the phase moved to the forwarded clock, which an ODDRX1F now drives
from a PLL output 3.25 ns behind sdram_clk (Euler Stencil Subsystem: Specification, section 7.5).
The next run failed on the set line for the same reason:

    ERROR: IOLOGIC 'u_sdram.u_phy.g_data[9].u_pad.u_pad$IOL' has conflicting LSR signals 'u_sdram.u_phy.reset' and 'u_sdram.u_phy.g_data[9].u_in.u_reg.LSR$const'

The input register now takes the same preset as the output registers. With both fixes every data
pin packs its input, output and tristate registers into its I/O logic.

## 3 sdram_clk Timing

The arbiter first chose a port, split its request at the row boundary and wrote the queue in one
cycle. The worst path ran from the read FIFO level through three carry chains, the round robin and
the queue write. The fixes were a registered pointer decode in async_fifo_level, eligibility
computed from a registered snapshot two cycles ahead of the grant, a round robin on a registered
"above last grant" mask, and a registered grant that writes the queue one cycle later. A port sits
out the three cycles after each of its grants, which costs nothing with 252-word bursts.

| Step | sdram_clk Fmax | Worst path |
|---|---|---|
| single-cycle arbiter | 53.75 MHz | FIFO level, eligibility, round robin, queue write (18.6 ns) |
| eligibility registered | 93.35 MHz | queue full, round robin, reservation update |
| two-stage snapshot, precomputed sums, queue room registered | 102.50 MHz | round robin across the die |
| masked round robin | 104.91 MHz | round robin, one-hot grant, segment mux, queue write |
| registered grant | 129.32 MHz | queue read pointer to the engine's head decision |
| head register in front of the queue, seed 1 | 136.91 MHz | write-data EBR to the data output register (7.30 ns) |
| the same, seed 2 | 128.85 MHz | write-data EBR to the data output register (7.76 ns) |

The EBR clock-to-output alone is 4.1 to 4.3 ns of that last path. A fabric register stage was
then put in front of every output register and after the capture, which moves the read return
from 7 to 9 cycles.

| Step | sdram_clk Fmax | Worst path |
|---|---|---|
| fabric stage at the pins, seed 1 | 146.84 MHz | arbiter segment address to the queue |
| the same, seed 2 | 139.12 MHz | |

The same development bench (a behavioural SDRAM with tRCD, tRP, tRAS, tRC, tRRD, tWR, tRFC, refresh
and bus-contention checks, and a scrambled bus outside the tAC to tOH window) passed after each
step, with 97.0 to 97.4% of sdram_clk cycles carrying data on the streaming pattern. The last
version also passes a reset of the SDRAM and core domains together in mid-write, as a loss of PLL
lock gives. The full-page burst left running then writes nothing, because DQM is high from the
reset until initialization ends. The bench was
seen to fail with tRCD set to 2 cycles, with the read-to-write turnaround set to 2 cycles, and with
the forwarded clock at 0.25 ns instead of 3.25 ns.

## 4 Arbiter Segment Path

The routed whole image of 34005f1 missed sdram_clock on seed 1 at 124.35 MHz. Its worst path ran
16 levels in 8.04 ns (2.83 ns logic, 5.21 ns routing) from a port's held address through the
arbiter's snapshot stage into the register behind held_valid:

    Info: 2.83 ns logic, 5.21 ns routing
    rtl/sdram/sdram_arbiter.sv:91.22-91.54      to_row_end = COLUMNS - column
    rtl/sdram/sdram_arbiter.sv:92.23-92.48      held_left < to_row_end

The snapshot took the distance to the row end from the held address, compared it with the words
left, chose the segment length and then compared that length with the words left again to set
segment_last. The two carry chains and the equality sat in series. The read space beside it was a
second series pair, COLUMNS - read_words_held - reserved_read.

The distance to the row end is now a register per port (held_to_row_end) loaded with the request
head. A new request loads COLUMNS minus its column, and every granted segment except the last ends
on a row boundary, so it loads COLUMNS. The snapshot sets segment_last from one compare of two
registers, and the length is the mux on that compare. The read reservation is kept as its
complement, read_unreserved = COLUMNS - reserved_read, which the pushes raise and the read grants
lower, so the read space is one subtraction of two registers. The values at the compare are
identical to those before, so the argument that every word moved after the snapshot leaves the
comparison unchanged or conservative still holds and no port becomes eligible earlier. The
controller bench gave the same counts before and after with seeds 1 to 3 and no resets (seed 1:
1,597 requests, 26,557 words written, 21,981 read), and `make top` gave 24 passed and the two
strict expected failures of the SDRAM reset cases.

The figures were taken from two development top levels in the build folder, like those of
section 1. One holds the arbiter alone between registers, placed with
`nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 125`. The other holds the
whole controller with five ports masked as in the image, the PLL and the SDRAM pins of
constr/chepstow.lpf, placed with `--lpf` and no floorplan. Both were synthesized with
`synth_ecp5 -nowidelut` as in the full flow, and `--timing-allow-fail` kept the reports of the
runs that missed. Before is the arbiter of 7750a29 (unchanged since 34005f1), after is the arbiter
of the commit that adds this section.

The arbiter alone gave the figures below after routing.

| Seed | Before | Worst path before | After | Worst path after |
|---|---|---|---|---|
| 1 | 154.68 MHz | segment, 15 cells, 6.47 ns | 213.95 MHz | read reservation update, 12 cells, 4.67 ns |
| 2 | 155.21 MHz | segment, 16 cells, 6.44 ns | 214.36 MHz | write reservation update, 6 cells, 4.67 ns |
| 3 | 156.57 MHz | segment, 16 cells, 6.39 ns | 214.18 MHz | read space compare to ready, 13 cells, 4.67 ns |

The whole controller gave the figures below after routing.

| Seed | Before | Worst path before | After | Worst path after |
|---|---|---|---|---|
| 1 | 139.26 MHz | engine command decode, 6 cells, 7.19 ns | 151.75 MHz | read FIFO write pointer to EBR address, 6 cells, 6.59 ns |
| 2 | 149.25 MHz | arbiter segment, 16 cells, 6.70 ns | 152.44 MHz | engine command decode, 6 cells, 6.57 ns |
| 3 | 139.90 MHz | arbiter segment, 13 cells, 7.14 ns | 147.15 MHz | head register to the engine's slot logic, 6 cells, 6.80 ns |
| 4 | 141.94 MHz | engine command decode, 6 cells, 7.05 ns | 145.86 MHz | read FIFO write pointer to EBR address, 6 cells, 6.86 ns |

The arbiter no longer leads on any seed. The controller with the separate SDRAM power-up reset of the
next change, logically the same in this development top, reached 164.37 MHz on seed 1, so the
spread between placements of nearly equal netlists is about as large as the gain. The controller's worst paths are now six cells with
about three quarters of their delay in routing, in the engine's command decode and in the read
FIFO's write side (async_fifo_level). The whole image was not placed and routed again for this
change, so its sdram_clock figure on seeds 1 and 2 is still that of 34005f1.

## 5 Not Checked

The 129 MHz result is for the controller alone. Its Fmax inside the full design is in the full
place-and-route record. The I/O timing at the pins is not analysed by nextpnr and rests on the
budget's assumed figures.
