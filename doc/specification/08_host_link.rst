8 Host Link, Sweep Control and Resume
======================================

8.1 Host bridge
---------------

The host bridge (``host_bridge``) connects the 32-bit synchronous FIFO
bridge to the core. Its port side runs on bridge_clk (100 MHz) and does
nothing but move words between the pins and a gray-coded receive FIFO and
transmit FIFO of 512 words each. Every bridge pin is registered in its own
I/O logic (``host_pin_in``, ``host_pin_out``), so its pad delays do not
depend on placement. An I/O register drives only its pad, so the strobe
registers (rd_n, oe_n, wr_n) have fabric twins loaded from the same next
value, which the bus sequencer reads. The data registers load the next
word at every edge, and the bridge takes it only with wr_n low. The bus is
driven from the sequencer's decision in its idle state and released in the
turn-around cycle after the last write, before oe_n can fall. Neither
depends on the write decision, whose logic would otherwise reach the 68
pin registers along the die edge. Everything else runs on core_clk: the
packet parser, the register file, the SDRAM access through one core memory
port (section 6.3), the answer and copy-out queues with the packet framer,
and the retained block. The retained block holds the state that protects
stored data and is reset only by ``keep_rst_n`` (power-up or PLL loss of
lock).

The core side of each speed-bridge FIFO is placed by the USB pins, and the
parser, the framer and the engine's write streamer beside the SDRAM pins.
A register slice with a registered ready therefore sits between each FIFO
and the core logic, and another on the copy-out stream before its queue.
Each adds one core_clk cycle and keeps full throughput. The FIFO slices are
emptied when the link closes, as the FIFOs are.

The ports of ``host_bridge`` are listed below. The packet, register and
copy-out formats are those of the interface document, sections 1 and 2.

===========================  ======  =====  ==========================================
Port                         Dir     Width  Meaning
===========================  ======  =====  ==========================================
``bridge_clk``               in      1      100 MHz from the bridge PLL
``bridge_por_n``             in      1      power-up reset, bridge_clk domain
``bridge_rst_n``             in      1      bridge domain reset (cable out, clock
                                            stopped, bridge PLL out of lock),
                                            released synchronously
``usb_data``                 inout   32     data bus
``usb_be``                   inout   4      byte enables, driven 1111 on writes
``usb_rxf_n``                in      1      host has a word for the device
``usb_txe_n``                in      1      host can take a word
``usb_rd_n``                 out     1      read strobe
``usb_oe_n``                 out     1      bus turned toward the device
``usb_wr_n``                 out     1      write strobe
``cable_present``            in      1      asynchronous, synchronized inside
``core_clk``                 in      1      50 MHz
``keep_rst_n``               in      1      power-up or PLL loss, core_clk domain
``core_rst_n``               in      1      core domain reset
``sdram_ready``              in      1      SDRAM initialized, for ``STATUS``
``mem_*``                    --      --     core memory port of section 6.3
``control``                  out     142    ``host_control_t`` (section 8.10)
``status``                   in      --     ``engine_status_t``
``copy``                     in      --     ``copy_word_t``
``copy_ready``               out     1      copy-out handshake
``ext_valid``                out     1      access to a register 0x20 to 0x3F
``ext_write``                out     1      1 for a write
``ext_index``                out     5      register index minus 0x20
``ext_write_data``           out     32     write value
``ext_ready``                in      1      access done, read value valid
``ext_read_data``            in      32     read value
``trace_read_valid``         out     1      request one trace word
``trace_read_index``         out     15     trace word index
``trace_read_data_valid``    in      1      trace word valid, a fixed number of
                                            cycles after its request
``trace_read_data``          in      32     trace word
===========================  ======  =====  ==========================================

