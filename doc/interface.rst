=====================================
Euler Stencil Subsystem: Interface
=====================================

1 Host Link
===========

1.1 Framing
-----------

The host link carries 32-bit words in both directions. Every packet has the
same frame.

=======  ===================================================================
Word     Content
=======  ===================================================================
0        sync word 0xC3A55A3C
1        opcode or type (31:24), tag (23:16), zero (15:11), length (10:0)
2        address or info
3        header CRC
4 ...    payload of ``length`` words, only for packets that carry data
last     payload CRC, present when a payload is present
=======  ===================================================================

Both CRCs are CRC-32 (polynomial 0x04C11DB7, reflected, initial value and
final XOR 0xFFFFFFFF) over the words' bytes, least significant byte first.
The header CRC covers words 1 and 2. A header is acted on only after its
CRC and its range (section 1.2) have passed. A header that fails either is
dropped without an answer, counted in ``LINK_ERR`` (15:0), and the receiver
hunts for the next sync word from the word after the header CRC.

1.2 Host requests
-----------------

The host sends these opcodes. For the read opcodes the length gives the
number of words to return and no payload follows.

======  ============  =====================================================
Code    Name          Action
======  ============  =====================================================
0x01    ``REG_WR``    write ``length`` registers from ``address``
0x02    ``REG_RD``    read ``length`` registers from ``address``
0x03    ``MEM_WR``    write ``length`` SDRAM words from ``address``
0x04    ``MEM_RD``    read ``length`` SDRAM words from ``address``
0x05    ``TRACE_RD``  read ``length`` trace words from ``address``
======  ============  =====================================================

The range rules are given below. The length must be from 1 to 1,024 and
the zero field must be zero for every opcode, and any other opcode fails.

=============  ===========================================================
Opcode         Range rule
=============  ===========================================================
``REG_WR``     length at most 16, address + length at most 64
``REG_RD``     address + length at most 64
``MEM_WR``     address + length at most 2^24
``MEM_RD``     address + length at most 2^24
``TRACE_RD``   address + length at most 18,432
=============  ===========================================================

The device takes one request at a time in arrival order, and answers them
in that order.

1.3 Device packets
------------------

The device sends these types. The tag is the request's tag where there is
one, and zero otherwise.

======  ==============  ===============================================
Type    Name            Info word and payload
======  ==============  ===============================================
0x81    ``REG_DATA``    info: first register; payload: values
0x82    ``WR_ACK``      info: first address; no payload
0x83    ``WR_NACK``     info: error code; no payload
0x84    ``MEM_DATA``    info: first address; payload: words
0x85    ``TRACE_DATA``  info: first word index; payload: words
0x90    ``COPY``        info: sweep sequence (31:24), tile (15:0);
                        payload: row header and cells
0xA0    ``EVENT``       info: ``STATUS`` value; no payload
======  ==============  ===============================================

A packet with no payload (``WR_ACK``, ``WR_NACK`` and ``EVENT``) carries
length 0.

Each request that passes its header checks gets exactly one answer, as
listed below.

=============  ==================================  ===========================
Request        Condition                           Answer
=============  ==================================  ===========================
``REG_WR``     payload CRC passed                  ``WR_ACK`` after the writes
                                                   have taken effect
``REG_WR``     payload CRC failed                  ``WR_NACK`` 1, no write
``REG_RD``     always                              ``REG_DATA``
``MEM_WR``     payload CRC passed                  ``WR_ACK`` after the last
                                                   word is stored in SDRAM
``MEM_WR``     payload CRC failed                  ``WR_NACK`` 1 after the
                                                   words are stored, sets WINC
``MEM_WR``     range owned by a sweep (2.3)        ``WR_NACK`` 2, no write
``MEM_WR``     no SDRAM controller (golden image)  ``WR_NACK`` 3, payload
                                                   skipped
