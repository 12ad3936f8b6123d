4 Tiles and the Stencil Engine
==============================

4.1 Tiles
---------

The stencil engine (``stencil_engine``) updates the interior tile by tile.
A tile is at most ``TILE_ROWS`` = 32 rows of ``TILE_COLS`` = 62 cells
including a two-cell halo on every side, and it spans all Nz planes of the
subdomain. The halos of neighbouring tiles overlap by four cells, so every
interior cell belongs to exactly one tile.

The number of tiles is fixed by the largest tile, and the interior is then
shared among them as evenly as the cell pairs allow. Across, the I = Nx − 4
interior columns form P = I / 2 pairs, and each tile column takes whole
pairs, the leading ones one pair more. Down, the J = Ny − 4 interior rows
are shared in the same way, row by row. The tile count and the geometry of
tile t are given below.

=====================  =====================================================
Quantity               Value
=====================  =====================================================
ntx                    ⌈I / (TILE_COLS − 4)⌉
nty                    ⌈J / (TILE_ROWS − 4)⌉
Tile count             ntx · nty
Tile index t           ty · ntx + tx, processed in increasing order
qx, rx                 ⌊P / ntx⌋, P mod ntx
qy, ry                 ⌊J / nty⌋, J mod nty
Interior width         2 · (qx + 1) for tx < rx, otherwise 2 · qx
Interior height        qy + 1 for ty < ry, otherwise qy
Width W                interior width + 4
Height H               interior height + 4
First cell x0          2 · (tx · qx + min(tx, rx))
First row y0           ty · qy + min(ty, ry)
=====================  =====================================================

A tile spans cells x0 to x0 + W − 1 and rows y0 to y0 + H − 1, and its
interior cells are x0 + 2 to x0 + W − 3 in rows y0 + 2 to y0 + H − 3.
Interior widths differ by at most two and interior heights by at most one.
W is even and at least 6 and H is at least 5 for every legal shape, and
neither exceeds the tile size because ntx (TILE_COLS − 4) ≥ I and
nty (TILE_ROWS − 4) ≥ J.

The tiles of three shapes at 62-cell rows are given below as examples.

=============  =====  =====  =================================  ===================
Shape Nx × Ny  ntx    nty    Widths W                           Heights H
=============  =====  =====  =================================  ===================
512 × 32       9      1      62, 62, then seven of 60           32
128 × 96       3      4      46, 46, 44                         27 each
64 × 192       2      7      34, 34                             six of 31, then 30
=============  =====  =====  =================================  ===================

Both tile sizes are parameters of the RTL, and the same rule holds for the
56-cell tiles of a testbench build. The window, the flux memories and the
column table are addressed by concatenating the row and the column, which
allows tiles of up to 32 rows of 64 cells.

4.2 Evaluation order
--------------------

Evaluation positions are given in tile coordinates. Tile t evaluates local
i = 1 to W − 3, j = 1 to H − 3 and k = 1 to Nz − 3, with k outermost and i
innermost, which is the tile-order sweep of the model. A position is
interior, and its tag bit 0 is set, when i, j and k are all at least 2.
Other positions only produce the +x, +y and +z fluxes that their interior
neighbours read. A tile therefore runs (W − 3)(H − 3)(Nz − 3) evaluations
for (W − 4)(H − 4)(Nz − 4) new cells.

4.3 Window buffer
-----------------

The window holds four planes of one tile in four row groups. A cell of
plane k, tile row j and column i is placed in group j mod 4 at address
512 · (k mod 4) + 64 · (j div 4) + i, so a group holds 2,048 cells of 130
bits. Each group is cut into 15 bit slices, fourteen of 9 bits and one of 4,
and each slice of a group is a 2,048-entry ``tech_sram_1r1w`` (one EBR) with
one read and one write port. The window therefore takes 60 EBR. A 62-cell
row uses columns 0 to 61 of the 64 that the address gives each row, so the
wider tile needs no more entries.

The ten stencil lines of one evaluation (section 4.4) lie in rows j − 1 to
j + 2, and a line at offset dy is read from group (j + dy) mod 4. The lanes
of one cycle must therefore read lines whose dy differ modulo 4. The fetch
orders of section 4.4 keep this rule, and the testbench asserts it at the
window's read ports.

Each of the three read lanes selects one of the four groups, slice by slice,
so the multiplexer of slice s reads only the four EBR of slice s, and a
slice's memories and multiplexers can be placed together. Each lane and
slice has its own registered copy of the 2-bit group select. The halo
streamer writes through the single write port, one cell a cycle at most.

Plane k + 4 overwrites plane k in place, row by row. A row may be loaded
when its linear index (plane · H + row) is below L + 3H, where L is the
linear index of the row that the register stencil is fetching. The first
position of row L may be fetched when more than L + 2H rows are loaded,
which covers row j of plane k + 2. The streamer therefore runs up to H − 2
rows ahead of the fetch, and because H is at least 5 it can always load
the rows of the next fetch, including the jump of four rows at a plane
change.

4.4 Register stencil
--------------------

The 19 distinct cells of one evaluation are held in ten line registers,
one per (dy, dz) row of the stencil, which shift along x. The lines, their
cells and their read lanes are listed below.

====  ====  ====  ===========  ====
Line  dy    dz    dx           Lane
====  ====  ====  ===========  ====
0     0     0     −1 to 2      0
1     +1    0     −1 to 1      0
2     0     +1    −1 to 1      1
3     −1    0     0 to 1       1
4     +2    0     0            1
5     −1    +1    0            1
6     0     −1    0 to 1       2
7     +1    +1    0            2
8     +1    −1    0            2
9     0     +2    0            2
====  ====  ====  ===========  ====

