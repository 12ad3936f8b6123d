7 Clocks, Crossings and Resets
==============================

7.1 Clocks
----------

One EHXPLLL makes every internal clock from the 25 MHz board oscillator,
which enters on the dedicated input of the upper-left PLL (pin A4). The
USB FIFO bridge supplies its own 100 MHz clock, which enters on the
dedicated input of the upper-right PLL (pin C18, bank 2). That second PLL
only deskews it (section 7.8), and its output clocks the bridge port logic.
No clock in the image is gated or divided in the fabric.
A unit that the chip clocks from a divider runs on core_clk with the enable
of ``tech_clock_div``. Its ``enable_pulse`` is high for one clock cycle in
every ``DIVIDE``, the first after the ``DIVIDE``-th edge from reset, and
low in reset.

The clocks are listed below.

=============  =========  ========================  =============================
Clock          Frequency  Source                    Logic
=============  =========  ========================  =============================
osc_clk        25 MHz     board oscillator, pin A4  power-up reset, bridge-clock
                                                    monitor, reset button, LEDs,
                                                    flash reload and watchdog
sdram_clk      125 MHz    PLL CLKOP                 SDRAM command engine, arbiter
                                                    and every SDRAM I/O register
forward_clk    125 MHz    PLL CLKOS, +3.25 ns       ODDRX1F of the SDRAM clock pin
core_clk       50 MHz     PLL CLKOS2                stencil engine, host bridge
                                                    core side, trace, flash port
bridge_clk     100 MHz    USB bridge, pin C18,      host bridge port side
                          bridge PLL CLKOS
=============  =========  ========================  =============================

The settings of the first PLL are given below. The VCO runs at 500 MHz, inside the
400 to 800 MHz range of the device. ``ecppll`` picks a 625 MHz VCO for the
same outputs, at which core_clk can only be 52.08 MHz, so the dividers are
set by hand.

=====================  ==========  ==========================================
Parameter              Value       Effect
=====================  ==========  ==========================================
``CLKI_DIV``           1           25 MHz at the phase detector
``CLKFB_DIV``          5           CLKOP locked to 125 MHz
``FEEDBK_PATH``        CLKOP       external feedback through the clock net
``CLKOP_DIV``          4           VCO 500 MHz, sdram_clk 125 MHz
``CLKOS_DIV``          4           forward_clk 125 MHz
``CLKOS_CPHASE``       2           forward_clk one VCO period (2 ns) late
``CLKOS_FPHASE``       5           and 5 × 0.25 ns more, 3.25 ns in all
``CLKOS2_DIV``         10          core_clk 50 MHz
``CLKOP_CPHASE``,      1           coarse phase of sdram_clk and core_clk
``CLKOS2_CPHASE``
``INT_LOCK_STICKY``    DISABLED    lock falls with a loss of lock, so the PLL
                                   domains are reset (section 7.3)
=====================  ==========  ==========================================

The bridge PLL runs its VCO at 600 MHz (``CLKI_DIV`` 1, ``CLKFB_DIV`` 1,
``CLKOP_DIV`` and ``CLKOS_DIV`` 6). CLKOP is fed back through a global
buffer of its own, so it follows bridge_clk at the PLL input in frequency
and phase, and CLKOS, 1.042 ns ahead of it (``CLKOS_CPHASE`` 4 against 5,
``CLKOS_FPHASE`` 3), clocks the bridge registers (section 7.8). Its lock is
not sticky (``INT_LOCK_STICKY`` disabled), so it falls when bridge_clk
stops.

The LPF gives nextpnr the 25 MHz and 100 MHz input frequencies, and
nextpnr derives the four PLL outputs from these settings. In nextpnr's
reports each clock carries the name of its net in ``chepstow_top``:
``sdram_clock``, ``forward_clock`` and ``core_clk`` for the first PLL,
``bridge_clock`` for the bridge PLL and ``osc_clk`` for the oscillator.
sdram_clk has a net name of its own because the port ``sdram_clk`` is the
forwarded clock pin.

7.2 Clocks in simulation
------------------------

With ``SIMULATION`` defined, ``clk_pll`` is a behavioural model. It raises
``locked`` after 64 osc_clk edges and then starts sdram_clk (8 ns),
forward_clk (8 ns, 3.25 ns after sdram_clk) and core_clk (20 ns) together.
The top-level testbench builds the primitive branch instead, with a
behavioural EHXPLLL that can drop lock on request. Its ``LOCK`` then falls
only when ``INT_LOCK_STICKY`` is disabled, which is how the project reads
the primitive's parameter.
A testbench drives only osc_clk and bridge_clk and must be built with
Verilator's ``--timing`` option. The SDRAM pad models in ``rtl/sdram/``
delay every output, the forwarded clock included, by 4.5 ns and the data
inputs by 0.5 ns, which were the nominal figures of the first I/O budget.
Section 7.5 now gives 2.8 to 3.5 ns for the outputs and about 1.0 ns for
the inputs, and the simulations were not run again with those figures. A
model of the SDRAM that is attached to the top-level pins sees the same
timing relations as the board, and the read capture works only near the
chosen phase. A forwarding phase of 0.25 ns instead of 3.25 ns makes every
read return the wrong word in such a model.

