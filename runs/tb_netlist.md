# Testbench Run: Synthesized Netlist

## 1 Run

The netlist of `make synth` (Yosys 0.69, `synth_ecp5 -nowidelut`) is written back to Verilog with
`read_json`, `delete t:$scopeinfo`, `chformal -remove` and `write_verilog -noattr`, and built in
Verilator 5.046 with the top-level testbench unchanged. The ECP5 cells come from Yosys's
`cells_sim.v` where it lies, except those given in `tb/sim/ecp5_netlist_cells.v`, which is read
first so that its modules win. The command is

    make tb-netlist

which runs sweep 1 of `tests/cases/random_10x9x7` with the default disturbances (wandering and
stopping bridge clock, flag gaps, host stalls, coordinate reads during the sweep, one header and
one payload fault planted in the load). On d18536c, with the cell models of 49bc9ce, it ended

    [  2981.184 us] sweep 1: 90 interior cells, SDRAM 0 wrong, readback equal, COPY 0 wrong 0 missing
    bridge words                 4379 words to the device, 2598 from it
    simulated time               2.985 ms
    PASS: 0 errors

The Verilator build took 853 s with two jobs and 5.1 GB on a host with a load average near 20, and
the run 3 min 3 s. The target is in `make full` and not in `make test` because of the build.

## 2 Cause of the Silent Device

The first netlist run answered nothing: the host model sent 68 words (17 requests), the device
sent none, and every request timed out, while refresh ran and the LEDs read 0xF. Yosys 0.69 gives
DP16KD in `cells_sim.v` as an empty black box, so all 149 block RAMs of the netlist read zero, the
host bridge's receive FIFO among them, and the parser never saw a sync word. The new DP16KD model
stores 1,024 rows of 18 bits with the INITVAL layout of Yosys's mapping (16 rows in 20-bit slots),
places 9-bit words in half rows and 36-bit words in row pairs, takes byte enables from the low
address bits at 18 and 36 bits, and follows the three write modes. It stops the run on output
registers, an asserted output reset or any other unmodelled setting.

The file also gives the unregistered MULT18X18D, the ODDRX1F of the forwarded clock, the
tristate buffer `$_TBUF_` and a USRMCLK stub, none of which Yosys models, and a TRELLIS_IO of its
own, because Yosys's compares T with 1'bz, which Verilator cannot build at a top-level pin.

The RTL's simulation wrappers put 4.5 ns on every SDRAM output and 0.5 ns on the data input, and
read capture depends on them. The netlist has none, so the ODDRX1F and TRELLIS_IO models carry the
same delays. The command and address registers drive their ports directly and change 4.5 ns
earlier than in the RTL run, but the SDRAM model samples them only at rising edges of the clock
pin, 7.75 ns after the register edge, where both runs hold the same values. A netlist run without
the pad delays was not tried.

## 3 Design Fault: Undefined Byte Enables

With the block RAMs modelled, the first netlist answered every request and its sweep matched, but
the host model flagged every device word:

    host 2635.386 us: byte enables not all set on a device word
    FAIL: 689 errors

The host port drove `usb_be` from `pin_be_out`, a register that only its asynchronous reset loaded
(to 4'hF). read_slang turns such a register into an undefined constant, so the netlist drove x at
the four `usb_be` tristate buffers, which two-state simulation reads as zero. On the device the
enables would be whatever the placer makes of x, so a device word could leave with no byte
enabled. The RTL simulations could not show this. A ten-line design with the same register gives
the same x, and the x is already present in read_slang's output before any optimization.

The fix in d18536c makes the enables a constant `assign pin_be_out = 4'hF`. To find the pattern
without a netlist run, `tools/netlist_undefined.py` lists every cell input and top-level output
that synthesis tied to x, except RAM data inputs and the address of a RAM port whose clock enable
is tied low. On the image before d18536c it reported exactly the four `usb_be` buffers, and at
d18536c

    netlist_undefined: 136128 cells, 0 undefined pins, 1644 RAM pins left undefined

`make netlist-undefined` runs it in `make test` (3 s after synthesis).

## 4 Results

The runs are listed below, each with sweep 1 only.

| Cell models | Netlist | Case | Interior cells | Result |
|---|---|---|---|---|
| Yosys's, DP16KD a black box | earlier image, commit not recorded | rest_8x6x5 | none reached | 17 requests unanswered, 0 device words |
| 49bc9ce | same | rest_8x6x5 | 8 of 8 equal | 689 errors, byte enables on every device word |
| 49bc9ce | 5d694b3 | random_8x6x5 | 8 of 8 equal | 558 errors, byte enables on every device word |
| 49bc9ce | d18536c | random_10x9x7 | 90 of 90 equal | PASS |
| 49bc9ce | d18536c, one LUT4 INIT bit flipped | random_10x9x7 | 1 of 90 equal | FAIL |

The planted run flips bit 8 of the LUT4 that forms the sign of `u_fadd_00`'s result (INIT
16'hfb08 to 16'hfa08, so a negative sum with the other three inputs low comes out positive):

    make tb-netlist "NETLIST_EDIT=setparam -set INIT 16'b1111101000001000 c:u_engine.u_datapath.u_fadd_00.s2_sign_LUT4_D"

