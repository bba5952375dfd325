# Locked runs of the S = 3 core, 85c2bf3, floorplan round 1

`make -k pnr-all` on a copy of the tree at 85c2bf3, four seeds a variant locked to the release map of
c350dc5, with the static placer and the region table of 85c2bf3: the extractor, the six splitters and the
array's shared logic in one block (`back_a`, `back_b`), the record queue beside the packet builder's port
(`queue_a`, `queue_b`), the strip groups free in the core region. `flow/checks.sh` ran on every finished
run and `scripts/pnr_report.py --sign-off 1` over them. The choice of this region set follows the trials
of `runs/release/floorplan_trials_d5a1161.md`.

## Change against 5a0e07f

- The held bin choice is removed (d5a1161), and the splitter is 17.5 % smaller (1ef2b78). The core and the
  builders take 46,341 LUT sites in variant A and 42,227 in variant B (`scripts/die_budget.py`, seed 1),
  against 51,056 and 46,556, so the die is 87.6 % and 82.6 % full instead of 93.2 % and 87.8 %.
- SPLIT_LIMIT is 14 bits, and the cut search of the array is split over two cycles (917aaa8).
- The back end and the record queue have regions of their own.

## Result

The sign-off rule is missed for both variants. clk_core is met on variant A seed 1 (80.5 MHz). Variant A
seeds 2 and 4 stalled in the annealing refinement after its tenth iteration, as variant B seed 2 did at
5a0e07f, and were stopped by the flow's time limit (see the end of this record). Every other clock is met,
and every check passes on the six finished runs, with the shell unchanged.

| Run | clk_core at 5a0e07f | at 85c2bf3 | Limiting path at 85c2bf3 | Logic, routing |
|---|---|---|---|---|
| A seed 1 | 74.4 MHz | 80.5 MHz, met | strip 35's held valid bits through its link compare | 2.94, 9.49 ns |
| A seed 2 | 81.5 MHz | not finished | | |
| A seed 3 | 69.9 MHz | 78.0 MHz | strip 93's held time into strip 92's link | 3.00, 9.82 ns |
| A seed 4 | 76.6 MHz | not finished | | |
| B seed 1 | 71.2 MHz | 68.6 MHz | strip 44's held valid bits through the pair compare into `unpaired` | 3.30, 11.27 ns |
| B seed 2 | not finished | 68.7 MHz | strip 42's held time through the pair compare into `unpaired` | 3.23, 11.32 ns |
| B seed 3 | 63.0 MHz | 78.4 MHz | strip 43's end B valid bits into its oldest flag | 2.70, 10.06 ns |
| B seed 4 | 75.2 MHz | 62.5 MHz | strip 32's held valid bits into its oldest flag | 2.99, 13.01 ns |

No splitter, queue, extractor or window builder path is among the limiting paths: every one runs inside
a single strip cell, in its compare and emission cycle, with 9.5 to 13 ns of routing for about 3 ns of
logic. The back-end regions did what they were for, and what limits is the spread of the strip cells
(R47), which the free core region leaves as it was:

| Run | Cells a strip, median | Box, median | Box area, median | 90th percentile |
|---|---:|---|---:|---:|
| A seed 1, 5a0e07f | 301 | 28 x 24 tiles | 620 tiles | 1,530 tiles |
| A seed 1, 85c2bf3 | 267 | 31 x 24 tiles | 770 tiles | 1,632 tiles |
| A seed 3, 85c2bf3 | 267 | 32 x 24 tiles | 772 tiles | 1,640 tiles |
| B seed 1, 5a0e07f | 614 | 42 x 33 tiles | 1,426 tiles | 3,195 tiles |
| B seed 1, 85c2bf3 | 538 | 38 x 33 tiles | 1,150 tiles | 2,898 tiles |
| B seed 3, 85c2bf3 | 538 | 36 x 33 tiles | 1,250 tiles | 3,283 tiles |
| B seed 4, 85c2bf3 | 538 | 36 x 42 tiles | 1,184 tiles | 3,900 tiles |

The legaliser of the static placer still moves a large part of the design: on A seed 1 it added 99,034 to
a wirelength of 433,228 (23 %), where 5a0e07f added 373,291 (81 %). Regions for the strip groups, which
would hold each cell together, did not legalise at this fill in the trials.

## Utilization

| Resource | Available | A seed1 | A seed3 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|
| LUT4 | 83640 | 50291 (60%) | 50291 (60%) | 44435 (53%) | 44435 (53%) | 44435 (53%) | 44435 (53%) |
| TRELLIS_FF | 83640 | 33768 (40%) | 33768 (40%) | 33327 (40%) | 33327 (40%) | 33327 (40%) | 33327 (40%) |

Against 5a0e07f variant A fell from 54,598 to 50,291 LUT4 and variant B from 48,416 to 44,435. The region
fills of seed 1 are in `doc/floorplan_regions.rst`: `back_a` holds 9,372 LUT and carry halves, 35 % of
its sites, and `queue_a` 3,362, 25 %.

## Clocks and checks

From `scripts/pnr_report.py`, which exits 1 (sign-off FAIL for both variants, committed seed 1):

| Clock | Target MHz | A seed1 | A seed3 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 80.5 | 78.0 | 68.6 | 68.7 | 78.4 | 62.5 |
| clk_out | 120.0 | 133.4 | 133.6 | 136.6 | 136.8 | 136.6 | 133.5 |
| clk_gear | 240.0 | 253.8 | 253.8 | 243.8 | 251.5 | 251.5 | 249.4 |
| clk_rx[1] (lowest receive clock) | 120.0 | 158.9 | 153.7 | 158.7 | 158.8 | 159.9 | 155.6 |
| clk_eth | 125.0 | 164.6 | 172.0 | 170.0 | 172.1 | 171.7 | 172.2 |
| clk_sdram | 100.0 | 139.6 | 139.9 | 142.3 | 134.7 | 141.5 | 139.8 |

| Check | A seed1 | A seed3 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---|---|---|---|---|---|
| scripts/check_hold.py | pass | pass | pass | pass | pass | pass |
| scripts/check_globals.py | pass | pass | pass | pass | pass | pass |
| scripts/check_crossings.py | pass | pass | pass | pass | pass | pass |
| scripts/check_shell.py | pass | pass | pass | pass | pass | pass |

The shell is unchanged: `git diff 907008c -- rtl/cal rtl/rx rtl/pkt rtl/host rtl/top rtl/common
constraints/shell_map.json constraints/rpc_link.lpf constraints/clocks.lpf` is empty at 85c2bf3, and the only
change to `constraints/regions.txt` is the added core regions.

## What the next round would take

This is the first floorplan round. The limit is the spread of the strip cells, and confining them needs
area first: at 87.6 % of the die in variant A, group regions of a quarter of the array or smaller did not
legalise. The next places for area are the record queue (3,410 sites, mostly its six input register sets
and their budget compares), the window builders (1,535 sites each against an estimate of 1,200) and the
strip cell itself (about 217 sites a strip in variant A and 422 in variant B), after which group regions
can be tried again with `scripts/core_regions.py`.