Cell dx of a line is the operand ``q_x{dx}_y{dy}_z{dz}`` of the datapath.
Moving to the next position reads the newest cell of each line, four from
plane k, three from k + 1, two from k − 1 and one from k + 2, in four
cycles (a column fetch). The first position of a row needs all 19 cells,
read in ten cycles (a priming fetch) with the cells of each line oldest
first, so that the shifts leave the line in order. Ten of the 19 cells have
dy = 0 and share one row group, so no priming fetch can be shorter.

The column fetch order is given below. Each entry is a line and its dx, and
the last column lists dy mod 4 of the lines read in that cycle.

=====  ==========  ==========  ==========  ==========
Cycle  Lane 0      Lane 1      Lane 2      dy mod 4
=====  ==========  ==========  ==========  ==========
0      1, 1        3, 1        6, 1        1, 3, 0
1      idle        2, 1        7, 0        0, 1
2      idle        4, 0        9, 0        2, 0
3      0, 2        5, 0        8, 0        0, 3, 1
=====  ==========  ==========  ==========  ==========

The priming fetch order is given below in the same form.

=====  ==========  ==========  ==========  ==========
Cycle  Lane 0      Lane 1      Lane 2      dy mod 4
=====  ==========  ==========  ==========  ==========
0      0, −1       3, 0        7, 0        0, 3, 1
1      0, 0        3, 1        8, 0        0, 3, 1
2      0, 1        4, 0        idle        0, 2
3      0, 2        5, 0        idle        0, 3
4      1, −1       2, −1       idle        1, 0
5      1, 0        2, 0        idle        1, 0
6      1, 1        2, 1        idle        1, 0
7      idle        idle        6, 0        0
8      idle        idle        6, 1        0
9      idle        idle        9, 0        0
=====  ==========  ==========  ==========  ==========

``register_stencil`` checks both orders against the line table when a
simulation starts. Every line must be read on its own lane, once in a column
fetch and cell by cell from dx = first to last in a priming fetch, and no two
lanes of one cycle may read lines whose dy are equal modulo 4.

The line registers are a working copy that runs one position ahead of the
operand registers. At a slot boundary where the operand registers are free
(their position has issued, or they are empty) and the fetch is complete,
the working copy is copied to the operands and the next fetch starts in the
same cycle. The start is decided in phase 6, when a fetch whose last read
lands in that cycle counts as complete. A column fetch starts in phase 7 and
lands its last read in phase 3 of the next slot, so positions within a row
follow each other without an empty slot. A priming fetch lands its last
read in phase 1 of the slot after next, so the first position of every row
is copied to the operands one slot late, and each row of a tile costs one
empty issue slot (8 cycles).

The line registers and the operand registers are built once for every
cluster of the datapath (section 5.7), and each copy fills its own
cluster's operand bus. The window's three lane outputs (``rd_cell``) are
then the only stencil data that reach all four quarters of the die. The
level and column terms, the carried fluxes and the center state are operand
registers too and are copied in the same way. The RK coefficients come from
the sweep sequencer's registers and are shared.

Every copy shifts and loads under enable flip-flops of its own. The copies
are primitive cells (``tech_copy_reg`` and ``tech_copy_reg_en``, an FD1P3AX
per bit in the image), because synthesis would otherwise merge the equal
registers of the four copies into one whose loads span the die. An operand
that no unit of a cluster reads, by the package's ``DP_READ`` masks, drives
nothing in that cluster's copy, so synthesis removes its registers there. A
line copy keeps every cell from the oldest one read to the newest, since the
cells shift through it.

The load enables of the operand registers are registered at phase 6 from
the state that phase 7 will hold. That state only changes at the phase-6
edge when ``tile_start`` is asserted, because a fetch starts in phase 7. A
simulation check stops when an enable copy differs from the phase-7 load
conditions. The line-shift enables are registered from the lane requests
and have no reset, because no lane is read in reset and a priming fetch
rewrites every cell before its first use.

The flip-flops that each cluster's copy keeps in the synthesis of the whole
image are given below. One copy of every cell and term would hold 2,470
line and 3,406 operand-register flip-flops.

=======  ==============  ============  ================  ==============  =====
Cluster  Line registers  Line enables  Stencil operands  Other operands  Total
=======  ==============  ============  ================  ==============  =====
0        754             7             468               314             1,543
1        1,352           10            1,144             185             2,691
2        1,170           10            884               263             2,327
3        572             10            390               523             1,495
Total    3,848           37            2,886             1,285           8,056
=======  ==============  ============  ================  ==============  =====

The other operands are the level and column terms, the carried fluxes and
the center state, with the copy's own load enables.

4.5 Flux storage
----------------

The −x flux is carried inside the datapath. The −y and −z fluxes are kept
in two memories and written at the flux stage (``flux_valid``) of every
issued evaluation, with the position taken from a counter that advances in
evaluation order. Neither memory is written in an empty issue slot.

================  ===========  ===========  =====================================
Memory            Entries      Width        Address
================  ===========  ===========  =====================================
Row delay         64           130 bits     i
Plane delay       2,048        130 bits     64 · j + i
================  ===========  ===========  =====================================

Both memories are read five cycles after the slot boundary, for the
position that the operand registers will hold, and reread in every slot in
which that position has not issued. The −y flux of position n was written
by evaluation n − (W − 3). A read is allowed only when at most W − 4
evaluations are between their issue and their flux write, so that the write
has happened. A row of W − 3 positions takes W − 2 slots, one of them
left empty by the priming fetch (section 4.4). With the flux stage F of the
datapath, that row period is enough when 8 · (W − 2) ≥ F + 4, which at
DP_FLUX_STAGE = 132 means W ≥ 19. Narrower tiles issue more slowly, and the
−z flux, written (W − 3)(H − 3) evaluations earlier, is covered by the same
rule.

4.6 Coordinate tables
---------------------

