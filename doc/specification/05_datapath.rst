5 Kernel Graph and Datapath
===========================

5.1 Kernel graph
----------------

The kernel is one dataflow graph, written in Python in ``kernel/`` and
exported as ``build/kernel/graph.json``. It is the single definition of the
operation order that the model and the datapath share.

The JSON file is an object with these members:

=============  ==========================================================
Member         Content
=============  ==========================================================
``inputs``     list of input names, in operand-bus order
``constants``  object mapping a constant name to its FP26 bit pattern
``nodes``      list of operations in a valid topological order
``outputs``    object mapping an output name to a node id or input name
``carry``      object mapping a carried input to the output that feeds it
=============  ==========================================================

Each node is ``{"id": "n123", "op": "mul", "args": ["q_x0_y0_z0_mu", "n45"],
"group": "flux_x"}``. An argument names an input, a constant or an earlier
node. The group is one of ``flux_x``, ``flux_y``, ``flux_z`` and ``cell``.
Flags of ``cell`` operations count only for interior evaluations.

5.2 Inputs and outputs
----------------------

The state inputs are named ``q_x{dx}_y{dy}_z{dz}_{var}`` with offsets
``m1``, ``0``, ``p1`` and ``p2`` relative to the evaluation position, for
example ``q_xm1_y0_z0_rho``. The register stencil supplies 19 cells.
The other inputs are the start-of-step center state ``q0_{var}``, the
coordinate terms of section 2.3, ``rk_a``, ``rk_b``, ``rk_c``, and the
carried fluxes ``flux_mx_{var}``, ``flux_my_{var}`` and ``flux_mz_{var}``.

The outputs are ``flux_px_{var}``, ``flux_py_{var}``, ``flux_pz_{var}`` and
the new state ``qn_{var}``. The carry member maps ``flux_mx_{var}`` to
``flux_px_{var}``. The ``flux_my`` and ``flux_mz`` inputs are read from the
flux delay memories by the stencil engine, which stores ``flux_py`` and
``flux_pz`` there.

5.3 Datapath ports
------------------

The schedule compiler emits ``rtl/generated/euler_datapath.sv`` and the
package ``rtl/generated/euler_dp_pkg.sv``. The package gives ``DP_N_IN``,
``DP_N_OUT``, ``DP_LATENCY``, ``DP_FLUX_STAGE``, ``DP_TAG_W``,
``DP_CLUSTERS`` and one index ``DP_IN_<NAME>`` or ``DP_OUT_<NAME>`` per
operand, with names in upper case. For every input it also gives a mask
``DP_READ_<NAME>`` of ``DP_CLUSTERS`` bits, in which bit k is set when
cluster k reads the input. The ports are listed below.

==============  ======  ==================  ===============================
Port            Dir     Width               Meaning
==============  ======  ==================  ===============================
``clk``         in      1                   core_clk
``rst_n``       in      1                   core reset, active low
``en``          in      1                   unit clock enable
``phase``       in      3                   free-running cycle count mod 8
``issue``       in      1                   start an evaluation, only at
                                            phase 0
``issue_tag``   in      DP_TAG_W            tag carried with the evaluation
``operands``    in      DP_CLUSTERS ×       inputs, one copy per cluster,
                        26·DP_N_IN          held for 8 cycles from the
                                            issue cycle
``flux_valid``  out     1                   fluxes of an issued evaluation
``flux_tag``    out     DP_TAG_W            its tag
``flux``        out     26·15               ``flux_p{x,y,z}_{var}``
``out_valid``   out     1                   new state of an issued
                                            evaluation
``out_tag``     out     DP_TAG_W            its tag
``result``      out     26·5                ``qn_{var}``
``flags``       out     3                   flags of that evaluation
==============  ======  ==================  ===============================

Cluster k reads only copy k of ``operands``, and only the inputs whose
``DP_READ`` mask has bit k set. The other inputs of a copy are ignored, and
the testbenches drive them with new junk in every cycle.

``flux_valid`` is asserted DP_FLUX_STAGE cycles after the issue and
``out_valid`` DP_LATENCY cycles after it. The tag's bit 0 marks an interior
evaluation, which gates the flags of ``cell`` operations. The datapath
never stalls. Each −x flux register is written only when that flux leaves
its unit in an issued evaluation, at or before the flux stage, so an empty
issue slot never disturbs a carried value.

5.4 Timing
----------

The datapath runs one cycle behind its ports. The clock-enable copies, the
issue bit, the tag and the phase are registered on entry, so an
evaluation's internal cycle 0 is the cycle after its issue, and the
internal phase is ``phase`` minus one. An operation that starts in internal
cycle t occupies slot t mod 8 of its unit and reads its operands through
the multiplexers in that cycle. They are registered at the end of the
cycle, so the unit sees them in cycle t + 1 and the result leaves the unit
in cycle t + 1 + L, where L is the class latency of ``kernel/units.json``.
The result can be read from cycle t + L + 2. The package constants count
from the issue at the ports.

