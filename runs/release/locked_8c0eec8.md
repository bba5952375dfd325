# Locked runs of the S = 3 core, 8c0eec8, floorplan round 3

`make -k pnr-all` on a copy of the tree at 8c0eec8 (RTL of 85c2bf3), four seeds a variant locked to the
release map of c350dc5, with the static placer. `flow/pnr.sh` fails a run whose timing fails, so make
skipped `flow/checks.sh` on the seven runs that missed clk_core; it was run by hand on each of them, and
`scripts/pnr_report.py --sign-off 1` over all eight. The first start of this round stopped in the pre-place
script, whose new edge report walked nextpnr's bel iterator a second time; ff8f0f2 fixed it and the round
was started again from the same tree with `scripts/regions.py` of ff8f0f2. The commit message of 8c0eec8
says two edge points are left on builder1; the report lists six.

## Change against 85c2bf3 and 4a7f263

- The per-group copies of the bins bus of 4a7f263 are removed (5cbca8f); the RTL is that of 85c2bf3.
- Four of eight variant A runs of rounds 1 and 2 stalled in the annealing refinement, which draws bels for a
  cell outside its region around the nearest point of the region without a limit
  (`runs/release/locked_4a7f263.md`). The strip and core regions now span the whole logic height (Y 2 to
  93), so no cell can lie beyond their edges, and the record queue region is X 76 to 102, Y 62 to 93, whose
  edges all have a free LUT and LUT RAM site within one tile. `scripts/regions.py` lists the edge points
  left before placement: six on builder1's east edge, whose line stays as released.

## Result

The sign-off rule is missed for both variants. No run stalled: all eight finished placement and routing,
against four of eight in each of rounds 1 and 2 for variant A. clk_core is met on variant B seed 3
(81.6 MHz), and variant B is faster on three seeds than in round 1, while variant A is slower on the two
seeds that finished in both rounds. Every other clock is met and every check passes on all eight runs,
with the shell unchanged.

| Run | Round 1, 85c2bf3 | Round 2, 4a7f263 | Round 3, 8c0eec8 | Limiting path in round 3 | Logic, routing |
|---|---|---|---|---|---|
| A seed 1 | 80.5 MHz | not finished | 67.1 MHz | strip 95's held valid bits into strip 94's link | 2.92, 11.97 ns |
| A seed 2 | not finished | not finished | 74.4 MHz | strip 97's held valid bits into its link | 2.56, 10.89 ns |
| A seed 3 | 78.0 MHz | 71.0 MHz | 76.2 MHz | strip 94's held time into its link | 2.77, 10.35 ns |
| A seed 4 | not finished | 76.0 MHz | 70.8 MHz | strip 96's held valid bits into strip 95's link | 2.69, 11.44 ns |
| B seed 1 | 68.6 MHz | 61.9 MHz | 74.2 MHz | strip 44's held valid bits through the pair compare into `unpaired` | 2.87, 10.62 ns |
| B seed 2 | 68.7 MHz | 62.8 MHz | 76.4 MHz | strip 17's newest end B time through the pair compare into `unpaired` | 3.24, 9.85 ns |
| B seed 3 | 78.4 MHz | 63.8 MHz | 81.6 MHz, met | strip 12's end B valid bits through the pair compare into its oldest flag | 3.21, 9.05 ns |
| B seed 4 | 62.5 MHz | 61.9 MHz | 74.2 MHz | the host bridge address into the core register block's read data | 2.48, 11.00 ns |

Every variant A limit lies in strips 94 to 97, where the U of the chain turns from builder 2 to builder 3
and the strip cells sit over the east board region, among the shell's slices. With the queue region cut
back to X 102, those slices are no longer taken by the queue, whose cells were less critical. In variant B
the pair compare still limits three seeds, with 1 to 2 ns less routing than in round 1; the fourth is a
register read from the host bridge into the core register block, which the core region now lets spread
over the whole height.

`scripts/cell_spread.py`:

| Run | Cells a strip, median | Box, median | Box area, median | 90th percentile |
|---|---:|---|---:|---:|
| A seed 1 | 267 | 32 x 25 tiles | 833 tiles | 1,855 tiles |
| A seed 2 | 267 | 33 x 31 tiles | 980 tiles | 3,306 tiles |
| A seed 3 | 267 | 30 x 26 tiles | 840 tiles | 1,872 tiles |
| A seed 4 | 267 | 32 x 24 tiles | 787 tiles | 1,862 tiles |
| B seed 1 | 538 | 32 x 33 tiles | 1,032 tiles | 3,120 tiles |
| B seed 2 | 538 | 39 x 32 tiles | 1,170 tiles | 3,358 tiles |
| B seed 3 | 538 | 36 x 35 tiles | 1,150 tiles | 3,402 tiles |
| B seed 4 | 538 | 36 x 34 tiles | 1,150 tiles | 3,700 tiles |

The legaliser added 66,000 to 82,000 to the wirelength in variant A and 51,000 to 56,000 in variant B,
against 92,000 to 108,000 and 62,000 to 72,000 in round 2. 55 to 97 cells a run lie outside their regions,
as before, none of them at an edge point without a free site in reach.

## Die budget and region fills

`scripts/die_budget.py` on seed 1 (the RTL of 85c2bf3, so the units are as in round 1): variant A 73,232 of
83,640 LUT sites (87.6 %), variant B 69,118 (82.6 %). The strip and core regions now offer 52,538 free sites
instead of 50,724. The balanced fill of the region set is 88.2 % (A) and 80.4 % (B).