7.3 Resets
----------

Each domain has its own reset, asserted asynchronously and released on its
own clock by ``reset_sync``. The sources of each reset are given below.

=================  ===========  ============================================
Reset              Domain       Asserted by
=================  ===========  ============================================
``osc_rst_n``      osc_clk      power-up, for 256 osc_clk cycles after
                                configuration
``sdram_rst_n``    sdram_clk    power-up, or PLL lock lost or held for
                                fewer than 256 osc_clk cycles
``keep_rst_n``     core_clk     as ``sdram_rst_n``
``core_rst_n``     core_clk     ``keep_rst_n``, the SDRAM-domain reset
                                request, or the reset button
                                (``user_reset_n``) low, and for 65,536
                                osc_clk cycles (2.62 ms) after it rises
``bridge_por_n``   bridge_clk   ``osc_rst_n``
``bridge_rst_n``   bridge_clk   power-up, cable out, bridge_clk stopped or
                                the bridge PLL out of lock, until the clock
                                has run steadily in lock for 1 ms
=================  ===========  ============================================

The power-up counter has no reset input. Configuration clears it, and the
simulation model starts it at zero. The button hold also runs after
power-up, because the button synchronizer reads low until ``osc_rst_n`` has
been released for two cycles. The core follows the SDRAM-domain reset
request because its memory requesters cannot recover transfers that the
SDRAM side drops. The request is the lock qualifier of the osc_clk domain,
so this adds no crossing, and in the image it always comes together with
``keep_rst_n``.

The release of each reset, counted in osc_clk cycles from the release of
``osc_rst_n``, is given below. Each figure is the counter length plus the
synchronizers, and the testbench accepts the counter length plus 0 to 8
cycles.

==================  ==============  ================================
Reset               Released after  Counter
==================  ==============  ================================
``bridge_por_n``    under 1 µs      none, two bridge_clk edges
``sdram_rst_n``     259             ``LOCK_CYCLES`` = 256, with the
                                    PLL locked
``keep_rst_n``      260             ``LOCK_CYCLES`` = 256
``bridge_rst_n``    25,003          ``STEADY_CYCLES`` = 25,000
``core_rst_n``      65,540          ``BUTTON_CYCLES`` = 65,536
==================  ==============  ================================

The bridge-clock monitor runs on osc_clk. bridge_clk divided by 16 toggles
every 80 ns and is sampled through a two-flop synchronizer, so each level
is seen at least twice. When no edge arrives for 50 osc_clk cycles (2 µs),
``cable_present`` reads low or the bridge PLL's lock, synchronized to
osc_clk, is low, the bridge domain is held in reset until edges have
arrived with no such gap and with the PLL in lock for 25,000 osc_clk cycles
(1 ms). The lock is watched because a PLL whose input has stopped can run
on at its own frequency, so the divided clock alone would not show the
stop. The
SDRAM domain is reset only at power-up and on loss of PLL lock, so refresh
continues through every other reset.

No port accepts a transfer while the logic behind it is in reset. The rules
at each port are given below.

=====================  ==================================================
Port                   While the logic behind it is in reset
=====================  ==================================================
Core memory ports      ``cmd_ready`` and ``wr_ready`` low, no ``rd_valid``
                       or ``wr_done``, from the instant ``core_rst_n`` or
                       the SDRAM-domain reset request falls until the
                       speed bridge has reopened
Host FIFOs, core side  closed from the instant ``core_rst_n`` falls, and
                       within 4 core_clk cycles of ``bridge_rst_n``
                       falling, after which the core sees the link down
Bridge pins            every strobe high while ``bridge_rst_n`` is low.
                       After ``core_rst_n`` falls the port takes words for
                       at most 4 more bridge_clk cycles, and they are
                       discarded with the FIFOs
=====================  ==================================================

The SDRAM controller closes its core ports by itself in an SDRAM-domain
reset, because it takes the reset request (``sdram_arst_n``) as well as
the synchronized ``sdram_rst_n`` (section 7.6). In the top level
``core_rst_n`` falls in the same instant and closes them a second way.

A request that waits at the bridge pins when a reset ends is taken once the
bridge has reopened and is answered at its first attempt. The host bridge
reopens 8 core_clk cycles after ``core_rst_n`` is released, and 1 ms after
the bridge clock returns when the bridge side was reset.

What a reset of one domain alone does is given below, as the host sees it
at the registers and the link, with what the SDRAM keeps and how the host
goes on. Register names are those of the interface document, section 2.
The osc_clk and SDRAM-domain resets occur alone only where the testbench
forces them, since the image raises them only together with others.

