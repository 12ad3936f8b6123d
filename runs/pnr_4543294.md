# Place-and-Route Run: 62-Cell Tile Rows at 4543294, Seeds 1 and 2

## 1 Runs

The first RTL of the 62-cell tile rows (balanced tiles, one core port request a tile row with a
10-bit length, the moved coordinate regions and the 11-bit row header) was placed and routed to
see whether it still closes before the release runs. A clean worktree of 4543294, whose RTL is
that of acb058c, ran

    make synth && make -j2 pnr-1 pnr-2

with `syn/pnr.sh --placer static --router router1`, then `syn/report.py` and `syn/io_budget.py`
on each seed, on a host shared with simulation jobs and a CI run. No allow-fail or
allow-unconstrained option was given. Both runs ended with status 0, about 2 h 45 min after the
start of synthesis. The RTL moved after this commit (a8ec20b: a sequencer tile count by long
division and a 14-bit outstanding count in the coordinate loader), so these figures are a probe
of the change and not those of a release. Seeds 3 and 4 were not run.

The table below gives `syn/report.py`'s figures, with seed 1 of release 1.0 (`runs/pnr_d9cea2a.md`)
beside them.

| Run | core_clk | sdram_clock | bridge_clock | osc_clk | Hold | Worst crossing | Router1 time |
|---|---|---|---|---|---|---|---|
| 4543294 seed 1 | 72.97 MHz | 144.13 MHz | 130.92 MHz | 141.40 MHz | 0 violations, 0.359 ns | 6.08 ns against 10 ns | 7,365 s |
| 4543294 seed 2 | 69.52 MHz | 140.92 MHz | 136.46 MHz | 134.17 MHz | 0 violations, 0.359 ns | 6.52 ns against 10 ns | 5,924 s |
| d9cea2a seed 1 | 72.68 MHz | 133.58 MHz | 136.02 MHz | 141.34 MHz | 0 violations, 0.359 ns | 6.76 ns against 10 ns | 8,749 s |
| target | 50 | 125 | 100 | 25 | | | |

Both seeds met every clock, hold and every crossing bound:

    PASS every clock met, hold met, every crossing within its bound

`syn/io_budget.py` passed on both, with the same worst margins as release 1.0 (SDRAM output setup
0.597 ns, bridge input setup 0.592 ns), because every SDRAM and bridge pin is registered in its
I/O logic.

## 2 Utilization and Paths

After packing the image takes 60,036 logic cells (71.8%) against 59,847 at d9cea2a, 50,307
flip-flops, 149 DP16KD and 41 MULT18X18D, so the wider tiles added no block RAM. The worst
core_clk path of seed 1 is again an adder operand register into its alignment stage (13.70 ns,
18 levels, `u_fadd_22`). On neither seed is the worst path of any clock in the sweep sequencer
or in the logic of the 10-bit port length, and the paths below the worst were not listed. The placement picture is `pnr_4543294_seed1.png`.

## 3 Not Checked

The golden image, the flash file, the netlist smoke test and the four-state run were not made
from this RTL, and no seed of the final RTL of the change has been routed.
