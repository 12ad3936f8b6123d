7 Clocks, Crossings and Resets
==============================

7.1 Clocks
----------

One EHXPLLL makes every internal clock from the 25 MHz board oscillator,
which enters on the dedicated input of the upper-left PLL (pin A4). The
USB FIFO bridge supplies its own 100 MHz clock on a primary clock input of
bank 2 (pin J20). No clock in the image is gated or divided in the fabric.
A unit that the chip clocks from a divider runs on core_clk with the enable
of ``tech_clock_div``.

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
bridge_clk     100 MHz    USB bridge, pin J20       host bridge port side
=============  =========  ========================  =============================

The PLL settings are given below. The VCO runs at 500 MHz, inside the
400 to 800 MHz range of the device. ``ecppll`` picks a 625 MHz VCO for the
same outputs, at which core_clk can only be 52.08 MHz, so the dividers are
set by hand.

=================  =========  ==========================================
Parameter          Value      Effect
=================  =========  ==========================================
``CLKI_DIV``       1          25 MHz at the phase detector
``CLKFB_DIV``      5          CLKOP locked to 125 MHz
``FEEDBK_PATH``    CLKOP      external feedback through the clock net
``CLKOP_DIV``      4          VCO 500 MHz, sdram_clk 125 MHz
``CLKOS_DIV``      4          forward_clk 125 MHz
``CLKOS_CPHASE``   2          forward_clk one VCO period (2 ns) late
``CLKOS_FPHASE``   5          and 5 × 0.25 ns more, 3.25 ns in all
``CLKOS2_DIV``     10         core_clk 50 MHz
``CLKOP_CPHASE``,  1          coarse phase of sdram_clk and core_clk
``CLKOS2_CPHASE``
=================  =========  ==========================================

The LPF gives nextpnr the 25 MHz and 100 MHz input frequencies, and
nextpnr derives the three PLL outputs from these settings.

7.2 Clocks in simulation
------------------------

With ``SIMULATION`` defined, ``clk_pll`` is a behavioural model. It raises
``locked`` after 64 osc_clk edges and then starts sdram_clk (8 ns),
forward_clk (8 ns, 3.25 ns after sdram_clk) and core_clk (20 ns) together.
A testbench drives only osc_clk and bridge_clk and must be built with
Verilator's ``--timing`` option. The SDRAM pad models in ``rtl/sdram/``
delay every output, the forwarded clock included, by 4.5 ns and the data
inputs by 0.5 ns, which are the nominal figures of section 7.5. A model
of the SDRAM that is attached to the top-level pins then sees the same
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
``core_rst_n``     core_clk     ``keep_rst_n``, or the reset button
                                (``user_reset_n``) low, and for 65,536
                                osc_clk cycles (2.6 ms) after it rises
``bridge_por_n``   bridge_clk   power-up
``bridge_rst_n``   bridge_clk   power-up, cable out, or bridge_clk stopped,
                                until the clock has run steadily for 1 ms
=================  ===========  ============================================

The power-up counter has no reset input. Configuration clears it, and the
simulation model starts it at zero.

The bridge-clock monitor runs on osc_clk. bridge_clk divided by 16 toggles
every 80 ns and is sampled through a two-flop synchronizer, so each level
is seen at least twice. When no edge arrives for 50 osc_clk cycles (2 µs),
or ``cable_present`` reads low, the bridge domain is held in reset until
edges have arrived with no such gap for 25,000 osc_clk cycles (1 ms). The
SDRAM domain is reset only at power-up and on loss of PLL lock, so refresh
continues through every other reset.

What a reset of each domain alone does is given below. The host link's own
rules are in section 8.9.

====================  =======================================================
Reset alone           Effect
====================  =======================================================
osc_clk               occurs only at power-up, together with every domain
sdram_clk             occurs in this image only with ``keep_rst_n``, since
                      both follow the PLL lock. Where the chip resets the
                      domain alone, the SDRAM controller closes its core
                      ports and loses every request in flight (section 7.6).