.. list-table::
   :header-rows: 1
   :widths: 14 40 24 22

   * - Reset alone
     - Registers and link
     - SDRAM
     - Host goes on
   * - core_clk, by the button
     - Nothing answers until ``core_rst_n`` is released. A busy sweep is
       PAUSED at once, and ``DONE_TILES``, RESUMABLE, the latched and the
       parameter registers are kept. CUT and ``CUT_TILE`` do not change.
       A ``MEM_WR`` in progress sets WINC over its whole range. A device
       packet being sent is cut. ``TILES`` is counted again from the
       latched shape after the release, and a read that includes it
       waits until the count is valid (section 4.9).
     - Every finished tile, the sweep's input buffers and the coordinate
       records are kept. The controller finishes the burst in progress
       and drops the queued core commands (section 7.6).
     - Sends lost requests again, then RESUME by the rule of the
       interface document, section 2.4.
   * - bridge_clk, cable out or clock stopped
     - Every strobe high until the clock has run for 1 ms. Copy-out and
       answers are discarded, and a busy sweep runs to its next tile
       boundary and is PAUSED, or DONE if that tile was its last. The
       first discarded packet of the latched sweep in the device's queues
       sets CUT and ``CUT_TILE``, and packets already in the bridge FIFO
       are lost without it. A ``MEM_WR`` being received sets WINC over
       its range and is not answered. The core is not reset.
     - Kept, and the tile in progress is finished.
     - RESUME by the same rule, also after DONE. The resume repeats the
       lost tiles with the roles and sequence latched at START, and
       ``DONE_TILES`` does not change.
   * - osc_clk, at power-up only
     - Every other reset follows (table above), with the PLL still
       locked. All registers return to their reset values, and the flash
       watchdog restarts, so the host confirms the image again. The link
       returns after 25,003 cycles and answers after 65,540.
     - Initialized again. Refresh stops for 102 µs, so the part does not
       guarantee its contents.
     - Loads again and starts the sweep.
   * - sdram_clk, only with ``keep_rst_n`` in the image
     - ``core_rst_n`` falls at once and is released with the request, so
       the host sees a core reset without the button hold. The controller
       loses every request in flight (section 7.6). SDRAM_READY is
       clear and ``MEM_RD`` waits until the SDRAM is initialized again.
     - As for osc_clk. The testbench's SDRAM model keeps its contents.
     - As for a core reset.
   * - core_clk, by ``keep_rst_n``
     - Everything in core_clk and sdram_clk, the retained block and the
       SDRAM initialization included.
     - As for osc_clk.
     - Loads again and starts the sweep.

A device packet that a reset of either side cuts is never completed. After
every reopen the device sends the flush run of the interface document,
section 1.3, and the first word after the run is a sync word. A host inside
the cut packet takes filler words until that packet's CRC fails, however
short the reset was. The host's drop of a packet that has stopped for
100 µs while it could take words remains for packets that stop for any
other reason.

7.4 Crossings
-------------

Every signal that crosses between clocks is listed below with its
synchronizer and the bound on its routed delay. A gray-coded pointer must
reach its first synchronizer flip-flop within the faster of its two clock
periods, so that no more than one pointer bit is in flight when it is
sampled. A level through a two-flop synchronizer has the same bound.
``syn/report.py`` compares the worst routed path of each clock pair with
these bounds.

=========================  ====================  =========================  =====
Signal                     From, to              Synchronizer               Bound
=========================  ====================  =========================  =====
SDRAM commands (per port)  core_clk, sdram_clk   async FIFO, 16 × 35 bits   8 ns
SDRAM write data           core_clk, sdram_clk   async FIFO, 512 × 32 bits  8 ns
SDRAM read data            sdram_clk, core_clk   async FIFO, 512 × 33 bits  8 ns
SDRAM write completions    sdram_clk, core_clk   async FIFO, 16 × 1 bit     8 ns
Bridge reset request       core_clk, sdram_clk   two-flop                   8 ns
Bridge acknowledge, kick   sdram_clk, core_clk   two-flop                   8 ns
SDRAM initialized          sdram_clk, core_clk   two-flop                   8 ns
PLL lock                   PLL, osc_clk          two-flop                   none
Bridge PLL lock            bridge PLL, osc_clk   two-flop                   none
Divided bridge_clk         bridge_clk, osc_clk   two-flop                   10 ns
``cable_present``          pin, osc_clk          two-flop                   none
``user_reset_n``           pin, osc_clk          two-flop                   none
LED levels                 core_clk, osc_clk     two-flop                   20 ns
Domain resets              osc_clk, each domain  ``reset_sync``             none
SDRAM reset request to     osc_clk, core_clk     ``reset_sync`` in the      20 ns
core ports                                       controller
Host receive and transmit  bridge_clk, core_clk  async FIFO (section 8.1)   10 ns
Host bridge reset levels   both ways             two-flop                   10 ns
Flash confirm and reload   core_clk, osc_clk     two-flop (section 9.5)     20 ns
=========================  ====================  =========================  =====

forward_clk carries no data, so it has no crossing. Its phase against
sdram_clk is part of the I/O budget of section 7.5.

The crossings are built from the blocks ``sync_2ff``, ``reset_sync``,
``async_fifo``, ``async_fifo_level`` and ``bridge_reset``. A further block,
``handshake``, has no instance in the image. A word offered to it with
``src_valid`` is taken at a src_clk edge with ``src_ready`` high and must
be held until then, and each word taken gives one dst_clk cycle of
``dst_valid`` with ``dst_data``.