``MEM_RD``     SDRAM controller present            ``MEM_DATA``
``MEM_RD``     no SDRAM controller (golden image)  ``WR_NACK`` 3
``TRACE_RD``   trace buffer connected              ``TRACE_DATA``
``TRACE_RD``   no trace buffer (golden image)      ``WR_NACK`` 3
=============  ==================================  ===========================

A ``REG_WR`` to ``CTRL`` takes effect when its START or RESUME has been
accepted or refused. A ``MEM_WR`` cut off by a link loss gets no answer and
sets WINC. The host holds a sweep start until every write before it has
been acknowledged, and sends a missing write again. A repeated write is
harmless because the data are the same.

A ``COPY`` payload is one output row segment of one tile (section 2.9).
Word 0 is the row header, with bits 31:30 zero, the plane k in bits 29:22,
the row j in bits 21:11 and the first column i in bits 10:0. Each of the
segment's W − 4 cells follows as five words, one variable per word in its
low 26 bits, in the order of section 2.1 of the specification. The sweep sequence is the ``SWEEP_SEQ`` latched by the
start of the sweep that computed the cells. ``COPY`` packets of one sweep
come in the order the cells are written, and a resume can send a cell again
with the same bits. An ``EVENT`` is sent each time the sweep becomes done or
paused, including the pause that a core reset causes. Answers, ``COPY``
and ``EVENT`` packets interleave at packet boundaries in an order that is
free.

A device packet cut by a reset of either side is never completed. After
every reopen of the link, whichever side was reset, the device sends a
flush run before its next packet. The run is at least 1,030 filler words
of value 0x00000000, one more than the longest device packet, and the
next word after it is a sync word. Only words that the bridge takes while
the link is open count towards the run, and a close during the run starts
it again at the next reopen. A host inside a cut packet takes filler words
until that packet's length is used up, fails its header or payload CRC and
hunts for the next sync word. A host that was not inside a packet skips the
run while it hunts. Neither depends on the host's stalls or timers. The
filler value was chosen so that a run can complete no packet.

=====================================  =======================================
Cut                                    Outcome with filler F = 0x00000000
=====================================  =======================================
behind the sync word                   header CRC of (F, F) is not F, fails
behind word 1 (w1)                     passes only for w1 = 0x101B2F50, whose
                                       type 0x10 is not a device type
behind the header CRC                  no payload of 1 to 1,024 filler words
                                       passes its payload CRC
after real header or payload words     passes with the chance of any CRC-32
=====================================  =======================================

An ``EVENT`` owed by a core reset is the first packet after the flush run.
The host still drops a packet that has stopped for 100 µs while it could
take words, for packets that stop for any other reason.

1.4 Bridge port
---------------

The bridge port is a 32-bit synchronous FIFO interface on bridge_clk
(100 MHz, from the bridge chip). A word moves to the device at each rising
edge at which ``oe_n``, ``rd_n`` and ``rxf_n`` are all low, and to the host
at each rising edge at which ``wr_n`` and ``txe_n`` are both low. The
device lowers ``oe_n`` one cycle before ``rd_n`` and raises it one cycle
after, and leaves one cycle between the two bus owners. A write sequence
ends in a cycle with ``wr_n`` high, and the device drives ``data`` and
``be`` from its first cycle through that last cycle and the one after it.
The word on ``data`` is valid only in a cycle with ``wr_n`` low. The device
drives ``be`` as 1111 and ignores ``be`` on the host's words. It drives at
most one word every second cycle, and drives a word that met a high
``txe_n`` again before any later word. While the bridge side is in reset, or
``cable_present`` is low, every strobe is high.

2 Registers
===========

2.1 Register map
----------------

Registers are 32 bits wide and addressed by index. Parameter registers are
copied into the sweep at an accepted ``START``, so a write during a sweep
takes effect at the next start. Parameter registers keep their values
through a core reset and are reset only at power-up or PLL loss.
Registers 0x20 to 0x2C belong to the trace, flash and configuration units
(section 2.5), and other indices read as zero. Bits outside the listed
fields read as zero and ignore writes, except in ``TRACE_POST``
(section 2.7).

