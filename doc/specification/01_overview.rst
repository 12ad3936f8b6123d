1 Overview
==========

The subsystem updates the interior of a subdomain of up to 786,432 cells
holding the five conserved Euler variables. The host loads the state and
the coordinate terms into SDRAM over a USB FIFO bridge. The device then runs
both sweeps of each Runge-Kutta step over the interior, streaming tiles of
the state through a window buffer into a statically scheduled FP26
datapath, and writes each result both to SDRAM and to the host. The host
keeps the two-cell outer shell and the halo exchange.

The RTL is written for the accelerator chip. SRAMs, clock gates and clock
dividers are instantiated only through technology wrappers, which become
block RAM, a registered clock enable and an enable pulse in this image, so
the image contains no gated or divided clock. The operand and window-group
multiplexers go through a wrapper of their own, whose bits become the
slices' LUT4, PFUMX and L6MUX21 cells here. The image targets one
LFE5U-85F, speed grade 8, in the CABGA381 package.

The units are listed below in data-flow order.

=========================  ================================================
Unit                       Function
=========================  ================================================
Host bridge                32-bit synchronous FIFO port, packet framing,
                           register bus, speed bridge to core_clk
Registers and status       control, sweep parameters, status and counters
SDRAM controller           SDR SDRAM x32 at 125 MHz, refresh, bank
                           interleaving, speed bridge to core_clk
Read streamers             halo tile rows, center state, coordinate records
Window buffer              four planes of one tile
Register stencil           the 19 cells that one evaluation reads
Coordinate tables          per-level and per-column terms
Datapath                   FP26 units under a modulo schedule at II = 8
Flux storage               −y and −z face fluxes of earlier evaluations
Write streamer             interior cells to SDRAM and to the copy-out
Sweep sequencer            tile order, issue credits, commit, pause, resume
Clocks and resets          PLL, bridge-clock monitor, reset sequencing
=========================  ================================================

The rate target is 5.0 million interior cell updates a second in each sweep
at the full size of 128 × 96 × 64 cells.
