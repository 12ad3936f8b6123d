# Mutation Check Runs

## 1 Table

The table `tests/mutation/table.csv` was committed before the first run. The rows are listed below with the
seed of each draw.

| Row | Group | Line | Fault | Status |
|---|---|---|---|---|
| M01 | fpu | `fp26_add.sv`, significand of the larger operand | hidden bit `1'b1` to `1'b0` | active |
| M02 | model | `grid.cpp`, map factor in y | `y + 0.5` to `y - 0.5` | active |
| M03 | datapath | `dp_delay.sv`, `DEPTH = 16` default | 16 to 17 | equivalent |
| M04 | datapath | `euler_datapath.sv`, `ce[15]` enable | `ce[15]` to `ce[14]` | equivalent |
| M05 | datapath | `euler_datapath.sv`, a delay register load | `<=` to `>` | removed |
| M06 | datapath | `euler_datapath.sv`, read address of the n513 delay line | `- 4'd2` to `+ 4'd2` | active |
| M07 | constraints | `chepstow.lpf`, `sdram_dq[31]` on M5 | ball M6 | removed |
| M08 | constraints | `chepstow.lpf`, `sdram_dq[9]` on B2 | ball B3 | removed |
| M09 | constraints | `chepstow.lpf`, `usb_data[26]` on N18 | ball N20 | active |
| M10 | datapath | `euler_datapath.sv`, `ce[20]` enable | `ce[20]` to `ce[19]` | equivalent |
| M11 | datapath | `euler_datapath.sv`, idle slot 7 of `fadd_43` | op add to sub | equivalent |
| M12 | datapath | `euler_datapath.sv`, slot 2 of `fadd_01` | `<=` to `>` | removed |
| M13 | datapath | `euler_datapath.sv`, slot 5 of `fadd_27` (n452) | op add to sub | active |
| M14 | host_parser | `host_parser.sv`, data valid of a trace answer | `!= '0` to `== '0` | active |
| M15 | sdram | `sdram_engine.sv`, precharge wait of a bank | `T_RP - 1` to `T_RP - 2` | active |
| M16 | sequencer | `sweep_sequencer.sv`, last tile column in SEEK | `==` to `!=` | active |

M03 is equivalent because every `dp_delay` instance sets DEPTH, and M04 because every clock-enable copy comes
from the same `en_sample`. M05 hit a non-blocking assignment, which gives a mutant that does not build, so
the relational operator was changed to skip a statement-level `<=` and the row was set aside. M07 and M08
do not build either. A three-pin design run through nextpnr-ecp5 showed both outcomes:

    ERROR: IO pin 'a$tr_io' constrained to pin 'M6', which does not exist for package 'CABGA381'.
    ERROR: Cell 'b$tr_io' cannot be bound to bel 'X0/Y35/PIOC' since it is already bound to cell 'a$tr_io'

The site operator was changed to move a pin to the next free ball of its package row, and M09 was drawn.

## 2 Runs

The first run failed on its own guard. The model check runs `tests/model` and `model/tests` together, and
both held a `test_model.py`, so pytest stopped at collection and the unchanged copy failed. The guard
reported it as an error and the run exited 1, although M02 was reported caught. The file in `tests/model` was
renamed to `test_model_cases.py`.

The second run found M06's line gone, because the working copy of the generated datapath had been
regenerated without that delay line. Copies now come from `git archive HEAD`, so a run checks the committed
tree as CI does.

| Run | Baselines | M01 | M02 | M06 | Exit |
|---|---|---|---|---|---|
| 1 | model fails (module name clash) | caught | caught | caught | 1 |
| 2 | pass | caught | caught | line not found | 1 |
| 3 | pass | caught, 78,906 of 82,628 add vectors differ | caught by `model/tests` (cases no longer current) | caught, flux_pz_th and qn_th differ | 0 |

Run 3 took 3 min 51 s on 15 cores. With the checks run side by side, the same table took 1 min 20 s and
gave the same outcome. The miss path was seen once by running the equivalent row M03 as if it were active:
the run reported it MISSED and exited 1.

The datapath was then regenerated with operand registers ahead of every unit (latency 196, flux stage 132),
and the n513 value no longer passes through a delay line, so M06 was removed because its logic was deleted.
The next draws gave M10, equivalent like M04, and M11, an op change in a slot that holds no operation, which
the run missed as expected. M12 hit a non-blocking assignment after a case label, which the relational
operator's assignment test had not covered, so the test was extended and the row set aside. M13 was caught.

The last run, on the committed tree with the reworked adder and multiplier and the regenerated datapath, gave
the outcome below, with exit status 1. It took 3 min 7 s while other jobs loaded the machine.