The SDRAM reset request (``pll_good`` and the PLL lock in ``clk_reset``)
also clears the controller's core-side synchronizer ``u_request_sync``
asynchronously, and that synchronizer holds the core side of the bridge
handshake in reset (section 7.6). The crossing is safe by construction. Its
only effect is to force ``core_open`` low, and with it every core-side
ready and valid output, so it can close the ports but never open them. A
request that falls within the setup window of a core edge leaves open
whether a transfer offered at that one edge is taken, and such a transfer
is lost with the other requests in flight, as at every close. The release
passes the two flip-flops of the synchronizer on core_clk, as the release
of ``core_rst_n`` does, and the ports then stay closed until the two-sided
handshake reopens the bridge, many core cycles later. The bound keeps the
clear of the synchronizer within one core period of the request.
``syn/report.py``
measures this crossing by name in the routed SDF, as the worst path from
an osc_clk register into the reset input of ``u_sdram.u_request_sync``,
because the worst path of its clock pair is the core reset's own
synchronizer and could hide it. A build that contains the controller but
not these registers fails the check.

7.5 SDRAM I/O timing
--------------------

Every SDRAM signal is registered in its I/O logic on sdram_clk: commands,
addresses and masks in output registers, and each data pin in an output, a
tristate and an input register. An ECP5 I/O logic block has one clock and
one set line for its input and output registers, so the read data cannot be
captured on a second clock there. The phase is therefore moved to the
forwarded clock instead. The SDRAM clock pin is driven by an ODDRX1F on
forward_clk, whose rising edge comes 3.25 ns after that of sdram_clk, and
it is placed beside the data bus.

The budget is computed by ``syn/io_budget.py`` from a routed run (its SDF
and netlist), the timing database that is installed with the ECP5 tools
(Project Trellis, speed grade 8, cells ``PIO:IOTYPE=LVCMOS33`` and the
``IOLOGIC`` modes) and the assumed figures below. nextpnr gives the routes
between the I/O logic and the pads and the route from the PLL to the clock
buffers, but it models neither the pad buffers nor the global clock
network, so those come from the database or are assumed. The database
gives one figure per I/O type and none per drive or slew setting. The
figures are listed below with their sources.

=======================  ===============  ==========================================
Figure                   Value (ns)       Source
=======================  ===============  ==========================================
Output register          1.018            database, ``IOLOGIC`` OREG, CLK to IOLDO
ODDRX1F                  0.739 to 0.743   database, CLK to IOLDO
Input register           0.317, 0.258     database, ``IOLOGIC`` IREG, setup and hold
Output buffer            1.819 to 2.193   database, LVCMOS33 PADDO to PAD
Input buffer             0.921 to 0.970   database, LVCMOS33 PAD to PADDI
I/O logic to pad         0.100 out,       routed SDF
                         0.050 in
PLL to clock buffer      0.150            routed SDF, equal for both clocks
Forwarding phase         3.25             routed netlist, PLL parameters
tAC (CL = 3)             5.4 max          SDRAM, assumed
tOH                      2.7 min          SDRAM, assumed
tIS, tIH                 1.5, 0.8         SDRAM, assumed
Board flight time        0.4 to 0.6       about 7 cm each way, assumed
Clock skew at the I/O    ±0.3             forward_clk against sdram_clk, assumed
=======================  ===============  ==========================================

The SDRAM figures are those of the -7 speed grade at CL = 3 in the AC
electrical characteristics of the IS42S32160F data sheet (16M x 32 512Mb
Synchronous DRAM, ISSI). They were not checked against the data sheet
itself here, so they stay marked as assumed.

For a command launched at sdram_clk edge L, the clock leaves the forwarding
ODDRX1F 3.25 ± 0.3 ns later and reaches the pad 2.808 to 3.186 ns after
that, so the SDRAM clock edge arrives at E = L + 6.158 to L + 7.336 ns. The
commands, addresses, masks and write data leave their output registers
3.087 to 3.461 ns after L and arrive at the SDRAM between L + 3.487 and
L + 4.061 ns. The first read word is valid at the FPGA pins from tAC after
the second SDRAM edge to tOH after the third, each plus the flight back, and
is captured by sdram_clk edge L + 32 ns. At the pin the input register
needs 1.187 ns of setup and −0.563 ns of hold.

=======================  ======================================  =========
Quantity                 Derivation (ns)                         Margin
=======================  ======================================  =========
Command setup at SDRAM   6.158 − 4.061 − 1.5                     0.597 ns
Command hold at SDRAM    8 + 3.487 − 7.336 − 0.8                 3.351 ns
Read window opens        7.336 + 16.0 + 5.4 + 0.6 = 29.336       -
Read window closes       6.158 + 24.0 + 2.7 + 0.4 = 33.258       -
Read setup               32.0 − 1.187 − 29.336                   1.477 ns
Read hold                33.258 − 32.0 + 0.563                   1.821 ns
=======================  ======================================  =========

