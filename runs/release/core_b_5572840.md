# Variant B's clk_core with the core of 5572840 against that of 5dd2bac

`flow/pnr.sh` with the committed shell map (`constraints/shell_map.json`), the regions of 8c0eec8 and the
static placer, variant B, called once a seed on copies of the tree of 4c021bb. No file of the flow, the
constraints or the shell differs between the copies; each differs from 4c021bb in `rtl/core/` alone:

| Core | RTL |
|---|---|
| 5572840 | the tree of 4c021bb as it is |
| 5dd2bac | `rtl/core/window_builder.sv` and `rtl/core/extractor.sv` of 5dd2bac. The tree of f17d4ba with those two files, which the earlier runs used, has the same RTL, flow and constraints |
| builder change alone | `rtl/core/extractor.sv` of 5dd2bac, so only the window builder's owed-marker counts of 5572840 differ from 5dd2bac |
| extractor change alone | `rtl/core/window_builder.sv` of 5dd2bac, so only the extractor's read of an overwritten plane's total differs |
| 5dd2bac renamed, 5572840 renamed | the 5dd2bac or 5572840 core with the core register block's instance called `a_regs` instead of `u_regs` in `rtl/core/core_top.sv`: the same logic, another netlist |

Each core was synthesized with `make synth VARIANT=B` (and the 5572840 core with `VARIANT=A` too). The
clk_core figures are the last figure of each `nextpnr.log`; `scripts/seed_compare.py` gives the means,
the one-sided permutation test (200,000 random splits from a fixed sequence) and the rank statistic U,
in which a tie counts half. Placement figures are from `scripts/unit_centroids.py` and `scripts/cell_spread.py`. `flow/checks.sh` was run on
seeds 1 to 4 of the 5572840 core in both variants, and `scripts/pnr_report.py --sign-off 1` over them; the
other runs were timed only. Up to fifteen runs went side by side, and four runs that went beyond the
machine's memory at 29 side by side were killed by the kernel and are left out (variant A seeds 2 and 4,
run again; 5dd2bac seed 28 and 5572840 seed 29, not run again).

## Result

The loss is real for the two netlists that the committed trees synthesize: over 33 seeds each, variant B
averages 74.7 MHz with the 5dd2bac core and 69.6 MHz with the 5572840 core, a difference that no random split
of the 66 figures reached in 200,000 (one-sided). How much of it belongs to the logic of the two changes is
not settled. The core other than the window builders is mapped as one flattened module, so any change in it,
or a renamed instance, maps and names every strip cell anew, and each netlist of the same logic has its own
mean over seeds. Synthesized again with one instance renamed, the two cores average 71.9 (5dd2bac) and
70.8 MHz (5572840) over 14 seeds each, 1.1 MHz apart, a difference found in 32 % of random splits; the renamed
5dd2bac netlist lies 2.8 MHz below the committed one (5.3 % of random splits), and the builder change alone
gives 72.2 MHz over 20 seeds. The committed 5dd2bac netlist is the fastest of the five netlists run, but
both netlists of the 5572840 core lie below both of the 5dd2bac core. Neither change's logic lies on a limiting
path, and no mend was found: an extractor region in two sizes did not bring the 5572840 core back. The locked
runs of both variants on the tree of 4c021bb, with every check, give the figures of `locked_5572840.md` to
0.01 MHz, and the sign-off is missed for both.

## The loss, with more seeds

Seeds 1 to 12 are those of `locked_5572840.md`. Seeds 13 to 20 were run on the same two trees before this
record and were not run again here. Seeds 1 to 4 of both cores were run again and gave the committed figures
to 0.01 MHz (74.17, 76.37, 81.59, 74.16 and 67.87, 70.25, 78.08, 65.30 MHz), so the trees and the flow
reproduce. Seeds 21 to 34 are new; seed 28 of the 5dd2bac core and seed 29 of the 5572840 core were killed
for want of memory and are missing.

| Core | Seeds 1 to 20 | Seeds 21 to 34 | Mean | Runs at 80 MHz or more |
|---|---|---|---:|---:|
| 5dd2bac | 74.2, 76.4, 81.6, 74.2, 67.7, 72.6, 78.0, 68.3, 78.8, 84.4, 71.7, 70.8, 77.9, 78.9, 77.7, 69.7, 71.4, 71.5, 73.1, 76.8 | 73.8, 63.3, 82.6, 72.3, 70.7, 73.1, 79.5, (28 missing), 80.9, 70.4, 84.3, 69.8, 71.7, 76.6 | 74.7 MHz (33 runs) | 5 |
| 5572840 | 67.9, 70.3, 78.1, 65.3, 65.5, 72.0, 69.2, 68.6, 77.3, 67.7, 74.6, 79.3, 66.7, 76.7, 74.5, 63.1, 84.1, 69.5, 71.7, 61.6 | 65.2, 67.6, 71.5, 65.4, 77.5, 68.7, 71.5, 67.5, (29 missing), 69.5, 62.2, 66.8, 58.6, 62.2 | 69.6 MHz (33 runs) | 1 |

