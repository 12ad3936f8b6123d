10 Resources and Closure
========================

10.1 Device use
---------------

The whole primary image was synthesized by Yosys (``synth_ecp5
-nowidelut``) at commit 1ee912d, the RTL of release 1.1. Its cells are
compared below with the device and with the requirements' estimate.

==============  ===========  ==========  ========  ==========================
Resource        Synthesized  Device      Share     Requirements' estimate
==============  ===========  ==========  ========  ==========================
LUT4            42,300       83,640                about 50,000 LUTs
CCU2C           4,970        (2 LUT4s)
LUT equivalent  52,240       83,640      62%
Flip-flops      50,358       83,640      60%
DP16KD          149          208         72%       136
MULT18X18D      41           156         26%       84
LUTRAM blocks   810          10,455      8%
==============  ===========  ==========  ========  ==========================

nextpnr packs these cells into 60,207 of the 83,640 logic cells (72%),
because a PFUMX or L6MUX21 takes the slice of the LUT4s it joins and
not every LUT4 finds a partner.

The LUT equivalent counts a CCU2C as two LUT4s and leaves out the LUTRAM
blocks, which use their own slices.

10.2 Budget by unit
-------------------

The units are compared below with the requirements' table. The FP26 figures
come from eight copies of each unit synthesized together, the operand
routing from the schedule compiler's synthesis with the units as black
boxes, and the rest from each block's own synthesis.

==========================================  =====  ==============  ======  =========
Unit                                        Count  LUT equivalent  EBR     Multipliers
==========================================  =====  ==============  ======  =========
FP26 adders                                 43     22,360          0       0
FP26 multipliers                            36     4,360           0       36
Reciprocal, square root, EOS units          3      570             3       4
Operand routing and value storage           1      14,934          0       0
Window, register stencil, tables, streams   1      5,558           111     0
SDRAM controller and speed bridge           1      3,536           6       0
Host bridge and registers                   1      3,530           5       0
Trace capture                               1      1,430           24      0
Flash port                                  1      270             0       0
==========================================  =====  ==============  ======  =========

The kernel needs 637 operations an evaluation where the plan expected about
950, so the datapath has 43 adders and 36 multipliers instead of 52 and 58.
Each adder takes about 520 LUT equivalents against the plan's 350. A
single-path adder without special values, sticky bit or range checks already
takes 438 in this flow, so the adder target was not reached in three
attempts. Operand routing and value storage take about 14,900 LUT4 by the
schedule compiler's estimate against the plan's 6,500, because 903 operand
inputs of 26 bits feed 159 unit ports. The adder and multiplier rows scale
the eight-copy figures to the new counts, and the operand row is the
compiler's estimate, not a synthesis. The SDRAM controller row counts the
cells whose names begin with ``u_sdram`` in the whole image's synthesis at
1ee912d instead.

10.3 Closure
------------

The core clock is hardest. The datapath takes about 39,400 of the image's
54,900 LUT equivalents (counted by cell name at 4b1b26b), its operand
multiplexers sit in front of registered unit inputs, and its 83 clock-enable
copies each drive at most 512 flip-flops. Most copies serve the units of one
cluster, but a few, for the output stages and the read addresses of the
input delay lines, serve several. Placed and
routed alone with its pins, the SDRAM controller closes sdram_clk at 146 to
154 MHz, and its speed in the whole image depends on keeping it beside the
left I/O banks.

The whole image routes with router1 in 5,504 to 10,242 s a seed at
1ee912d, the RTL of release 1.1. The operations are bound in four clusters (section 5.7), each
held in its quarter of the die, and each cluster reads its own copy of the
operand registers (section 4.4), held with it. Router2 does not finish: it
levels off at about 35,000 overused wires at its fifth or sixth iteration
and then rises, because the 2-span wires are about 68% used over the whole
die. Routed by router1 at 1ee912d, every clock, hold and every crossing
bound is met on all four seeds. core_clk reaches 71.00 to 73.65 MHz,
sdram_clk 130.98 to 145.67 MHz, bridge_clock 128.34 to 137.01 MHz and
osc_clk 130.40 to 155.88 MHz, and the worst core_clk paths run from an
FP26 adder's operand register into its alignment stage. sdram_clk keeps
only 4.8% of margin on seed 1, where its worst path runs 8 levels from the
data-slot logic into the engine's command decision, with 5.8 of its
7.63 ns in routing. The runs, their
figures and the fixes that led to them are kept in the place-and-route run
records.

10.4 Floorplan
--------------

