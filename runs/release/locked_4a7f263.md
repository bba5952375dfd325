# Locked runs of the S = 3 core, 4a7f263, floorplan round 2

`make -k pnr-all` on a copy of the tree at 4a7f263, four seeds a variant locked to the release map of
c350dc5, with the static placer and the region table of 85c2bf3 (back end and record queue in regions,
strip groups free). The new machine of this session had no `rsvg-convert`, so `flow/pnr.sh` failed each
run at its placement picture, after the shell and region checks, and make skipped `flow/checks.sh`. The
pictures and `flow/checks.sh` were then run by hand on each finished run, and `scripts/pnr_report.py
--sign-off 1` over all eight.

## Change against 85c2bf3

Round 1 put every limiting path inside one strip cell, with a median strip cell spread over 770 tiles in
variant A and 1,150 to 1,250 in variant B. One candidate cause was the bins bus: each window builder's bus
registers drove every strip of its board, 32 loads a bit in variant A and the two ends of 32 strips in
variant B, where the two ends of one strip load from builders 46 rows apart. 4a7f263 gave each group of
strips its own copy of its builders' bus, loaded from the values that the builder's registers load, so the
bus reached every strip in the same cycle as before (core bench 48 of 48, CI set 62 of 62). Against 85c2bf3 the
placed design grew by 1,000 flip-flops and 256 LUT4 in variant A and by 2,156 flip-flops and 295 LUT4 in
variant B.

## Result

The copies made every finished run slower and the strip cells of variant B more spread, so the bus was not
what pulled the cells apart. 5cbca8f removed them again.

| Run | clk_core at 85c2bf3 | at 4a7f263 | Limiting path at 4a7f263 | Logic, routing |
|---|---|---|---|---|
| A seed 1 | 80.5 MHz | not finished (annealer stall, stopped at the time limit) | | |
| A seed 2 | not finished | not finished (annealer stall, stopped at the time limit) | | |
| A seed 3 | 78.0 MHz | 71.0 MHz | strip 92's held valid bits through its candidate time into its link | 2.87, 11.21 ns |
| A seed 4 | not finished | 76.0 MHz | strip 26's held time into strip 25's link | 2.54, 10.63 ns |
| B seed 1 | 68.6 MHz | 61.9 MHz | strip 37's held valid bits through the pair compare into its oldest flag | 2.93, 13.21 ns |
| B seed 2 | 68.7 MHz | 62.8 MHz | strip 41's held valid bits through the pair compare into its oldest flag | 3.05, 12.88 ns |
| B seed 3 | 78.4 MHz | 63.8 MHz | strip 42's held time through the pair compare into its oldest flag | 3.41, 12.26 ns |
| B seed 4 | 62.5 MHz | 61.9 MHz | strip 7's end B valid bits through the pair compare into its oldest flag | 2.99, 13.17 ns |

`scripts/cell_spread.py` on the routed runs:

| Run | Cells a strip, median | Box, median | Box area, median | 90th percentile |
|---|---:|---|---:|---:|
| A seed 3 | 266 | 29 x 28 tiles | 874 tiles | 1,760 tiles |
| A seed 4 | 266 | 31 x 28 tiles | 825 tiles | 1,920 tiles |
| B seed 1 | 540 | 41 x 32 tiles | 1,366 tiles | 2,948 tiles |
| B seed 2 | 540 | 34 x 46 tiles | 1,762 tiles | 3,380 tiles |
| B seed 3 | 540 | 41 x 39 tiles | 1,428 tiles | 3,127 tiles |
| B seed 4 | 540 | 34 x 45 tiles | 1,508 tiles | 3,243 tiles |

The legaliser moved about as much as in round 1: it added 92,000 to 108,000 to a wirelength of about
490,000 in variant A and 62,000 to 72,000 in variant B.

## The stalled seeds

Seeds 1 and 2 of variant A stalled after the tenth iteration of the annealing refinement, as seeds 2 and 4
of round 1 had, and the flow stopped them at its time limit of 4,500 s. Three stack samples of the stalled
seed 1 (gdb, 2 s apart) show one call from the same caller frame each time, with the program counter in a
loop of about 460 bytes, so the annealer was not iterating. nextpnr's annealer moves a cell that lies
outside its region by clamping its position to the box of the region's bels and drawing bels from the tiles
around that point, one tile each way at the end of the anneal, until it finds one of the cell's type in the
region; the draw has no limit. The finished runs of this round hold 54 to 91 cells outside their regions,
among them strip cells at Y 2 to 7, above the strip region's top edge at Y 8, and queue cells west of its
edge at X 72. On the release map, 22 points of that top edge and ten of the queue region's edge at Y 60 have
no free LUT within one tile, because the shell's slices there are closed to the core. A stray cell next to
such a point never ends the draw. This is the cause that the third round acts on.

## Clocks and checks

From `scripts/pnr_report.py --sign-off 1`, which exits 1: sign-off FAIL for both variants, committed seed
1. Variant A seeds 1 and 2 were stopped at the time limit and count as failed seeds. Every clock other than
clk_core is met on the six finished runs, and every check passes, with the shell unchanged.

| Clock | Target MHz | A seed3 Fmax | A seed4 Fmax | B seed1 Fmax | B seed2 Fmax | B seed3 Fmax | B seed4 Fmax |
|---|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 71.0 not met | 76.0 not met | 61.9 not met | 62.8 not met | 63.8 not met | 61.9 not met |
| clk_out | 120.0 | 136.8 met | 133.9 met | 133.6 met | 136.5 met | 136.9 met | 133.1 met |
| clk_rx[0] | 120.0 | 174.7 met | 169.9 met | 177.3 met | 178.1 met | 179.2 met | 172.7 met |
| clk_rx[1] | 120.0 | 154.0 met | 158.3 met | 159.6 met | 158.3 met | 158.9 met | 153.0 met |
| clk_rx[2] | 120.0 | 175.4 met | 173.3 met | 171.2 met | 174.4 met | 175.4 met | 172.8 met |
| clk_rx[3] | 120.0 | 166.1 met | 166.6 met | 169.2 met | 167.3 met | 168.0 met | 167.1 met |
| clk_gear | 240.0 | 251.5 met | 251.5 met | 253.8 met | 251.5 met | 253.8 met | 257.5 met |
| clk_eth | 125.0 | 171.9 met | 172.3 met | 171.8 met | 172.1 met | 169.1 met | 172.2 met |
| clk_eth_rx | 125.0 | 214.9 met | 214.9 met | 214.6 met | 214.6 met | 214.9 met | 214.9 met |
| clk_sdram | 100.0 | 135.1 met | 135.1 met | 139.4 met | 142.0 met | 137.0 met | 136.7 met |

| Check | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---|---|---|---|---|---|
| scripts/check_hold.py | pass | pass | pass | pass | pass | pass |
| scripts/check_globals.py | pass | pass | pass | pass | pass | pass |
| scripts/check_crossings.py | pass | pass | pass | pass | pass | pass |
| scripts/check_shell.py | pass | pass | pass | pass | pass | pass |

The placement pictures are `placement_a_seed4_locked_4a7f263.png` and `placement_b_seed1_locked_4a7f263.png`.
