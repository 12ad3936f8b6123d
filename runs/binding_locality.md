# Locality-Aware Binding

## 1 Cause

The full image placed but did not route, because router2 stalled with over 100,000 overused wires in the middle of the die while slice use stayed even. The binder minimized multiplexer inputs only, so any unit could feed any other, and each bit of a port multiplexer was pulled towards sources all over the die. The unit-to-unit graph had no small cut that a placer could exploit.

## 2 Fix

Every unit now has a virtual site on a grid of 12 by 8 sites, each 9 tiles wide, in columns 18 to 125. The binder's annealing adds a wire term to the multiplexer weight, in which every distinct port source costs 26 bits times its Manhattan distance from the reading unit. Stored results sit with their producer, while the operand bus and the outputs sit at tile (72, 46). A multiplier's significands add 72 bits times the distance to the nearest DSP row. Site moves, which take 30% of the annealing moves, are annealed together with the slot exchanges. The sites are written to `rtl/generated/euler_dp_sites.json` for the floorplan, which does not read them yet.

The wire weight was chosen from runs of the kernel graph at several weights (binder units per bit-tile, all with the same annealing length).

| Wire weight | Start temperature | Multiplexer LUT4 | Wiring, bit-tiles | Vertical cut | Horizontal cut |
|---:|---:|---:|---:|---:|---:|
| 0.4 | 40 | 14,707 | 715,120 | 105 | 115 |
| 0.4 | 3 | 14,654 | 704,713 | 97 | 104 |
| 0.2 | 10 | 14,177 | 716,666 | 104 | 102 |
| 0.1 | 3 | 13,541 | 710,416 | 107 | 104 |
| 0.07 | 3 | 13,594 | 728,839 | 100 | 103 |

Every weight brings the wire to between 705,000 and 729,000 bit-tiles, and heavier weights mainly add multiplexer LUT4, so 0.07, the lightest tried, was kept. Its row is the committed run. They differed between runs by about 1% until the cached weights were summed in unit order. Float sums taken in set order had depended on the string hash seed.

## 3 Result

The committed report gives these lines.

```
Ports 159, inputs 903, LUT4 13594, PFUMX 6578, L6MUX 2470
Total                            728839
Unit-to-unit edges 407, crossing the vertical centre line 100, crossing the horizontal centre line 103
```

The figures before the change are the previous binding with its sites annealed alone (sites.refine_sites, 300,000 moves) against the same estimate. With binder options `wire_weight 0, site_share 0, start 3.0` the compiler reproduces that binding, which gives 12,985 multiplexer LUT4 as before.

| Figure | Before | After | Change |
|---|---:|---:|---:|
| Wiring estimate, bit-tiles | 883,821 | 728,839 | −18% |
| Unit to unit, bit-tiles | 572,702 | 418,483 | −27% |
| Unit-to-unit edges | 463 | 407 | −12% |
| Edges across x = 63 | 157 | 100 | −36% |
| Edges across y = 47.5 | 169 | 103 | −39% |
| Multiplexer LUT4 | 12,985 | 13,594 | +4.7% |

Unit counts (FADD 42, FMUL 36, RCP 1, SQRT 1, EOS 1), DP_LATENCY 198 and DP_FLUX_STAGE 133 are unchanged. A second seed of the site annealing of the old binding gave 871,387 bit-tiles with cuts of 149 and 162.

## 4 Checks and Gaps

The binder compares its cached weights with a fresh sum after annealing and stops with an error if they differ. A copy in which a site move forgot to update the readers of the moved unit failed that check on the synthetic graph ("binder weight cache drifted: 103722.0 against 103798.4"). The site check rejects two units on one site, which a test shows with a planted duplicate.

No synthesis or place and route has been run on this binding, so the estimate is unconfirmed against router2. The operand bus is modelled as one point, although the engine's operand registers are placed wherever their readers pull them. The site rectangles take no account of the DSP and EBR columns inside them or of the logic outside the datapath.