| Region | Tiles (X, Y) | Sites of its cells, A | Own fill, A | Sites of its cells, B | Own fill, B |
|---|---|---:|---:|---:|---:|
| strips_a, strips_b | 2-124, 2-93 | 26,917 | 51 % | 27,068 | 52 % |
| queue_a, queue_b | 76-102, 62-93 | 3,410 | 54 % | 3,325 | 52 % |
| back_a | 36-92, 30-93 | 9,442 | 36 % | | |
| back_b | 36-100, 50-93 | | | 5,283 | 26 % |

The placed fills of every region of seed 1 are in `doc/floorplan_regions.rst`.

## Utilization

| Resource | Available | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| LUT4 | 83640 | 50291 (60%) | 50291 (60%) | 50291 (60%) | 50291 (60%) | 44435 (53%) | 44435 (53%) | 44435 (53%) | 44435 (53%) |
| TRELLIS_FF | 83640 | 33768 (40%) | 33768 (40%) | 33768 (40%) | 33768 (40%) | 33327 (40%) | 33327 (40%) | 33327 (40%) | 33327 (40%) |
| CCU2C | 41820 | 5171 (12%) | 5171 (12%) | 5171 (12%) | 5171 (12%) | 6410 (15%) | 6410 (15%) | 6410 (15%) | 6410 (15%) |
| DP16KD | 208 | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) |
| EHXPLLL | 4 | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) |
| CLKDIVF | 4 | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) |
| ECLKSYNCB | 10 | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) |
| DCSC | 2 | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) |
| TRELLIS_IO | 365 | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) |

## Clocks and checks

From `scripts/pnr_report.py --sign-off 1`, which exits 1: sign-off FAIL for both variants, committed seed 1
(variant B: clk_core missed on seed 1, met on seed 3 alone).

| Clock | Target MHz | A seed1 Fmax | A seed2 Fmax | A seed3 Fmax | A seed4 Fmax | B seed1 Fmax | B seed2 Fmax | B seed3 Fmax | B seed4 Fmax |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 67.1 not met | 74.4 not met | 76.2 not met | 70.8 not met | 74.2 not met | 76.4 not met | 81.6 met | 74.2 not met |
| clk_out | 120.0 | 136.5 met | 133.3 met | 133.6 met | 132.9 met | 140.9 met | 139.0 met | 136.6 met | 137.7 met |
| clk_rx[0] | 120.0 | 176.6 met | 176.5 met | 169.9 met | 174.3 met | 176.4 met | 176.0 met | 174.3 met | 173.9 met |
| clk_rx[1] | 120.0 | 162.4 met | 154.7 met | 159.0 met | 158.3 met | 159.7 met | 155.1 met | 159.6 met | 155.3 met |
| clk_rx[2] | 120.0 | 161.4 met | 165.5 met | 174.1 met | 175.3 met | 174.0 met | 173.8 met | 175.8 met | 170.5 met |
| clk_rx[3] | 120.0 | 166.7 met | 168.6 met | 171.3 met | 171.5 met | 158.7 met | 164.2 met | 169.5 met | 160.5 met |
| clk_gear | 240.0 | 251.5 met | 253.8 met | 251.5 met | 253.8 met | 251.5 met | 253.9 met | 251.5 met | 249.4 met |
| clk_eth | 125.0 | 170.6 met | 171.8 met | 171.8 met | 172.0 met | 171.5 met | 171.6 met | 172.0 met | 171.5 met |
| clk_eth_rx | 125.0 | 214.9 met | 215.6 met | 214.6 met | 214.9 met | 214.9 met | 214.9 met | 214.8 met | 214.9 met |
| clk_sdram | 100.0 | 135.1 met | 142.8 met | 134.8 met | 139.9 met | 136.6 met | 131.8 met | 139.1 met | 139.3 met |

| Check | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---|---|---|---|---|---|---|---|
| scripts/check_hold.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_globals.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_crossings.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_shell.py | pass | pass | pass | pass | pass | pass | pass | pass |

The shell is unchanged: `git diff 907008c -- rtl/cal rtl/rx rtl/pkt rtl/host rtl/top rtl/common
constraints/shell_map.json constraints/rpc_link.lpf constraints/clocks.lpf` is empty at 8c0eec8, and the
changes to `constraints/regions.txt` are the core regions of the variant sections and the `core` line,
which now starts at Y 2 instead of Y 8. The shell's and builders' lines are as released.

The placement pictures are `placement_a_seed1_locked_8c0eec8.png` and `placement_b_seed1_locked_8c0eec8.png`.

## End of the floorplan rounds

This is the third floorplan round, after three attempts on the logic, and the sign-off is still missed, so
the floorplan approach ends here with the best figures: variant A 80.5 MHz with 78.0 MHz on a second seed
(round 1), variant B 81.6 MHz with 76.4 MHz on a second seed (round 3). What limits both is the spread of
the strip cells at this fill: each limiting path runs inside one or two neighbouring strip cells, with 2.5
to 3.4 ns of logic and 9 to 12 ns of routing, because the static placer spreads each cell of about 270
(A) or 540 (B) LUTs and flip-flops over a box of 800 to 1,200 tiles, and regions that would hold the cells
together do not legalise in this nextpnr at 88 % of the die (`runs/release/floorplan_trials_d5a1161.md`).
