# Locked runs of the S = 3 core, 5572840

`flow/pnr.sh` on a copy of the tree at 5572840, locked to the release map of c350dc5, with the static placer
and the region set of 8c0eec8: seeds 1 to 4 of both variants (`make -k pnr-all`), and seeds 5 to 8 of both
beside them. The RTL differs from that of c105a1d only in the window builder: the owed-marker counts survive
a data path reset, hold two bits with a top value that markers no longer lower, and are held at 0 from
`bx` 44, so the stale limit register and its compare are gone (specification, Resync). No shell file, map,
pin constraint, region line or flow script changed. `flow/pnr.sh` fails a run whose timing fails, so
`flow/checks.sh` was run by hand on all sixteen runs, and `scripts/pnr_report.py --sign-off 1` over seeds 1
to 4. Seeds 1 to 4 of both variants took 23 minutes side by side after synthesis, seeds 5 to 8 of A
23 minutes beside them and seeds 5 to 8 of B 16 minutes after them.

## Result

The sign-off rule is missed for both variants: clk_core is met on no run. Every other clock is met and
every check passes on all sixteen runs, with the shell unchanged. No run stalled.

| Run | clk_core, 8c0eec8 (core of 5dd2bac) | clk_core, c105a1d | clk_core, 5572840 | Limiting path at 5572840 | Logic, routing |
|---|---|---|---|---|---|
| A seed 1 | 67.1 MHz | 68.8 MHz | 69.3 MHz | strip 97's held valid bits into the link of strip 96 | 2.69, 11.74 ns |
| A seed 2 | 74.4 MHz | 69.2 MHz | 70.4 MHz | strip 101's newest time into the link of strip 100 | 2.57, 11.64 ns |
| A seed 3 | 76.2 MHz | 69.0 MHz | 68.3 MHz | strip 95's held time into its link | 2.94, 11.70 ns |
| A seed 4 | 70.8 MHz | 67.4 MHz | 73.8 MHz | strip 34's newest time into its link | 2.69, 10.87 ns |
| A seed 5 | | | 72.5 MHz | strip 95's held valid bits | |
| A seed 6 | | | 72.2 MHz | strip 96's held valid bits | |
| A seed 7 | | | 68.3 MHz | strip 95's held valid bits | |
| A seed 8 | | | 66.7 MHz | strip 95's held time | |
| B seed 1 | 74.2 MHz | 66.0 MHz | 67.9 MHz | strip 49's held time | |
| B seed 2 | 76.4 MHz | 73.8 MHz | 70.3 MHz | strip 49's held valid bits | |
| B seed 3 | 81.6 MHz, met | 67.8 MHz | 78.1 MHz | strip 50's held time | |
| B seed 4 | 74.2 MHz | 82.6 MHz, met | 65.3 MHz | strip 45's newest time | |
| B seed 5 | | | 65.5 MHz | strip 54's held time | |
| B seed 6 | | | 72.0 MHz | strip 44's held valid bits | |
| B seed 7 | | | 69.2 MHz | strip 49's held valid bits | |
| B seed 8 | | | 68.6 MHz | strip 54's held valid bits | |

Every limiting path starts in a strip cell of the east half (strips 91 to 101 in A, 44 to 54 in B), as at
c105a1d, and 80 to 90 % of its delay is routing. None runs through the window builder. The source of each
path is from the critical path report of `nextpnr.log`; the logic and routing split is given for the four
seeds that `pnr_report.py` lists in full.

Variant A over seeds 1 to 4 averages 70.5 MHz, against 72.1 MHz for the core of 5dd2bac on the same
floorplan and 68.6 MHz for c105a1d; over seeds 1 to 8 it averages 70.2 MHz, with a spread of 66.7 to
73.8 MHz. Seeds 1 and 4 are above the figures of the 5dd2bac core and seeds 2 and 3 below them, and the best
run, 73.8 MHz, stays below its best, 76.2 MHz. Variant B averages 70.4 MHz over seeds 1 to 4 and 69.6 MHz over
eight, against 76.6 and 72.6 MHz for the 5dd2bac and c105a1d cores over seeds 1 to 4.

## Twelve seeds against the core of 5dd2bac