| Row | Check | Outcome |
|---|---|---|
| M01 | fp_rtl | caught |
| M02 | model | caught |
| M09 | constraints | missed, `check_pins.py` reports PASS |
| M13 | datapath | caught, flux_pz_mu differs from the first evaluation on |

## 3 Open Points

M09 is missed. Moving `usb_data[26]` from N18 to the free ball N20 keeps it in its bank and I/O standard, so
the pin check passes, while on the board the port would drive a ball that is not wired to it. The pin plan
(`doc/pin_plan.rst`) is generated from the LPF by `constr/pin_plan.py`, and nothing checks that the committed
plan is current, so the moved pin passes unnoticed. A check that regenerates the plan and compares it with
the committed one would catch it, and the constraints check of `run.py` would then run it as well. Until
then the mutation check fails.

M02 was caught by the model's own check that the committed cases are current, not by `tests/model`, because a
shifted map-factor field is still a valid case for every property that `tests/model` checks.

Every new schedule renames the datapath's lines, so M13 must be checked again after each regeneration, and its
pattern updated or the row removed, as section 5 of the mutation check datasheet describes.

## 4 Control Logic Groups

Every active row had lain in the FP26 adder, the model, the datapath or the LPF. Three groups were added
to `draw.py`: `host_parser` (`rtl/host/host_parser.sv`), `sdram` (`sdram_controller.sv` and
`sdram_engine.sv`, without the arbiter) and `sequencer` (`rtl/core/sweep_sequencer.sv`). Two checks were
added to `run.py`. `top` builds the top-level testbench in the copy and runs `test_case[random_110x7x5]`,
`test_heavy_link_faults` and `test_link_loss_and_resume[cable-mid-sweep]`. `sdram` builds the controller
bench and runs `test_sdram_controller_reset_alone[core-reset]` (five seeds). Every step now also gets `BUILD`
pointing into the copy and `RTL` unset, because `tb/run.sh` and the tb Makefile read them and an outer
make may name the unchanged tree.

Rows M14 to M16 were drawn with seed 1 of each group and committed at 404854e before any run. The first run
(`run.py --rows M14,M15,M16 --jobs 3`, confined to three CPUs) caught all three, with both new checks
passing on the unchanged copy first.

| Row | Check | Outcome | Time |
|---|---|---|---|
| M14 | top | caught by `test_case[random_110x7x5]`: the trace read at the end of the run got no data words | 341 s |
| M15 | sdram | caught, the SDRAM model flagged tRP on every seed | 120 s |
| M16 | top | caught by `test_case[random_110x7x5]`: cells from x = 54 on missing in SDRAM, readback and copy-out | 217 s |

Lines from the logs:

    7620.411 us: register 42 not readable
    sdram 186.876 us: tRP violated on bank 2: 16.0 ns, needs 20.0 ns
    6223.002 us: sweep 1 cell (54,2,2) missing from the COPY stream

The whole check (`make mutation`, six workers, confined with `taskset -c 12-14` on a shared host) took
the times below. The top-level baseline, a build of the testbench and three runs, is the longest step.
Neither figure was taken under `make -j6 -O test`, where the check shares the machine with the other
targets, and the CI total with the new rows was not measured.

| Commit | Active rows | Wall time | Longest step |
|---|---|---|---|
| 7750a29 | 4 | 3 min 50 s | datapath baseline, 224 s |
| 404854e | 7 | 8 min 2 s | top baseline, 480 s |

At 404854e every row was caught: M01, M02, M09, M13, M14, M15 and M16. M09, the open point of section 3,
is now caught by `constr/pin_plan.py --check` in the constraints check. The datapath row also runs the
new clock-gate test, which builds the datapath a second time.

## Flush-run rows (e1ca76f)

The flush group draws only from the framer's lines that name the flush run's state or counters. Rows M17
and M18 were drawn with seed 1 (`draw.py --group flush --seed 1 --count 2`) and committed at e1ca76f before
any run. `run.py --rows M17,M18 --jobs 3` then caught both, with the new `link` check passing on the
unchanged copy first (436 s).

| Row | Check | Outcome | Time |
|---|---|---|---|
| M17 | link | caught: `answer_take` no longer waits for IDLE, so packets are framed over each other and the host sees 14,057 errors in `sync-run` | 746 s |
| M18 | link | caught: the framer never leaves FLUSH, so no answer is sent and every request of `sync-run` goes unanswered | 395 s |

Lines from the logs:

    FAIL: 14057 errors
    9202.000 us: 17 requests went unanswered without a link loss