The carried inputs (``flux_mx_*``) are not on the operand bus, so
DP_N_IN counts the other inputs, in the graph's order. The DP_OUT indices
of the fluxes count within ``flux`` and those of the new state within
``result``, both from 0. DP_TAG_W is 8.

The events of one evaluation are placed as follows.

=================================  ==========================================
Event                              Port cycles after the issue
=================================  ==========================================
Operand bus read                   1 to 7
Operands of an operation           t + 1
started at internal t
``flux_valid`` and ``flux``        DP_FLUX_STAGE
``out_valid``, ``result``,         DP_LATENCY
``flags``
=================================  ==========================================

5.5 Clock enable
----------------

``en`` may change only at the start of a cycle in which ``phase`` is 0. It
feeds CE_COPIES instances of ``tech_clock_gate``, and each copy enables at
most 512 flip-flops, counting the units' own registers. Those registers
take the copy's ``gated_clock`` as their clock (section 7.7). The copies carry
``keep_hierarchy``, and a synthesis flow must keep them as separate
instances (``read_slang --keep-hierarchy``), because a flattened flow
merges the equal registers into one. The copies change at the start of
internal phase 0, so a disabled stretch is a whole number of slots. While a copy is low every register of its group holds, and an
evaluation in flight resumes where it stopped because the free-running
``phase`` has come round to the same value. An issue is accepted only in a
slot in which ``en`` is asserted. ``flux_valid`` and ``out_valid`` are
qualified with the enable, so every result is presented exactly once.

5.6 Schedule
------------

The schedule compiler (``python3 -m sched``) reads the kernel graph and
``kernel/units.json`` and writes the package, the datapath and the
schedule report. Every operation gets a unit of its class and a start
cycle, with one operation per unit in each of the eight slots. A class
starts with ⌈n / 8⌉ units for n operations. Without recurrences a modulo
schedule at II = 8 always exists at that count, so a class is raised only
by the rounding of its slots to whole units in every cluster (section 5.7)
or when a value cannot be stored (more than eight delay-line reads).

Operations are list-scheduled by height, the longest path to an output with
L + 2 cycles per operation. The y and z faces start one and two cycles
after the x face, so the same operation of the three faces falls into three
neighbouring slots and can share a unit. A second pass moves each
operation, or each such face triple together, within its slack. It reduces
storage and spreads repeated reads of one operand over different slots,
because reads in one slot can never share a multiplexer input.

The kernel graph gives the figures below.

=======  ==========  =====  ============
Class    Operations  Units  Slots used
=======  ==========  =====  ============
FADD     331         43     96%
FMUL     286         36     99%
RCP      7           1      88%
SQRT     6           1      75%
EOS      7           1      88%
=======  ==========  =====  ============

DP_LATENCY is 189 and DP_FLUX_STAGE is 132. The package holds the values of
the current graph.

5.7 Clusters
------------

Before scheduling, the operations are partitioned into four clusters, one
for each quarter of the unit area: columns 18 to 71 and 72 to 125, rows 0
to 47 and 48 to 94. The three operations of a face triple share a cluster,
and every operation of a class with one unit (RCP, SQRT, EOS) goes to the
cluster of that unit. The partition is annealed against the wiring it
leaves between clusters. Every cluster that reads a value produced in
another cluster costs the distance between the two clusters' centres, and
every cluster that reads a bus operand or writes an output costs its
distance from the engine at tile (72, 46).

Each cluster's slots of a class are rounded up to whole units. A class
with several units may use at most its initial count plus three, one for
every cluster after the first. A cluster holds at most an even share of
the initial units, rounded up (21 for the kernel graph), and
never more units than its 24 sites. A unit added later because a value
cannot be stored must keep these limits, or the compile stops with an
error. With room for 1.08 times an even share (22 units), two clusters
took 22 units against 19 in the other two, and the routing overuse gathered
in them. The units of a class in one cluster
are then scheduled as a resource of their own, so every slot table of
section 5.6 holds per cluster, and an operation is bound only to a unit of
its own cluster, on one of the cluster's sites.

The delay lines of each cluster take their write and read addresses from a
kept copy of the slot counter of their own. A copy loads the value that the
counter takes at the same clock edge, so it equals the counter from the
first cycle after reset, and a simulation check stops on a difference.
Sharing one counter, the delay lines of all four quarters also shared
their read-address subtractors across the die.

Every unit reads operand inputs from its own cluster's copy of the operand
bus. An input that the datapath holds in a capture register or delay line
has all of that storage in one cluster, the one whose units read it most,
counted in multiplexer inputs. A tie goes to a cluster that reads the input
from the bus anyway, then to the lower cluster number. The storage loads
from that cluster's copy and counts slots with that cluster's counter. For
the kernel graph the 134 inputs give 165 input-cluster pairs, with 113
inputs read in one cluster, 13 in two, 6 in three and 2 in four.