To tell the cost of the mend from the spread between seeds, variant A was placed on eight more seeds with
the core of 5dd2bac and four more with that of 5572840, with the same map, regions and flow. The 5dd2bac core
ran on a copy of the tree of f17d4ba whose `rtl/core/window_builder.sv` and `rtl/core/extractor.sv` are those
of 5dd2bac, nothing else changed. These runs were timed only; their checks were not run.

| Core | Seeds 1 to 4 | Seeds 5 to 8 | Seeds 9 to 12 | Mean of twelve | Standard deviation |
|---|---|---|---|---:|---:|
| 5dd2bac | 67.1, 74.4, 76.2, 70.8 (8c0eec8) | 68.3, 74.3, 73.1, 69.4 | 70.7, 67.2, 66.5, 72.3 | 70.9 MHz | 3.2 MHz |
| 5572840 | 69.3, 70.4, 68.3, 73.8 | 72.5, 72.2, 68.3, 66.7 | 67.0, 67.6, 68.1, 74.2 | 69.9 MHz | 2.7 MHz |

The means differ by 1.0 MHz, and a permutation test of the twenty-four figures puts a difference at least
that large in 21 % of random splits, so the twelve seeds do not tell the two cores apart. The four seeds of
c105a1d average 68.6 MHz. The best run of 5572840, 74.2 MHz on seed 12, stays below the 76.2 MHz of the
5dd2bac core on seed 3.

Variant B was run the same way afterwards:

| Core | Seeds 1 to 4 | Seeds 5 to 8 | Seeds 9 to 12 | Mean of twelve | Standard deviation |
|---|---|---|---|---:|---:|
| 5dd2bac | 74.2, 76.4, 81.6, 74.2 (8c0eec8) | 67.7, 72.6, 78.0, 68.3 | 78.8, 84.4 (met), 71.7, 70.8 | 74.9 MHz | 5.2 MHz |
| 5572840 | 67.9, 70.3, 78.1, 65.3 | 65.5, 72.0, 69.2, 68.6 | 77.3, 67.7, 74.6, 79.3 | 71.3 MHz | 4.9 MHz |

Here the means differ by 3.6 MHz, and the permutation test puts a difference at least that large in 4.6 %
of random splits, so variant B may have lost about that much with the change, although its window builders
are those of variant A. Its spread is wider than A's, and one run of the 5dd2bac core met clk_core.

## Utilization and die budget

| Resource | A, 8c0eec8 | A, c105a1d | A, 5572840 | B, 8c0eec8 | B, c105a1d | B, 5572840 |
|---|---:|---:|---:|---:|---:|---:|
| LUT4 | 50,291 | 50,683 | 50,361 | 44,435 | 44,757 | 44,456 |
| TRELLIS_FF | 33,768 | 33,896 | 33,812 | 33,327 | 33,455 | 33,371 |
| CCU2C | 5,171 | 5,279 | 5,183 | 6,410 | 6,514 | 6,418 |
| DP16KD | 113 | 113 | 113 | 113 | 113 | 113 |

`scripts/die_budget.py` on seed 1: variant A 73,362 of 83,640 LUT sites (87.7 %, balanced fill 88.5 %), variant
B 69,183 (82.7 %, 80.5 %), against 73,232 and 69,118 at 8c0eec8 and 74,004 and 69,804 at c105a1d. A window
builder takes 1,546 sites and 733 flip-flops in A. In the core synthesis of variant A alone a builder maps to
1,225 LUT4, 572 flip-flops and 27 CCU2C, against 1,216, 563 and 27 at 5dd2bac and 1,313, 593 and 51 at
c105a1d. The rest of the difference from 5dd2bac, 12 CCU2C, 2 LUT RAM and about 34 LUT4, is the extractor's
read of an overwritten plane's total in the kill cycle, which stays.

`scripts/cell_spread.py` on all sixteen runs (at c105a1d the medians were 845 to 957 tiles in A and 1,245 to
1,334 in B):