The parameter ``TRACE_PRESENT`` connects ``TRACE_RD`` to the trace word
port. It is set in the primary image and clear in the golden image, which
answers ``TRACE_RD`` with ``WR_NACK`` 3 and ignores the trace inputs.
``MEMORY_PRESENT`` connects ``MEM_RD`` and ``MEM_WR`` to the SDRAM port in
the same way. The golden image answers both with ``WR_NACK`` 3, skips a
``MEM_WR``'s payload and never offers a command to the port.

Every pin is registered once at the pad, in and out, including the bus
enable. The two halves of each speed-bridge FIFO are reset together, and
the bridge reopens only after both sides have acknowledged the release.
While either side is closed the core side sees the link as down.

Synthesized alone for the LFE5U-85F, the bridge takes 2,645 LUT4, 443
CCU2C, 41 distributed RAM blocks, 1,367 flip-flops, 5 EBR and no
multiplier. The EBR hold the two speed-bridge FIFOs, the chunk FIFO and the
answer and copy-out FIFOs.

8.2 Port timing
---------------

The strobe rules of the port are those of the interface document, section
1.4. The device writes at most one word every second cycle because the
registered ``usb_txe_n`` of a write edge is seen only one cycle after that
edge. A rejected word is then driven again before the next word, so no word
is lost or reordered whatever the length of a ``usb_txe_n`` pulse. Reading
stops four words before the receive FIFO is full, which covers the two words
still in the pin and input registers.

The rates are given below. Sustained traffic in either direction is bounded
by the 32-bit core side at 50 MHz, so the halved write rate costs nothing.

=======================================  ===========
Path                                     Rate
=======================================  ===========
host to device, burst at the pins        400 MB/s
device to host, at the pins              200 MB/s
core side of either FIFO                 200 MB/s
copy-out at 5.55 million cells a second  111 MB/s
=======================================  ===========

Bursts alternate between the two directions after 64 words when both have
work.

8.3 Requests and answers
------------------------

The parser takes one request at a time, in arrival order, and applies the
checks and answers of the interface document, sections 1.2 and 1.3. It
hunts for the sync word, accumulates the header CRC as words 1 and 2
arrive, and compares it with word 3 together with the range. One CRC-32
network serves the header and the payload on each side of the link.

Register writes are held in a 16-word buffer until the payload CRC has
passed, so a damaged ``REG_WR`` changes nothing. A ``REG_WR`` that writes
``CTRL`` waits for the start or resume decision before its ``WR_ACK``, and
after an accepted START also for the tile count of the new shape. A
``REG_RD`` that includes ``TILES`` waits at that register until the count
is valid (section 8.10).

SDRAM write payloads are collected in a 512-word chunk FIFO, and a write
command of up to 256 words is issued only when its whole chunk is there, so
a stalled host never holds the SDRAM port. The answer waits for the
``wr_done`` of every chunk. A read chunk is requested only when the answer
FIFO has room for it and for every word still on its way, because read data
has no ready. Trace words are requested one at a time under the same
credit, since the trace port has no ready either.

8.4 Sweep control
-----------------

The start and resume rules are those of the interface document, section
2.2. The bridge checks them in the retained block, which also holds the
parameter registers, the latched parameters, the sweep state, ``DONE_TILES``,
``CUT_TILE``, the write-incomplete flag with its range and the sticky
floating-point flags. NX·NY·NZ is formed by shift and add in 20 cycles after
the START write, to keep multipliers out of the bridge.

The fault variants of the link model (section 8.11) show that two of the
rules are needed. The parameter
registers are reset only with the retained block, because a core reset
between the host's parameter write and its START would otherwise start the
sweep on the reset buffer roles. A resume takes only ``RESUME_TILE`` from
the registers, because a host that has already written the next sweep's
``BUF_SEL`` would otherwise resume with the next sweep's roles.

A busy sweep becomes done or paused when the engine reports it, after the
bridge has seen ``busy`` following its start or resume pulse, and a core
reset turns it into a paused sweep at once.

8.5 Ownership of SDRAM regions
------------------------------