The site table lists the clusters with their tile rectangles and the cells
of their slot counter copies and input storage, and gives every unit its
cluster. The floorplan holds the cells of each cluster's units, with their
taps, delay lines and value registers, and the cluster's input storage in
the cluster's rectangle widened by four tiles on every side, so that wiring
between the units of one cluster stays inside that quarter of the die. The
engine's per-cluster copies of the stencil line registers and operand
registers are not in the site table, and the floorplan holds each copy in
its cluster's rectangle by its instance name. With a margin of two tiles,
seed 1 of d7f60ec was still in the static placer's strict legaliser when
seeds 2 to 4 had finished placing, and with four it placed. A logic cell (TRELLIS_COMB) that matches a cluster's
prefixes is also left free when any load of its output matches another
region's prefixes or none. Synthesis merges equal logic of several units
into one cell named after one of them, such as the phase increment that
every unit's phase copy loads, and the static placer's legaliser stalls on
such a cell when it is held in one cluster with its loads held in others.
The rule is applied once, against the prefixes. Applied again to the
logic feeding each freed cell until nothing more changed, it walked back
through whole units from their outputs and freed 12,662 cells instead of
577.

5.8 Binding and operand multiplexers
------------------------------------

Binding is free within a cluster. The aligned face triples are placed on one unit first,
and the remaining operations go to the unit that adds the fewest
multiplexer inputs. Every unit also has a virtual site, one of 96 sites of
9 by 12 tiles in columns 18 to 125, clear of the SDRAM controller's strip.
The binding is then annealed. A move exchanges one or three neighbouring
slots between two units of a class in one cluster with a random operand
order for ``add``, ``mul`` and ``max``, or moves a unit to another site of
its cluster and swaps it with the unit there. A slot is never given up for
a narrower multiplexer.

The annealing cost adds wire to the multiplexer weight. Every distinct
source of a port counts 26 bits times the Manhattan distance from the
source's site to the port's unit. A tap, window register or delay line
sits with the unit that writes it. The operand bus and the outputs sit at
the stencil engine, which is taken as tile (72, 46) on the middle EBR row.
The estimate keeps that one point for every cluster's copy of the bus.
A unit with multipliers adds 72 bits for each MULT18X18D times its
distance from the nearest DSP row (rows 10, 34 and 58). One LUT4 weighs
the same as about 55 bit-tiles. Heavier wire weights of 0.2 and 0.4 per
bit-tile in the binder's units cut little more wire and cost 9 to 13%
more multiplexer LUT4.

The compiler writes the sites to ``rtl/generated/euler_dp_sites.json``.
Each unit entry gives its class, site column and row, a tile rectangle
``[x0, y0, x1, y1]`` and the prefixes of its cells in the flattened
netlist under ``u_engine.u_datapath``. These are the unit instance, its
multiplexers and control register, the signals named after the unit and
the value registers and delay lines of its results. Storage of bus inputs
is listed under its cluster. The rectangles do not yet account for the DSP
and EBR columns or for the logic outside the datapath.

The schedule report gives the wiring estimate below for the kernel graph.
The first column is the binding without a wire term, the second the
binding with the wire term over the whole unit area, and the third the
clustered binding of section 5.7.

==============================  ==========  ==========  =========
Figure                          No wire     Wire term   Clusters
==============================  ==========  ==========  =========
Wiring estimate, bit-tiles      883,821     728,839     656,455
Unit to unit, bit-tiles         572,702     418,483     346,112
Unit-to-unit edges              463         407         378
Edges across x = 63             157         100         61
Edges across y = 47.5           169         103         45
Multiplexer LUT4                12,985      13,594      13,412
==============================  ==========  ==========  =========

Every unit port has a select register loaded from ``phase``, so its
multiplexer sees a registered binary select for the current slot, and an
operand register after the multiplexer. The select and opcode registers of
each unit are one ``tech_copy_reg``, a register that synthesis keeps as its
own copy. Units with equal select sequences would otherwise share one merged
register whose loads span the die. The unit's first stage therefore
starts at a register, as in the units' out-of-context timing, and the
multiplexer has a cycle of its own. Each multiplexer is a ``tech_mux``,
which maps every bit onto the slice multiplexers with its inputs padded to
a power of two. The cells per bit of an N-input port are given below.

=======  ======  ======  ======
Inputs   LUT4    PFUMX   L6MUX
=======  ======  ======  ======
1        0       0       0
2        1       0       0
3 or 4   2       1       0
5 to 8   4       2       1
=======  ======  ======  ======

5.9 Value storage
-----------------