core_clk              ``core_rst_n`` closes the SDRAM speed bridge. The
(``core_rst_n``)      controller finishes the burst in progress, drops every
                      queued core command and read return, and reopens the
                      core ports only when it is idle (section 7.6).
                      ``keep_rst_n`` state (the host bridge's retained block)
                      is kept.
core_clk              everything in core_clk and sdram_clk, including the
(``keep_rst_n``)      retained block and the SDRAM initialization
bridge_clk            the host bridge port side only. The SDRAM controller
                      and the stencil engine run on.
====================  =======================================================

No port accepts a transfer while the logic behind it is in reset, with one
exception. The core memory ports hold ``cmd_ready`` and ``wr_ready`` low
and raise no ``rd_valid`` or ``wr_done`` from the first core edge at which
the speed bridge is closed until it has reopened. A reset of the SDRAM
domain alone reaches the core side through a two-flop synchronizer, so the
core ports can still take transfers at the first three core edges of that
reset, and those transfers are lost with the rest (section 7.6).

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
SDRAM commands (per port)  core_clk, sdram_clk   async FIFO, 16 × 34 bits   8 ns
SDRAM write data           core_clk, sdram_clk   async FIFO, 512 × 32 bits  8 ns
SDRAM read data            sdram_clk, core_clk   async FIFO, 512 × 33 bits  8 ns
SDRAM write completions    sdram_clk, core_clk   async FIFO, 16 × 1 bit     8 ns
Bridge reset request       core_clk, sdram_clk   two-flop                   8 ns
Bridge acknowledge, kick   sdram_clk, core_clk   two-flop                   8 ns
SDRAM initialized          sdram_clk, core_clk   two-flop                   8 ns
PLL lock                   PLL, osc_clk          two-flop                   none
Divided bridge_clk         bridge_clk, osc_clk   two-flop                   10 ns
``cable_present``          pin, osc_clk          two-flop                   none
``user_reset_n``           pin, osc_clk          two-flop                   none
LED levels                 core_clk, osc_clk     two-flop                   20 ns
Domain resets              osc_clk, each domain  ``reset_sync``             none
Host receive and transmit  bridge_clk, core_clk  async FIFO (section 8.1)   10 ns
Host bridge reset levels   both ways             two-flop                   10 ns
Flash confirm and reload   core_clk, osc_clk     two-flop (section 9.5)     20 ns
=========================  ====================  =========================  =====

forward_clk carries no data, so it has no crossing. Its phase against
sdram_clk is part of the I/O budget of section 7.5.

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

The figures below are assumed. The SDRAM figures are those of a -7 speed
grade 512 Mbit x32 part at CL = 3. The board and FPGA figures must be
replaced by the board's layout and the ECP5 data sheet before the board is
built.

=====================  =============  ================================================
Figure                 Value          Source
=====================  =============  ================================================
tAC (CL = 3)           5.4 ns max     SDRAM, assumed
tOH                    2.7 ns min     SDRAM, assumed
tIS, tIH               1.5, 0.8 ns    SDRAM, assumed
Board flight time      0.4 to 0.6 ns  about 7 cm each way, assumed
Output clock-to-pad    3.5 to 4.5 ns  ECP5 I/O register or ODDRX1F, 8 mA fast, assumed
Input setup, hold      1.0, 0.5 ns    ECP5 I/O register at the pad, assumed
Clock skew at the I/O  ±0.3 ns        forward_clk against sdram_clk, assumed
=====================  =============  ================================================

For a command launched at sdram_clk edge L, the SDRAM clock edge arrives
at E = L + 3.25 ± 0.3 + (3.5 to 4.5) + (0.4 to 0.6) ns, between L + 6.85
and L + 8.65 ns. The command and write data arrive between L + 3.9 and
L + 5.1 ns and change again at L + 11.9 ns at the earliest. The first read
word is valid at the FPGA pins from tAC after the second SDRAM edge to tOH
after the third, each plus the flight back, and is captured by sdram_clk
edge L + 32 ns.

=======================  ======================================  =========
Quantity                 Derivation (ns)                         Slack
=======================  ======================================  =========
Command setup at SDRAM   6.85 − 5.1 − 1.5                        0.25 ns
Command hold at SDRAM    11.9 − 8.65 − 0.8                       2.45 ns
Read window opens        8.65 + 16.0 + 5.4 + 0.6 = 30.65         -
Read window closes       6.85 + 24.0 + 2.7 + 0.4 = 33.95         -
Read setup               32.0 − 1.0 − 30.65                      0.35 ns
Read hold                33.95 − 32.0 − 0.5                      1.45 ns
=======================  ======================================  =========

Command setup limits the forwarding phase from below (3.0 ns) and read
setup from above (3.6 ns). 3.25 ns is the step of 0.25 ns nearest the
centre, and the worst slack is 0.25 ns on these assumed figures. The
phase is set by ``CLKOS_FPHASE`` and can be moved in 0.25 ns steps once
the board's figures are known. Every output passes a fabric register and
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

A reset of the SDRAM domain alone (``sdram_rst_n`` low with ``sdram_por_n``
and ``core_por_n`` high) stops the command engine, the return pipeline and
the pins at once. The pins hold CKE high, COMMAND INHIBIT, the address and
DQM high and the data bus released, so a full-page write burst left
running writes nothing more. The core memory ports then see the sequence
below, counted in core_clk edges from the fall of ``sdram_rst_n``.

=============================  ===============================================
Interval                       Core memory ports
=============================  ===============================================
edges 1 to 3                   still open. A command or write word taken
                               at these edges is lost with the requests in
                               flight.
after edge 3 until reopening   ``core_open`` low, ``cmd_ready`` and
                               ``wr_ready`` low, no ``rd_valid`` or
                               ``wr_done``. A synchronizer that resolves late
                               moves the close to edge 4.
close                          every request without its completion is
                               lost, as section 6.3 defines.
after ``sdram_rst_n`` rises    the SDRAM side resets its FIFO halves and the
                               arbiter, the core side then its own halves,
                               and the bridge reopens after both sides have
                               seen the release (``core_open`` high).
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
