# Locked runs of the S = 3 core, c105a1d

`make -k pnr-all` on a copy of the tree at c105a1d, four seeds a variant locked to the release map of c350dc5,
with the static placer and the region set of 8c0eec8. The RTL differs from that of 8c0eec8 (85c2bf3) only in
the window builder's count of owed resync markers with its stale window of at least 44 steps, and in the
extractor's read of an overwritten plane's total in the kill cycle (specification, Resync and Extraction).
No shell file, map, pin constraint or region line changed. `flow/pnr.sh` fails a run whose timing fails, so
`flow/checks.sh` was run by hand on the seven runs that missed clk_core, and `scripts/pnr_report.py
--sign-off 1` over all eight. The eight runs took 42 minutes side by side, beside two full-length runs.

## Result

The sign-off rule is missed for both variants: clk_core is missed on seed 1 of each, and met on variant B
seed 4 alone. No run stalled. Every other clock is met and every check passes on all eight runs, with the
shell unchanged.

| Run | clk_core, 8c0eec8 | clk_core, c105a1d | Limiting path at c105a1d | Logic, routing |
|---|---|---|---|---|
| A seed 1 | 67.1 MHz | 68.8 MHz | strip 94's held valid bits into its link | 2.57, 11.95 ns |
| A seed 2 | 74.4 MHz | 69.2 MHz | strip 91's held valid bits into its link | 2.57, 11.88 ns |
| A seed 3 | 76.2 MHz | 69.0 MHz | strip 93's held valid bits into its link | 2.75, 11.74 ns |
| A seed 4 | 70.8 MHz | 67.4 MHz | strip 91's held valid bits into its link | 2.57, 12.27 ns |
| B seed 1 | 74.2 MHz | 66.0 MHz | strip 51's held valid bits through the pair compare into `unpaired` | 2.87, 12.29 ns |
| B seed 2 | 76.4 MHz | 73.8 MHz | strip 47's newest end B time through the pair compare into `unpaired` | 2.92, 10.62 ns |
| B seed 3 | 81.6 MHz, met | 67.8 MHz | strip 44's held valid bits through the pair compare into `unpaired` | 2.93, 11.82 ns |
| B seed 4 | 74.2 MHz | 82.6 MHz, met | the host bridge address into the core register block's read data (slack +0.40 ns) | 1.48, 10.62 ns |

Every missed limit lies inside one strip cell, as in the three floorplan rounds; none runs through the
window builder or the extractor. The variant B strip cells spread further than at 8c0eec8
(`scripts/cell_spread.py`; the medians at 8c0eec8 were 787 to 980 tiles in A and 1,032 to 1,170 in B):

| Run | Cells a strip, median | Box, median | Box area, median | 90th percentile |
|---|---:|---|---:|---:|
| A seed 1 | 266 | 30 x 32 tiles | 856 tiles | 1,836 tiles |
| A seed 2 | 266 | 35 x 29 tiles | 907 tiles | 1,872 tiles |
| A seed 3 | 266 | 29 x 32 tiles | 845 tiles | 1,800 tiles |
| A seed 4 | 266 | 34 x 28 tiles | 957 tiles | 1,978 tiles |
| B seed 1 | 536 | 39 x 34 tiles | 1,245 tiles | 3,015 tiles |
| B seed 2 | 536 | 39 x 36 tiles | 1,334 tiles | 3,038 tiles |
| B seed 3 | 536 | 38 x 36 tiles | 1,302 tiles | 2,976 tiles |
| B seed 4 | 536 | 40 x 34 tiles | 1,280 tiles | 3,015 tiles |

53 to 92 cells a run lie outside their regions (the region report fails on them, known issue 7), none at an
edge point without a free site in reach.

## Utilization and die budget

| Resource | A, 8c0eec8 | A, c105a1d | B, 8c0eec8 | B, c105a1d |
|---|---:|---:|---:|---:|
| LUT4 | 50,291 | 50,683 | 44,435 | 44,757 |
| TRELLIS_FF | 33,768 | 33,896 | 33,327 | 33,455 |
| CCU2C | 5,171 | 5,279 | 6,410 | 6,514 |
| DP16KD | 113 | 113 | 113 | 113 |

`scripts/die_budget.py` on seed 1: variant A 74,004 of 83,640 LUT sites (88.5 %, balanced fill of the region
set 89.7 %), variant B 69,804 (83.5 %, 81.7 %), against 73,232 and 69,118 at 8c0eec8. Both variants gained 128
flip-flops, most of them the four window builders' owed-marker counts (24 a builder) and stale limits. The
8c0eec8 record gives no per-unit table, so how the 686 to 772 more sites divide between the changed units
and the rest of the synthesis was not measured.

## Clocks and checks

From `scripts/pnr_report.py --sign-off 1`, which exits 1: sign-off FAIL for both variants, committed seed 1.

| Clock | Target MHz | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 68.8 | 69.2 | 69.0 | 67.4 | 66.0 | 73.8 | 67.8 | 82.6 |
| clk_out | 120.0 | 134.5 | 133.3 | 136.6 | 133.3 | 133.3 | 139.0 | 136.6 | 136.8 |
| clk_rx[0] | 120.0 | 174.8 | 175.8 | 179.3 | 174.9 | 170.6 | 172.2 | 174.9 | 174.8 |
| clk_rx[1] | 120.0 | 154.1 | 163.0 | 155.7 | 159.9 | 160.0 | 158.3 | 158.9 | 159.4 |
| clk_rx[2] | 120.0 | 174.1 | 169.1 | 171.1 | 166.8 | 173.7 | 166.5 | 174.2 | 167.2 |
| clk_rx[3] | 120.0 | 174.3 | 166.0 | 162.7 | 169.8 | 167.0 | 165.9 | 168.8 | 165.4 |
| clk_gear | 240.0 | 251.5 | 243.8 | 251.5 | 241.8 | 251.5 | 251.5 | 251.5 | 245.9 |
| clk_eth | 125.0 | 170.2 | 171.7 | 171.5 | 171.4 | 171.8 | 171.8 | 172.1 | 171.5 |
| clk_eth_rx | 125.0 | 214.9 | 214.9 | 214.9 | 214.6 | 214.9 | 214.9 | 214.9 | 214.8 |
| clk_sdram | 100.0 | 138.9 | 140.4 | 138.9 | 136.1 | 137.9 | 137.5 | 142.0 | 140.5 |

| Check | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---|---|---|---|---|---|---|---|
| scripts/check_hold.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_globals.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_crossings.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_shell.py | pass | pass | pass | pass | pass | pass | pass | pass |

Hold with the assumed 0.30 ns skew is met on every run, worst 0.094 ns in clk_core and 0.017 ns in
clk_sdram, as at 8c0eec8. `git diff 907008c c105a1d -- rtl/cal rtl/rx rtl/pkt rtl/host rtl/top rtl/common
constraints/shell_map.json constraints/rpc_link.lpf constraints/clocks.lpf` is empty.

The placement pictures are `placement_a_seed1_locked_c105a1d.png` and `placement_b_seed4_locked_c105a1d.png`
(the seed that meets).

## What this changes

The core mend adds no logic to any limiting path, and the clk_core figures moved within the spread that the
same floorplan gave before: variant A from 67.1 to 76.2 MHz at 8c0eec8 to 67.4 to 69.2 MHz, variant B from
74.2 to 81.6 MHz to 66.0 to 82.6 MHz. The median strip cell box grew by 11 to 21 % on every variant B seed and
moved by -7 to +22 % in variant A, with about 1 % more sites. No timing work was done on this change; the best figures of known issue 9 stand.