The rules for host writes during a sweep are those of the interface
document, section 2.3. The check compares the request range with the three
buffers and the coordinate regions as constants, and the latched roles only
select among the results. The third buffer is free during the first sweep of
a step and can be loaded then. The host writes the shells of the next
sweep's input only after it holds every tile of the current sweep, so
clearing RESUMABLE at such a write costs nothing in normal running. A sweep
never writes a buffer it reads, because the start check refuses such roles.

8.6 Tile commit
---------------

A tile is finished when the ``wr_done`` of its last cell write has returned.
The sequencer keeps the commit state in two tile slots used in ring order.
Each slot holds the tile index, the count of its writes in flight and a
closed flag set when its last write command is accepted. The write
streamer writes the oldest open slot that is not closed. The pipeline reads
this state in one cycle and writes its result in the next, with the
following rules.

- Open. A tile opens at its first issued evaluation, into the slot after
  the last one opened. It may open only when fewer than two tiles are open
  as counted at the start of the cycle, so a slot freed by a retire is
  reused one cycle later (open stall).
- Count. An accepted write command adds one to its slot, and a ``wr_done``
  subtracts one from the head slot. In a cycle in which the head retires,
  a ``wr_done`` belongs to the next slot (done bypass).
- Finish. At the end of every cycle a finish bit is computed from the new
  register values: the head slot is open, closed and has no write in
  flight. In the following cycle the head retires, ``tile_done`` is pulsed
  with its index, the slot is freed and the head moves on.
- Pause. A tile opens only if ``pause`` was low at the start of the cycle,
  so at most one tile opens in the cycle in which ``pause`` rises.
  ``paused`` is raised when no tile is open, no finish is pending and
  ``pause`` is set. ``done`` is raised when the last tile has retired.

A sequencer that opens one tile at a time, finishing it before the next
opens, meets these rules with the open stall always active. The bridge keeps
``DONE_TILES`` as one more than the highest index reported by
``tile_done``, never lowering it within a sweep. It also keeps the engine's
``tiles`` as seen at the last ``tile_done``, because the engine recomputes
its count only at a start or resume and loses it in a core reset, and it
uses that copy for the resume check.

8.7 Copy-out and transmit
-------------------------

The transmit side has two queues, each with its own credits. Answers wait
in a one-entry descriptor slot and a 512-word data FIFO, and their credit is
the room checked before a read is issued. Copy-out packets wait in a
two-entry descriptor queue and a 512-word data FIFO, and their credit is
``copy_ready``. The framer takes whole packets and alternates between the
two queues when both are waiting. Each ``COPY`` packet carries the
``SWEEP_SEQ`` latched when its first word was queued, and the framer
computes both CRCs as the words leave.

During an ordinary host stall the queues fill and back-pressure the engine
through ``copy_ready``, and the sweep waits.

A change of the sweep state to done or paused leaves an ``EVENT`` owed in
the retained block until the framer takes it (``event_take``). The framer
takes an owed ``EVENT`` before either queue, but only while the link is
open and no flush run is due, and its info is the ``STATUS`` value of that
cycle. The flag is kept in the retained block because a core reset pauses
the sweep while the framer itself is in reset. An ``EVENT`` that a later
close cuts is not sent again.

The framer leaves reset in its ``FLUSH`` state and returns there from
``IDLE`` after every close of the link, once the link is open again. In
``FLUSH`` it offers ``FILLER_WORD`` (0x00000000) and counts the words that
the bridge takes, up to ``FLUSH_WORDS`` = 4 + ``MAX_LENGTH`` + 1 + 1 =
1,030, one more than the longest device packet. Both constants are in
``host_link_pkg``. Only words taken while the link is open count, because
``tx_ready`` includes ``core_open``, and every core cycle with the link
down sets the count back to the whole run. While the link is down the
framer waits in ``IDLE`` and discards the queued packets as in section
8.8. With the link open it starts no packet until the run is complete, so
the word after the run is a sync word, and an owed ``EVENT`` is the first
packet after it.