Every SDRAM pin is registered in its I/O logic, so these margins are the
same for every pin and every placement. The worst is 0.597 ns. Command
setup limits the forwarding phase from below (2.65 ns) and read setup from
above (4.73 ns), so the centre of the window is now 3.69 ns. With
``CLKOS_FPHASE`` = 7 (3.75 ns) the worst margin would be 0.977 ns (read
setup), and the phase can be moved in 0.25 ns steps once the board's
figures are known. nextpnr ignores an ``IOBUF`` line that names a bus, so
the LPF gives every SDRAM pin a line of its own with DRIVE=8 and
SLEWRATE=FAST. ``syn/io_budget.py`` reads both settings from the routed
netlist and fails on a pin without them.

Every output passes a fabric register and
then its I/O register, so the route from the controller to the pin has a
whole cycle. A read issued in engine cycle c reaches the controller in
cycle c + 9: three output stages, the CAS latency of 3, one more cycle of
pad, board and forwarding delay before the capture edge, and two registers
after the capture.

The fabric stage and the I/O registers are preset from six local copies of
``sdram_rst_n``, one for the command pins, one for the address pins and one
for each byte lane with its mask bit. A copy is set as soon as the domain
reset is asserted and clears one sdram_clk cycle after the reset is
released. While a copy is set, its pins hold CKE high, COMMAND INHIBIT,
the address and DQM high and the data bus released. The domain reset therefore ends at six
flip-flops that the placer can put near their pins, and no I/O register
takes its set line straight from it.

7.6 SDRAM controller
--------------------

The controller drives one 512 Mbit x32 SDR SDRAM (IS42S32160F or
MT48LC16M32 class, 4 banks of 8,192 rows of 512 columns) at 125 MHz with
CAS latency 3. The mode register is 0x037: full-page bursts, sequential
order, burst writes. Every transfer is a full-page burst that is ended
exactly after its last word by BURST TERMINATE or by the next READ or
WRITE, so requests of any length and alignment need no masking.

The assumed datasheet figures and the cycle counts that the controller
uses at 8 ns are given below.

==========  ===========  ======
Parameter   Figure       Cycles
==========  ===========  ======
tRCD        20 ns        3
tRP         20 ns        3
tRAS        42 ns min    6
tRC         63 ns        8
tRRD        14 ns        2
tWR         14 ns        2
tRFC        63 ns        8
tMRD        2 tCK        2
tREFI       7.8125 µs    960
Power-up    100 µs       12,800
==========  ===========  ======

After power-up the controller waits 12,800 cycles with NOP, precharges all
banks, gives two AUTO REFRESH commands and loads the mode register. Refresh
is due every 960 cycles (7.68 µs). When a refresh is due, the burst in
progress is ended, every bank is precharged and one AUTO REFRESH is given
for each due interval. Up to seven due refreshes are counted, so none is
lost behind long bursts.

Each bank keeps its row open until a request needs another row in it or a
refresh closes it. While a burst runs, the controller precharges and
activates the bank of the next request if it differs from the current one,
so the next burst follows without a gap. A read follows a write without a
gap, and a write starts five cycles after a read ends so that the SDRAM
has released the bus.

The arbiter takes one request from each core memory port in turn (round
robin) and splits a request that crosses a row boundary into two bursts.
It grants a read only when the port's read FIFO has room for every word of
the burst, and a write only when every word of the burst is in the port's
write FIFO, so no burst ever waits for data. ``wr_done`` is raised when the
last word of the request has been written to the SDRAM.

Granted bursts pass through an eight-entry queue and two registers, next
and head, on their way to the command logic. Issuing a burst only moves
next into head, and next is refilled from the queue in the following
cycle. The command logic registers the readiness of the head's bank one
cycle ahead, so a burst is acted on from its second cycle in the head
register. Bursts of two words or more therefore still follow each other
without a gap, while a run of one-word bursts is issued at one burst every
two cycles.

