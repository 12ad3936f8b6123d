11 Verification
===============

11.1 Checks
-----------

Every check is self-checking and fails when a tool, an input file or a
report section is missing. The checks are listed below with where they run.
``make test`` runs the CI set, and the other rows run outside CI.

=====================================  ==========================================  ========
Check                                  Content                                     Runs in
=====================================  ==========================================  ========
Lint                                   Verilator ``-Wall`` on the whole top level  CI
                                       and the pin and bank check of the LPF
Generated files                        kernel graph, model kernel, SFU tables and  CI
                                       datapath regenerated and compared
Arithmetic                             exact FP26 reference against the C++        CI
                                       library and every RTL unit, SFU bounds
Model                                  rest, balance, conservation, uniform flow,  CI
                                       tilings, balanced tile list, stability,
                                       divergence error
Flush-run filler                       exhaustive check of section 8.11.1 on the   CI
                                       filler of the link package, or of the
                                       interface document while the package has
                                       none, four planted values failing, CRC
                                       against zlib
Schedule compiler                      checker rejects broken schedules, symbolic  CI
                                       simulation of the plan
Datapath                               generated datapath against the model        CI
                                       kernel with empty slots and enable gaps,
                                       and again with the chip's clock-gate cell
                                       model, which must give the same outputs
                                       in the same cycles
Trace, flash and issue control         unit testbenches, four-state runs of        CI
                                       trace and flash
TILES wait                             ``host_regs``, ``host_retain`` and the      CI
                                       sweep sequencer, ``TILES`` read at every
                                       offset of 0 to 14 cycles after a shape
                                       write, a START and a core reset, and with
                                       ``tiles_valid`` tied high as in the golden
                                       image (section 8.10)
CUT at a START                         ``host_regs`` and ``host_retain``, a cut    CI
                                       of the previous sweep's copy-out at every
                                       offset from 3 cycles before a START to 8
                                       beyond its pulse, three planted faults
Watchdog period                        ``config_reload`` at its own 10 s period,   CI
                                       the pulse edge and the last confirm edge
                                       of section 9.7
Top level                              short cases, directed resets and faults,    CI
                                       each domain's reset alone with an access
                                       in the first cycle after it, a loss of
                                       the main PLL's lock, CLEAR_FLAGS after a
                                       sweep that raised ``FP_FLAGS``, the
                                       golden image's answers to ``MEM_WR`` and
                                       ``MEM_RD``, link loss in
                                       the last tile, trace capture with every
                                       entry compared with a model of its
                                       sources, flash port against a W25Q128JV
                                       model, SDRAM controller bench with each
                                       reset alone on eight seeds
Top level, 62-cell tiles               tiles of unequal width and height, a link   CI
                                       loss with its resume above tile 0, more
                                       than 12,288 column records with
                                       ``MEM_WR`` probes of the coordinate
                                       regions during a sweep, ``COPY`` headers
                                       with i or j above 1,023, ``txe_n`` pulses
                                       of 1, 2, 3 and 24 cycles with a planted
                                       receive fault
Mutation                               planted faults in copies, each caught, in   CI
                                       the FP26 units and library, the model, the
                                       datapath, the LPF, the host parser, the
                                       SDRAM controller and the sweep sequencer
Synthesis and packing                  Yosys ``synth_ecp5`` and nextpnr packing    CI
Undefined constants                    no cell input or top-level output of the    CI
                                       synthesized image tied to x, RAM data
                                       inputs and disabled RAM ports excepted
Hold checks                            nextpnr's hold report and the SDF hold      CI
                                       check on a small design, each failing on
                                       a planted violation
Four-state run                         Icarus, whole top level from power-up,      ``make fourstate``
                                       every output pin and the source of every
                                       readable register free of X and Z for
                                       2,000 core cycles after reset
Synthesized netlist                    one sweep of a short case on the            ``make tb-netlist``
                                       ``synth_ecp5`` netlist under the ECP5 cell
                                       models, every interior cell compared
Planted netlist fault                  the same sweep with the sign LUT of         ``make tb-netlist-planted``
                                       ``u_fadd_00``'s result inverted, found
                                       through its result register, which must
                                       end in wrong cells and a failure
Reset cases on eight seeds             every reset case of the top level on        ``make top-resets``
                                       seeds 1 to 8
Flash watchdog at full period          dead bridge on the whole top level at the   ``make tb-flash-watchdog``
                                       image's 10 s period, about 15 hours, not
                                       part of ``make full``
Protocol models                        Murphi models of the link, the commit       ``make model``
                                       pipeline and the link framing, with fault
                                       variants, one verifier thread each
Full-size model                        the four rate shapes at 62-cell rows and    ``make fullsize-model``
                                       512 × 32 × 48 at 56, both sweeps
Full-size top level                    four full-size shapes at 62-cell rows and   ``make tb-fullsize``
                                       512 × 32 × 48 at 56, both sweeps, under a
                                       working host, at least 5.0 million cells
                                       a second, every cell compared, halo words
                                       equal to the tile geometry
Rate table                             the smaller shapes of section 4.12, one     ``make -C tb rates``
                                       sweep each
Place and route                        nextpnr on four seeds, every clock's        ``make seeds``
                                       routed Fmax, hold and crossing bounds
                                       judged by ``syn/report.py``, ecppack
=====================================  ==========================================  ========

11.2 Top-level testbench
------------------------