(That cell name holds for the netlist of d18536c only; section 8 gives the command for d9cea2a.)

The planted netlist differed from the clean one in that one line. Its run reported

    [  2981.184 us] sweep 1: 90 interior cells, SDRAM 89 wrong, readback wrong, COPY 89 wrong 0 missing
      2981.184 us: sweep 1 cell (2,2,2) in SDRAM: 0eec15a 0ff394d 30534d4 1015bfe 2f731aa, model 0eec15a 0ff394d 30534d4 10159c6 2f731aa
    FAIL: 16 errors

and `make tb-netlist` stopped with status 2.

## 5 Cell Model Check

`tests/tech/test_netlist_cells.py` (in `make unit`, 14 s) synthesizes block RAMs at 4, 9, 18 and
36 bits (the SRAM wrapper at 144, 26 and 4 bits, byte writes, a 36-bit table ROM and a RAM read on
a second clock) and two multipliers, and runs the netlist beside the RTL for 100,000 cycles of
random stimulus. All outputs agreed on every cycle. With the two rows of a 36-bit word swapped in a
copy of the models, 514,071 compares differed, and the test requires a difference there. Flipping
the half-row order of 9-bit words or the skipped ninth bit of narrow words changes nothing that a
netlist can see while both ports of every RAM have one width and only the 36-bit ROMs hold
INITVAL contents, which is the case in the image.

## 6 Not Checked

- One case and one sweep. The second sweep, the directed resets and link losses, the golden image
  and the trace were not run on the netlist.
- The netlist runs without delays apart from the pad delays above, so no setup or hold inside the
  device is checked.
- Two-state simulation reads every x as zero. The static check covers synthesis constants, but not
  x that a simulator would carry from an uninitialized RAM word.
- A read of a word that the other port of a DP16KD writes on the same edge returns the old word,
  where the device's is undefined. The RTL's SRAM wrapper returns the inverted word in that case,
  so the RTL runs would show a design that relies on it.
- GSR is not modelled. Every TRELLIS_FF starts at its REGSET value, as after configuration.
- The Verilator trace build of the netlist (`--trace`) stopped with an internal error in an
  earlier attempt and was not tried again.

## 7 Run at dba28d9

`make tb-netlist netlist-undefined` was run again from a clean checkout of dba28d9, whose RTL adds
the PROGRAMN open drain at the top level, the trace fixes, the core reset that follows an
SDRAM-domain reset and the host port's dropped transmit word. It ended with the same result line
and `PASS: 0 errors`, and the undefined-constant check reported 0 undefined pins in 136,263 cells.

## 8 Run at d9cea2a

The bridge pins moved into their I/O logic behind the bridge PLL after dba28d9, and the netlist
now holds two `EHXPLLL` and two `DCCA` cells. `make tb-netlist` from a clean checkout of d9cea2a
failed three times before it passed. Each cause and its fix are listed below.