The level table holds the 16-word level records of every plane (4,096 ×
26 bits), loaded at each START or RESUME. The 15 level terms of the next
plane are read into a prefetch register while the current plane runs, and
move to the operands together with the first position of the plane. The
column table holds the six column terms of every evaluation position of
the current tile (2,048 × 156 bits at address 64 · j + i), loaded at tile
start, and is read with the flux memories. The loader reads the level
records in requests of 256 words and each row of the tile's W − 3 column
records in one request of 8 (W − 3) words, at most 472 words at W = 62.

4.7 Streamers
-------------

Every streamer has its own core memory port. The port order is given
below.

====  ==================  ====================================================
Port  Streamer            Traffic
====  ==================  ====================================================
0     Halo                input buffer, every row of the tile, all planes
1     Center              start-of-step buffer, interior cells of the tile
2     Coordinates         level records, column records of the tile
3     Write               output buffer, interior cells of the tile
====  ==================  ====================================================

Each streamer reads or writes one tile row, or one row segment, in one
request of cell pairs. A halo row of a 62-cell tile is 31 pairs (279
words) and a segment 29 pairs (261 words). A 64-cell row, the largest that
the addressing allows, is 288 words, inside the 512-word limit of a port
(section 6.3). The halo streamer writes each returned cell into the window. The center
streamer fills a 256-cell FIFO, requesting a segment only when the FIFO
has room for all of it, and pops one cell at the issue of each interior
evaluation. The center state ``q0`` is read in both sweeps, because the
kernel multiplies it by ``rk_a`` even when ``rk_a`` is zero.

New cells enter a 256-cell write FIFO. One output row segment holds the
W − 4 interior cells of one tile row. Each cell leaves the FIFO once and
goes both to the SDRAM pair packer and to the copy-out as five words. The
copy-out packet of a segment starts with the row header below. The SDRAM
request of a segment is made when its first pair is complete, and the
tile's writes are complete when every request has returned its
``wr_done``.

The fields of the row header are given below.

=======  ===================================================================
Bits     Field
=======  ===================================================================
31:30    zero
29:22    plane k, 2 to Nz − 3
21:11    global row j, y0 + 2 to y0 + H − 3
10:0     global first column i of the segment, x0 + 2
=======  ===================================================================

4.8 Issue and credits
---------------------

An evaluation issues at phase 0 of a slot when all of these hold:

- The operand registers hold its stencil.
- Its −y and −z fluxes were read after their writes (section 4.5).
- For an interior position, its ``q0`` was at the head of the center FIFO
  at the phase-7 edge that loaded the operand registers. The flag is
  registered at that edge with the ``q0`` copies, so a head that becomes
  valid later waits for the next slot's reload.
- For an interior position, the write FIFO has room for its result beyond
  every interior result still in flight.

The datapath never stalls, so a missing condition leaves the slot empty.
Operands are held for the eight cycles of the slot. The unit enable ``en``
is its request registered once. The request is set at phase 6 while an
evaluation is pending or in flight, so ``en`` changes only at a phase-0
boundary and stays asserted until DP_LATENCY cycles after the last issue.

4.9 Sweep sequencer
-------------------

The sequencer computes the tile geometry of section 4.1 from the held
parameters whenever they change and after a reset. ntx and nty come from
two long divisions side by side, one quotient bit a cycle (7 bits at 62 ×
32), and a multiply of two bits a cycle gives the tile count (``tiles``),
which is valid within 12 cycles of a parameter change or the release of a
core reset. ``tiles_valid`` marks the count as final (section 8.10). A
register read of ``TILES`` and the acknowledge of a START wait for it, and
the count is kept short for that reason. Two restoring divisions of 12 steps then give
qx, rx, qy and ry, within 26 cycles of the change, and the sequencer waits
for them before its first tile.

A ``start`` or ``resume`` pulse latches the sweep parameters, computes the
row stride 9 · Nx / 2 words, the plane stride Ny times that and the cells
Nx · qy of qy rows (by shift and add), and loads the level table. A start
begins at tile 0 and a resume at ``first_tile``, which the sequencer
reaches by stepping through the tiles before it, one a cycle. Each step
adds the current tile's interior width to x0 and its SDRAM and column
record offsets, and at the end of a tile row adds its interior height to
y0 and qy or qy + 1 row strides to the row offsets. W and H are registered
beside x0 and y0. In simulation a check stops when W, H, x0, y0, the tile
index, either offset or the tile count differs from the rule of section 4.1
worked in integer arithmetic. Each tile then loads its column records
while the halo streamer fills the window, evaluates, and drains.

A tile is finished when its last evaluation has issued, every write
request has returned ``wr_done``, every copy-out word has been accepted and
both read streamers are idle. The sequencer then pulses ``tile_done``. The
next tile starts only after that, so tiles finish in index order.

``pause`` is sampled at every tile boundary, where it stops the sweep. It
also holds the first issue of a tile. When it is asserted before the first
issue, the tile is abandoned once its outstanding reads have returned,
nothing of it having been written, and a resume loads it again from the
start. In both cases ``paused`` is asserted and ``busy`` dropped. After the
last tile ``done`` is asserted instead.

The status counters run while ``busy`` is asserted. ``datapath_busy``
counts issued evaluations and ``sdram_busy`` counts cycles with a data word
on any of the four memory ports.

4.10 Ports
----------

The ports of ``stencil_engine`` are listed below. The structures are those
of ``host_if_pkg`` (section 8.2), and every memory signal is an array of
four ports in the order of section 4.7, each with the meaning of section
6.3.