A counted word reaches the pins unless a close loses it, and every such
close restarts the run. The transmit register slice is emptied only while
``core_open`` is low. Each half of the transmit FIFO is reset only after
side A of ``bridge_reset`` has closed, or by its power-up reset. The port
drops its held word only when ``bridge_open`` falls, which follows a close
of side A, or in a bridge-side reset. A bridge-side reset raises
``b_kick``, which is held until side A has closed, so ``core_open`` falls
for at least one core cycle after every word that the reset can lose, and
the framer sees that as ``link_down``. A core reset resets the framer
itself.

The framer offers one filler word a core cycle, so its count takes at least
1,030 core cycles (20.6 µs). The port writes one word every second bridge
cycle, the same rate, and the count can end up to about 515 words ahead
of the pins, the transmit FIFO with its slice and the port's holding
register. The time the run takes at the pins is given below.

=================================  ==================  ===========
Host traffic during the run        Bridge cycles       Time
=================================  ==================  ===========
none                               2,060               20.6 µs
requests arriving throughout       about 3,200         about 32 µs
=================================  ==================  ===========

With requests arriving, the port alternates bursts of 64 words (section
8.2), and every 64 filler words take about 200 bridge cycles: 128 for the
writes, about 66 for a read burst and a few to turn the bus. A bridge clock
2% slow lengthens both figures by 2%, and host stalls (``usb_txe_n`` high)
add their own length. What the run achieves depends on neither the host's
stalls nor its 100 µs drop.

8.8 Link loss, pause and resume
-------------------------------

A loss of the host side is seen by the core as the link going down. From
then on, copy-out and answers are discarded rather than queued.
``copy_ready`` stays high, and the decision to keep or discard a copy packet
is made at its first word and holds to its last word. A packet that was
being sent is dropped from the point of loss. If a sweep is busy, ``pause``
is asserted to the engine, which runs to the next tile boundary as in
section 8.6. A ``MEM_WR`` whose payload was being received is closed as
incomplete, and the parser drops any other partial packet. After the link
reopens the framer sends the flush run of section 8.7 before any packet,
and a close during the run starts it again.

The first copy packet of the latched sweep that is cut or discarded gives
``CUT_TILE``. A copy left over from an earlier sweep is a duplicate that the
host already holds, and latching it was shown by the model to give a cut
tile beyond ``DONE_TILES``. The host rule for the resume point is that of
the interface document, section 2.4. It never depends on ``CUT_TILE``,
because copy packets already in the transmit FIFO or the bridge chip can be
lost without the device knowing.

8.9 Resets of one domain
------------------------

What a reset of one domain alone does is given below.

=====================  =====================================================
Reset                  Effect
=====================  =====================================================
bridge side            port idle with every strobe high, both FIFO halves
                       reset, link down for the core (section 8.8), flush
                       run after the reopen
core alone             parser, queues and engine reset, both FIFO halves
                       reset, a busy sweep becomes paused with its
                       ``EVENT`` owed, an open host write sets ``WINC``,
                       retained block and parameter registers kept,
                       ``TILES`` counted again (section 8.10), flush run
                       after the reopen and then the ``EVENT``
``keep_rst_n``         everything, including the retained block, and a
                       flush run after the reopen
=====================  =====================================================

After a core reset the SDRAM controller finishes the burst in progress,
drops the queued core commands, and reopens the core port only when it is
idle. The link model shows that this idle gate is needed (section 8.11),
because a ``wr_done`` of a burst from before the reset would otherwise
reach a bridge that no longer waits for it, or be counted for a later
write.

8.10 Engine interface
---------------------

The bridge and the stencil engine share core_clk. Their interface is the
package ``host_if_pkg``, with three structures and one ready signal.