`scripts/seed_compare.py`:

| Figures | Difference of the means | Permutation test, one-sided | U |
|---|---:|---:|---:|
| seeds 1 to 20, both cores | 3.60 MHz | 1.8 % | 276 of 400 |
| seeds 21 to 34 alone | 7.32 MHz | 0.1 % | 145 of 169 |
| all 33 of each | 5.06 MHz | none of 200,000 | 831 of 1,089 |

## Which change

Each change was laid out alone, on the same floorplan and flow:

| Core | Seeds | clk_core | Mean |
|---|---|---|---:|
| builder change alone | 1 to 20 | 69.2, 74.5, 79.7, 74.7, 58.9, 78.6, 71.0, 81.9, 70.4, 76.2, 82.8, 77.9, 66.6, 70.5, 70.1, 72.1, 75.4, 64.8, 70.1, 58.1 MHz | 72.2 MHz |
| extractor change alone | 1 to 5 | 67.1, 71.1, 69.2, 68.4, 56.3 MHz | 66.4 MHz |

The builder change alone lies between the two cores: 2.6 MHz below the 5dd2bac core over seeds 1 to 20 (8.0 %
of random splits) and 1.0 MHz above the 5572840 core (31 %). Its window builders are mapped on their own
(`flow/synth_core.sh` keeps their hierarchy), yet its strip cells map to 17 fewer LUT4 than in the 5dd2bac
netlist (14,718 against 14,735), under other names, because the rest of the core is mapped as one flattened
module whose result depends on the whole netlist.

The extractor change alone was stopped after five seeds. Its netlist names 128 LUTs of the core register
block's read path after builder 1's register wires (`u_core.g_board[1].u_builder_regs.`), which binds them to
builder 1's region at X 30 to 46, Y 2 to 46. On every seed the register block then sits at X 53, Y 50 instead
of X 97 to 102, Y 55 to 65, and the east strips lie 3 tiles further east. Neither the 5dd2bac
nor the 5572840 netlist has that naming, so these runs tell the cost of a region bound by a name rather than
the cost of the extractor change.

## Where the cells go

