# Core floorplan trials, d5a1161

Region sets for the S = 3 core, each tried on seed 1 of one variant before a round of four, on the
netlists of d5a1161 (held bin choice removed, 51,493 LUT4 in variant A and 44,932 in variant B), locked
to the release map. Each run used `flow/pnr.sh` as committed in d5a1161 or with the change named in the
table, in a copy of the tree with its own build folder.

## Die budget

`scripts/die_budget.py` counts the LUT and carry halves of each unit and two sites for each LUT RAM write
port, on the packed netlist of d5a1161, against the 83,640 LUT sites of the die. The shell figures are those
of the release map.

| Unit | Variant A sites | Variant B sites |
|---|---:|---:|
| shell (locked) | 26,891 | 26,891 |
| strip array, four quarters of 32 strips | 6,700, 6,771, 6,775, 6,691 | |
| strip array, two halves of 32 strips | | 13,513, 13,525 |
| array logic shared by the groups | 1,356 | 971 |
| extractor | 1,031 | 937 |
| six splitters | 8,583 (splitter 0 holds 1,230 of logic that all six share) | 4,115 |
| record queue | 3,456 | 3,457 |
| window builders | 6,140 | 6,150 |
| rest of the core | 448 | 404 |
| all | 74,842 (89.5 %) | 69,963 (83.6 %) |

A slice that holds a shell cell takes no core cell (`scripts/regions.py`), and the release map leaves
15,839 such slices. The shell's 26,891 sites therefore close 31,678, and the core and the builders have
51,962 free sites, of which 50,724 lie in Y 8 to 93. Variant A needs 47,951 of them (92.3 %) and variant B
43,072 (82.9 %). Against the 5a0e07f runs, which placed 51,056 and 46,556 sites with the held choice, the
removal won back 3,105 LUT4 and 1,356 FF in variant A and 3,484 LUT4 and 1,612 FF in variant B.

The balanced fill that `scripts/die_budget.py` gives for a region set is the lowest fill to which every tile
can be held when each region's cells stay inside its rectangle (a max-flow over the overlaps). It cannot be
lower than the die's own figure.

## Runs

| Run | Regions | Placer | Balanced fill | Result |
|---|---|---|---:|---|
| A static, set 1 | quarters of the U, back end, queue | static | 101.3 % | stopped at the time limit (4,505 s) in strict legalisation |
| B static, set 1 | four bands, back end, queue | static | 93.1 % | stopped at the time limit (4,505 s) in strict legalisation |
| A HeAP, set 1 | as A static | HeAP | 101.3 % | failed: no legal site for a cell after 10,001 attempts |
| B HeAP, set 1 | as B static | HeAP | 93.1 % | failed: no legal site for a carry chain after 245,080,259 attempts |
| A static, set 2 | quarters widened | static | 92.7 % | stopped at the time limit (4,506 s) in strict legalisation |
| B static, set 2 | bands widened | static | 83.3 % | stopped at the time limit (4,506 s) in strict legalisation |
| A HeAP, set 3 | set 2 | HeAP | 92.7 % | failed: no legal site for a window builder flip-flop after 10,001 attempts |
| A HeAP, set 3, attempt limit lifted | set 2 | HeAP | 92.7 % | stopped at the time limit in its second legalisation |
| B HeAP, set 3 | set 2 | HeAP | 83.3 % | routed in 1,951 s: clk_core 63.65 MHz |
| A HeAP, fine | 16 groups, 6 splitters, gather, queue (`scripts/core_regions.py`, fill 0.3) | HeAP | 95.3 % | stopped at the time limit in its first legalisation |
| B HeAP, fine | as above, fill 0.4 | HeAP | 88.1 % | stopped at the time limit in its first legalisation |
| A HeAP, back end | back end and queue of set 3, strip groups free | HeAP | | routed in 790 s: clk_core 59.67 MHz |
| B HeAP, back end | as above | HeAP | | stopped at the time limit in routing |
| A static, back end | as above | static | | routed in 1,142 s: clk_core 70.61 MHz |
| B static, back end | as above | static | | routed in 982 s: clk_core 72.76 MHz |