=================  ======  ===================  ==================================
Port               Dir     Width                Meaning
=================  ======  ===================  ==================================
``clk``            in      1                    core_clk
``rst_n``          in      1                    core reset, active low
``control``        in      ``host_control_t``   start, resume, pause, parameters
``status``         out     ``engine_status_t``  state, tile commits, counters
``copy``           out     ``copy_word_t``      copy-out stream
``copy_ready``     in      1                    copy-out word accepted
``mem_cmd_valid``  out     4                    request valid
``mem_cmd_ready``  in      4                    request accepted
``mem_cmd_write``  out     4                    1 for a write (port 3 only)
``mem_cmd_addr``   out     4 × 24               first word address
``mem_cmd_len``    out     4 × 10               words minus one
``mem_wr_valid``   out     4                    write word valid
``mem_wr_ready``   in      4                    write word accepted
``mem_wr_data``    out     4 × 32               write word
``mem_rd_valid``   in      4                    read word
``mem_rd_data``    in      4 × 32               read word
``mem_rd_last``    in      4                    last word of a read
``mem_wr_done``    in      4                    write request complete
=================  ======  ===================  ==================================

The parameters ``TILE_ROWS`` (32) and ``TILE_COLS`` (62) set the tile.
``TILE_COLS`` must be even and at most 64, and ``TILE_ROWS`` at most 32. The
engine instantiates ``euler_datapath`` with ``DP_CLUSTERS`` copies of the
register stencil and the operand registers, and routes every operand by its
``DP_IN_`` index into each cluster's bus, so it follows the generated
package without change.

4.11 Throughput
---------------

The datapath accepts one evaluation every 8 cycles (II = 8), and the SDRAM
delivers 1.75 words a core cycle (125 MHz at 70% efficiency, 50 MHz core),
at most one word a cycle on each port. Per plane of a tile, the datapath
needs 8 (W − 2)(H − 3) cycles, one slot a row more than its evaluations
because of the priming fetch (section 4.4). The −y flux rule of section
4.5 holds a row to at least 17 slots (136 cycles at DP_FLUX_STAGE = 132),
so a tile narrower than 19 cells takes 136 (H − 3) cycles a plane instead.
The SDRAM moves H rows of 4.5 W words from the input buffer through the
halo port, and H − 4 segments of 4.5 (W − 4) words each from the
start-of-step buffer and to the output buffer.

The sweep time is estimated as the sum over the tiles of three terms. The
first is Nz − 3 planes of the slower of the datapath and the SDRAM. The
second is the window fill of 3H + 2 rows at one word a cycle on the halo
port, (3H + 2) · 4.5 W cycles. The third is the drain of DP_LATENCY = 189
cycles. On the fixed 52-cell steps of release 1.0 this estimate was within
0.13% of the measured sweeps of the three shapes of 786,432 cells
(``make tb-fullsize`` at commit 0d8aa83, for example 6,295,692 against
6,300,917 cycles for 128 × 96 × 64). The two tables below are printed by
``python3 tools/rate_estimate.py 128x96x64 192x64x64 64x192x64 512x32x48
512x32x48:56`` at commit 81252e8.

The tile types of the full-size rate shapes with the balanced tiles of
section 4.1 are given below. Figures are per plane of one tile, in core
cycles for the datapath and the SDRAM and in words for the traffic.

=================  =========  ========  =====  ===========  ========  ======  ======  ======  ========
Shape              TILE_COLS  Tile W×H  Tiles  Evaluations  Datapath  SDRAM   Words   Halo    Bound
                                                                                      words
=================  =========  ========  =====  ===========  ========  ======  ======  ======  ========
128 × 96 × 64      62         46 × 27   8      1,032        8,448     8,162   14,283  5,589   datapath
128 × 96 × 64      62         44 × 27   4      984          8,064     7,786   13,626  5,346   datapath
192 × 64 × 64      62         52 × 24   6      1,029        8,400     8,146   14,256  5,616   datapath
192 × 64 × 64      62         50 × 24   6      987          8,064     7,817   13,680  5,400   datapath
64 × 192 × 64      62         34 × 31   12     868          7,168     6,876   12,033  4,743   datapath
64 × 192 × 64      62         34 × 30   2      837          6,912     6,634   11,610  4,590   datapath
512 × 32 × 48      62         62 × 32   2      1,711        13,920    13,454  23,544  8,928   datapath
512 × 32 × 48      62         60 × 32   7      1,653        13,456    13,001  22,752  8,640   datapath
512 × 32 × 48      56         56 × 32   4      1,537        12,528    12,096  21,168  8,064   datapath
512 × 32 × 48      56         54 × 32   6      1,479        12,064    11,643  20,376  7,776   datapath
=================  =========  ========  =====  ===========  ========  ======  ======  ======  ========

Every tile of these shapes is at least 34 cells wide, so no row is
stretched by the −y flux rule, and every tile is datapath-bound. The SDRAM
needs 95.9% to 97.0% of the datapath time, and the closest tile is the
52 × 24 tile of 192 × 64 × 64, with a margin of 254 cycles a plane. The
62 × 32 tile has a margin of 466 cycles a plane (96.7%).

The sweep estimates are given below. The halo words of a sweep are
4.5 Nz (I + 4 ntx)(J + 4 nty) with I = Nx − 4 and J = Ny − 4, because every
tile adds four halo columns and four halo rows whatever its width.

=================  =========  =====  ===========  =========  =========  =======  =====  =========  ==========  =========
Shape              TILE_COLS  Tiles  Evaluations  Per new    Slower     Fills    Drain  Estimate   Rate (M/s)  Halo
                                                  cell       side                       (cycles)               words