=======  ================  ======  ==========  ================================
Index    Name              Access  Reset       Fields
=======  ================  ======  ==========  ================================
0x00     ``ID``            RO      0x45554C52  constant
0x01     ``VERSION``       RO      0x00010001  major (31:16), minor (15:0)
0x02     ``CTRL``          WO      0           START (0), RESUME (1),
                                               CLEAR_FLAGS (3), CLEAR_WINC (4)
0x03     ``STATUS``        RO      0           BUSY (0), PAUSED (1), DONE (2),
                                               WINC (3), CUT (4), REFUSED (5),
                                               SDRAM_READY (6), RESUMABLE (7),
                                               latched sweep sequence (15:8)
0x04     ``NX``            RW      0           cells in x (10:0)
0x05     ``NY``            RW      0           cells in y (10:0)
0x06     ``NZ``            RW      0           cells in z (8:0)
0x07     ``BUF_SEL``       RW      0x24        input (1:0), start-of-step
                                               (3:2), output (5:4)
0x08     ``RK_A``          RW      0           FP26 rk_a (25:0)
0x09     ``RK_B``          RW      0           FP26 rk_b (25:0)
0x0A     ``RK_C``          RW      0           FP26 rk_c (25:0)
0x0B     ``SWEEP_SEQ``     RW      0           sweep sequence (7:0) for
                                               ``COPY``
0x0C     ``RESUME_TILE``   RW      0           first tile of a resume (15:0)
0x0D     ``DONE_TILES``    RO      0           finished tiles of the sweep
                                               (15:0)
0x0E     ``CUT_TILE``      RO      0xFFFF      first tile whose copy-out was
                                               cut
0x0F     ``FP_FLAGS``      RO      0           invalid (0), overflow (1),
                                               divzero (2), sticky
0x10     ``WINC_LO``       RO      0           first word of the incomplete
                                               writes
0x11     ``WINC_HI``       RO      0           last word of the incomplete
                                               writes
0x12     ``LINK_ERR``      RO      0           header errors (15:0), payload
                                               errors (31:16)
0x13     ``SWEEP_CYCLES``  RO      0           core cycles of the last sweep
0x14     ``DP_BUSY``       RO      0           issued evaluations of the last
                                               sweep
0x15     ``SDRAM_BUSY``    RO      0           core cycles of the last sweep
                                               with a word on an engine
                                               memory port
0x16     ``TILES``         RO      0           tiles in the latched shape,
                                               read only when valid (2.2)
=======  ================  ======  ==========  ================================

``VERSION`` minor 1 marks the flush run of section 1.3, which minor 0
lacked. CLEAR_FLAGS clears ``FP_FLAGS``, REFUSED and ``LINK_ERR``. CLEAR_WINC
clears WINC, ``WINC_LO`` and ``WINC_HI``. The two error counts wrap at
2^16. WINC, ``WINC_LO``, ``WINC_HI``, ``DONE_TILES``, ``CUT_TILE``,
``FP_FLAGS``, the latched parameters and the sweep state keep their values
through a core reset.

2.2 Start and resume
--------------------

A START is accepted only when every condition below holds, and a refused
START sets REFUSED and changes nothing else.

- BUSY is clear.
- WINC is clear and no ``MEM_WR`` is in progress.
- ``NX`` is even and at least 6, ``NY`` is at least 5, ``NZ`` is from 5 to
  256, and NX·NY·NZ is at most 786,432.
- Each ``BUF_SEL`` field is 0, 1 or 2, and the output buffer differs from
  the input and start-of-step buffers.

A START or RESUME is decided on the parameter values written before it,
and parameter writes that follow it wait until it is decided. An accepted
START latches the parameter registers, sets BUSY and RESUMABLE, clears
REFUSED, CUT, ``DONE_TILES`` and sets ``CUT_TILE`` to 0xFFFF. The host
must give consecutive sweeps different ``SWEEP_SEQ`` values. ``TILES`` is
recounted for up to 12 core cycles after an accepted START and after a
core reset. A read that includes ``TILES``, and the ``WR_ACK`` of a
``CTRL`` write that holds START, wait until the count is valid, so the
host never reads a partial count.

