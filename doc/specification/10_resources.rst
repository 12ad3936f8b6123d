10 Resources and Closure
========================

10.1 Device use
---------------

The whole primary image was synthesized by Yosys (``synth_ecp5
-nowidelut``) at commit e840f9d. Its cells are compared below with the
device and with the requirements' estimate.

==============  ===========  ==========  ========  ==========================
Resource        Synthesized  Device      Share     Requirements' estimate
==============  ===========  ==========  ========  ==========================
LUT4            41,596       83,640                about 50,000 LUTs
CCU2C           5,074        (2 LUT4s)
LUT equivalent  51,744       83,640      62%
Flip-flops      49,701       83,640      59%
DP16KD          149          208         72%       136
MULT18X18D      41           156         26%       84
LUTRAM blocks   810          10,455      8%
==============  ===========  ==========  ========  ==========================

nextpnr packs these cells into 59,942 of the 83,640 logic cells (72%),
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
SDRAM controller and speed bridge           1      see 10.3        6       0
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
compiler's estimate, not a synthesis.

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

The whole image routes with router1 in about three hours a seed. The
operations are bound in four clusters (section 5.7), each held in its
quarter of the die, and each cluster reads its own copy of the operand
registers (section 4.4), held with it. Router2 does not finish: it levels
off at 36,156 to 37,833 overused wires at its fifth or sixth iteration on
four seeds and then rises, because the 2-span wires are about 68% used over
the whole die. Routed by router1 at 34005f1, the core clock reaches 56.08 to
61.31 MHz on seeds 1 to 3. sdram_clk meets 125 MHz on seed 3 and misses it
by up to 1.2 MHz on seeds 1 and 2, on the arbiter's grant and on a port
FIFO's level logic. The runs, their figures and the fixes tried are kept in
the place-and-route run records.
