# Locked runs of the S = 3 core, 5a0e07f

The second run of the third timing attempt on the S = 3 core, after the fix of `locked_55082d0.md`: `make
pnr-all` on a copy of the tree at 5a0e07f, four seeds a variant locked to the release map of c350dc5,
`flow/checks.sh` on every finished run and `scripts/pnr_report.py --sign-off 1` over them. The RTL of
5f8dbc9 differs only by an Icarus-compatible array copy in the record queue and was not placed again.

## Change against 55082d0

- The held bin choice of a strip end covers the held bins only. The compare cycle picks between it and the
  newest bin's register with one mux, so no bus path reaches the choice.
- The record queue writes its four LUT RAM banks a cycle after the decision, from registered words, first
  position and tail. A record pushed in the cycle before that is already the head is read from those
  registers.

## Result

The sign-off rule is missed for both variants. clk_core is met on variant A seed 2 only (81.5 MHz).
Variant B seed 2 did not finish: its placer stalled in the annealing refinement after iteration 10 and was
stopped after 45 minutes there (58 minutes in all). Every other clock is met and every check passes on the
seven finished runs, with the shell unchanged.

| Run | clk_core at c55894a | at 55082d0 | at 5a0e07f | Limiting path at 5a0e07f | Logic, routing |
|---|---|---|---|---|---|
| A seed 1 | 72.0 MHz | 82.8 MHz | 74.4 MHz | calibration 1's output word into window builder 1's bin count enable | 2.02, 11.43 ns |
| A seed 2 | 73.5 MHz | 78.7 MHz | 81.5 MHz, met | a splitter's `s1_time` through the part medians into `s2_median_part` | 2.19, 10.08 ns |
| A seed 3 | 76.8 MHz | 76.7 MHz | 69.9 MHz | strip 92's held choice through its link compare into `link` | 2.70, 11.61 ns |
| A seed 4 | 80.3 MHz | 61.7 MHz | 76.6 MHz | a splitter's `s1_time` into `s2_median_part` | 2.19, 10.86 ns |
| B seed 1 | 73.8 MHz | 67.8 MHz | 71.2 MHz | strip 39's held choice through the pair compare into `unpaired` | 2.92, 11.11 ns |
| B seed 2 | 73.5 MHz | 63.5 MHz | not finished | | |
| B seed 3 | 71.8 MHz | 59.2 MHz | 63.0 MHz | strip 37's held choice through the pair compare into `unpaired` | 3.30, 12.58 ns |
| B seed 4 | 78.0 MHz | 76.8 MHz | 75.2 MHz | strip 53's held choice through the pair compare into `unpaired` | 2.92, 10.38 ns |

The record queue left the limiting paths of both variants. The limit is now the spread of single units over
the core region. Each limiting path has two to three ns of logic and 10 to 12.6 ns of routing, and the
cells of one strip, one splitter or one window builder lie 20 to 40 tiles apart. Variant B seed 3 is an
example: strip 37's compare runs through ten LUTs between X 99 and 124 and Y 13 and 25:

```
Info:    routing  2.00  3.91 Net u_core.u_array.g_strip[37].u_cell.cand_diff (118,24) -> (101,15)
Info:    routing  1.76 10.24 Net u_core.u_array.g_strip[37].u_cell.cand_now (100,13) -> (124,16)
Info:    routing  1.75 12.66 Net u_core.u_array.g_strip[37].u_cell.cand_now[3] (124,16) -> (103,25)
Info: 3.30 ns logic, 12.58 ns routing
```

The strip array of variant B fills most of the core region (`placement_b_seed1_locked_5a0e07f.png`). Each
cell takes its two ends from two window builders, placed near their calibration units on one side of the
die, and its neighbours' links and the extractor's plane reads from elsewhere. The bin choice took the
priority mux out of the compare cycle, but the shorter logic did not shorten these routes. The held choice
also costs about 3,300 LUT4 in each variant (`runs/units/out_of_context.md`), which adds to the area the
array covers.