The bridge drives ``host_control_t``.

================  ======  =================================================
Field             Width   Meaning
================  ======  =================================================
``start``         1       one-cycle pulse, begin a sweep at tile 0
``resume``        1       one-cycle pulse, begin at ``params.first_tile``
``pause``         1       level, stop at the next tile boundary
``params``        139     ``sweep_params_t``, see below
================  ======  =================================================

The parameters are held in the retained block, so they are stable from a
start or resume pulse until the next one and across a core reset.

=================  ======  =================================================
Field              Width   Meaning
=================  ======  =================================================
``nx``             11      cells in x
``ny``             11      cells in y
``nz``             9       cells in z
``buffer_input``   2       buffer read as the sweep's input state
``buffer_start``   2       buffer read as the start-of-step state
``buffer_output``  2       buffer written with the new state
``rk_a``           26      FP26 rk_a
``rk_b``           26      FP26 rk_b
``rk_c``           26      FP26 rk_c
``sweep_seq``      8       sweep sequence for ``COPY`` packets
``first_tile``     16      0 after a start, ``RESUME_TILE`` after a resume
=================  ======  =================================================

The engine drives ``engine_status_t``.

=================  ======  ================================================
Field              Width   Meaning
=================  ======  ================================================
``busy``           1       a sweep is running
``paused``         1       stopped at a tile boundary after ``pause``
``done``           1       the last tile of the sweep has finished
``tile_done``      1       one-cycle pulse, tile ``tile_index`` finished
``tile_index``     16      tile of the ``tile_done`` pulse
``tiles``          16      tiles in the shape of ``params``
``tiles_valid``    1       ``tiles`` is final for the shape of ``params``
``fp_event``       3       invalid (0), overflow (1), divide by zero (2),
                           pulses, from the face operations of every
                           evaluated position and the cell operations of
                           an interior one (section 2.7)
``sweep_cycles``   32      core cycles of the last sweep
``datapath_busy``  32      issued evaluations of the last sweep
``sdram_busy``     32      core cycles of the last sweep with a word on
                           any of the four memory ports
=================  ======  ================================================

``tiles_valid`` is a register in the sequencer. It is low from the first
edge after ``params.nx`` or ``params.ny`` changes, or after a core reset,
until the edge that makes ``tiles`` final, at most 12 cycles later. It
still describes the old shape in the cycle after an accepted START, so the
retained block sets its own recount flag at the decision and clears it only
when it sees ``tiles_valid`` with ``start`` low. The bridge holds a read of
``TILES`` while either says that the count is not valid, and holds the
``WR_ACK`` of the START while the recount flag is set. The golden image has
no engine and ties ``tiles_valid`` high, so only the recount flag holds
there. It holds a read of ``TILES`` and the START's ``WR_ACK`` for the two
cycles after an accepted START.

The engine reports each finished tile once with ``tile_done``, and tiles
finish in index order. The bridge counts them into ``DONE_TILES`` and keeps
the floating-point flags sticky, so neither is lost in a core reset.
``busy``, ``paused`` and ``done`` are cleared by the engine at the next
start or resume pulse. The bridge moves its own sweep state only after it
has seen ``busy`` following the pulse.

When ``pause`` is asserted the engine finishes every tile of which it has
issued an evaluation, issues none of a later tile, and then asserts
``paused`` and drops ``busy``. ``pause`` stays asserted until the next
start or resume pulse. If the last tile finishes first, the engine reports
``done`` instead.

The copy-out stream is a ``copy_word_t`` with ``valid`` from the engine and
``copy_ready`` from the bridge. One packet is one output row segment. Its
first word (``first`` asserted) is the row header, k (29:22), j (21:11) and
the first i (10:0), and carries ``tile`` and ``length``, the number of words
including the header. Each cell follows as five words, one variable per
word in bits 25:0 in the variable order of section 2.1, and ``last`` marks
the final word. The bridge frames each packet as a ``COPY`` packet without
storing it whole.