A value of an evaluation is written at the end of a cycle W, which is the
cycle its result leaves the unit, the carry stage of a carried flux, or
internal cycle 6 for an input. It is then held in the elements below, and
a reader takes it from whichever element holds it in the reader's cycle.
A value read by several operations is stored once.

==================  =====================  ==================================
Element             Holds the value in     Built from
==================  =====================  ==================================
Operand bus         cycles 0 to 6          the cluster's copy of
                                           ``operands``, inputs only
Tap k               cycle W + k, k ≤ 8     register k of the unit's tap line
Capture register    W + 1 to W + 8         loaded in phase W mod 8, inputs
                                           and carried fluxes
Window register     W + 9 to W + 16        loaded in phase W mod 8 from tap 8
                                           or the capture register
Read register       X + 1 to X + 8         loaded at the end of cycle X from
                                           the value's delay line
==================  =====================  ==================================

Each unit has one tap line, a shift register that moves its result one tap
a cycle and is as long as its furthest reader needs. Reads of results from
one unit at the same distance then share a multiplexer input, which is the
case for the three faces of an aligned triple.

A value read more than 16 cycles after W has a delay line ``dp_delay``
(26 bits, 16 or 32 entries, written in phase W mod 8 at address
``slot_count``). ``slot_count`` advances at the end of every enabled cycle
of internal phase 7. A read register loaded at the end of cycle X reads
address ``slot_count`` − k, where k is the number of phase-7 cycles from W
to X − 1, modulo the depth, and X ≤ W + 8 · depth − 1. The address is
registered in the cycle before the read, from the counter's next value.
The read registers of one value are loaded in different phases, because
the delay line has one read port.

5.10 Carried flux
-----------------

``flux_px_v`` leaves its unit at internal stage S_v, its carry stage. At the end of
that cycle, when ``valid_stage[S_v]`` and the enable are set, the carry
register loads the new flux. At the same edge the evaluation's copy
``r_flux_mx_v`` takes the carry register's old value, which is the flux of
the previous issued evaluation. Readers of ``flux_mx_v`` start at S_v + 1
or later. An empty slot never loads the carry register, so the flux is
carried over any number of empty slots. The carry registers reset to zero.
The carry stage is the cycle the flux leaves its unit, which is before
DP_FLUX_STAGE for every flux but the last.

5.11 Flags
----------

The flags of an operation are taken from its unit in the cycle its result
leaves the unit, and ORed into a three-bit pipeline that moves with the
evaluation. Flags of ``cell`` operations are ANDed with bit 0 of the tag at
that stage. ``flags`` shows the pipeline at DP_LATENCY while ``out_valid``
is asserted and is zero otherwise.

5.12 Cost
---------

The schedule report gives every port's width and cost, the storage and
the delay lines. The table below compares its estimate for the current
graph with synthesis (Yosys ``synth_ecp5``) of the datapath with the units
as black boxes, so that only the routing, storage and pipelines are
counted.

=================  ==========  ===========
Cells              Estimate    Synthesis
=================  ==========  ===========
LUT4               12,855      15,559
PFUMX              6,110       2,494
TRELLIS_DPR16X4    707         707
Flip-flops         26,109      25,584
=================  ==========  ===========

Synthesis uses about 21% more LUT4 than the estimate. The routing and
storage alone exceed the 6,500 LUTs of the requirements' resource table,
because the 175 unit ports have 832 inputs. These figures are for an
earlier binding. The present clustered binding's report estimates 13,412
LUT4 for the multiplexers and 14,892 in all, and the datapath's own
synthesis has not been repeated.

5.13 Checks
-----------

A schedule is accepted only when an independent checker finds, from the
emitted plan alone, that:

- Every graph operation is placed once, on a unit of its class, with the
  op code of ``kernel/units.json``, and no unit has two operations in one
  slot.
- Every operation starts at least L + 2 cycles after each operand's
  producer starts, and after the carry stage for a carried flux.
- Every operand source holds the operand of the same evaluation in the
  cycle it is read, worked out through the registers, tap lines and delay
  lines.
- The carry registers load from the unit that produces their flux, at its
  stage, under the valid bit.
- Each output holds its value at DP_FLUX_STAGE or DP_LATENCY.
- The flags of each operation are taken once, from its unit, when its
  result leaves it, and gated by the tag for ``cell`` operations.

The tests in ``sched/tests`` show the checker rejecting a broken
dependency, a unit with two operations in one slot, a misloaded tap
register, a missing window register, a wrong delay-line offset, a wrong
carry stage, an ungated carry and ungated cell flags. A cycle-accurate
simulation of the plan with symbolic values, random empty slots and random
``en`` must give every output and flag set of a straight evaluation of the
graph. The emitted RTL is run in Verilator with hash-function stand-ins for
the units under the same stimulus and compared with the graph evaluated
with the same functions.