The placer is given the regions below by a pre-place script
(``syn/floorplan.py``). Each region holds every cell whose instance name
starts with one of its prefixes, and cells of no region are placed freely.
Coordinates are nextpnr tiles of the LFE5U-85F, x from 0 to 126 and y from
0 to 95, with y = 0 at the top edge. The pins sit on the outer ring of
tiles, the logic slices on x = 2 to 124 and y = 2 to 93, and the block RAM
rows at y = 22, 46, 70 and 82.

==============  ===============  ==========================================  ==============================================
Region          Tiles (x, y)     Cells held                                  Reason
==============  ===============  ==========================================  ==============================================
sdram_command   1-12, 38-62      SDRAM engine, arbiter, reset handshake,     keeps every pin register within about 40 rows
                                 slot logic, and every register of the
                                 engine and arbiter source files
sdram_ports     1-14, 30-70      SDRAM-side halves of the port FIFOs         keeps their flags beside the arbiter
sdram_strip     1-16, 8-93       rest of the SDRAM controller                the SDRAM pins take the left edge, rows 11 to 92
usb_edge        104-125, 8-88    bridge_clk logic of the USB port and the    the USB pins take the right edge, rows 11 to 83,
                                 block RAMs of its two FIFOs                 and their registers sit in the I/O logic
trace_row       1-125, 76-94     trace capture                               puts its 24 block RAMs in the little-used y 82 row
cluster_0       14-75, 1-51      19 units of cluster 0, their operand copy   keeps each cluster's operand wiring local
cluster_1       68-125, 1-51     21 units of cluster 1, their operand copy   as above
cluster_2       14-75, 44-94     21 units of cluster 2, their operand copy   as above
cluster_3       68-125, 44-94    21 units of cluster 3, their operand copy   as above
==============  ===============  ==========================================  ==============================================

The cluster regions are the schedule compiler's cluster rectangles (section
5.7) widened by four tiles on each side, so neighbouring clusters can trade
space at their borders. A region is matched in the order of the table, so a
cell is held by the first region whose prefix it carries.

Synthesis names a cell after a net that it drives or reads, and such a net
can belong to a neighbouring unit. In release 1.1 the engine's burst
counter and ``burst_final`` were named after ``u_sdram.slot_last`` and were
placed in sdram_strip, 16 to 29 rows from the command decision that reads
them. Every register whose source file is ``sdram_engine.sv`` or
``sdram_arbiter.sv`` is therefore held in sdram_command whatever its name,
and the slot logic by the prefix ``u_sdram.slot_``. Logic cells are matched
by name only, because a carry chain must stay in one region and only some
of its cells keep a source file. Held by source file as well, the arbiter's
carry chains took 80% of the region's logic sites and the static placer's
legaliser failed. Synthesis also names about 600 registers and logic cells
of the core and the host bridge after ``u_sdram.u_ready_sync.q``, so
sdram_strip holds them. Leaving them free made the legaliser fail on three
of four seeds together with the rule above, so they stay held.

Synthesis merges equal logic of several units into one cell that is named
after one of them. Such a cell, held in one cluster while its loads are held
in others, stalled the static placer's legaliser, so every logic cell of a
cluster that drives a cell outside its cluster is left free. The window
buffer, the coordinate tables, the streamers and the host bridge's core side
are placed freely. A block of the window buffer and a gap between the upper
and lower clusters were tried and dropped, as the place-and-route run records
describe.

The primary image is placed by nextpnr's static placer with these regions
(``make pnr`` runs ``syn/pnr.sh --placer static``). The golden image has no
engine, SDRAM controller or trace capture, so it is placed by the default
placer with no regions (``--floorplan none``). The script, the regions and
the site table are those of release 1.0 (d9cea2a). The 62-cell change
renamed no instance that a prefix names and left the schedule and its site
table as they were, so release 1.1 is placed with the same regions. The
region bounds are unchanged since then, and the assignment of registers by
source file and the ``u_sdram.slot_`` prefix were added after release 1.1.
On the netlist of cd5fd40 they hold 2,288 cells in sdram_command, 1,670 in
sdram_ports and 2,941 in sdram_strip. The placement estimate of sdram_clk
on seed 1 rose from 120.38 MHz with the release 1.1 rules on the same
netlist to 153.75 MHz (run record sdram_clock Margin at cd5fd40).

The placement of each seed of release 1.1 is pictured in the run record
Release Run: make full at 1ee912d, and that of release 1.0 in
Place-and-Route Run: Four Seeds at d9cea2a, with logic cells in grey, block
RAM in blue, multipliers in red and pins in green.