Each readiness flag is registered from the bank state, the timers and the
head alone. A command changes that state only at the next edge, so the
command logic keeps the command of the cycle before (issue, activate,
refresh and any bank change) in registers of its own and clears the flags
with them in the next cycle. No flag register then takes its input from
the command decision, which clears each flag with one more gate instead.
The flags seen by the decision are the same in every cycle as
when each flag register took the command of its own cycle, so this stage
costs no command latency and no bandwidth. The two head comparisons that
the decision reads only for a head held since the cycle before (another
bank than the burst's, a write after a read) and the zero test of the
initialization counter are registered a cycle ahead in the same way. The
read strobes of the write FIFOs come from a one-hot copy of the burst's
port (``slot_writes``), loaded when the burst is issued, so they are one
multiplexer past the decision.

The ports of ``sdram_controller`` are listed below. The core memory port
signals are those of section 6.3, one set per port, packed by port number.

===================  ======  ===========  =====================================
Signal               Dir     Width        Meaning
===================  ======  ===========  =====================================
``core_clk``         in      1            core clock
``core_por_n``       in      1            core power-up reset (``keep_rst_n``)
``core_rst_n``       in      1            core reset
``sdram_clk``        in      1            SDRAM clock
``forward_clk``      in      1            clock for the forwarded SDRAM clock
``sdram_por_n``      in      1            SDRAM power-up reset
                                          (``sdram_rst_n``)
``sdram_arst_n``     in      1            SDRAM-domain reset request,
                                          asynchronous (osc_clk)
``sdram_rst_n``      in      1            SDRAM domain reset
``cmd_*`` ...        --      N × ...      core memory ports of section 6.3
``core_open``        out     1            speed bridge open
``sdram_ready``      out     1            initialization done, core_clk
``sdram_*``          --      --           SDRAM pins
===================  ======  ===========  =====================================

The parameters are ``N_PORTS`` (up to 8) and the masks ``CAN_READ`` and
``CAN_WRITE``, which give each port a read FIFO and a write FIFO of one
EBR each. The top level uses five ports: the stencil engine's halo, start
state, coordinate and write ports (0 to 3) and the host bridge (4). Ports 0
to 2 only read, port 3 only writes and port 4 does both, which uses six
EBR. A port must not issue a transfer that its mask leaves out.

A core reset closes the speed bridge through ``bridge_reset``. The core
side requests the reset and the SDRAM side acknowledges it only when no
burst is in progress, no read word is in flight and no completion is
pending. Every read word carries the bridge epoch, and a word whose epoch
changed in flight is dropped. Both halves of every bridge FIFO are then
reset together, and the bridge reopens after both sides have seen the
release, so the first core cycle after the reopening may carry a transfer.

Only the power-up resets clear a half of a bridge FIFO at once:
``core_por_n`` the core-side halves and ``sdram_por_n`` the SDRAM-side
halves with the arbiter. Every other reset of either domain closes the
bridge through the same handshake. This image drives ``sdram_por_n`` from
``sdram_rst_n``, because its SDRAM domain is reset only at power-up and on
PLL loss, which also assert ``keep_rst_n``.

A reset of the SDRAM domain alone (``sdram_arst_n`` and ``sdram_rst_n``
low with ``sdram_por_n`` and ``core_por_n`` high) stops the command engine,
the return pipeline and the pins at once. The pins hold CKE high, COMMAND
INHIBIT, the address and DQM high and the data bus released, so a
full-page write burst left running writes nothing more. The request also
clears the controller's core-side synchronizer (``u_request_sync``) at
once, which holds the core side of ``bridge_reset`` in reset just as
``core_rst_n`` does. The core memory ports then see the sequence below.

=============================  ===============================================
Interval                       Core memory ports
=============================  ===============================================
from the fall of               ``core_open`` low, ``cmd_ready`` and
``sdram_arst_n``               ``wr_ready`` low, no ``rd_valid`` or
                               ``wr_done``, so no transfer is taken at any
                               core edge of the reset (section 7.4 for a
                               request that meets the setup window of an
                               edge).
close                          every request without its completion is
                               lost, as section 6.3 defines.
after ``sdram_rst_n`` rises    the SDRAM side resets its FIFO halves and the
                               arbiter, the core side then its own halves
                               once ``u_request_sync`` has released it two
                               core edges after the request rises, and the
                               bridge reopens after both sides have seen
                               the release (``core_open`` high).
reopening                      every FIFO is empty. A command presented in
                               the first cycle with ``core_open`` high is
                               taken in that cycle, and no word or
                               completion of a lost request arrives.
until ``sdram_ready`` rises    commands and write words are taken into the
                               FIFOs while the controller runs the power-up
                               sequence of this section again, and are served
                               after it.
=============================  ===============================================

Outside lost writes, the SDRAM contents are not guaranteed across the
reset. The controller gives no refresh for the 102.4 µs of the power-up
wait, and a row left open by the reset stays open until the PRECHARGE ALL
after that wait, beyond the 100 µs tRAS maximum of devices of this class.
The controller's bench resets the SDRAM model with the domain, as a PLL
loss does, so it checks the core ports and not the retention of the
device.

7.7 Clock gates
---------------

The chip gates the clock of each datapath register group with an
integrated clock-gating cell. The same RTL runs in the image, where every
gate becomes a clock enable and no clock is gated. A gate is one instance
of ``tech_clock_gate``, whose ports are listed below.

==================  ======  ==================================================
Port                Dir     Meaning
==================  ======  ==================================================
``clk``             in      free-running clock
``enable``          in      request, changed only after a rising edge
``clock_enable``    out     request taken at the last rising edge
``gated_clock``     out     clock of the registers that hold under
                            ``clock_enable``
==================  ======  ==================================================

In the chip the wrapper holds an enable flip-flop followed by the cell. The
cell's latch is transparent while ``clk`` is low and holds while it is
high, and ``gated_clock`` is ``clk`` AND the latched value. The flip-flop
takes the request at rising edge N, the latch passes it during the low half
of that cycle, and so it decides whether edge N+1 of ``gated_clock`` rises.
Because the latch is closed through the high half, a change that follows
a rising edge can neither cut nor add a pulse. The cell adds no cycle of
its own, since an enable present before edge N+1 decides that edge exactly
as the clock enable of a flip-flop would.

In the image the wrapper keeps the enable flip-flop and passes ``clk``
through as ``gated_clock``. The one cycle of registration is therefore the
chip's enable flip-flop and not the cell. The sequence of one request is
given below for both.

=============================  ======================  ======================
Event                          Chip                    Image
=============================  ======================  ======================
``enable`` changes             after edge N−1          after edge N−1
``clock_enable`` follows       edge N                  edge N
Latch follows                  low half of cycle N     none
Gated registers load or hold   edge N+1, by the clock  edge N+1, by the enable
=============================  ======================  ======================

A register that holds under a gate must take ``gated_clock`` as its clock
and also load only when ``clock_enable`` is high, so that it loads at the
same edges in both. In the chip the enable term is redundant, because
``gated_clock`` rises only while ``clock_enable`` is high. ``clock_enable``
can also be used as data, as the datapath's ``flux_valid`` and
``out_valid`` are. Registers that must run while the gate is closed, such
as the datapath's phase copies and entry registers, stay on ``clk``.

The datapath test runs every case a second time with a simulation model of
the chip's wrapper (``tb/sim/tech_clock_gate.sv``: the enable flip-flop, a
latch open while ``clk`` is low and an AND gate) and requires the same
outputs in the same cycles as with the image's wrapper. Its testbench
evaluates the design once after changing the inputs and before raising
``clk``. Without that evaluation the latch sees an input only in the next
low half, and a model that latches ``enable`` without the flip-flop passes
as well.