8.11 Protocol models
--------------------

The link protocol, the commit pipeline and the link framing were
model-checked with Rumur before their RTL was written. ``make -C murphi``
builds and runs the three models and fails on any error or on a run longer
than five minutes.
``make -C murphi faults`` turns off one design choice at a time and passes
only if each variant finds an error, and ``make -C murphi wide`` runs the
link model once with two link losses and once with two core resets.

The link model (``link.m``) has two tiles, two sweeps of one Runge-Kutta
step, three buffers, two packets in flight each way, a two-command SDRAM
queue with one burst in progress, and one each of link loss, core reset,
header error and payload error. The host loads the start-of-step buffer
with two ``MEM_WR`` packets, clears ``WINC`` if it is set, writes the
parameters, starts each sweep, may write the next sweep's parameters early,
polls ``STATUS`` and resumes as in section 8.8. The host times out a
request only when neither it nor its answer exists anywhere, which stands
for a time-out longer than the longest answer. An answer that the host does
not expect is an error. The checks are the following.

- No sweep writes a buffer that it reads, and the host never writes a
  buffer that a busy or paused sweep reads.
- Every copy the host receives carries its sweep's data, and at the end the
  host holds every tile of both sweeps and both output buffers are right.
- Finished tiles of a paused or done sweep hold their sweep's data, and a
  paused sweep can be resumed at its cut tile.
- From every state the host can still finish (liveness), which also rules
  out deadlock.

The commit model (``commit.m``) steps the pipeline of section 8.6 one core
clock per rule, with four tiles of three writes each and up to four writes
in flight. It checks that every tile retires after all its writes are
acknowledged, in order and once, that no ``wr_done`` arrives without a write
in flight, that at most two tiles are open, that ``paused`` means every
begun tile has finished, and that the sweep always stops.

The framing model (``framing.m``) follows the device words one at a time
from the framer through the bridge FIFO to the host parser. The framer
sends four answers of 0 to 2 payload words, framed as in the interface
document, section 1.1, and an ``EVENT`` without payload when one is owed.
A word carries the identity of its packet in place of its bits, and a CRC
check passes only on the real words of one packet in their order. A filler
word is never a sync word and passes no CRC check, which the filler check
of section 8.11.1 establishes for the device's filler value.

Three closes of either kind can fall at any word, a flush run included. A
core reset holds the framer in reset and may pause a busy sweep, which owes
the host an ``EVENT``. A bridge-side reset cuts the framer's packet. Both
empty the three-word bridge FIFO, and the link stays closed for any number
of steps, with the core leaving reset before the link reopens. After every
reopen the framer sends a flush run of eight filler words, one more than
the model's longest packet of seven words, counting only the words the
bridge takes while the link is open. It then sends the owed ``EVENT``
first, and it starts no packet while the link is closed or a run is still
due. The host can stall at any step. It may drop the packet it is in
whenever the device sends it nothing (the link is closed or the framer is
idle), which stands for the 100 µs drop whether or not the host has
counted its timer. The parser takes the sync word, three header words, the
payload counted from the header's length and the payload CRC, and it hunts
for the next sync word after any CRC failure. The checks are the
following.

- Every packet the host accepts was sent whole by the framer.
- Every packet that the bridge took whole after the last close is accepted
  by the host. This is checked when the host takes the packet's last word,
  because every word since the last close reaches the host in order.
- No packet is accepted ahead of an owed ``EVENT``, and the host has
  accepted the ``EVENT`` by the time the device has sent everything.
  Neither is required once a close has followed the framer taking the
  ``EVENT``.

The model also passes with a run of three words and fails with two,
because a host cut behind a header CRC needs the longest payload and its
CRC, and a host cut behind a sync word needs three header words. The same
count for the device is 1,025 words, so the 1,030 words of the interface
document leave five words to spare. The rule of one more than the longest
packet is kept.

