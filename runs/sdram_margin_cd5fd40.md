# Place-and-Route Run: sdram_clock Margin at cd5fd40

## 1 Cause

Release 1.1 (1ee912d) met 125 MHz on sdram_clock on all four seeds, but the margin rule asks for
137.5 MHz, a tenth above the clock, on each seed. Seeds 1 and 2 reached 130.98 and 135.52 MHz. The
routed SDF of each release seed was searched for the worst path into every group of sdram_clock
registers, and each cell was looked up by its source attribute in `routed.json`, because nextpnr
prints names that synthesis took from neighbouring nets. The groups above 6.8 ns are listed below.

| Seed | Delay | LUT levels | Into | From |
|---|---|---|---|---|
| 1 | 7.63 ns | 8 | engine readiness flags (`sdram_engine.sv` 361) | `burst_final` (392), through the command decision |
| 1 | 7.39 ns | 9 | port 3 write FIFO, decoded write pointer (`async_fifo_level.sv` 139) | its pointer synchronizer |
| 1 | 7.25 ns | 7 | engine sequencing (216) | `burst_final`, through the decision |
| 1 | 7.11 ns | 7 | write FIFO read strobes (`sdram_controller.sv` 227) | `burst_final`, through the decision |
| 2 | 7.38 ns | 8 | engine readiness flags | `burst_final` |
| 2 | 6.91 ns | 6 | write FIFO read strobes | `burst_final` |
| 3 | 7.17 ns | 9 | engine sequencing | the initialization counter, through its zero test and `command == CMD_MODE` |
| 4 | 6.86 ns | 8 | engine readiness flags | `burst_final` |

```
Info:   clk-to-q  0.40  0.40 Source u_sdram.slot_last_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:    routing  1.12  1.51 Net u_sdram.slot_last_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_DI_Q[1] (4,27) -> (4,43)
...
Info:      setup  0.00  7.64 Source u_sdram.u_engine.command_LUT4_Z_C_LUT4_D_Z_LUT4_Z_1_A_..._TRELLIS_FF_Q.DI
Info: 1.84 ns logic, 5.80 ns routing
```

The register that nextpnr names after `slot_last` is `burst_final`. Its input is `burst_left == 1`,
which `slot_last` shares, and synthesis named it and the burst counter after the controller net
`u_sdram.slot_last`. The floorplan matched the command region by the prefix `u_sdram.u_engine.`, so
these registers fell to the SDRAM strip and were placed at rows 15 to 27 on seed 1 and rows 20 and
21 on seeds 2 and 4, while the decision sat at rows 43 to 55. Each readiness flag was registered
from the command of its own cycle (`!bank_change`, `!refresh`, `!issue`), so the decision and the
flag logic made one path. The gray decode of a 10-bit FIFO pointer, written as a running XOR, was
mapped as a chain of nine LUTs, because ABC maps every path of the whole image against the depth
of the core's datapath and keeps a short path short only when the structure forces it.

## 2 Fix

The readiness flags are registered from the bank state, the timers and the head alone. The engine
keeps the command of the cycle before (`issue_last`, `activate_last`, `refresh_last`,
`bank_change_last`) and the decision clears each flag with it, which gives the flag in every cycle
the same value as before. Two head comparisons that the decision reads only for a head held since
the cycle before (`head_differs`, `write_after_read`) and the counter's zero test (`phase_done`)
are registered a cycle ahead, and the mode register load uses its own strobe instead of decoding
the command. The write FIFO read strobes come from a one-hot copy of the burst's port
(`slot_writes`). The gray decode takes each binary bit as a parity of its own. The floorplan holds
every register of `sdram_engine.sv` and `sdram_arbiter.sv` in sdram_command by its source file,
and the slot logic by the prefix `u_sdram.slot_`.

The SDRAM-domain reset request (`sdram_arst_n`) now also enters the controller and clears the core
side of the bridge handshake through a `reset_sync` on core_clk, so the core ports close at the
first instant of the reset (specification sections 7.3, 7.4 and 7.6).

## 3 Checks before place and route

