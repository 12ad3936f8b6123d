=========================================
Euler Stencil Subsystem: Design Review
=========================================

1 Method
========

The plan was reviewed against the requirements alone by working concrete
cases through it step by step: rates, buffer depths, clock crossings,
resources and pins. Each fault below was shown by its failing case. The
table gives the fix or the reason for none, and the test or run that covers
it. Rows DR-01 to DR-12 come from the first review of the plan, rows R2-1
to R2-5 from a second one, and rows R3-1 to R3-4 from a review of two later
changes, the window's four row groups and the per-cluster operand copies
(specification, sections 4.3 to 4.5 and 5.7). Row R4-1 is a fault in the
SDRAM controller's share of the DR-07 fix, which the controller's own
testbench showed, and rows R4-2 to R4-5 are faults that the release checks
showed (the clock-gate cell model, the I/O budget and the four-state run).
Rows R4-6 to R4-8 come from the top-level trace testbench, and rows R4-9
and R4-10 from the top-level cases of each domain's reset alone, and rows
R4-11 to R4-13 from the full-size runs under a working host. Rows R4-14
and R4-15 come from the USB bridge I/O budget and its fix. Rows LC-01 to
LC-05 come from the review of the later change to tile rows of 62 cells
with balanced tiles (specification, sections 4.1 and 4.12), which was
worked by reading and arithmetic against the release 1.0 specification and
interface document. Rows RS-01 to RS-05 come from the review of the link
resynchronization of release 1.2 (interface document, section 1.3, and
specification, sections 8.7 and 8.11), which was worked by reading against
the release 1.1 documents and host RTL. Rows R5-1 and R5-2 are faults that the
work on release 1.2 showed.

2 Findings
==========