`scripts/unit_centroids.py` on seeds 1 to 4 (mean tile X, Y of each unit's cells):

| Run | Extractor | Array shared logic | Pick copies | Core registers | West strips | East strips | clk_core |
|---|---|---|---|---|---|---|---:|
| 5dd2bac seed 1 | 70, 72 | 56, 60 | 52, 55 | 100, 55 | 33, 59 | 74, 37 | 74.2 |
| 5dd2bac seed 2 | 67, 78 | 57, 60 | 54, 53 | 98, 58 | 32, 57 | 75, 39 | 76.4 |
| 5dd2bac seed 3 | 66, 80 | 57, 62 | 54, 55 | 102, 63 | 32, 57 | 75, 40 | 81.6 |
| 5dd2bac seed 4 | 70, 76 | 57, 60 | 54, 56 | 102, 60 | 34, 63 | 72, 34 | 74.2 |
| 5572840 seed 1 | 80, 66 | 62, 58 | 59, 52 | 101, 65 | 37, 65 | 68, 32 | 67.9 |
| 5572840 seed 2 | 78, 67 | 61, 60 | 58, 54 | 101, 62 | 37, 65 | 68, 33 | 70.3 |
| 5572840 seed 3 | 79, 64 | 61, 59 | 59, 52 | 101, 55 | 38, 66 | 66, 32 | 78.1 |
| 5572840 seed 4 | 75, 72 | 59, 64 | 56, 61 | 99, 56 | 35, 61 | 71, 35 | 65.3 |

On seeds 1 to 3 the 5572840 netlist puts the extractor 10 to 13 tiles east and 6 to 16 tiles north of where the
5dd2bac netlist puts it, with the array's shared logic and pick copies 4 to 7 tiles east, and lays the strip
chain out another way: strips 48 to 54 lie over board 2's shell slices at X 95 to 103, Y 12 to 46, and the
limiting path of seeds 1 and 2 runs in strip 49 from X 101 to 124. Seed 4 and the later seeds do not keep that
pattern (the mean column of the east strips is 69 to 76 on seeds 21 to 34 of both cores), so the extractor's
place is not what sets the figure. What does differ over all the seeds is which path limits: in 6 of the 17
runs of the 5dd2bac core with seeds 1 to 4 and 21 to 34 no strip cell limits (71.7 to 84.3 MHz): five are
limited by the host bridge, its address or its receive reset, into the core register block's read data, and
one by the extractor's pick into a group's copy. In all 17 runs of the 5572840 core a strip cell limits
(58.6 to 78.1 MHz), in the east half on all but seed 28. A strip cell has a median of 536 placed cells
against 538, and the median box of `scripts/cell_spread.py` is 1,028 to 1,538 tiles against 1,032 to 1,170
on seeds 1 to 4; the 90th percentile is 2,660 to 3,792 tiles against 2,640 to 3,960 on seeds 1 to 4 and 21
to 34. The pictures of seed 1 are `placement_b_seed1_core_5dd2bac.png` and
`placement_b_seed1_locked_5572840.png`.

## Another netlist of the same logic

To tell the logic from the netlist, both cores were synthesized again with the core register block's
instance renamed from `u_regs` to `a_regs`. Nothing else changed, and the logic is the same, but the mapping
depends on the order of the names, so the renamed 5dd2bac core maps to 22 more LUT4 and the renamed 5572840
core to 21 fewer, and each strip cell to other LUTs (strip 49: 223 and 200 LUT4, against 208 and 205).
(A rename of a wire that kept its place in that order, `counter_word` to `count_word`, gave the same seed 1
runs of both cores to the last digit, so it is the order of the names, not the names, that sets a run.)

| Core | Seeds 1 to 14 | Mean |
|---|---|---:|
| 5dd2bac renamed | 64.9, 80.2, 73.9, 69.3, 71.0, 73.2, 82.1, 71.8, 69.5, 73.7, 76.5, 71.5, 59.4, 69.9 MHz | 71.9 MHz |
| 5572840 renamed | 69.7, 78.4, 73.3, 78.5, 66.5, 82.8, 65.8, 72.1, 65.1, 73.9, 60.0, 74.9, 64.8, 65.5 MHz | 70.8 MHz |

| Figures | Difference of the means | Permutation test, one-sided | U |
|---|---:|---:|---:|
| 5dd2bac renamed against 5572840 renamed | 1.11 MHz | 32.0 % | 105.5 of 196 |
| 5dd2bac (33 seeds) against 5dd2bac renamed | 2.77 MHz | 5.3 % | 294 of 462 |
| 5572840 renamed against 5572840 (33 seeds) | 1.19 MHz | 26.7 % | 254 of 462 |
| 5dd2bac (33 seeds) against 5572840 renamed | 3.88 MHz | 1.6 % | 308 of 462 |

The renamed pair does not separate the two cores at the 10 % bar, but 14 seeds leave a difference of about
3 MHz possible, and the 5572840 netlists (69.6 and 70.8 MHz) both lie below the 5dd2bac netlists (74.7 and
71.9 MHz).

## Extractor regions

Two regions for the extractor alone, on the 5572840 core, to hold it where the 5dd2bac netlist put it on
seeds 1 to 3 (a line before `back_b`, variant B only):

| Region | Seed 1 | Seed 2 | East strips, median box |
|---|---:|---:|---:|
| X 40 to 80, Y 70 to 93 | 76.0 MHz | 70.6 MHz | 2,752 and 2,885 tiles |
| X 50 to 100, Y 68 to 93 | 66.9 MHz | 66.5 MHz | 3,182 and 3,028 tiles |

Against 67.9 and 70.3 MHz without the region, and 74.2 and 76.4 MHz for the 5dd2bac core. With the
extractor held there the core register block moves to X 73, Y 63 and the east strips spread over boxes twice
as large, so neither region was taken further and the committed regions are unchanged.

## Locked runs with every check

`flow/checks.sh` and `scripts/pnr_report.py --sign-off 1` on seeds 1 to 4 of both variants on the tree of
4c021bb (RTL of 5572840, regions of 8c0eec8): clk_core A 69.32, 70.36, 68.31, 73.78 and B 67.87, 70.25, 78.08,
65.30 MHz, the figures of `locked_5572840.md`. The sign-off fails for both variants; every other clock is met
and the hold, global, crossing and shell checks pass on all eight runs, with the worst hold slack 0.094 ns in
clk_core under the assumed 0.30 ns skew. There is no ECO or metal-change script in this flow: every layout is
placed anew on the locked shell, so none is left to keep.

## What this means

The 40 figures and the 26 new ones separate the two committed netlists by 5.1 MHz. A second netlist of each
core's logic separates them by 1.1 MHz, which the spread between seeds explains, and the first and second
netlists of the 5dd2bac core differ by 2.8 MHz. So a part of the committed gap, of about the size that two
netlists of the same logic differ by, is the draw of the netlist, and two netlists of each core are too few
to tell whether the rest is the logic. Either way the figure by which a change of the core is judged moves
with how the flattened synthesis maps the strip cells, which any change to the core moves. The limit itself
is the one of README known issue 9: strip cells laid over the shell's board slices spread over wide boxes. A
layout that keeps each strip cell's netlist the same across changes elsewhere (the strip cell mapped on its
own, as the window builders are) would stop a change in the extractor or the builders from remapping the
strips, but it is a change to the synthesis of every variant and was not tried here.