In sets 1 and 2 the array's per-group registers named `run_*`, `pair_*` and `unpaired_group` were also
listed by index. Yosys names these arrays after two halves (`run_rank[0]` and `run_rank[1]` for all 16
groups), so half of them went to the first group's region. Set 3 leaves them to the back end.

The four static runs were stopped by the time limit of `flow/pnr.sh`, but the marker file that makes
`scripts/pnr_report.py` count them as failed seeds was not written: `flow/pnr.sh` had been changed while
they ran, and bash, which reads a script as it runs, stopped on a syntax error after the limit. The script
is now one compound command that bash reads whole before it starts. A run of the committed script with a
limit of 90 s on variant A wrote the marker, exited 1, and `scripts/pnr_report.py --sign-off 1` then
failed with "no run finished".

## Causes

The static placer positions every cell by its connections alone and applies the regions only in its strict
legaliser, which tries random sites in a window around that position and widens the window by one tile
after ten times its radius in misses. A cell whose position lies outside its region therefore takes
thousands of tries before the window reaches the region, and at these fills the ripped-up cells start over.
None of the four static runs left the legaliser within 75 minutes, against about 8 minutes for the whole
placement with one core region (5a0e07f).

HeAP clamps both its spreading and its legaliser to the bounding box of each region. Its default limit of
attempts a cell is the square of the cell count over 8, which overflows an int for this design: variant A
got 10,000 attempts and variant B 245 million, so set 1 failed in both and set 3 failed in variant A. The
flow now passes `--placer-heap-cell-placement-timeout 0` for HeAP and relies on its own time limit.

On the loose set 3 HeAP placed variant B, but the bands let each strip cell spread over their height. The
median strip cell covers 29 x 71 tiles (1,993 tiles) against 42 x 33 (1,426 tiles) at 5a0e07f, and the
limiting path is strip 7's pair compare, with 12.35 ns of routing between Y 17 and 67:

```
Info:    routing  1.76  2.15 Net u_core.u_array.g_strip[7].u_cell.g_pair.u_end_b.newest_time[4] (16,17) -> (8,33)
Info:    routing  2.72  6.86 Net u_core.u_array.g_strip[7].u_cell.cand_diff_CCU2C_S1_2_B0 (17,21) -> (17,67)
Info: 3.36 ns logic, 12.35 ns routing
```

With the back end and the queue in regions and the strip groups free, both placers finish. The static
placer gives the better clk_core in both variants, and its limiting paths are again inside single strip
cells placed over the right-hand board regions, where the shell's slices leave the free sites scattered:

```
Info:    routing  2.09  2.49 Net u_core.u_array.g_strip[91].u_cell.u_end_a.newest_time[11] (107,27) -> (120,47)
Info:    routing  1.99  4.66 Net u_core.u_array.g_strip[91].u_cell.a_time_LUT4_Z_D[2] (120,47) -> (104,30)
Info: 2.94 ns logic, 11.22 ns routing
```

| Run | Cells a strip, median | Box, median | Box area, median | 90th percentile |
|---|---:|---|---:|---:|
| A seed 1, 5a0e07f, one core region | 301 | 28 x 24 tiles | 620 tiles | 1,530 tiles |
| A static, back end, d5a1161 | 266 | 28 x 31 tiles | 859 tiles | 1,680 tiles |
| B seed 1, 5a0e07f, one core region | 614 | 42 x 33 tiles | 1,426 tiles | 3,195 tiles |
| B HeAP, set 3, d5a1161 | 534 | 29 x 71 tiles | 1,993 tiles | 3,440 tiles |
| B static, back end, d5a1161 | 534 | 42 x 39 tiles | 1,391 tiles | 3,315 tiles |

The first floorplan round of four seeds a variant therefore uses the back-end set with the static placer
(`runs/release/locked_85c2bf3.md`). Regions for the strip groups wait for area: at 92 % of the free sites in
variant A no placer of this nextpnr legalised confined groups within 75 minutes.