The results on Rumur 2025.02.02 with gcc 12 at -O2 -mcx16 are given below.
The framing row was run at 6daa675.

==========================  ==========  ===========  ==========  ========
Model                       States      Rules fired  Time        Result
==========================  ==========  ===========  ==========  ========
link                        2,573,878   7,572,052    48 s        no error
link, two link losses       6,217,060   20,087,748   118 s       no error
link, two core resets       5,390,776   17,230,982   103 s       no error
commit                      204         1,012        below 1 s   no error
framing                     44,572      131,027      below 1 s   no error
==========================  ==========  ===========  ==========  ========

The fault variants and what each one found are listed below.

===================  ==========================================================
Variant              Error found
===================  ==========================================================
no idle gate         a ``wr_done`` from before a core reset reaches the bridge
                     that did not issue it
parameters reset     a core reset between parameter write and START starts
by the core          the sweep on the reset roles, and the host receives wrong
                     data
resume reads         a resume after an early parameter write runs with the
``BUF_SEL``          next sweep's roles, and a data check fails
cut of any sequence  a copy of the previous sweep, cut after the next START,
                     latches a cut tile beyond ``DONE_TILES``
resume lowers        a copy queued before a resume is cut after it, and the
``DONE_TILES``       cut tile lies beyond the lowered ``DONE_TILES``
no done bypass       a ``wr_done`` in the cycle of a retire is counted against
                     the retiring slot
no open stall        a third tile opens into a slot still in use
no flush run         release 1.1: a bridge-side reset cuts answer 0, which has
                     no payload, behind its sync word while the host has not
                     dropped it. After the reopen the host takes the sync,
                     header and info words of answer 1, also without payload,
                     as words 1 to 3 of answer 0, fails the header CRC and
                     hunts past answer 1, which is lost. With bridge-side
                     resets left out, the same trace is found with a core
                     reset.
run counted while    the same cut, and the framer counts all eight filler
closed               words while the link is closed, so that answer 1 follows
                     the reopen at once and is lost in the same way
run after core       the same trace as with no flush run, because a
resets only          bridge-side reset is followed by no run
``EVENT`` not kept   a core reset pauses the sweep while the host is idle,
                     and after the run answer 0 is accepted although the
                     ``EVENT`` was owed
===================  ==========================================================

Two choices were also turned off without any error at this size. Epoch tags
on read returns are not needed while the core port reopens only when the
controller is idle, and converting an open host write into ``WINC`` at a core
reset is not needed while the host holds START until every write is
acknowledged. Both are kept because they cost little and cover a host that
breaks its rule.

The link model leaves out several things. Register reads other than
``STATUS``, ``MEM_RD``, ``TRACE_RD``, ``EVENT`` packets and the speed-bridge
handshake are not modeled, and packets are atomic except for the ``MEM_WR``
payload. Premature host time-outs, a link loss together with a core reset
beyond one of each, and shapes of more than two tiles were not run.

The framing model has no word values, so CRC collisions of real words and
a payload word equal to the sync word are outside it, as are all timing,
the host's requests and resends, and the queues ahead of the framer. Words
in the bridge chip that reach the host after a close are covered by the
host taking them just before the close. The ``EVENT`` of a sweep that
becomes done or pauses for a link loss is not modeled, and two pausing
core resets owe one ``EVENT``. A packet cut just before a CRC word that
equals the filler is completed by the first filler word, with exactly the
words that the device would have sent, and the model does not show this
case.

8.11.1 Filler value
~~~~~~~~~~~~~~~~~~~

The filler value is checked exhaustively by ``tools/filler_check.py``. It
takes the filler, the sync word, the longest payload and the device types
from the link package (or the filler from ``--filler``), computes the
framer's CRC-32, and fails on any of the four outcomes below. Because the
CRC is affine over GF(2) in word 1, the one word 1 whose header CRC with
the filler as word 2 equals the filler is found by solving 32 linear
equations. The results for the filler 0x00000000 are given below.