The release engine (from 1ee912d, renamed) and the new one were run side by side in a Verilator
harness that drives both with the same random heads, lengths of 1 to 300 words, three rows a bank
and `accept` low one cycle in 200, and changes the head only at a take or while it is empty, as the
arbiter does. Every output was compared in every cycle, `slot_writes` against the one-hot port of
the release engine's write slots. Four seeds of 4 million cycles each (33,657 to 33,941 takes,
29,365 to 29,692 activates) gave 0 differing cycles. Planted faults gave 357,160 differing cycles
(`!refresh_last` left out of `activate_ready`) and 250,955 (`head_differs` held at 1). The harness
reads the release engine from the history and is not kept in the repository.

The controller bench (`tests/top/test_sdram.py`) passed its 4 tests. Without the SDRAM-domain reset
its output on seeds 1 and 2 is the same line for line as that of the release RTL. With the SDRAM
reset alone on seeds 1 to 8 the bench prints the figures below.

| Figure | 1ee912d | cd5fd40 |
|---|---|---|
| port closed at core edge of the reset | 3 on every seed | 0 on every seed |
| commands and words taken while `sdram_rst_n` was low | 2 to 5 | 0 |
| port open again, core edges after the release | 9 (10 on seed 7) | 11 (10 on seed 7) |

The bench's own close check still allows three edges. The test that offers a transfer at the first
core edge of the reset is not part of this change.

`Vchepstow_top --scenario=reset --reset=sdram` ran on seeds 1 to 8 of `random_110x7x5`. Seeds 1
to 3 and 5 to 8 pass. Seed 4 fails with the two errors of release 1.1's failing reset run ("access in
the first cycle after sdram_rst_n not answered at once", "SDRAM_READY set while the SDRAM is
initialized again"), as it did at 1ee912d.

Synthesis of the whole image (`syn/synth.sh` on the RTL of c754ddf, which cd5fd40 keeps) gives 42,295 LUT4, 4,972 CCU2C
and 50,367 flip-flops (42,300, 4,970 and 50,358 at 1ee912d). The deepest LUT chain into each group
of sdram_clock registers, counted with the functions of `tools/path_depth.py`, is given below.

| Registers | 1ee912d | cd5fd40 |
|---|---|---|
| FIFO decoded pointers, SDRAM side | 9 | 6 and 7 |
| engine readiness flags | 8 | 7, from the head register's bank and row |
| engine pin stage | 7 | 6 |
| write FIFO read strobes | 7 | 6 |
| arbiter queue pointers | 7 | 6 |
| read return pipeline | 6 | 6 |
| bank timers | 6 | 6 |

The arbiter and engine were also placed and routed out of context (`syn/ooc/paths.sh`, unit
`ooc_sdram_command`, sdram_clk constrained to 167 MHz), with every input and slot output
registered. The release RTL reaches 198.1, 189.6 and 186.0 MHz on seeds 1 to 3 and cd5fd40
187.4, 184.7 and 195.6 MHz, all above 167 MHz. Both are a third above 125 MHz already, because a unit alone is mapped against its own
depth and placed compactly, so this harness does not show the release fault. The release figures
were taken with the wrapper before it connected `slot_writes`, which the release engine lacks.

## 4 Placement

The first runs at 20338fc also left out of the SDRAM regions about 600 cells of the core and the
host bridge that synthesis had named after `u_sdram.u_ready_sync.q`, and an earlier rule held the
arbiter's carry cells by their source file too. The static placer's strict legaliser failed on all
four seeds of the earlier rule and on seeds 1 to 3 of 20338fc:

```
Info: Strict legalising 70957 cells...
ERROR: Unable to find legal placement for all cells, design is probably at utilisation limit.
```

Seed 1 was then placed alone (`--no-route`) with three floorplans on the netlist of cd5fd40. The
release rules gave a placement estimate of 120.38 MHz for sdram_clock, the exclusions alone
120.47 MHz and the rule of cd5fd40 153.75 MHz, and all three legalised. The release netlist with
the release rules had given 108.47 MHz. cd5fd40 keeps the rule alone. The estimates of the four
seeds after placement are 153.75, 160.03, 155.40 and 168.18 MHz, against 108.47, 129.25, 130.29 and
125.42 MHz at 1ee912d.

## 5 Place and route

`make seeds` ran at cd5fd40 on the netlist of the synthesis above, four seeds side by side
(`syn/pnr.sh --placer static --router router1`, then `syn/report.py` and `syn/io_budget.py`). No
allow-fail or allow-unconstrained option was given. The figures are those of `syn/report.py`,
against the release run of 1ee912d (Release Run: make full at 1ee912d, section 2).