The top-level testbench runs the real top level in Verilator with a
behavioural SDR SDRAM that checks its timing parameters, mode register and
refresh interval, and a host model that drives the FIFO bridge with random
stalls, a wandering bridge clock and corrupted packets. A stopped bridge
clock drops the bridge PLL's lock and resets the bridge side for 1 ms, so
stops are planted one at a time (a 500 ns stop, a stop of 1.2 ms with the
cable in, and cable pulls), each followed by the host's resume. Each
case loads its state and coordinate records through ``MEM_WR``, runs its
sweeps and compares every interior cell with the model in SDRAM, in a
``MEM_RD`` readback and in the copy-out stream. The cases and directed runs
are listed in the testbench's run record.

Each cell is given to its tile by the balanced rule of section 4.1. Every
``COPY`` row must name the first interior cell of a row of its own tile,
hold that tile's interior width and arrive after the row before it in
tile, plane and row order, except after a resume. The runs that the
62-cell tiles and the wider address and header fields need are listed
below. The first three cases are committed, and the other three are
written by the model's driver when the test runs.

=======================  ==================================================
Run                      Content
=======================  ==================================================
118 × 33 × 5             tiles of W 62 and 60 across and H 19 and 18 down,
                         two sweeps
122 × 9 × 5,             three tile columns of W 44, 44 and 42, and three
8 × 63 × 5               tile rows of H 24, 24 and 23, two sweeps each
118 × 33 × 5, cable      cable pulled once ``DONE_TILES`` reaches 2, the
pull                     resume at a tile above 0 by the rule of the
                         interface document, section 2.4
128 × 110 × 5            14,080 column records, one sweep. While it is busy,
                         ``MEM_WR`` of the level records, of a column record
                         above 0xA39000, at 0xB54FF0 and across 0xB54FFF
                         gets ``WR_NACK`` 2 and writes nothing, and
                         ``MEM_WR`` at 0xB55000 and into a buffer that no
                         latched role names is stored
1,100 × 6 × 5,           row headers with i up to 1,042, and with j up to
6 × 1,100 × 5            1,097, one sweep each
118 × 33 × 5, pulses     ``txe_n`` pulses of exactly 1, 2, 3 and 24 bridge
                         cycles, each of which refuses ``COPY`` words, every
                         payload CRC good
8 × 6 × 5, planted       one ``COPY`` payload word swapped, or dropped, in
                         the host's receive path, which must fail the run
=======================  ==================================================

One committed case runs three Runge-Kutta steps. It is the ``box`` case of
10 × 34 × 7 cells on two tiles of 10 × 19, with walls on every side, so the
host's shell is the mirrored state. Before each sweep after the first, the
host writes the shell of that sweep's input from the model's state, and the
whole input image is then compared with the model. The model's driver
rotates the roles by one buffer a step, so that across the six sweeps every
buffer is read as input, read as start-of-step state and written. The roles
of each sweep are given below.

=====  =====  =============  ======  ===========
Sweep  Input  Start-of-step  Output  ``BUF_SEL``
=====  =====  =============  ======  ===========
1      0      0              1       0x10
2      1      0              2       0x21
3      2      2              0       0x0A
4      0      2              1       0x18
5      1      1              2       0x25
6      2      1              0       0x06
=====  =====  =============  ======  ===========

Every interior cell of all six sweeps must equal the model in SDRAM, in
the ``MEM_RD`` readback and in the copy-out. A wrong expected word planted
in sweep 6 must fail all three comparisons while sweeps 1 to 5 pass.

The host parser counts header and payload words and hunts after any CRC
failure, and it gives filler words no treatment of their own. From every
reopen of the link to the next sync word it requires at least 1,030 words
of 0x00000000, counting again after a close, and the testbench tells it of
each close from the core and bridge domain resets. The runs of the link's
resynchronization are listed below. Each runs on one seed in CI and on
seeds 1 to 8 in ``make top-resets``, and in each the first request after
the last reopen must be answered at its first attempt.

=======================  ==================================================
Run                      Content
=======================  ==================================================
cut ``MEM_DATA``         a 1,024-word ``MEM_DATA`` cut by a core reset of a
                         busy sweep, a loss of the bridge PLL's lock or a
                         cable pull, the host stalled inside it until after
                         the reopen (section 8.12, test 11)
cut ``WR_ACK``           a ``WR_ACK`` cut right behind its sync word by a
                         core reset or a lock loss, the release 1.1
                         counterexample of the framing model (tests 8 and 9)
close in the run         a second close, of the other kind, after one word
                         or 50 or more words of the flush run (tests 9 and
                         12)
owed ``EVENT``           a core reset or an SDRAM-domain reset of a busy
                         sweep, the PAUSED ``EVENT`` first after the flush
                         run (test 10)
``TILES``                reads behind START, after its ``WR_ACK``, behind
                         ``NX`` and ``NY`` writes and through a core reset,
                         each equal to the latched shape's count (test 13)
golden image             registers 0x00 to 0x3F and START answered within
                         100 µs, ``TILES`` 0 (test 14)
=======================  ==================================================

11.3 Mutation check
-------------------

The mutation table is kept with the tests. Each row names a line by its
content and a fault drawn from a fixed list of operators, and a run plants
each active row in a copy of the committed tree and expects its check to
fail. Rows are only added. A row leaves the active set only if its mutant
does not build or its line is deleted, and a row shown to be equivalent
stays listed with its reason.

11.4 Hold
---------

Hold is judged on every routed run by two checks. nextpnr's own analysis
after routing must report no violation. It checks register paths within
one clock on one edge, takes every route at its greatest delay and gives
global clock nets no delay. The routed SDF is then checked again with the
least route delays, for every register-to-register path within one clock,
both edges included. A run fails when either check finds a violation or
cannot establish its result. Crossings are not checked for hold, because
they end in synchronizers or gray-coded pointer registers that the crossing
bound of section 7.4 covers. The skew of the global clock network is
modelled by neither check.