7.8 USB bridge I/O timing
-------------------------

The bridge chip is taken to be an FT601-class 32-bit synchronous FIFO
bridge at 100 MHz in 245 mode. It drives bridge_clk and launches and
samples every other pin on its rising edge. Every bridge pin is registered
in the I/O logic of its own pad on bridge_clock, the CLKOS output of a PLL
that takes bridge_clk straight from its pin. The output and tristate
registers are ``OFS1P3BX`` cells (``host_pin_out``) and the input
registers are ``IFS1P3BX`` cells (``host_pin_in``). All of them are preset
by one net (``pin_reset``), because the registers of one I/O logic block
share their clock, enable and set line. The registers of each pin are
listed below.

==========================================  ==========  ==========  ==========
Pins                                        Output      Tristate    Input
==========================================  ==========  ==========  ==========
``usb_data[31:0]``                          register    register    register
``usb_be[3:0]``                             tied high   register    unused
``usb_rd_n``, ``usb_oe_n``, ``usb_wr_n``    register    none        none
``usb_rxf_n``, ``usb_txe_n``                none        none        register
==========================================  ==========  ==========  ==========

bridge_clk enters on pin C18, the dedicated input of the upper-right PLL
(``URC_GPLL0T_IN``), and drives CLKI of the bridge PLL
(``u_bridge_pll.u_pll``) with no clock buffer between them. CLKOP drives
only CLKFB, through a global buffer of its own (``u_feedback_buffer``).
CLKOS drives the bridge registers through a second global buffer
(``u_register_buffer``). Lock is not sticky, so a stopped bridge clock
drops it, and the bridge domain is held in reset while the PLL is out of
lock. The settings of the PLL are given below.

=================  =========  ==========================================
Parameter          Value      Effect
=================  =========  ==========================================
``CLKI_DIV``       1          100 MHz at the phase detector
``CLKFB_DIV``      1          CLKOP locked to 100 MHz
``FEEDBK_PATH``    CLKOP      CLKOP fed back through its own buffer
``CLKOP_DIV``      6          VCO 600 MHz, VCO period 1.667 ns
``CLKOP_CPHASE``   5          zero phase (``CLKOP_DIV`` − 1)
``CLKOS_DIV``      6          bridge_clock 100 MHz
``CLKOS_CPHASE``   4          one VCO period (1.667 ns) early
``CLKOS_FPHASE``   3          three eighths of one (0.625 ns) late
=================  =========  ==========================================

The phase of an output is taken as CPHASE − (DIV − 1) + FPHASE / 8 VCO
periods, and a larger value delays the output. CLKOS therefore leads CLKOP
by 1.667 − 0.625 = 1.042 ns. Both outputs divide by 6, so only the
difference between their settings enters the budget, and it does not
depend on which CPHASE value is zero phase. nextpnr does not model the
phase shift, and ``syn/io_budget.py`` computes it from the parameters in
the routed netlist.

The PLL lines up the edge at CLKFB with the edge at CLKI. An edge of
bridge_clk at the pin therefore reaches a bridge I/O register after the
input buffer and the route to CLKI, less the feedback route from CLKOP to
CLKFB, plus the CLKOS phase and the route from CLKOS through its buffer to
the register, within the phase error of the PLL. Both branches pass one
global buffer, and the global network delay is taken as equal on both, so
it cancels. The skew between the two global nets is not modelled and is
part of the assumed phase error. The input buffer of the reference pin is
taken as uncompensated, because neither the timing database nor nextpnr
gives the PLL a matching delay. The terms are listed below with the figures
of the I/O probe.

=============================  ===============  ===============  ===============  ===============  ===============
Figure or margin (ns)          As built         CLKFB before     Registers on     CLKOS_FPHASE     No bridge PLL
                                                the buffer       CLKOP            7