The golden image has no engine, SDRAM controller or trace capture. There
SDRAM_READY stays clear, ``TILES`` reads as 0 and is always valid, and the
trace registers 0x20 to 0x23 read as zero and ignore writes. An accepted
START sets BUSY and RESUMABLE and runs nothing, so BUSY stays set until a
core reset makes the sweep PAUSED. A RESUME of tile 0 is then accepted and
sets BUSY again in the same way.

A RESUME is accepted only when PAUSED or DONE is set, RESUMABLE is set,
WINC is clear, no ``MEM_WR`` is in progress, and ``RESUME_TILE`` is at most
``DONE_TILES`` and below ``TILES``. An accepted RESUME sets BUSY, clears
REFUSED and CUT, and sets ``CUT_TILE`` to 0xFFFF. It uses every parameter
latched by the last accepted START and takes only ``RESUME_TILE`` from the
registers, so buffer roles change only at an accepted START. It leaves
``DONE_TILES`` unchanged, since the tiles it repeats are written with the
same values. A refused RESUME sets REFUSED.

A busy sweep becomes DONE when its last tile is finished, and PAUSED when
it stops at a tile boundary after a link loss or when the core is reset
alone. A tile is finished when its last cell write is stored in SDRAM, and
``DONE_TILES`` is one more than the highest finished tile.

2.3 Host writes during a sweep
------------------------------

While BUSY or PAUSED is set, a ``MEM_WR`` whose range touches any buffer
named by the latched roles, or the coordinate regions 0xA20000 to
0xB54FFF, is answered with ``WR_NACK`` 2 and writes nothing. The level
records lie at 0xA20000 to 0xA20FFF and the column records at 0xA21000 to
0xB54FFF (specification, section 6.2). A buffer that
no latched role names can be written. After DONE a ``MEM_WR`` that touches
a latched buffer or a coordinate region is accepted and clears RESUMABLE,
and one of an unnamed buffer leaves it set.

Each ``MEM_WR`` that fails its payload CRC, is cut off by a link loss, or
is in progress when the core is reset alone sets WINC and widens
``WINC_LO`` and ``WINC_HI`` to cover its whole range. Words of a failed
write may have reached SDRAM anywhere inside that range and nowhere else.

2.4 Link loss and resume
------------------------

While the bridge side is in reset the device discards copy-out and answers
instead of waiting for the host. If a sweep is busy it runs to the next
tile boundary and becomes PAUSED. The first discarded or cut ``COPY``
packet of the latched sweep sets CUT and gives ``CUT_TILE``. ``COPY``
packets already handed to the bridge before the loss can be lost as well.
The host therefore resumes at the first tile it has not received
completely, or at ``DONE_TILES`` if that is lower, and drops cells it
already holds. Any tile up to ``DONE_TILES`` is a legal resume point,
because no buffer that the sweep reads can be written while it is busy or
paused.

2.5 Trace and flash registers
-----------------------------

The trace registers are listed below. Their capture, trigger and read
rules are given in section 2.6.

=======  ==================  ======  ======  ===============================
Index    Name                Access  Reset   Fields
=======  ==================  ======  ======  ===============================
0x20     ``TRACE_CTRL``      RW      0       ARM (0), STOP (1), FORCE (2),
                                             source mask (15:8)
0x21     ``TRACE_TRIG``      RW      0       SOURCE (3:0), EVENT (7:4),
                                             EVENT_MASK (11:8), ENABLE (16)
0x22     ``TRACE_POST``      RW      0       post-trigger entries (12:0)
0x23     ``TRACE_STATUS``    RO      0       ARMED (0), TRIGGERED (1),
                                             WRAPPED (2), DONE (3), write
                                             pointer (16:4), dropped (31:17)
=======  ==================  ======  ======  ===============================

The flash, confirm and reload registers are listed below. Their transfer,
watchdog and reload rules are given in the specification, section 9.