=================  =========  =====  ===========  =========  =========  =======  =====  =========  ==========  =========
128 × 96 × 64      62         12     743,712      1.087      6,090,240  203,184  2,268  6,295,692  5.436       4,230,144
192 × 64 × 64      62         12     737,856      1.090      6,025,824  203,796  2,268  6,231,888  5.430       4,230,144
64 × 192 × 64      62         14     737,490      1.090      6,090,240  202,572  2,646  6,295,458  5.375       4,230,144
512 × 32 × 48      62         9      674,685      1.078      5,491,440  239,904  1,701  5,733,045  5.458       3,760,128
512 × 32 × 48      56         10     675,990      1.080      5,512,320  241,668  1,890  5,755,878  5.437       3,787,776
=================  =========  =====  ===========  =========  =========  =======  =====  =========  ==========  =========

The shapes of 786,432 cells keep the tile counts, evaluations and halo
words of release 1.0, because ⌈(Nx − 4) / 58⌉ equals ⌈(Nx − 4) / 52⌉ for
each. Balancing removes the 12-cell edge tiles that 64 × 192 × 64 had with
fixed 52-cell steps, whose rows were stretched from 10 to 17 slots, and
raises its estimate from 4.861 to 5.375 million cells a second. It also
removes the SDRAM-bound 8-row tiles of 192 × 64 × 64.
Only 512 × 32 × 48 uses the wider rows. Its 508 interior columns take nine
tiles across instead of ten, which saves 27,648 halo words (0.7%) and
22,833 cycles (0.4%) a sweep. The tile saved removes four halo columns
from every row read and from the fills, one evaluation column and one
priming slot from every row of evaluations, and one drain.

Shapes with few planes spend a larger share of the sweep in tile fills,
and shapes with tiles narrower than 19 cells lose slots to the −y flux
rule. Section 4.12 gives their measured figures.

The SDRAM's own use is counted by the testbench's SDRAM model. It sorts
every sdram_clk edge at the pins into read data, write data, activate,
precharge, refresh, turnaround or idle, by the rule of the top testbench
document, section 2.1. An activate, precharge or refresh edge lies within
the SDRAM's minimum time after its command (tRCD with the CAS latency, tRP
or tRFC), so an edge that the controller could have used for data and did
not is idle. The counters are kept in the model and not in the controller,
because the sdram_clk domain has the least timing margin of the image and
counters with their crossing to the registers would add logic to it. A
host cannot read them from a device.

``SDRAM_BUSY`` counts something else, the core cycles in which any of the
engine's four memory ports moves a word. At a given number of words a
cycle it shows how the words of the ports overlap in time, not how busy
the SDRAM is.

4.12 Measured rates
-------------------

The rates below were measured on the whole top level in Verilator at
commit 57cea89 with ``make -j6 -O -k -C tb fullsize rates``, with the SDRAM
controller against the testbench's SDRAM model and a host that behaves as
in normal use. The host keeps the bridge's ``txe_n`` gaps, takes every
copy-out word that the bridge offers, polls the status registers every
300 us and makes one ``MEM_RD`` of a column record inside each sweep. The
random bridge clock stops are off. The rate counts interior cells over
``SWEEP_CYCLES`` at 50 MHz. Datapath busy is ``DP_BUSY`` over the issue
slots, one in eight core cycles. Port busy is ``SDRAM_BUSY`` over
``SWEEP_CYCLES``, the share of core cycles in which one of the engine's
memory ports moves a word. Halo words are the words returned on memory
port 0 between START and DONE, counted by the testbench at each core_clk
edge, and every sweep's count must equal 4.5 Nz Σ W · H of the tile
geometry.

The shapes of 786,432 cells were loaded through ``MEM_WR`` and run for
both sweeps by ``make -C tb fullsize-SHAPE`` (for example
``fullsize-128x96x64``) at the default TILE_COLS = 62. 512 × 32 × 48 was
also run by ``make -C tb fullsize56-512x32x48`` on a top built with
TILE_COLS = 56 against a model case tiled 56 × 32. The figures are given
below.

=============  =========  =====  =====  =========  ==========  ========  ======  =====  =========
Shape          TILE_COLS  Tiles  Sweep  Cycles     Rate (M/s)  Datapath  Empty   Port   Halo
                                                               busy      slots   busy   words
=============  =========  =====  =====  =========  ==========  ========  ======  =====  =========
128 × 96 × 64  62         12     1      6,301,244  5.431       94.4%     43,943  93.7%  4,230,144
128 × 96 × 64  62         12     2      6,301,191  5.431       94.4%     43,936  93.4%  4,230,144
192 × 64 × 64  62         12     1      6,237,639  5.425       94.6%     41,848  97.5%  4,230,144
192 × 64 × 64  62         12     2      6,237,589  5.425       94.6%     41,842  97.4%  4,230,144
64 × 192 × 64  62         14     1      6,302,129  5.370       93.6%     50,276  99.5%  4,230,144
64 × 192 × 64  62         14     2      6,302,011  5.370       93.6%     50,261  99.5%  4,230,144
512 × 32 × 48  62         9      1      5,738,284  5.453       94.1%     42,600  97.7%  3,760,128
512 × 32 × 48  62         9      2      5,738,186  5.453       94.1%     42,588  97.6%  3,760,128
512 × 32 × 48  56         10     1      5,760,201  5.433       93.9%     44,035  92.6%  3,787,776
512 × 32 × 48  56         10     2      5,760,191  5.433       93.9%     44,033  92.4%  3,787,776
=============  =========  =====  =====  =========  ==========  ========  ======  =====  =========

Every interior cell of both sweeps matched the model in SDRAM and in the
copy-out, and every copy-out row carried the header of its own tile. Every
shape meets the rate of 5.0 million cells a second in both sweeps. Each
sweep took 0.07% to 0.11% more cycles than the estimate of section 4.11,
and left 538 to 834 more empty slots than its priming slots, fills and
drains. 64 × 192 × 64, which ran at 4.856 million cells a second with the
12-cell edge tiles of fixed 52-cell steps, now runs 14 tiles of 34 cells.
The five runs were made again at commit bd40823, after the tile count and
the coordinate loader's word count changed, with the same rates, halo words
and cell results and no sweep more than 127 cycles away from the table.