=====  ==============================================  ========================
Check  Requirement                                     Result for 0x00000000
=====  ==============================================  ========================
(a)    the filler is not the sync word                 passes
(b)    the header CRC of two filler words is not the   CRC is 0x6522DF69
       filler
(c)    the word 1 that passes with the filler as       0x101B2F50, type 0x10
       words 2 and 3 is no legal device header (a
       device type, zero field 15:11 zero, length at
       most 1,024)
(d)    no payload of 1 to 1,024 filler words has the   no length passes
       filler as its payload CRC
=====  ==============================================  ========================

The unit test repeats the check on the package's filler, or on the
interface document's value while the package has none, and compares the
CRC with the CRC-32 of the words' bytes, least significant byte first. It
also requires the check to fail on four planted values. The value
0xFFFFFFFF fails (d) with one word, and the sync word fails (a).
0xE81BF913, the only value that fails (b), also fails (d) with two words,
because a header of two filler words has the CRC of a two-word filler
payload. 0x000000E3 fails (c), because its word 1 is 0xA07900AC, an
``EVENT`` header of length 172.

8.12 Directed tests
-------------------

Each counterexample of section 8.11 is a directed test case for the
top-level testbench.

1. Core reset while a host write burst is in the SDRAM, then the resent
   write. Its ``WR_ACK`` must follow its own ``wr_done``.
2. Core reset after the ``BUF_SEL`` write and before START. The sweep must
   use the written roles.
3. Link loss during a sweep, an early write of the next ``BUF_SEL``, then
   RESUME. The resumed tiles must use the latched roles and sequence.
4. A copy of the previous sweep still queued at the next START, then link
   loss. ``CUT_TILE`` must come from the new sweep only.
5. RESUME at tile 0 after DONE while the last copy is queued, then link
   loss. ``DONE_TILES`` must not drop, and a resume at ``CUT_TILE`` must be
   accepted.
6. ``wr_done`` in the cycle in which the head tile retires. The next tile
   must not finish early.
7. A write burst that makes a tile open in the cycle in which a slot is
   freed. The open must wait one cycle.
8. A device packet without payload (a ``WR_ACK``) cut by a core reset
   right behind its sync word, the host having taken that sync word and
   holding ``txe_n`` high until after the reopen, so that it keeps the cut
   packet. The answer to the first request after the reopen must arrive at
   its first attempt.
9. The same cut by a bridge-side reset, and again with a second close
   during the flush run. The first answer after the last reopen must arrive
   at its first attempt.
10. A core reset that pauses a busy sweep. The PAUSED ``EVENT`` must be the
    first packet after the flush run.
11. A ``MEM_DATA`` of 1,024 words cut by a core reset of a busy sweep, by a
    loss of the bridge PLL's lock and by a cable pull, the host holding
    ``txe_n`` high inside it from before the close until after the reopen.
    At least 1,030 filler words must come before the next sync word, and the
    first answer after the reopen must arrive at its first attempt.
12. The same cut by a core reset or a lock loss, then a close of the other
    kind once the host has taken 50 or more words of the flush run, with the
    host stalled again until after the second reopen. The run must start
    again from zero, and the first answer after the second reopen must
    arrive at its first attempt.
13. ``TILES`` read right behind an accepted START, after its ``WR_ACK``,
    right behind writes of ``NX`` and ``NY``, and waiting at the pins
    through a core reset. Each read must give the count of the latched
    shape.
14. In the golden image, a ``REG_RD`` of registers 0x00 to 0x3F, in one
    packet and in three, and a START. Each must be answered within 100 µs,
    and ``TILES`` must read 0.

Tests 11 to 14 follow from the rules of the flush run and of ``TILES``
rather than from a model's counterexample.