=======  ==================  ======  ========  =============================
Index    Name                Access  Reset     Fields
=======  ==================  ======  ========  =============================
0x28     ``FLASH_CMD``       RW      0         SELECT (0), BYTES (9:8),
                                               bytes per transfer minus one
0x29     ``FLASH_DATA``      RW      0         write: bytes to send, read:
                                               bytes received
0x2A     ``FLASH_STATUS``    RO      see text  BUSY (0), SELECTED (1),
                                               PRIMARY (2), WATCHDOG (3),
                                               CONFIRMED (4), PULSED (5)
0x2B     ``CONFIRM``         WO      0         any write stops the watchdog
0x2C     ``RELOAD``          WO      0         0x524C4F44 pulses PROGRAMN
=======  ==================  ======  ========  =============================

2.6 Flash instructions
----------------------

The configuration flash is taken to be a 128 Mbit SPI NOR device with the
instruction set of the Winbond W25Q128JV (JEDEC ID EF4018h). The host sends
one instruction as a series of register accesses between a ``FLASH_CMD``
write with SELECT set and one with SELECT clear, which hold the chip select
low. Each ``FLASH_DATA`` write sends BYTES + 1 bytes, so ``FLASH_CMD`` is
written again only to change that count. The accesses of Read Status
Register-1 (05h) are given below as an example.

====  =====================  ==========  ====================================
Step  Access                 Value       Effect
====  =====================  ==========  ====================================
1     write ``FLASH_CMD``    0x00000101  selects the flash, two bytes a
                                         transfer
2     write ``FLASH_DATA``   0x00000500  sends 05h and one byte more
3     read ``FLASH_DATA``    status      status register in bits 7:0
4     write ``FLASH_CMD``    0x00000000  deselects the flash
====  =====================  ==========  ====================================

Steps 1 and 2 can be one ``REG_WR`` of two registers at 0x28. A Page
Program (02h) of 256 bytes is one write of 0x00000301 to ``FLASH_CMD``,
65 ``FLASH_DATA`` writes (the instruction and address, then the data) and
the deselect. The flash acts only on what the host sends, so the host must
keep to the rules below.

- Write Enable (06h) comes before every Page Program and erase (20h, 52h,
  D8h).
- A Page Program stays inside one 256-byte page.
- An erase address is a multiple of the sector or block size.
- After a program or an erase, only Read Status Register-1 is sent until
  its BUSY bit (0) reads 0.
- The golden slot and the sector of the jump table are never erased or
  programmed (specification, section 9.3).

A core reset in the middle of an instruction raises the chip select in
mid-byte, and the flash then ignores that instruction. The status register
shows whether a program or erase started (BUSY) and whether Write Enable is
still set (WEL, bit 1), from which the host decides what to send again.

2.7 Trace capture
-----------------

The trace buffer holds 6,144 entries of 72 bits, numbered 0 to 6,143 by
their position in the buffer. The fields of an entry are listed below.

=======  ==================================================================
Bits     Field
=======  ==================================================================
71:40    stamp, the number of core_clk edges from the release of the core
         reset to the cycle in which the event was presented, modulo 2^32
39:36    source (section 3.3)
35:32    event code
31:0     payload
=======  ==================================================================

``TRACE_RD`` reads entry n as words 3n to 3n+2. Word 3n holds bits 31:0,
word 3n+1 bits 63:32, and word 3n+2 bits 71:64 in its low byte with the
upper 24 bits zero.

A write to ``TRACE_CTRL`` loads the source mask, and ARM, STOP and FORCE
act on the write and read as zero. ARM clears the write pointer, the
dropped count, TRIGGERED, WRAPPED and DONE, and sets ARMED. While ARMED is
set, every core cycle in which at least one source enabled by the mask
presents an event writes one entry at the write pointer, for the lowest
such source. Each other enabled source of that cycle adds one to the
dropped count, which stops at 32,767. The pointer then advances, and its
wrap from 6,143 to 0 sets WRAPPED. Events of masked sources, and events
while ARMED is clear, are neither written nor counted. A register write
applies to the events presented in its own cycle and in every later cycle.