With 62-cell rows, 512 × 32 × 48 takes 21,917 fewer cycles (0.38%) and
27,648 fewer halo words (0.73%) a sweep than with 56-cell rows, and its
rate rises from 5.433 to 5.453 million cells a second. Its port busy share
rises from 92.6% to 97.7% at the same words a cycle, but the SDRAM is no
busier. Both widths were run again at commit 7a0f143 with the occupancy
counters of section 4.11 (``make -j3 -C tb fullsize-512x32x48
fullsize56-512x32x48``, the same host). Their sweep 1 is compared below,
with the SDRAM figures as shares of its clock edges and the port figures
as shares of the core cycles of the sweep.

====================================  ==============  ==============
Figure                                TILE_COLS = 62  TILE_COLS = 56
====================================  ==============  ==============
SDRAM read data                       46.7%           46.7%
SDRAM write data                      19.6%           19.6%
SDRAM activate                        1.7%            1.8%
SDRAM precharge                       0.6%            0.6%
SDRAM refresh                         0.8%            0.8%
SDRAM turnaround                      0.2%            0.1%
SDRAM idle                            30.4%           30.4%
Port words a core cycle               1.658           1.656
Port busy (``SDRAM_BUSY``)            97.7%           92.6%
Cycles without a port word            2.3%            7.4%
Cycles with three port words          11.6%           16.4%
Halo and center words in one cycle    19.9%           31.1%
The same if the two were independent  32.2%           32.2%
====================================  ==============  ==============

At the pins the two widths differ by no more than 0.1 point in any kind.
The difference lies in how the words of the ports overlap at the core
side. The halo streamer asks for a row when the window frees one, and the
center streamer asks for a segment when its FIFO has room for a whole one,
so the two streams of words fall into the evaluation rows by rules of
their own. At 60- and 62-cell tiles the center words mostly arrive while
no halo words do, and the two share a core cycle in 19.9% of the cycles
against 32.2% if they were independent. At 54- and 56-cell tiles they
overlap about as often as chance gives (31.1%). The same words then take
more cycles, and the share of cycles with a word rises by 5.1 points.
Single tiles of 62, 60, 58 and 56 cells, one sweep each of 62 × 32 × 24
down to 56 × 32 × 24 at commit 7a0f143, show the step between 60 and 58
cells with the same occupancy at the pins, as given below.

=============  =====  ==========  =========  =====  =====  ==============
Shape          Tile   Port busy   Halo and   Read   Write  SDRAM idle
               W                  center     data   data
=============  =====  ==========  =========  =====  =====  ==============
62 × 32 × 24   62     97.4%       17.6%      46.7%  18.2%  31.6%
60 × 32 × 24   60     97.6%       17.8%      46.7%  18.2%  31.6%
58 × 32 × 24   58     94.0%       25.6%      46.7%  18.2%  31.8%
56 × 32 × 24   56     92.4%       29.4%      46.7%  18.2%  31.8%
=============  =====  ==========  =========  =====  =====  ==============

The share of halo and center words in one cycle would be 30.4% to 30.5%
for independent streams in all four. Why the streams part between 58 and
60 cells was not traced further. The port busy share is therefore no
measure of the SDRAM's margin. The SDRAM is idle in about 30% of its clock
edges in these sweeps, and the tiles are held by the datapath as section
4.11 estimates.

The smaller shapes were run for one sweep each by ``make -C tb
rate-SHAPE`` at TILE_COLS = 62, from images written straight into the
SDRAM model, with the figures below. The last column names the cause where
a shape falls below the rate.

=============  =====  =============  =========  ==========  ========  ======  =====  ===============
Shape          Tiles  Tile W × H     Cycles     Rate (M/s)  Datapath  Empty   Port   Limit
                                                            busy      slots   busy
=============  =====  =============  =========  ==========  ========  ======  =====  ===============
128 × 96 × 48  12     46/44 × 27     4,703,503  5.336       93.3%     39,297  93.7%
128 × 96 × 32  12     46/44 × 27     3,105,862  5.142       91.1%     34,664  93.7%
128 × 96 × 24  12     46/44 × 27     2,306,959  4.945       88.8%     32,337  93.7%  tile fills
128 × 96 × 16  12     46/44 × 27     1,508,174  4.538       84.1%     30,025  93.8%  tile fills
128 × 96 × 8   12     46/44 × 27     709,294    3.217       68.8%     27,701  93.8%  tile fills
128 × 32 × 64  3      46/44 × 32     1,902,542  5.475       94.5%     13,154  93.5%
128 × 33 × 64  6      46/44 × 19/18  2,041,726  5.284       94.1%     15,058  94.5%
128 × 12 × 64  3      46/44 × 12     597,047    4.985       93.4%     4,907   96.0%  12-row tiles
108 × 96 × 64  8      56 × 27        5,232,379  5.486       94.9%     33,311  92.4%
112 × 96 × 64  8      58 × 27        5,426,411  5.493       95.0%     34,141  94.2%
64 × 64 × 64   6      34 × 24        2,040,043  5.294       93.4%     16,739  99.5%
60 × 96 × 64   4      60 × 27        2,810,171  5.500       95.0%     17,479  98.3%
56 × 96 × 64   4      56 × 27        2,616,890  5.484       94.9%     16,743  92.4%
32 × 96 × 64   4      32 × 27        1,456,735  5.305       93.3%     12,267  94.0%
20 × 96 × 64   4      20 × 27        876,995    5.035       90.8%     10,072  91.6%
16 × 16 × 64   1      16 × 16        113,114    3.819       72.9%     3,830   87.2%  one 16-cell tile
=============  =====  =============  =========  ==========  ========  ======  =====  ===============