| Run | Result | Cause | Fix |
|---|---|---|---|
| d9cea2a as committed | 68 words to the device, 0 from it, 17 requests unanswered | the plain outputs (`usb_rd_n`, `usb_oe_n`, `usb_wr_n`) left the netlist with no pad, so, launched on CLKOS 1.042 ns ahead of bridge_clk, each strobe reached the host model one cycle early | the netlist build inserts an `OB` at every plain output except `programn_n` (`iopadmap`), and the new `OB` model carries the bidirectional pad's 4.5 ns output delay |
| with `OB` | sweep 1 equal, 2,448 errors, byte enables not all set on every device word | the `usb_be` pads take a tied-high output (`I` = 1), which the pad model's `always @(I)` never saw change, so it drove 0 | the pad models take `I` and `T` once at 1 ps |
| pads start from `I` at time 0 | 1,515,085 SDRAM protocol errors from 2 us | the pad copied `I` at time 0 before the command registers were preset, and `sdram_cs_n` then held 1 with no change for the model to follow | as above, at 1 ps, after the values of time zero have settled |
| pads take `I` and `T` at 1 ps | PASS | | |

The passing run ended

    [  2976.445 us] sweep 1: 90 interior cells, SDRAM 0 wrong, readback equal, COPY 0 wrong 0 missing
    bridge words                 4363 words to the device, 2448 from it
    simulated time               2.980 ms
    PASS: 0 errors

The Verilator build took 11 min with three jobs beside four place-and-route runs and a CI run,
and the run 3 min 44 s. The RTL run keeps the bridge registers on bridge_clk itself, because the
PLL's simulation model passes its input on, so the first cause could not show there. The
netlist's SDRAM command and address outputs now carry 4.5 ns as in the RTL run, where before this
change they drove their ports directly. The netlist script moved from `edit.txt` to `script.ys`,
which holds every Yosys command of the netlist step and is rewritten only when its text changes,
so a change of the script rebuilds the netlist.

The planted run of section 4, given as written there, passed on this netlist (`PASS: 0 errors`),
because synthesis now names that LUT differently and `setparam` on an empty selection changes
nothing. The planted command therefore asserts its selection first. On d9cea2a the sign LUT of
`u_fadd_00` is `s2_sign_LUT4_A` (INIT 16'hacaa, with the sign on A and the zero and infinity
flags on D and C), and clearing bit 1 makes a finite negative sum positive:

    make tb-netlist "NETLIST_EDIT=select -assert-count 1 c:u_engine.u_datapath.u_fadd_00.s2_sign_LUT4_A; \
      setparam -set INIT 16'b1010110010101000 c:u_engine.u_datapath.u_fadd_00.s2_sign_LUT4_A"