When ENABLE is set, the first entry written whose source equals SOURCE and
whose code agrees with EVENT in the bits set in EVENT_MASK is the trigger
entry, and it sets TRIGGERED. An event that is not written cannot trigger.
A write of FORCE while ARMED is set and TRIGGERED is clear sets TRIGGERED
at once, and the last entry written before that cycle's events becomes the
trigger entry. After the trigger exactly ``TRACE_POST`` further entries are
written, and then ARMED clears and DONE is set, so the trigger entry is at
write pointer − ``TRACE_POST`` − 1, modulo 6,144. The count is taken from
``TRACE_POST`` when the trigger fires, and a written word above 6,143, bits
above the field included, is stored as 6,143. STOP clears ARMED and changes
nothing else. A write that holds ARM ignores STOP and FORCE.

The oldest entry is at the write pointer when WRAPPED is set and at entry 0
otherwise. Entries at and above the pointer of a capture that has not
wrapped hold what earlier captures left there. A read does not disturb the
capture. An entry read while ARMED is set is returned as it stood within
eight core cycles of the request for its first word, so entries written
during a read may be missed. Words 3n+1 and 3n+2 read straight after word
3n in one ``TRACE_RD`` come from a copy taken with word 3n, so such an
entry is never torn between two captures.

A core reset clears the four trace registers, which disarms the capture,
and restarts the stamp. The buffer keeps its entries, except that an
entry whose event was presented in the last three core cycles before the
reset may be lost. The cleared pointer and flags no longer describe the
kept entries, which the host can order by their stamps. The trace accepts
a register access and an event from the first cycle after the reset. A
host request sent during the reset waits until the bridge reopens (18 to
35 core cycles after the release in the top-level testbench), and it then
reads the cleared registers and the kept entries.

2.8 Requests that meet
----------------------

Requests that can meet on one address, register or SDRAM bank are listed
below with their outcome. Where the table says that the order is free, the
host must not rely on either order.

=============================  ================================================================
Requests                       Outcome
=============================  ================================================================
``MEM_WR`` of a buffer named   ``WR_NACK`` 2 and nothing is written (section 2.3)
by the latched roles, or of
a coordinate region, while
BUSY or PAUSED
``MEM_WR`` of a buffer that    accepted, and the sweep never reads or writes it
no latched role names, during
a sweep
``MEM_RD`` during a sweep      always answered, never refused. A word of the output buffer
                               reads as its old or its new value, in an order that is free
                               against the sweep's writes. Words of the input and start-of-step
                               buffers and of the coordinate regions read as stored, because
                               nothing writes them while the sweep runs
``MEM_WR`` then ``MEM_RD`` of  the read returns the written words, because requests are taken
one address                    in arrival order and a ``MEM_WR`` is answered only once stored
Parameter ``REG_WR`` during a  stored at once and read back at once, used by the next accepted
sweep                          START, never by the running sweep or by a RESUME, which takes
                               only ``RESUME_TILE``
``REG_WR`` of a parameter or   held until the START or RESUME before it is decided, then
of ``CTRL`` while a START or   applied
RESUME is being decided
``CTRL`` with START and        START is decided and RESUME is ignored
RESUME both set
``CTRL`` with CLEAR_FLAGS or   the clears act first, then the request is decided, so a START
CLEAR_WINC and START or        with CLEAR_WINC while WINC is set is accepted
RESUME
START while BUSY               refused, sets REFUSED, the running sweep is not disturbed
RESUME while BUSY, or START    the second request is decided after the first, and is refused
after an accepted RESUME       while the first one's sweep is BUSY
CLEAR_FLAGS or CLEAR_WINC      takes effect at once. Flags raised by the sweep in the cycle of
during a sweep                 the clear or after it are kept
Two core memory ports on one   each port's bursts are served in its own request order, and
SDRAM bank or row              bursts of different ports in grant order, which is free. No
                               two of the engine's ports write one address in a sweep, and
                               none reads an address that another writes. The host's reads
                               of the output buffer are the ``MEM_RD`` case above