The findings are listed below in review order.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - An evaluation that misses its issue slot reads a −x flux held in a
       cycle-counted delay, so two cells use different bits for one face.
     - high
     - Every carried value is written under an enable that only an issued
       evaluation asserts (−x carry register in the datapath, −y and −z
       delay memories).
     - datapath testbench with random empty slots; top-level testbench
   * - DR-02
     - Forming 1 + x in FP26 quantizes p' in steps of p̄·2^-17, so 0.5 Pa
       becomes 0.
     - high
     - The ``eos`` unit computes (1 + x)^γ − 1 from x without forming 1 + x.
     - FP26 special-function tests of p' from 0.1 Pa to 10 kPa
   * - DR-03
     - A per-level base state is not hydrostatic over terrain.
     - high
     - Flat-bottomed channel on a conformal map, stretched in z, per-column
       map factors.
     - model test: rest case stays at rest
   * - DR-04
     - Permuted velocity components cannot give a sloped face's flux.
     - high
     - Every face is normal to an axis and map factors scale each flux by a
       scalar.
     - model tests: closed-box mass conservation, uniform flow
   * - DR-05
     - A strict three-face template wastes two of every eight slots and
       forces II = 9.
     - high
     - Free binding with same-unit placement of the three faces only as a
       preference, unit counts raised until II = 8 fits.
     - schedule compiler report
   * - DR-06
     - Reading each face stencil from the window takes 36 reads an
       evaluation and forces II ≥ 10.5.
     - high
     - Register stencil of 19 cells reading 10 new cells an evaluation, rows
       interleaved across four row groups, and fetch orders in which no two
       lanes read one group in a cycle.
     - fetch-order check and window group-conflict assertion in the
       top-level testbench; throughput run
   * - DR-07
     - A reset of one domain alone replays stale SDRAM reads, makes a gray
       pointer jump and clears protecting state.
     - high
     - Both halves of a speed bridge reset together and reopen after a
       two-sided acknowledge, epoch-tagged read returns, protecting state
       reset only by power-up or PLL loss.
     - top-level testbench reset cases
   * - DR-08
     - Headers are acted on before any check, so one flipped address bit
       moves a write into another buffer.
     - high
     - Sync word, header CRC and range check before any action, length
       limit, resynchronization.
     - top-level testbench error-injection packets
   * - DR-09
     - Copy-out back-pressure during link loss freezes the sweep mid-tile.
     - high
     - Own copy-out queue and credits, discard while the host side is in
       reset, first cut tile latched, pause at the next tile boundary.
     - protocol model; top-level testbench cable pull and resume
   * - DR-10
     - The golden image cannot return to a new primary image unattended.
     - medium
     - Open-drain output to PROGRAMN, host reload command, confirmation
       watchdog.
     - flash-port testbench (reload command, watchdog expiry, confirm);
       flash assembly check of the next-boot addresses
   * - DR-11
     - The LUT estimate leaves too little for operand routing.
     - medium
     - The schedule compiler reports each multiplexer's cost, which replaces
       the estimate.
     - schedule compiler report; synthesis utilization
   * - DR-12
     - The SDRAM budget omitted coordinate reads and per-tile balance.
     - low
     - The budget takes the slower side per tile and includes coordinate
       reads, and shell loads run between sweeps.
     - throughput derivation in the specification, section 4
   * - R2-1
     - An intact primary image with a dead host bridge passes its load
       check, so a watchdog pulse reloads it forever.
     - high
     - Each image's next-boot address points at the other image, so a
       watchdog pulse loads the golden image.
     - flash assembly check (primary boots golden next, golden boots
       primary); watchdog case of the flash-port testbench. The board case
       with a dead host bridge is not run.
   * - R2-2
     - Uniform p' of 500 Pa at rest on a varying map factor is accelerated
       by the unbalanced face-area difference in the pressure flux.
     - high
     - Cell-centered momentum sources for p' times the face-area difference
       and for map curvature (cx and cy terms).
     - model test: uniform p' at rest on a varying map factor
   * - R2-3
     - A shell write dropped for a header CRC error leaves no flag, so the
       sweep starts on stale shell data.
     - high
     - A write is acknowledged only after its payload CRC has passed and its
       data is in SDRAM, and the host holds a sweep start until every write
       is acknowledged.
     - protocol model; top-level testbench error injection
   * - R2-4
     - A resume of the last tile after a cut can run with rotated buffer
       roles and return a tile of the next sweep.
     - high
     - Buffer roles are latched at START and reused by RESUME, so they change
       only when the next sweep start is accepted.
     - protocol model; top-level testbench cut during the last tile
   * - R2-5
     - One fourth-order face state for both sides leaves the Rusanov flux
       without dissipation, and the RK step amplifies every wave.
     - high
     - Upwind-biased left and right states (third order), so the dissipation
       term is nonzero.
     - model long-run stability case
   * - R3-1
     - An interior position waits only for ``q0``, and the center FIFO's
       head turns valid in phase 0, after the copies loaded in phase 7 from
       an enable decided in phase 6. If issue tested the live FIFO head, the
       position would issue with the previous cell's ``q0``.
     - medium
     - No change to the RTL: issue tests a ``q0`` flag registered at the
       same phase-7 edge that loads the copies, so a later head waits for
       the next slot's reload. The issue rule of section 4.8 now says so.
     - simulation check of the load-enable copies against the phase-7
       conditions; issue-control testbench, heads that turn valid in
       phases 0, 5, 6 and 7
   * - R3-2
     - An 18-cell-wide shape needs 144-cycle rows for the −y flux rule at
       DP_FLUX_STAGE = 140 but has 16 slots a row, so it runs below 5.0
       million cells a second, while the text still gave the rule for a
       flux stage of 96 and rows of W − 3 slots.
     - low
     - The rule is restated as 8 · (W − 2) ≥ F + 4 with F from the
       package (W ≥ 20 at F = 140, W ≥ 19 at the later F = 132), and
       the shape table is marked as measured before the current flux
       stage and priming fetch.
     - rate table of section 4.12 measured again on the whole top level
       with ``make -C tb rates``
   * - R3-3
     - The 24 × 12 tile needs 1,584 datapath cycles a plane against 1,563
       for the SDRAM, 1.3% more, where the text said less than 1%.
     - low
     - Both figures are given (0.5% and 1.3%).
     - throughput derivation, section 4.11
   * - R3-4
     - The engine's flip-flop count named two stencil copies of 2,470,
       which leaves the per-cluster copies of 8,056 unaccounted for.
     - low
     - The engine's resource table counts the per-cluster copies from the
       whole-image synthesis.
     - synthesis utilization, section 4.13
   * - R4-1
     - An SDRAM-domain reset alone in mid-traffic. The core ports close
       three core edges after the reset and take transfers in those edges,
       and the closing drops them with the queued commands, but nothing
       told a requester that is not reset what was lost, so the bench's
       requesters took later read words and ``wr_done`` pulses for those
       transfers (708 read mismatches and 1,823 stored words wrong on one
       seed). The controller also cleared its SDRAM-side FIFO halves and
       arbiter with the domain reset, so the core side saw their pointers
       jump while still open. Only one cycle of synchronizer latency kept
       stale words off the ports.
     - high
     - A separate SDRAM power-up reset (``sdram_por_n``), so a domain reset
       alone closes the bridge by the two-sided handshake. The
       specification gives the outcome at the core ports (sections 6.3 and
       7.6). A fall of ``core_open`` loses every incomplete request, and
       the first cycle after the reopening takes a command.
     - SDRAM controller testbench with each reset alone and both, in
       mid-traffic, eight seeds each, requesters that drop their
       incomplete requests at the close, the close edge and the access in
       the first open cycle checked; simulation check of the bridge reset
       order
   * - R4-2
     - The chip's clock-gate cell (a latch open while the clock is low,
       then an AND) could not replace ``tech_clock_gate``, because every
       datapath register took the wrapper's enable on the free clock and
       none was clocked by a gate. The datapath testbench changed its
       inputs and raised the clock in one evaluation, so a cell without
       the enable flip-flop still passed all three cases.
     - medium
     - The wrapper has a ``gated_clock`` output (``clk`` in the image), and
       the schedule compiler clocks each register group from its gate and
       keeps the enable term. The testbench evaluates once before each
       rising edge and compares a digest of every output with its cycle.
     - datapath testbench run again with the cell model, equal digests on
       three cases, seen to fail without the enable flip-flop
   * - R4-3
     - The flash port formed the PROGRAMN open drain inside the block, and
       synthesis reduced that tristate to a constant low driver, so the
       routed pin held PROGRAMN low. On a board wired as assumed the device
       would never leave configuration.
     - high
     - The flash port gives the pulse (``programn_low``) and the top level
       forms the open drain, which synthesis keeps as a tristate buffer.
     - I/O budget check of the routed PROGRAMN pin; flash block and
       top-level flash tests
   * - R4-4
     - nextpnr ignores an ``IOBUF`` line that names a whole bus, so 87 SDRAM
       and bridge bus pins and the LEDs were routed at default drive and
       slew, while the pin check read the bus line as applying to each bit.
     - medium
     - One ``IOBUF`` line per bus bit. The pin check fails on a bus-wide
       line.
     - pin check in CI; I/O budget check of each routed pin's settings
   * - R4-5
     - ``sdram_engine`` and the generated datapath used a signal before its
       declaration, which SystemVerilog does not allow and Icarus rejects.
       Verilator and the synthesis front end accepted it.
     - low
     - The declarations moved ahead of their first use, in the engine and
       in the schedule compiler's output.
     - four-state run of the whole top level in Icarus
   * - R4-6
     - A 1.2 ms cable pull during capture wrote 1,331 pause entries and
       overwrote the buffer, because the top level traced the pause
       request, a level held until the next start or resume, as an event.
       A core reset in mid-sweep did the same until the resume.
     - medium
     - The top level traces the rise of the pause request only.
     - top-level trace testbench, link loss and core reset flows
   * - R4-7
     - A ``TRACE_RD`` of the entry being written in the same cycle read
       undefined SRAM data (entries 764 and 809 of one run). The block
       testbench was built without the SRAM's poisoning of that read and
       never saw it.
     - medium
     - The written entry is taken from a register on a same-cycle read.
       The block testbench is built with the poisoning on.
     - top-level trace testbench, reads at the write pointer; trace block
       testbench with the bypass removed as a planted fault
   * - R4-8
     - Core memory commands accepted on two ports in one cycle give one
       trace entry for the lower port. The other is neither written nor
       counted as dropped (474 of 23,476 event cycles in one run).
     - low
     - None yet. The interface specification states the rule (section
       3.3), and counting the second command as dropped would change the
       trace block's ports.
     - top-level trace testbench, whose model follows the stated rule
   * - R4-9
     - An SDRAM-domain reset alone, forced at the top level, left the core
       running. The core memory ports took commands for about three core
       cycles, the engine's requesters waited for transfers that the SDRAM
       side had dropped, and the sweep stayed BUSY and never paused.
     - high
     - The core reset follows the SDRAM-domain reset request, so the sweep
       becomes PAUSED with ``DONE_TILES`` kept and resumes.
     - top-level reset case ``sdram``, seeds 1 to 8
   * - R4-10
     - A core reset cut a device packet while the host took nothing. The
       word held at the bridge pins went out 2.6 ms later as the first
       word after the reopen, and the host, inside the cut packet, took
       the following answers as its payload (25 time-outs, one payload CRC
       failure).
     - medium
     - The bridge port drops its held word when the bridge closes, so the
       first device word after a reopen is a sync word, and the host drops
       a packet that has stopped for 100 µs while it could take words.
     - top-level reset case ``core-copy``
   * - R4-11
     - The full-size shape 64 × 192 × 64 sweeps at 4.856 million cells a
       second. Its 12-cell edge tiles issue 9 evaluations in rows that the
       −y flux rule holds to 17 slots, which leaves 83,265 slots empty a
       sweep.
     - medium
     - The interior is shared among the tiles as evenly as the cell-pair
       rule allows (specification, section 4.1), so the shape runs tiles of
       34 cells, none below the 19 cells of the −y flux rule.
     - ``make tb-fullsize``, in which the shape reaches 5.370 million
       cells a second at 62-cell rows
   * - R4-12
     - The model's bubble case goes invalid (NaN) above about 84 levels,
       because its stretched grid reaches heights where the base state's
       Exner function turns negative, so the 64 × 128 × 96 full-size shape
       could not be run.
     - medium
     - None yet. The full-size runs use 64 × 192 × 64 in its place.
     - model case 64 × 128 × 96
   * - R4-13
     - A scenario option given twice on the testbench's command line is
       read from its first copy, so a test that appends an override is
       silently ignored.
     - low
     - None in the testbench. The rate test passes each option once.
     - the rate test's planted case, which first passed wrongly
   * - R4-14
     - The USB bridge pins were registered in fabric flip-flops on a
       bridge_clk taken from a primary clock input without deskew, as the
       plan placed it. On the routed seeds of 45fe378 every output missed
       the bridge's setup (worst −4.410 ns) and every input missed hold
       (worst −1.844 ns) on the assumed figures.
     - high
     - Every bridge pin register moved into its I/O logic, and bridge_clk
       moved to the upper-right PLL's dedicated input (C18) and through a
       PLL of its own. CLKFB is taken after a global buffer, since nextpnr
       fed it from ahead of the buffer it inserted, and the registers run on
       CLKOS, 1.042 ns ahead of the fed-back CLKOP, for the input buffer and
       CLKI route that the feedback does not cancel. This departs from the
       plan's bridge_clk on a PCLK input.
     - ``syn/io_budget.py`` on the I/O probe and on the routed image,
       ``make port-equiv`` for the rewritten port
   * - R4-15
     - With the bridge PLL, a stopped bridge clock takes the PLL out of
       lock, and the output of an unlocked PLL cannot be trusted, so every
       stop that the lock detector sees resets the bridge side for 1 ms.
       The image no longer rides through short stops, and the testbench's
       random stops (one every 50 µs on average) kept the link down.
     - medium
     - The bridge domain is held in reset while the bridge PLL is out of
       lock. The testbench plants stops one at a time and checks the reset
       and the resume after a 500 ns stop. Whether the bridge chip ever
       stops its clock in service was not checked in its data sheet.
     - top-level run ``short-clock-stop``
   * - LC-01
     - Full-rate device-to-host writes were planned with the wider rows.
       Words A, B and C driven in bridge cycles 0, 1 and 2 with txe_n high
       in cycle 1 only are received as A, C, B, because the refusal of B is
       seen at the port only in cycle 2, after C is taken. Any odd pulse
       length does the same, and the COPY payload fails its CRC with no
       CUT set.
     - high
     - The full-rate change is withdrawn. The bridge keeps one word every
       second cycle, since the 200 MB/s core side bounds sustained traffic
       anyway and the copy-out needs about 112 MB/s.
     - top-level run ``txe-pulses``
   * - LC-02
     - The column region held 0x18000 words (12,288 records), while START
       accepts up to 157,286 columns. 128 × 128 × 48 writes column row
       j = 96 over level record 0 at 0xA38000, and rows from j = 100 lie
       outside the protected range, so a ``MEM_WR`` there during a sweep is
       accepted. Present in release 1.0.
     - high
     - Levels move to 0xA20000 (0x1000 words) and columns to 0xA21000
       (0x134000 words, ending at 0xB54FFF), and the sweep's write
       protection covers both.
     - top-level case with Nx · Ny above 12,288 and the run
       ``column-write-nack``
   * - LC-03
     - With balanced tiles the three full-size shapes keep 3, 4 and 2 tiles
       across, so no rate run uses window columns 56 to 61 or a 62-cell
       row request.
     - medium
     - The rate set adds 512 × 32 × 48, which takes nine tiles across at
       62-cell rows (two of W = 62 and seven of W = 60) against ten at 56,
       and is run at both widths.
     - ``make tb-fullsize``
   * - LC-04
     - The copy-out row header carried i and j in 10 bits, while Nx and Ny
       reach 2,046. With Nx = 1,100, Ny = 20 and Nz = 8 the last tile's
       header gives i = 18 instead of 1,042, and the host files its cells
       over those of tile 0. Present in release 1.0.
     - medium
     - The header becomes k (29:22), j (21:11) and i (10:0).
     - top-level cases with Nx above 1,024 and with Ny above 1,024
   * - LC-05
     - The core port length was 9 bits (256 words). A 62-cell halo row is
       279 words and a 58-cell segment 261, so a 62 × 32 tile would make
       176 requests a plane instead of 88, 28 of them write bursts of 9
       words that can each pay the read-to-write turnaround, against a
       margin of 466 cycles a plane.
     - low
     - The port length grows to 10 bits and every tile row or row segment
       is one request. The arbiter's length was already 10 bits and the
       port FIFOs hold 512 words.
     - SDRAM busy of 512 × 32 × 48 in ``make tb-fullsize``
   * - RS-01
     - The flush run followed only core resets, and its count could start
       while the link was closed. A host 100 words into a 1,024-word
       ``MEM_DATA`` stalls and the bridge PLL loses lock: no run is sent,
       and the host takes the next 925 words, the next answer among them,
       as the rest of the cut packet. After a core reset alone the framer
       leaves reset 8 core cycles before the bridge reopens, and the
       fillers framed then are discarded, leaving 1,022 against the 1,025
       needed behind a header CRC.
     - high
     - A run of 1,030 filler words after every reopen of the link,
       whichever side was reset. Only words taken while the link is open
       count, and any close starts the run again.
     - framing model and its variants ``EVERY_CLOSE`` and ``OPEN_COUNT``;
       reset kinds ``lock-cut``, ``cable-cut``, ``core-cut``, ``run-lock``,
       ``run-core`` and ``sync-run``
   * - RS-02
     - A wait for a valid ``TILES`` hangs the golden image, which has no
       engine, so a ``REG_RD`` of 0x00 to 0x17 after a fallback blocks
       every later request, the flash writes and RELOAD among them.
     - high
     - The wait exists only in builds with the engine. The golden image
       ties ``tiles_valid`` high.
     - golden-image run reading 0x00 to 0x3F and sending START, each
       answered within 100 µs; reset kind ``tiles``
   * - RS-03
     - An invariant that the first answer after a reset arrives without a
       resend fails with two resets, with or without a run, so a model
       held to one reset could not reach RS-01's cases.
     - medium
     - The framing model checks that every accepted packet was sent whole
       and that every packet sent whole after the last close is accepted,
       with three closes of either kind, a close during the run among them.
     - ``make model``: framing model, and its ``FLUSH_RUN`` variant as the
       release 1.1 counterexample (reset kinds ``core-sync`` and
       ``lock-sync``)
   * - RS-04
     - A core reset that pauses a busy sweep never sent its PAUSED
       ``EVENT``, because the retained block pulsed ``state_event`` while
       the framer was in reset. Present in release 1.1.
     - medium
     - The retained block keeps the ``EVENT`` owed until the framer takes
       it, and the framer takes it first after the flush run.
     - framing model variant ``EVENT_KEPT``; reset kinds ``core-cut``,
       ``core-sweep``, ``core-copy`` and ``sdram`` expect the ``EVENT``
       first after the run
   * - RS-05
     - A fixed filler can complete a fake header or payload. Behind word 1
       the host checks CRC(w1, F) against F, which exactly one w1 passes,
       and a payload made only of filler passes when the CRC of L filler
       words equals F.
     - low
     - F = 0x00000000, chosen by the exhaustive check of specification
       section 8.11.1. Its passing word 1 is 0x101B2F50, no device header,
       and no payload of 1 to 1,024 filler words passes.
     - ``tools/filler_check.py`` and its unit test, which fails on four
       planted values
   * - R5-1
     - ``SDRAM_BUSY`` was documented as SDRAM data cycles, but counts core
       cycles with a word on any engine memory port. Read as SDRAM
       occupancy it gave 97.7% on 512 × 32 × 48 at 62-cell rows against
       92.6% at 56, while the SDRAM pins show the same occupancy at both
       widths.
     - low
     - The interface document and specification section 8 describe the
       register as it counts, and the SDRAM occupancy by kind is counted
       at the pins by the testbench's SDRAM model.
     - ``make tb-fullsize`` and ``make -C tb rates`` occupancy tables,
       specification section 4.12
   * - R5-2
     - The SDRAM controller alone took a command and a write word offered
       at the first core edge of an SDRAM-domain reset, and kept its core
       ports open for three core edges. The top level closed them only
       because the core reset fell in the same instant. Present in
       releases 1.0 and 1.1.
     - medium
     - The SDRAM-domain reset request clears the controller's core-side
       synchronizer asynchronously, which closes every core-side ready and
       valid output. The new crossing is bounded in the routed delays.
     - controller bench ``--offer-at-reset`` on eight seeds;
       ``syn/report.py`` named crossing check