This is the third attempt that misses the sign-off at S = 3 (0eda2fe, c55894a, and 55082d0 with its fix
5a0e07f), so the miss stands in the README's known issues with the best figures: variant A 81.5 MHz on one
seed here (82.8 MHz on seed 1 of 55082d0, whose other seeds failed on the bus path), variant B 78.0 MHz on
seed 4 of c55894a.

## Spread of the strip cells

`scripts/cell_spread.py` gives the bounding box of the placed cells (LUT4, carry, LUT RAM and flip-flops)
of each strip cell in a routed run. On seed 1 of c55894a and 5a0e07f:

| Run | Cells a strip, median | Box, median | Box area, median | Box area, 90th percentile |
|---|---:|---|---:|---:|
| A seed 1, c55894a | 265 | 28 x 22 tiles | 549 tiles | 1,147 tiles |
| A seed 1, 5a0e07f | 301 | 28 x 24 tiles | 620 tiles | 1,530 tiles |
| B seed 1, c55894a | 539 | 34 x 32 tiles | 1,020 tiles | 2,542 tiles |
| B seed 1, 5a0e07f | 614 | 42 x 33 tiles | 1,426 tiles | 3,195 tiles |

A tile holds eight LUT4 and eight flip-flops, so the 614 cells of a variant B strip would fill about 40
tiles, and its box is 35 times that. The boxes of variant B grew by about 40 % with the third attempt,
whose only change to the cell is the held choice.

## Utilization

| Resource | Available | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| LUT4 | 83640 | 54598 (65%) | 54598 (65%) | 54598 (65%) | 54598 (65%) | 48416 (58%) | 48416 (58%) | 48416 (58%) |
| TRELLIS_FF | 83640 | 35325 (42%) | 35325 (42%) | 35325 (42%) | 35325 (42%) | 35050 (42%) | 35050 (42%) | 35050 (42%) |
| CCU2C | 41820 | 5339 (13%) | 5339 (13%) | 5339 (13%) | 5339 (13%) | 6550 (16%) | 6550 (16%) | 6550 (16%) |

Against c55894a variant A grew from 51,950 to 54,598 LUT4 and variant B from 45,226 to 48,416.

## Clocks and checks

From `scripts/pnr_report.py`, which exits 1 (sign-off FAIL for both variants, committed seed 1):

| Clock | Target MHz | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 74.4 | 81.5 | 69.9 | 76.6 | 71.2 | 63.0 | 75.2 |
| clk_out | 120.0 | 136.3 | 133.9 | 133.4 | 133.3 | 133.3 | 133.0 | 133.0 |
| clk_gear | 240.0 | 243.8 | 243.8 | 250.6 | 251.5 | 249.4 | 243.8 | 251.5 |
| clk_rx[1] (lowest receive clock) | 120.0 | 158.8 | 157.9 | 159.7 | 159.3 | 158.9 | 155.3 | 153.0 |
| clk_eth | 125.0 | 171.4 | 171.4 | 168.7 | 172.1 | 165.7 | 172.1 | 171.8 |
| clk_sdram | 100.0 | 141.9 | 137.2 | 136.8 | 135.5 | 140.2 | 139.9 | 139.6 |

| Check | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed3 | B seed4 |
|---|---|---|---|---|---|---|---|
| scripts/check_hold.py | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_globals.py | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_crossings.py | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_shell.py | pass | pass | pass | pass | pass | pass | pass |

## What a next attempt would take

Not tried, since three attempts have been made. The cause is placement, not logic depth, so the choices
are to keep each unit's cells together (region constraints for groups of strip cells between their two
window builders, and for each splitter), to give each group of cells its own registered copy of the bins
bus so that the broadcast does not pull the cells apart, or to win back area by dropping the held choice,
which did not pay for itself in variant B.