``TRACE_RD`` while ARMED       answered. Each entry is returned as it stood within eight core
                               cycles of the request for its first word, never torn (section
                               2.7)
Access to ``FLASH_CMD`` or     held until the transfer ends, then applied in arrival order.
``FLASH_DATA`` while a         ``FLASH_STATUS``, ``CONFIRM`` and ``RELOAD`` answer at once
transfer runs
``RELOAD`` while a transfer    PROGRAMN is pulsed at once and the transfer is cut with the
runs                           reconfiguration
=============================  ================================================================


2.9 Tile geometry
-----------------

A sweep updates the interior in tiles of at most 32 rows of ``TILE_COLS``
cells, 62 in the image, each including a two-cell halo, across all planes.
A host needs the tile geometry to place a ``COPY`` packet's cells, to find
the cells of ``CUT_TILE`` and to choose a ``RESUME_TILE``. With I = NX − 4
interior columns in P = I / 2 pairs and J = NY − 4 interior rows, the tiles
follow the rule below. ``TILES`` reads ntx · nty from 12 core cycles after
an accepted START.

=====================  =====================================================
Quantity               Value
=====================  =====================================================
ntx, nty               ⌈I / (TILE_COLS − 4)⌉, ⌈J / 28⌉
Tile index t           ty · ntx + tx, tiles processed in increasing t
qx, rx                 ⌊P / ntx⌋, P mod ntx
qy, ry                 ⌊J / nty⌋, J mod nty
Width W                2 · (qx + 1) + 4 for tx < rx, otherwise 2 · qx + 4
Height H               qy + 5 for ty < ry, otherwise qy + 4
First cell x0          2 · (tx · qx + min(tx, rx))
First row y0           ty · qy + min(ty, ry)
=====================  =====================================================

Tile t updates columns x0 + 2 to x0 + W − 3 of rows y0 + 2 to y0 + H − 3 in
planes 2 to NZ − 3. Its ``COPY`` packets carry t in their info word, one
packet a row, with k increasing outermost and j within it, and each header
gives i = x0 + 2. At 62-cell tiles 512 × 32 × 48 has nine tiles of widths
62, 62 and then seven of 60, all 32 rows high, and 128 × 96 × 64 has
twelve, three across of widths 46, 46 and 44 and four down of height 27.


3 Top Level
===========

3.1 Ports
---------

``chepstow_top`` has the ports listed below. Every pin uses LVCMOS33 in a
3.3 V bank, and each pin's site and drive settings are in the pin and bank
plan (Euler Stencil Subsystem: Pin and Bank Plan). Inputs without a clock
are synchronized inside the device.

=================  ======  =====  ========  ================  ===========================
Port               Dir     Width  Bank      Clock             Meaning
=================  ======  =====  ========  ================  ===========================
``osc_clk``        in      1      7 (A4)    --                25 MHz oscillator, PLL input
``user_reset_n``   in      1      1         none              core reset button, pull-up
``led``            out     4      1         osc_clk           PLL locked (0), SDRAM ready
                                                              (1), bridge clock running
                                                              (2), SDRAM controller's core
                                                              ports open (3), dark in the
                                                              golden image