The empty slots follow from the tile geometry of section 4.11. They are
the priming slot of every row, the window fill of 3H + 2 rows at one word
a cycle before each tile, the drain of DP_LATENCY cycles after it, and the
rows stretched by the −y flux rule in tiles narrower than 19 cells. No
tile of these shapes is SDRAM-bound. The measured count exceeds that sum by
279 to 834 slots, between 0.07% and 0.38% of the issue slots, except for
128 × 96 × 8 (579 slots, 0.65%) and 16 × 16 × 64 (184 slots, 1.30%).

Every shape above was run again at commit 7a0f143 by the targets of
``make -C tb fullsize`` and ``make -C tb rates``, with the same hosts, and
128 × 96 × 64 as the first two sweeps of its two-step run. Every cell
result repeated, every rate came within 0.002 million cells a second, and
no sweep moved by more than 127 cycles from the tables above.

The tile timeline of the testbench's fullsize scenario accounts for the excess
cycle by cycle. The excess of sweep 1 over the estimate is split below in
core cycles into the start of the sweep with the 3 cycles between tiles,
the window fills, the runs from each tile's first issue to one slot after
its last, and the commits, each against its term of the estimate. The four
parts sum to the excess exactly in every run.

=============  =========  =====  ======  =====  =====  ====  =======
Shape          TILE_COLS  Tiles  Excess  Start  Fills  Runs  Commits
=============  =========  =====  ======  =====  =====  ====  =======
128 × 96 × 64  62         12     5,528   1,107  3,555  −96   962
192 × 64 × 64  62         12     5,711   1,106  3,665  −96   1,036
64 × 192 × 64  62         14     6,544   1,113  4,635  −112  908
512 × 32 × 48  62         9      5,191   841    3,403  −72   1,019
512 × 32 × 48  56         10     4,323   844    2,626  −80   933
128 × 96 × 48  62         12     5,259   851    3,529  −96   975
128 × 96 × 32  62         12     5,018   595    3,547  −96   972
128 × 96 × 24  62         12     4,875   467    3,529  −96   975
128 × 96 × 16  62         12     4,722   339    3,516  −96   963
128 × 96 × 8   62         12     4,602   211    3,515  −96   972
128 × 32 × 64  62         3      2,207   1,079  885    −24   267
128 × 33 × 64  62         6      3,540   1,087  1,998  −48   503
128 × 12 × 64  62         3      2,224   1,078  902    −24   268
108 × 96 × 64  62         8      3,923   1,095  2,115  −64   777
112 × 96 × 64  62         8      4,531   1,095  2,733  −64   767
64 × 64 × 64   62         6      3,321   1,088  1,895  −48   386
60 × 96 × 64   62         4      2,543   1,083  1,081  −32   411
56 × 96 × 64   62         4      2,647   1,083  1,216  −32   380
32 × 96 × 64   62         4      2,675   1,083  1,367  −32   257
20 × 96 × 64   62         4      3,055   1,083  1,828  −32   176
16 × 16 × 64   62         1      1,437   1,072  361    −8    36
=============  =========  =====  ======  =====  =====  ====  =======

The start of a sweep loads the level table, 16 words a level at one word a
cycle, before the first tile, so it takes 16 Nz cycles and about 50 more.
In each window fill the halo port stands idle for 175 to 380 cycles of
the full-size tiles. The halo, center and coordinate streamers all ask at
the tile's start, and the round-robin arbiter serves a center segment and
a row of column records between the first halo row and the second, and
again a few rows later. On 62 × 32 × 24 the halo words stop for about 130
cycles after the first row and about 70 after the fourth, while center
and column words arrive. The first issue also waits for 20 to 26 words of
the row after the 3H + 2 rows of the estimate. The runs hold no excess.
Every empty slot between a tile's first and last issue is a priming slot,
and each run is 8 cycles shorter than its estimate because the first
priming slot comes before the first issue. Each commit waits beyond the
drain for the tile's last row segment, which the arbiter writes only when
all its words are in the write FIFO (section 7.6), so the tile takes the
burst of 4.5 (W − 4) words at 2.5 words a core cycle and its ``wr_done``,
35 to 120 cycles in all at the full-size widths. The estimate of section
4.11 leaves all three out.

The SDRAM occupancy of the full-size sweeps at commit 7a0f143 is given
below as shares of the SDRAM clock edges of each sweep, with the port busy
share beside it. 128 × 96 × 64 is the four-sweep run of two Runge-Kutta
steps (``make -C tb fullsize-steps-128x96x64``).

=============  =========  =====  =====  =====  ========  =========  =======  ==========  =====  =====
Shape          TILE_COLS  Sweep  Read   Write  Activate  Precharge  Refresh  Turnaround  Idle   Port
                                 data   data                                                    busy
=============  =========  =====  =====  =====  ========  =========  =======  ==========  =====  =====
128 × 96 × 64  62         1      47.0%  19.6%  2.1%      0.6%       0.8%     0.2%        29.7%  93.7%
128 × 96 × 64  62         2      47.0%  19.6%  1.6%      0.5%       0.8%     0.2%        30.3%  93.4%
128 × 96 × 64  62         3      47.0%  19.6%  2.0%      0.6%       0.8%     0.2%        29.8%  93.7%
128 × 96 × 64  62         4      47.0%  19.6%  1.6%      0.5%       0.8%     0.1%        30.3%  93.4%
192 × 64 × 64  62         1      47.3%  19.5%  1.9%      0.7%       0.8%     0.2%        29.5%  97.5%
192 × 64 × 64  62         2      47.3%  19.5%  1.8%      0.5%       0.8%     0.2%        29.8%  97.5%
64 × 192 × 64  62         1      46.8%  19.3%  2.6%      1.0%       0.8%     0.4%        29.0%  99.5%
64 × 192 × 64  62         2      46.8%  19.3%  2.3%      0.7%       0.8%     0.4%        29.7%  99.5%
512 × 32 × 48  62         1      46.7%  19.6%  1.7%      0.6%       0.8%     0.2%        30.4%  97.7%
512 × 32 × 48  62         2      46.7%  19.6%  1.6%      0.5%       0.8%     0.2%        30.6%  97.6%
512 × 32 × 48  56         1      46.7%  19.6%  1.8%      0.6%       0.8%     0.1%        30.4%  92.6%
512 × 32 × 48  56         2      46.7%  19.6%  1.5%      0.5%       0.8%     0.1%        30.9%  92.4%
=============  =========  =====  =====  =====  ========  =========  =======  ==========  =====  =====

