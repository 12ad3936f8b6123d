# Datapath on the Chip's Clock-Gate Cell

## 1 Cause

`tech_clock_gate` had one output, `clock_enable`, which every datapath register used as a flip-flop
enable on the free clock. The chip's latch-and-AND cell could not take its place, because no register
was clocked by a gate. The wrapper's comment said that the cell's latch delays the gated clock by a
cycle, which it does not: an enable present before rising edge N+1 decides that edge, as a flip-flop
enable would. The registered cycle is the chip's enable flip-flop ahead of the cell (specification,
section 7.7).

## 2 Fix

The wrapper gained a `gated_clock` output, `clk` in the image. The schedule compiler now clocks every
register, unit and delay line that holds under copy k from `gated_clock[k]` and keeps the `ce[k]` term.
The regenerated datapath differs only in these clocks and the schedule report is unchanged. The stencil
engine registers `en` with a plain flip-flop, since its own copy of the wrapper gated nothing and its
output is data. `tb/sim/tech_clock_gate.sv` models the chip's wrapper: the enable flip-flop, a latch
open while `clk` is low, and `clk` AND the latch.

The datapath testbench changed its inputs while `clk` was low and raised `clk` in the same evaluation.
The latch then saw a new input only in the next low half, and a model with the latch fed straight from
`enable` (no flip-flop) passed all three cases. The testbench now evaluates once before each rising
edge, and it prints a digest of every presented output with its cycle.

## 3 Runs

`make datapath` at 839a5fd gave 6 passed, 1 skipped (the slow run) in 78.5 s, against 3 passed in
64 s before with the machine less loaded. With 3,000 evaluations a case, wrapper and cell gave the same
summaries:

| Case | Cycles | Empty slots | Disabled slots | Digest (both) |
|---|---|---|---|---|
| random 20 × 16 × 6 | 47,981 | 2,337 | 634 | 6660263377326890920 |
| flags 10 × 9 × 7 | 48,325 | 2,366 | 648 | 5720223502815851797 |
| bubble 60 × 33 × 6 | 47,085 | 2,301 | 558 | 755355481252524049 |

The check was seen to fail three ways. A model without the enable flip-flop stopped on the datapath's
own slot-counter check:

    Assertion failed in TOP.euler_datapath: slot counter copy 0 differs from the slot counter

A latch open while `clk` is high failed the first evaluation (`flux after 128 enabled cycles`, every
flux word wrong). The same evaluations in rotated order on the model passed against the kernel but
failed the digest comparison.

Lint, the generated-file check, `make unit` (193 passed, 2 skipped), `make blocks` (19 passed),
`make top` (24 passed, 2 strict expected failures) and synthesis with packing passed on the changed
tree. Against synthesis of 7750a29 every flip-flop sits on the same four clock nets (47,909 on core_clk)
and the flip-flop count is equal (49,949), but the FP26 adders map to 30 more CCU2C and the design to
49 more LUT4 (41,776 against 41,727). The cause of that difference was not found, and the changed
netlist was not placed and routed.