``sdram_clk``      out     1      7 (G3)    forward_clk       forwarded SDRAM clock
``sdram_cke``      out     1      7         sdram_clk         clock enable
``sdram_cs_n``     out     1      7         sdram_clk         chip select
``sdram_ras_n``    out     1      7         sdram_clk         row strobe
``sdram_cas_n``    out     1      7         sdram_clk         column strobe
``sdram_we_n``     out     1      7         sdram_clk         write enable
``sdram_ba``       out     2      7         sdram_clk         bank address
``sdram_a``        out     13     6         sdram_clk         row and column address
``sdram_dqm``      out     4      7 and 6   sdram_clk         byte masks
``sdram_dq``       inout   32     7 and 6   sdram_clk         data, 15:0 in bank 7
``bridge_clk``     in      1      2 (C18)   --                100 MHz from the bridge chip
``usb_data``       inout   32     2 and 3   bridge_clk        data, 15:0 in bank 2
``usb_be``         inout   4      2 and 3   bridge_clk        byte enables
``usb_rxf_n``      in      1      2         bridge_clk        host has data, pull-up
``usb_txe_n``      in      1      2         bridge_clk        host has room, pull-up
``usb_rd_n``       out     1      2         bridge_clk        read strobe
``usb_oe_n``       out     1      2         bridge_clk        bus toward the device
``usb_wr_n``       out     1      2         bridge_clk        write strobe
``usb_siwu_n``     out     1      2         none              held high
``usb_reset_n``    out     1      2         none              held high
``cable_present``  in      1      1         none              cable detect, pull-down
``flash_cs_n``     out     1      8 (T2)    core_clk          flash chip select
``flash_mosi``     out     1      8 (W2)    core_clk          flash data in
``flash_miso``     in      1      8 (V2)    core_clk          flash data out, pull-up
``flash_wp_n``     out     1      8 (Y2)    none              held high
``flash_hold_n``   out     1      8 (W1)    none              held high
``programn_n``     out     1      1 (A14)   osc_clk           open drain to PROGRAMN
=================  ======  =====  ========  ================  ===========================

The flash serial clock has no port. It leaves on the configuration clock
pin through ``USRMCLK``. ``programn_n`` is released (high impedance) except
during a reload pulse, and the board must wire it to PROGRAMN with a
pull-up, which is an assumed board feature.

``chepstow_top`` has the parameters listed below. The image is built with
the defaults, and testbenches may set others.

=====================  ============  ==========================================
Parameter              Default       Meaning
=====================  ============  ==========================================
``WATCHDOG_CYCLES``    250,000,000   period of the confirmation watchdog in
                                     osc_clk cycles (10 s), passed to the
                                     flash port
``TILE_COLS``          62            tile width including the halo (section
                                     2.9), even and at most 64, passed to the
                                     stencil engine
=====================  ============  ==========================================

3.2 Registers 0x20 to 0x3F
--------------------------

The host bridge passes register indices 0x20 to 0x3F to the top level,
which decodes them as below. An index that no block uses reads as zero,
ignores writes and completes at once.

===========  ==============  =============================================
Index        Block           Timing
===========  ==============  =============================================
0x20–0x23    trace capture   completes in the cycle of the access
0x28–0x2C    flash port      may be held off while a transfer runs
other        none            reads zero, completes at once
===========  ==============  =============================================

3.3 Trace sources
-----------------

The top level connects the trace sources listed below. Sources 4 to 7 are
not connected and never write an entry.

======  =========================  ==================  =========================
Source  Event                      Code                Payload
======  =========================  ==================  =========================
0       core memory command        write (3), port     words minus one, bits 7:0
        accepted, lowest port      (2:0)               (31:24), address (23:0)
        first
1       tile finished              0                   tile index
2       start or resume pulse, or  pause (bit 2),      sweep sequence (31:24),
        rise of the pause request  resume (bit 1),     first tile (15:0)
                                   start (bit 0)
3       floating-point event       flags (2:0)         tile index
======  =========================  ==================  =========================

Ports 0 to 3 are the stencil engine's and port 4 is the host bridge's. A
command accepted on two ports in one cycle gives one entry, for the lower
port, and the other command is neither written nor counted as dropped.
The length field keeps bits 7:0 of the request's words minus one, so a
request of 257 to 512 words is traced with its length modulo 256. A halo
row of a 62-cell tile (279 words) is traced as 0x16, for example. The
pause request is raised by a link loss, a cut copy-out or a core reset
during a sweep, and stays up until the next accepted start or resume, so
each pause gives one entry. The payload of source 2 carries the latched
``SWEEP_SEQ`` and first tile, which is zero after a start.