=============================  ===============  ===============  ===============  ===============  ===============
Clock at the I/O registers     −0.371 to 0.678  0.925 to 3.484   0.671 to 1.720   0.463 to 1.512   3.576 to 5.313
Output clock-to-pad            2.566 to 3.989   3.862 to 6.795   3.608 to 5.031   3.400 to 4.823   6.513 to 8.624
Input setup at the pin         1.708            0.412            0.666            0.874            −2.239
Input hold at the pin          −0.035           2.771            1.007            0.799            4.600
Output setup margin            2.211            −0.595           1.169            1.377            −2.424
Output hold margin             2.666            3.962            3.708            3.500            6.613
Input setup margin             0.592            1.888            1.634            1.426            4.539
Input hold margin              0.535            −2.271           −0.507           −0.299           −4.100
Enable setup margin            12.167           9.361            11.125           11.333           7.532
=============================  ===============  ===============  ===============  ===============  ===============

The bridge port meets this budget as built, with 0.535 ns of input hold and
0.592 ns of input setup as its smallest margins. The input window is
therefore 1.127 ns wide and the CLKOS phase sits 0.029 ns from its centre.
One FPHASE step (0.208 ns) earlier would leave 0.384 ns of input setup, and
one step later 0.327 ns of input hold. The registers on CLKOP miss input
hold, because the input buffer and the route to CLKI (1.171 to 1.220 ns)
are not cancelled by the feedback. The global network delay, the skew
between the global nets, the PLL phase error and the uncompensated input
buffer remain assumptions. The four routed seeds of the primary image at
1ee912d and its golden image give the same margins as the probe, because
every bridge pin is registered in its I/O logic and the PLL's routes are
dedicated.

7.9 Flash and slow inputs
-------------------------

The flash port drives the SPI flash in mode 0 at core_clk divided by
2 × ``HALF_PERIOD``, which is 12.5 MHz with the default of 2. The serial
clock leaves through ``USRMCLK`` on the configuration clock pin, and MOSI,
chip select and MISO are registered in fabric flip-flops on core_clk. MOSI
changes at the core edge that lowers the clock and is sampled by the flash
two core cycles later, and MISO is sampled at the core edge that lowers the
clock, one serial clock period after the edge at which the flash moved to
the bit. The chip select changes only between transfers, at least one
register access away from any clock edge.

The flash figures are those of a 128 Mbit SPI NOR flash of the W25Q128JV
class in its AC electrical characteristics and are all assumed. The delay
from ``USRMCLK`` to the pin is not modelled by nextpnr and is assumed as
well.

=======================  ===============  ==========================================
Figure                   Value (ns)       Meaning
=======================  ===============  ==========================================
Clock low to output      0 to 7.0         MISO hold and valid after the falling edge
Data in setup, hold      2.0, 5.0         MOSI around the rising edge
``USRMCLK`` to pin       1.0 to 4.0       assumed
Board flight time        0.2 to 0.5       each way
=======================  ===============  ==========================================

The margins of the routed runs of 34005f1 are given below.

=======================  ========  ========  ========
Margin (ns)              Seed 1    Seed 2    Seed 3
=======================  ========  ========  ========
MOSI setup at the flash  35.155    35.546    35.615
MOSI hold at the flash   33.100    32.678    32.677
MISO setup               62.512    61.949    62.454
MISO hold                5.898     6.349     5.847
=======================  ========  ========  ========

The device's own configuration load runs at the MCCLK rate of the LPF and is
not part of this budget.

The 25 MHz oscillator enters the PLL with ``CLKI_DIV`` = 1, so its jitter
reaches the phase detector undivided. It is assumed to be within ±50 ppm,
with a duty cycle of 40 to 60% and a period jitter of at most 100 ps peak to
peak. No osc_clk register uses the falling edge (checked in every routed
run by ``syn/io_budget.py``), so the duty cycle matters only to the PLL.
The PLL's own input jitter and duty cycle limits are those of the ECP5 data
sheet's sysCLOCK PLL timing and were not checked here.

``user_reset_n`` and ``cable_present`` have no timing budget. Each enters a
two-flop synchronizer (``cable_present`` two, one on osc_clk and one on
bridge_clk) with no logic between the pad and the first flip-flop, which
``syn/io_budget.py`` checks. The time left to the first flip-flop to
resolve before the second one samples it is given below.

==========================  ========  ========  ========
Resolution time (ns)        Seed 1    Seed 2    Seed 3
==========================  ========  ========  ========
``user_reset_n``, osc_clk   38.669    39.294    38.882
``cable_present``, osc_clk  38.818    38.893    39.295
``cable_present``, bridge   8.674     8.878     8.780
==========================  ========  ========  ========

With a resolution time constant of 0.2 ns and a window of 1 ns, which are
assumed because no figure is published for the ECP5 flip-flop, the bridge
synchronizer's mean time between failures is about 7 × 10^13 s even for an
input that toggles at 1 MHz.

``programn_n`` is an open-drain output that is released except during a
reload pulse of 2 µs (section 9.5). ``flash_port`` gives the pulse as
``programn_low``, and ``chepstow_top`` forms the tristate, because Yosys
reduced a tristate formed below the top level to a constant 0 and tied the
pin low. ``syn/io_budget.py`` fails on a routed netlist whose
``programn_n`` cell has no output enable.