The planted netlist differs from the clean one in that INIT alone (16'haca8), and its run ended

    [  2976.445 us] sweep 1: 90 interior cells, SDRAM 89 wrong, readback wrong, COPY 89 wrong 0 missing
    FAIL: 16 errors

with status 2. The old cell name under `select -assert-count 1` stops Yosys with `Assertion
failed: selection contains 0 elements`. The pad delays remain the assumed 4.5 ns and 0.5 ns of
the RTL's SDRAM wrappers, not routed figures.

## 9 Planted Fault Found through its Register

The planted runs of sections 4 and 8 named the LUT by its synthesized name, which changed between
two syntheses and once left an edit that changed nothing. `make tb-netlist-planted` now finds the
LUT afresh on each netlist with `tools/netlist_plant.py`. The tool starts from bit 25 of
`u_engine.u_datapath.u_fadd_00.y`, the registered sign of the adder's result, whose name synthesis
keeps. It follows that bit to the `TRELLIS_FF` that drives it and from the flip-flop's `DI` to the
driving `LUT4`. It stops with a one-line reason when it finds no LUT or more than one, and when the
name pattern that it writes would select any other cell. The edit inverts all 16 INIT bits, so
every result of `u_fadd_00` leaves with its sign flipped except a NaN, which clears the register
through LSR. The Yosys commands assert the cell with its old INIT before `setparam` and with the
new INIT after it, and the bench is built in its own folder (`build/tb/netlist_planted`).

The target passes only when the bench run ends with a non-zero status, a sweep line with wrong
cells and the closing `FAIL:` line. A run that passes, a build that fails and a run that stops
before its sweep line all fail the target. The tool's choice is kept in
`build/netlist_plant/choice.txt` and the bench's output in `build/netlist_plant/bench.log`.

Both targets were run at 95c8ad3 on the netlist that `make full` had synthesized from 4781b59,
read in place through `NETLIST_JSON` with `make -o synth`. The RTL and synthesis scripts are those
of 4781b59, and the stage digest of that synthesis equals the one of this checkout's. `make synth`
itself was not run. The tool chose

    register   u_engine.u_datapath.u_fadd_00.y[25]
    flip-flop  u_engine.u_datapath.u_fadd_00.y_TRELLIS_FF_Q_16
    LUT4       u_engine.u_datapath.u_fadd_00.s2_sign_LUT4_A
    inputs     A u_engine.u_datapath.u_fadd_00.s2_sign, B u_engine.u_datapath.u_fadd_00.s2_zero, C u_engine.u_datapath.u_fadd_00.s2_zero_sign, D u_engine.u_datapath.u_fadd_00.s2_infinite
    loads      1 cell inputs on Z
    INIT       16'haae2 to 16'h551d, output inverted

The cell keeps the name of d9cea2a, but its inputs come in another order and its INIT differs
(16'hacaa there). The written netlists of the two runs differ in that INIT line alone. The two runs
are compared below. Each ran with three compile jobs on a host with a load average of 12 to 13.

| Target | Sign LUT INIT | Sweep 1 | Bench result | Target | Build | Run |
|---|---|---|---|---|---|---|
| `make tb-netlist` | 16'haae2 | 90 of 90 equal in SDRAM, readback and copy-out | `PASS: 0 errors` | passed | 633 s | 3 min 34 s |
| `make tb-netlist-planted` | 16'h551d | 90 of 90 wrong in SDRAM, readback and copy-out | `FAIL: 16 errors` | passed | 601 s | 5 min 50 s |

The planted run ended

    [  3007.888 us] sweep 1: 90 interior cells, SDRAM 90 wrong, readback wrong, COPY 90 wrong 0 missing, 15 rows 0 misplaced, largest header i 2 j 6
      3007.888 us: sweep 1 cell (2,2,2) in SDRAM: 0eec1d8 0fd47a2 30534d0 3015d5c 2f7285a, model 0eec15a 0ff394d 30534d4 10159c6 2f731aa
      3007.888 us: 90 cells wrong in SDRAM in all
    FAIL: 16 errors
    netlist_plant: planted run failed as required, sweep 1: 90 interior cells, SDRAM 90 wrong, readback wrong, COPY 90 wrong, FAIL: 16 errors

and the clean run

    [  3007.888 us] sweep 1: 90 interior cells, SDRAM 0 wrong, readback equal, COPY 0 wrong 0 missing, 15 rows 0 misplaced, largest header i 2 j 6
    bridge words                 4235 words to the device, 3628 from it
    simulated time               3.011 ms
    PASS: 0 errors

Given the clean run's output, the verdict refused it with status 1, once as
`the planted bench run passed with status 0 (PASS: 0 errors)` and once, with the status given as
2, as `the planted bench run found no wrong cell`.

`tests/tech/test_netlist_plant.py` (in `make unit`, 18 tests in 2 s) synthesizes a small design
whose 2-bit result register is loaded from two LUTs and a second register that is loaded straight
from a flip-flop. It checks that the LUT chosen for one result bit reads exactly the inputs of that
bit's expression, that the edit applied by Yosys inverts every INIT bit of that LUT and changes no
other cell, and that an internal name (`$abc$42$lut`) is matched with wildcards. It requires the
refusals of a register without a LUT, of two LUTs, of a missing register or bit and of two cell
names that one pattern matches, and that a refusal leaves no edit file behind. Seven verdict cases
must be refused. Each planted bug in a copy of the tool below made tests fail.

| Bug planted in the tool | Tests failed |
|---|---|
| several candidates accepted, the first taken | 2 |
| INIT bit 0 flipped in place of all 16 | 2 |
| wrong-cell check of the verdict removed | 1 |

`tests/flow` passed (16 tests) with the new part among the 28 steps of `make full`. With its wait for
synthesis removed from the Makefile, the release graph test failed in 3 of 4 tries and passed once,
because the ordering check rests on the stand-ins' timing.

Not checked:

- `make full` with the new part was not run. Its clean and planted netlist builds compile at the
  same time after synthesis with three jobs each, which oversubscribes the 15 cores for about ten
  minutes.
- The fault inverts a whole LUT and so makes every cell wrong. A fault that corrupts a few cells,
  such as the single INIT bit of section 8, was not run with the tool.
- The verdict accepts any run with wrong cells and a `FAIL:` line, including one in which other
  errors also occur.