| Run | Box, median | Box area, median | 90th percentile |
|---|---|---:|---:|
| A seeds 1 to 8 | 30 x 32 to 36 x 24 tiles | 874 to 964 tiles | 1,722 to 1,924 tiles |
| B seed 1 | 37 x 28 tiles | 1,056 tiles | 2,948 tiles |
| B seed 2 | 37 x 30 tiles | 1,051 tiles | 3,792 tiles |
| B seed 3 | 37 x 30 tiles | 1,028 tiles | 3,180 tiles |
| B seed 4 | 37 x 48 tiles | 1,538 tiles | 3,450 tiles |
| B seed 5 | 36 x 36 tiles | 1,137 tiles | 3,564 tiles |
| B seed 6 | 37 x 44 tiles | 1,496 tiles | 3,510 tiles |
| B seed 7 | 36 x 31 tiles | 1,099 tiles | 2,898 tiles |
| B seed 8 | 38 x 44 tiles | 1,620 tiles | 4,026 tiles |

## Clocks and checks

From `scripts/pnr_report.py --sign-off 1` over seeds 1 to 4, which exits 1: sign-off FAIL for both variants,
committed seed 1. Seeds 5 to 8 from the same script without the sign-off.

| Clock | Target MHz | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 69.3 | 70.4 | 68.3 | 73.8 | 67.9 | 70.3 | 78.1 | 65.3 |
| clk_out | 120.0 | 133.6 | 133.0 | 136.8 | 133.3 | 139.0 | 133.0 | 133.9 | 133.4 |
| clk_rx[0] | 120.0 | 179.2 | 179.2 | 179.3 | 175.2 | 176.2 | 175.2 | 173.1 | 174.9 |
| clk_rx[1] | 120.0 | 158.9 | 158.9 | 158.7 | 157.3 | 153.7 | 154.8 | 159.9 | 155.8 |
| clk_rx[2] | 120.0 | 168.8 | 165.5 | 169.5 | 177.1 | 175.4 | 168.0 | 170.5 | 168.6 |
| clk_rx[3] | 120.0 | 163.4 | 173.6 | 169.9 | 165.6 | 171.8 | 166.1 | 172.5 | 163.1 |
| clk_gear | 240.0 | 245.9 | 246.5 | 249.4 | 243.8 | 249.4 | 251.5 | 245.9 | 251.5 |
| clk_eth | 125.0 | 171.6 | 170.9 | 167.3 | 172.2 | 171.0 | 172.1 | 172.4 | 171.1 |

| Clock | Target MHz | A seed5 | A seed6 | A seed7 | A seed8 | B seed5 | B seed6 | B seed7 | B seed8 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 72.5 | 72.2 | 68.3 | 66.7 | 65.5 | 72.0 | 69.2 | 68.6 |
| clk_out | 120.0 | 133.3 | 136.3 | 133.3 | 133.3 | 142.6 | 136.6 | 139.1 | 133.9 |
| clk_gear | 240.0 | 251.5 | 257.5 | 253.8 | 251.5 | 251.5 | 251.5 | 251.5 | 251.5 |
| clk_sdram | 100.0 | 133.6 | 139.6 | 134.2 | 137.1 | 139.8 | 139.9 | 139.6 | 136.7 |

clk_rx, clk_eth and clk_eth_rx are met on seeds 5 to 8 with at least 33 % to spare. `scripts/check_hold.py`,
`check_globals.py`, `check_crossings.py` and `check_shell.py` pass on all sixteen runs. Hold with the assumed
0.30 ns skew is met on every run, worst 0.094 ns in clk_core. `git diff 907008c 5572840 -- rtl/cal rtl/rx
rtl/pkt rtl/host rtl/top rtl/common constraints` is empty.

The placement pictures are `placement_a_seed1_locked_5572840.png` and `placement_b_seed3_locked_5572840.png`
(the fastest B run).

## What this changes

The mend of c105a1d cost each window builder 97 LUT4, 30 flip-flops and 24 CCU2C, 770 LUT sites over the
die in A. The two-bit counts with the fixed 44-step window bring that back to 9 LUT4 and 9 flip-flops a
builder, and the die to 130 sites above the 5dd2bac core. Variant A's clk_core moved back from a mean of
68.6 MHz (c105a1d) to 70.5 MHz over the same four seeds, but not to every figure of the 5dd2bac core: seeds 2
and 3 stay 4.0 and 7.9 MHz below it. Over twelve seeds the two cores differ by less than the spread between
seeds. The limit lies where it lay before the mend, in the routing of the east
strip cells, whose spread the placer sets anew for any change of the netlist. Variant B lost more than A
gained, within the same spread of about 13 MHz between seeds.