The SDRAM moves data in 66.1% to 66.8% of its edges and is idle in 29.0%
to 30.9% of them in every full-size sweep, while the port busy share runs
from 92.4% to 99.5% with the overlap of the halo and center words (19.9%,
21.9%, 16.5% and 30.0% of the core cycles in sweep 1 of 512 × 32 × 48,
192 × 64 × 64, 64 × 192 × 64 and 128 × 96 × 64, against 32.2% to 33.1% by
chance). Refresh takes 0.8% in every sweep. Activate and precharge
together take 2.0% to 3.6%, and turnaround at most 0.4%. The two steps of
128 × 96 × 64 ran at 5.431 to 5.432 million cells a second in all four
sweeps, every interior cell equal to the model in SDRAM and in the
copy-out. Between sweeps the host wrote 458,784 shell words in 5,521 runs,
which took 26.6 ms of simulated time each and is not part of the rate.

Three causes hold shapes below the rate. The window fills of a 12-tile
shape take 203,184 cycles whatever its plane count, so 128 × 96 × Nz falls
below 5.0 million between 32 and 24 planes. The 12-row tiles of
128 × 12 × 64 run 1.171 evaluations for each new cell, against 1.078 to
1.090 in the full-size shapes, and its estimate of 5.004 million has
less margin than the measured excess. The single 16-cell tile of
16 × 16 × 64 is held by the −y flux rule to rows of 17 slots against 14,
which leaves 2,379 of its 3,830 empty slots. Balanced tiles can put a tile
below 19 cells only when the whole interior is narrower than 15 columns.

Against the rate table measured with fixed 52-cell steps at commit
60dfed6, the balanced 62-cell tiles lift 112 × 96 × 64 from 4.934 to 5.493, 64 × 64 × 64
from 4.789 to 5.294 and 60 × 96 × 64 from 4.511 to 5.500 million cells a
second, because their edge tiles of 8 and 12 cells are gone. 128 × 33 × 64
rises from 5.126 to 5.284, since its tile rows of 19 and 18 replace rows
of 32 and 5, and the 2.3% of unexplained empty slots of its 5-row tiles no
longer appears. The other shapes moved by less than 0.2%.

Commit efffe45, which reworks the tile count of the sweep sequencer, came
after these runs. On it, 128 × 96 × 8, 128 × 12 × 64 and 16 × 16 × 64 took
40 to 49 fewer cycles a sweep, and the runs at 7a0f143 above come within 9
cycles of those figures.

4.13 Resources
--------------

The engine uses the block RAM below, excluding the datapath.

===================  ====================  ====
Memory               Organization          EBR
===================  ====================  ====
Window               4 × 2,048 × 130       60
Row delay            64 × 130              4
Plane delay          2,048 × 130           15
Level table          4,096 × 26            6
Column table         2,048 × 156           18
Center FIFO          256 × 130             4
Write FIFO           256 × 130             4
Total                                      111
===================  ====================  ====

The column table needs 18 EBR where the plan allowed 11 for both
coordinate tables, because every evaluation position of a tile has its own
six terms. The engine uses no multiplier, since every address is formed by
shifts and additions.

The logic of the engine without the datapath is given below, counted by
the hierarchical name (``hdlname``) of each cell under ``u_engine`` outside
``u_engine.u_datapath`` in the yosys ``synth_ecp5`` netlist of the whole
image, before placement. The 62-cell column is the netlist of ``make synth``
at commit 2aa3e6f, and the release 1.0 column that of the RTL of d9cea2a
synthesized by the same script. The plan allowed 5,900 LUTs for the window,
coordinate tables and streamers.

==================  ===========  ========  ====================================
Resource            Release 1.0  62-cell   Main users
==================  ===========  ========  ====================================
LUT4                2,724        3,172     window read lanes (3 × 130 bits, 4
                                           ways), sequencer, streamers, address
                                           counters
PFUMX               390          390       window read lanes
CCU2C               541          773       address and row counters, the tile
                                           divider and its products
Flip-flops          10,196       10,428    line and operand registers, one copy
                                           per cluster (8,056, section 4.4)
DP16KD              111          111       block RAM table above
MULT18X18D          0            0
==================  ===========  ========  ====================================

The growth of 448 LUT4, 232 CCU2C and 232 flip-flops comes from the
balanced tiles: the two long divisions and the multiply of the tile count,
the two share divisions, the product Nx · qy, and the steps by each tile's
own width and height. The streamers' split of a row into
requests is gone, which saves part of it. Synthesis moves logic between the
engine's blocks when it flattens them, so the split by block is not given.

The window alone takes 964 LUT4, 390 PFUMX, 90 flip-flops and 60 DP16KD.
Its three lanes are 390 four-input multiplexer cells (780 LUT4 and 390
PFUMX), and the 90 flip-flops are the lanes' group-select copies.

No read whose data the engine uses is of an address written in the same
cycle, because a flux read that could collide is discarded by the rule of
section 4.5, so the undefined read-during-write of ``tech_sram_1r1w`` is
never used.