| Seed | Run | core_clk | sdram_clock | bridge_clock | osc_clk | Hold (nextpnr, SDF worst) | Worst crossing | Request crossing | Router1 |
|---|---|---|---|---|---|---|---|---|---|
| 1 | 1ee912d | 73.65 | 130.98 | 128.34 | 130.40 | 0, 0.317 ns | 7.22 ns | not present | 5,504 s |
| 1 | cd5fd40 | 70.03 | 165.18 | 133.07 | 130.17 | 0, 0.359 ns | 6.53 ns | 1.64 ns | 10,670 s |
| 2 | 1ee912d | 72.22 | 135.52 | 137.01 | 155.88 | 0, 0.317 ns | 5.96 ns | not present | 10,242 s |
| 2 | cd5fd40 | 73.34 | 161.19 | 137.04 | 138.47 | 0, 0.332 ns | 6.36 ns | 1.83 ns | 9,519 s |
| 3 | 1ee912d | 71.51 | 139.43 | 133.74 | 141.70 | 0, 0.359 ns | 6.15 ns | not present | 9,447 s |
| 3 | cd5fd40 | 69.24 | 165.15 | 136.00 | 134.05 | 0, 0.317 ns | 6.69 ns | 1.53 ns | 8,387 s |
| 4 | 1ee912d | 71.00 | 145.67 | 134.21 | 142.67 | 0, 0.359 ns | 6.19 ns | not present | 8,224 s |
| 4 | cd5fd40 | 69.51 | 168.75 | 132.77 | 142.57 | 0, 0.359 ns | 5.83 ns | 1.84 ns | 10,297 s |
| a tenth above | | 55 | 137.5 | 110 | 27.5 | | 10 ns (osc_clk to bridge_clock) | 20 ns | |

Clock figures are in MHz. Every clock is a tenth above its frequency on every seed, and sdram_clock
keeps 17% to 35% (161.19 to 168.75 MHz). Every seed ends with

    PASS every clock met, hold met, every crossing within its bound
    PASS every margin at or above zero

The worst crossing on every seed is still the oscillator-domain reset chain into the bridge
power-up chain. The I/O budgets are those of the release on every seed, the SDRAM's worst 0.597 ns
(command setup) and the USB bridge's 0.535 ns (input hold), because every pin is registered in its
I/O logic. Packing gives 60,212 LUT4 and 50,142 flip-flops (60,207 and 50,133 at 1ee912d).

The worst sdram_clock path of each seed is now the command decision into a register that takes it
(seed 1: a burst register into the bank timers, 6.05 ns, 6 levels; seed 2: a bank timer into
`bank_change_last`, 6.20 ns, 7 levels; seed 3: the head register into `bank_change_last`,
6.06 ns, 7 levels) or the arbiter's round robin (seed 4, 5.93 ns, 7 levels). The engine flags,
burst registers and slot logic were placed in rows 38 to 62 beside the arbiter.

```
  sdram_clock -> sdram_clock          6.06 ns   7 logic  u_sdram.u_arbiter.head_register_TRELLIS_FF_Q_36 -> u_sdram.u_engine.bank_change_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
Named crossings (worst routed path into the named registers)
  SDRAM reset request to core ports (osc_clk -> core_clk):   1.53 ns, bound 20.00 ns, within
```

The named crossing check of `syn/report.py` was seen to fail on a copy of seed 3 whose SDF gave the
route into `u_sdram.u_request_sync.chain_TRELLIS_FF_Q/LSR` 25 ns more ("FAIL crossing SDRAM reset
request to core ports 26.53 ns over 20.00 ns", status 2), while the pair check of the same run,
which reads nextpnr's report, still passed. On the release run of seed 1, which has no such
registers, it fails with "cannot be measured". `tests/pnr` (40 tests) passed with the changed
`syn/report.py` and `syn/hold_sdf.py`.

Router1 took 8,387 to 10,670 s, against 5,504 to 10,242 s. The placement of seed 1 is pictured in
`runs/pnr_cd5fd40_seed1.png` (logic grey, block RAM blue, multipliers red, pins green).

## 6 Full-size rates

FULLSIZE_SECTION

## 7 Not run or not met

NOT_RUN_SECTION
