# RPC link board

The link board receives hits from four front-end (FE) boards of the barrel RPC over sixteen 8b/10b LVDS
lanes at 480 Mb/s. It calibrates every TDC fine code with a table that it builds itself from a
code-density histogram, sorts the hits into crossing windows, joins adjacent strips into clusters, assigns
each cluster to a bunch crossing and sends zero-suppressed records on eight LVDS lanes exactly 64 crossings
after the crossing. The design is one SystemVerilog source for an LFE5U-85F, speed grade 8, in the CABGA554
package, built in two variants: variant A reads 128 strips at one end, variant B reads 64 strips at both
ends.

The documents in `doc/` are the user guide:

| Document | Contents |
|---|---|
| `doc/specification.rst` | data formats and the behaviour of every stage, rates and latency |
| `doc/interface.rst` | ports, registers, the host link protocol, and the outcome where two requests meet |
| `doc/host.rst` | host link design: RGMII, MAC, frame handling, register bridges, its clocks and resets |
| `doc/spy.rst` | SDRAM controller and spy capture: commands, refresh, bandwidth and FIFO depth |
| `doc/clocks_resets.rst` | clocks, PLL settings, resets, crossing-clock loss, global clock budget, clock crossings |
| `doc/pinout.rst` | pin and bank plan, generated from the Trellis database |
| `doc/floorplan.rst` | regions, their utilization, and how the shell map is made, locked, checked and restored |
| `doc/budgets.rst` | timing budgets of the external interfaces and the hold check |
| `doc/verification.rst` | test case formats and what the model cannot predict |
| `doc/design_review.rst` | review findings with their fix and covering test |
| `doc/mutants.rst` | planted faults that CI must catch |

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | the design, in the order of `rtl/files.f` |
| `sim/ecp5/` | behavioural models of the ECP5 primitives, for simulation only |
| `model/` | the bit-exact Python model and the case generator |
| `tb/` | unit testbenches and the top-level testbench |
| `tests/` | pytest tests, generated cases (`tests/cases/`) and the planted-fault table |
| `constraints/` | pin constraints (generated), clock constraints, the crossing list |
| `flow/`, `scripts/` | synthesis, place and route, and the checks |
| `runs/` | records of the runs that decided something |

## Building and testing

The tools are those of the machine image: yosys with `read_slang`, nextpnr-ecp5 and ecppack, Verilator 5,
Icarus Verilog and Python 3 with numpy and pytest, and for `make release` alone CRIU (Debian package criu).
`scripts/check_tools.sh` checks that each of the others is present.
Make `build/` a link to a folder under `/var/cache` before the first run, or let it be created as a plain
folder.

The test command, which `.ci/run` calls as `make -j3 ci`, is:

    make ci

It checks the tools, lints both variants, runs the Python tests (model, pinout, crossing, hold, global-clock,
shell-lock, shell-restore and planted-fault tools), the unit testbenches (receiver, calibration, core, host
link, spy capture, supervisor, SDRAM model), the CI set of top-level cases against the model over the RGMII pins,
synthesizes the shell once and both variant cores, packs both variants for the device, and runs the planted
faults. The stages run side by side, longest first, with one job a core up to 16; `make ci JOBS=1` runs them
one at a time. The receiver, calibration, core, host link, spy capture and supervisor benches run on the
planted-fault stage's clean copy of the tree, and CI runs them again only if that stage's log does not show
them passing.

Other targets:

| Target | What it does |
|---|---|
| `make synth-shell` | the shell alone, with the core as a black box, into `build/synth/shell/` |
| `make synth VARIANT=A` | the shell and the variant core, joined into `build/synth/A/rpc_link_top.json` |
| `make pack` | both variants synthesized and packed (nextpnr pack-only) |
| `make shell-place` | variant A placed in its regions, and the shell map `constraints/shell_map.json` written from it |
| `make pnr VARIANT=B SEED=2` | place and route with the shell locked to its map, then the shell, hold, global-clock and crossing checks; `RESTORE=0` leaves shell cells that placement moved where they are, so that the shell check reports them |
| `make seeds VARIANT=B` | four seeds side by side |
| `make sim-top-release` | every top-level case, including the release-only variant B shell cases |
| `make model` | the model figures in `runs/model/` |
| `make coverage` | line coverage of `rtl/` over the release set and the unit benches, at least 90 % (`scripts/coverage.sh`) |
| `make netlist-smoke VARIANT=B` | smoke_idle and a normal case on the synthesized netlist of one variant, in Verilator (`scripts/netlist_smoke.sh`) |
| `flow/unit_timing.sh <folder> <unit\|all>` | each unit placed and routed alone a third faster than its clock (`runs/units/out_of_context.md`) |
| `make release` | the full-size runs, outside CI, with their record in `build/release/record.md` (`scripts/release.sh`). It fails unless, for each variant, every clock is met on seed 1 and on at least one other seed, every check passes on every run and all eight runs finish (`scripts/pnr_report.py --sign-off 1`). It also makes the bitstreams and runs `make ci`, the release set, the full spy capture, the Icarus four-state run, coverage, the netlist smoke test of both variants and the two full-length runs, which start first, at one thread each, beside the other stages. Run it again after a stop: a stage that passed on the same tree is kept, and a full-length run resumes from its last CRIU checkpoint if that was taken on the same bench and case. It refuses a tree with uncommitted changes unless `RELEASE_DIRTY=1`, fails when its stages leave `git status` other than they found it, and needs root and the Debian package criu (`criu check` must pass) |

A stage is redone when the content of its inputs changes, not their dates (`scripts/stage.py`).

## Release 1.0

Release 1.0 is commit 907008c: the RTL, constraints and flow of 990fd2f with the release shell map of
c350dc5. `make release` passed from a fresh clone of 907008c with `build/` empty, in one attempt of 3 h 48 min
with no stop and no restore (`runs/release/make_release_907008c.md`):

| Target | Figure | Stage |
|---|---|---|
| Sign-off: every clock met on seed 1 and another seed, every check on every run | met for both variants, every clock met on all eight runs; clk_core A 86.7, 88.5, 83.2, 87.4 MHz, B 86.3, 86.2, 83.3, 85.1 MHz against 80 | pnr, sign_off (`runs/release/locked_990fd2f.md` has the same figures) |
| Hold with the assumed 0.30 ns clock skew | met; worst 0.094 ns in clk_core, 0.017 ns in clk_sdram | pnr |
| Bitstreams of seed 1 | made for both variants, not committed | bitstreams |
| CI, every stage | passed, 317 s, CI set 36 of 36 | ci |
| Release set of top-level cases against the model | 56 of 56 | top_release |
| Full-length spy capture | passed, no SDRAM timing or protocol error over 87,556 refreshes | spy_full |
| Icarus four-state run | smoke_idle passes, 12,598 checks; that bench took samples only from 250 us after the board reset. From 50 us (bench of cc6439a) it was run on the RTL of c105a1d and 5572840 only: 8,435 samples, none unknown (`runs/sim/top_cases.md`, Four-state check window) | four_state |
| Line coverage of `rtl/`, target 90 % | 96.7 % (3,184 of 3,293 lines) | coverage |
| Smoke test on the synthesized netlist | smoke_idle and a normal case pass on both variants | netlist_smoke_a, netlist_smoke_b |
| Full-length runs, 277 ms each, every record against the model, latency 64 | both pass: A 11,075,132 slots and 11,070,303 records, B 11,075,430 slots and 3,834,947 records, none failed; no late hit or record; losses equal to the model (FRAME_FULL 5 on A) | full_length_a, full_length_b |
| Receive path against the budget of 195.8 ns, and 208.3 ns behind a host access | 184.8 ns on both variants; 196.8 ns (A) and 196.7 ns (B) behind a host access | full_length_a, full_length_b |
| Occupancy against depth | lane FIFO 1 of 16, window bin 8 of 8, output frame 8 of 8 (A) and 7 of 8 (B) | full_length_a, full_length_b |

An earlier `make release` from a fresh clone of 58d63e9 passed every stage, but its full-length runs were
stopped near their end and completed from CRIU checkpoints in a second attempt on 96bfca3
(`runs/release/make_release_58d63e9.md`). Its figures are the same to the last digit.

The loss with every hit its own cluster at S = 2, which the first model run gave as 6.22e-5 from about
10^6 crossings, was measured again over 20 independent runs of 10^6 crossings with the rules of the release
1.0 core: 8.58e-5, with a one-sided 95 % upper bound of 9.61e-5, so the bar of 1e-4 is met
(`runs/model/loss_s2_release_1_0.md`, model of 0eda2fe). Its earlier model figures are kept in
`runs/model/figures_release_1_0.md`. The S = 3 cases showed that the core of release 1.0 could write a
record in the second cycle of step N + 60, which the latency buffer's write-to-read check in simulation
does not allow; no release 1.0 case or full-length run wrote there (`doc/design_review.rst`, R43).

Open for the release: the known issues below. The commits from 11fb853 back to 907008c change testbenches, cases, the
model's expectations for the new cases, scripts, records and documents, not the RTL, constraints or flow.
Their cases and checks passed in `.ci/run` on a fresh clone of 12463da (every stage, CI set 46 of 46), and
those up to 6cbf27c in a coverage run on a clone of it (65 of 65 cases, 3,185 lines). The full-length bench changed after
907008c (new stimulus lines in `tb/top`), so its next run builds again, and it has not been run since.

## Release 1.1: clusters spanning three crossings (in progress)

The core on the main branch is the S = 3 core of release 1.1 (0eda2fe and later), in both variants. Its RTL
at HEAD is that of 5572840: the RTL of 85c2bf3 with a two-bit count of owed resync markers for each lane,
which a data path reset leaves alone, a stale window of 44 steps, and an overwrite count read before the slot
is reused (specification, Resync and Extraction). It was placed as 5572840 on the regions of 8c0eec8, and again, with every
check, on the tree of 4c021bb, which gave the same figures. It is not released: it misses the loss
bar in variant A and clk_core in both variants, after three timing attempts on its logic and three floorplan
rounds, so `make release` would stop at its sign-off and has not been run. The figures below name the
commit that made them; the other release stages were run again on the RTL of 5572840. What is met and
open, with the run that gave each figure:

| Target | Figure | Record |
|---|---|---|
| Shell unchanged: no shell source, map, pin constraint or core-to-shell port changed against 907008c | met; `git diff 907008c -- rtl/cal rtl/rx rtl/pkt rtl/host rtl/top rtl/common constraints` is empty at 5f8dbc9; at 8c0eec8 the changes under `constraints/` are the added core regions and the `core` line, which starts at Y 2 instead of Y 8, and the shell check passes on every finished locked run of 0eda2fe, c55894a, 5a0e07f, 85c2bf3, 4a7f263, 8c0eec8, c105a1d and 5572840, and the diff is still empty at 5572840 | `runs/release/locked_5572840.md` |
| Model, right crossing at S = 3 (bar 99 %) | variant A 99.66 %, variant B 99.79 %, 0eda2fe; no cluster of these runs split into three parts | `runs/model/figures.md` |
| Model, loss with every hit (every pair) its own cluster at S = 3, 95 % upper bound (bar 1e-4) | variant A 1.14e-4, upper bound 1.19e-4, missed; variant B 1.6e-7, upper bound 3.4e-7; 20 runs of 10^6 crossings, on 4a7f263, whose model equals that of 8c0eec8 (the same figures as on 0eda2fe); the model of e3300e3 and later differs only in the stale window, which these runs, with one resync before the traffic, do not reach, and the figures runs gave the same output with both | `runs/model/loss_s3_a.md`, `runs/model/loss_s3_b.md` |
| The same with the latency L shortened (model only) | L = 8: 8.15e-5 (upper bound 8.54e-5); L = 6: 4.79e-5 (5.07e-5); L = 4: 3.38e-5 (3.59e-5), 0eda2fe | `runs/model/loss_s3_a_l8.md`, `runs/model/loss_s3_a_l6.md`, `runs/model/loss_s3_a_l4.md` |
| Worst record queue fill at the rated rate | 1 (crossing-correlated, variant A), 0eda2fe; 16 in the full-length runs with bursts of clusters over three crossings | `runs/model/figures.md`, `runs/sim/full_length.md` |
| Top-level CI set against the model at S = 3, both variants, with the new cases | 67 of 67 in `.ci/run` on a fresh clone of 20437d3 with an empty HOME (RTL of 5572840, with stale_reset_resync_a and stale_reset_two_b); 65 of 65 on a fresh clone of 98da819 (RTL of c105a1d, with stale_owed_marker_a, stale_short_delay_a and overrun_count_a); 62 of 62 on a fresh clone of 8d1e066 and on 85c2bf3 | `runs/sim/top_cases.md` |
| Top-level release set at S = 3 | 89 of 89 on the RTL of 5572840, in the coverage run on a copy of the tree of 20944d3 (582 s, seven at a time), with stale_reset_resync_a and stale_reset_two_b; 87 of 87 on the RTL of c105a1d; 82 of 82 on the tree of 8c0eec8 and on 85c2bf3; the committed cases equal what the model writes (`make cases-check` in `.ci/run` on 98da819) | `runs/sim/top_cases.md`, `runs/sim/coverage.md` |
| Core unit bench at S = 3, both variants, its checks written from the specification | 61 of 61 runs on 5572840 with the bench of 20944d3, whose reset_resync, three_or_more and stale_close_max fail on the core of f17d4ba in both variants; the 29 planted faults of `tb/unit/core/plant.py` all caught. Before: 51 of 51 on c105a1d with the bench of 2d1df42, whose markers_owed, stale_window_floor and overrun_planes fail on the core of 5dd2bac; and the core rows of `tests/mutants.tsv` 7 of 7. Earlier: 48 of 48 on the tree of 1ef2b78 to 85c2bf3, with long_runs (R51), limit_max and limit_upper (R37) and close_resync (R39) | `runs/sim/core_bench.md`, `tb/unit/core/run.sh`, `tb/unit/core/plant.py` |
| Register block of the release 1.0 core (R38) | CORE_CONFIG and every unused address of 0x200 to 0x2FF read 0 and are acknowledged on 907008c, both variants, run again from 0d129ba | `tb/unit/core/release10.sh` |
| Icarus four-state run, smoke_idle, from 50 us after the board reset | 12,598 checks, 8,435 samples, no unknown control output, on the tree of 7f24435 (RTL of 5572840) in 276 s and with the bench of cc6439a on the RTL of c105a1d; the runs on 8c0eec8 and 85c2bf3 looked only from 250 us | `runs/sim/top_cases.md`, Four-state check window |
| Line coverage of `rtl/` over the release set and unit benches (at least 90 %) | 96.8 %: 3,277 of 3,385 lines on a copy of the tree of 20944d3, RTL of 5572840 (release set 89 of 89, every unit bench passing, core 61 runs); 96.7 %, 3,273 of 3,383 on the working tree on b74cfaf, RTL of c105a1d; 3,264 of 3,374 on the tree of 8c0eec8; 96.8 % on a clone of 5f8dbc9 | `runs/sim/coverage.md` |
| Smoke test on the synthesized netlist, smoke_idle and a case with three-part splits | both variants pass, smoke_idle and span_three_a / span_three_b, on the tree of 7f24435 (RTL of 5572840), of 290149f (RTL of c105a1d) and of 8c0eec8; earlier on a clone of 7da8c79 (RTL of 5a0e07f) | `runs/sim/netlist_smoke.md` |
| Planted faults on the S = 3 core | rows 12 to 18: 13 to 15, 17 and 18 caught by the core bench, 12 and 16 equivalent | `tests/mutants.tsv`, `doc/mutants.rst` |
| Units alone at S = 3 against 107 MHz | on 917aaa8 and 1ef2b78: splitter 109.6, 107.1, 108.6, 112.4 and array A 118.5, 120.7 MHz met; array B 111.8, 106.6 MHz and the back end 92.5, 93.0 MHz (98bc0be) missed; extractor 99.0, 99.1 (0eda2fe) missed | `runs/units/out_of_context.md` |
| Sign-off, four seeds each, locked to the release map | missed on all three attempts and all three floorplan rounds, and on the final RTL. 5572840 (the two-bit owed-marker counts that a data path reset leaves alone, on the regions of 8c0eec8): A 69.3, 70.4, 68.3, 73.8, B 67.9, 70.3, 78.1, 65.3 MHz, none met, and on seeds 5 to 8 A 72.5, 72.2, 68.3, 66.7, B 65.5, 72.0, 69.2, 68.6 MHz; no run stalled, every other clock met and every check passing on all sixteen; placed again with every check on the tree of 4c021bb, seeds 1 to 4 of both variants gave the same figures to 0.01 MHz, and variant B averages 69.6 MHz over 33 seeds against 74.7 MHz for the netlist of the 5dd2bac core (known issue 33). c105a1d (the core with the owed resync markers and the overwrite count, on the regions of 8c0eec8): A 68.8, 69.2, 69.0, 67.4, B 66.0, 73.8, 67.8, 82.6 (met) MHz, no run stalled, every other clock met and every check passing on all eight. 8c0eec8 (round 3, region edges that cannot stall the annealer): A 67.1, 74.4, 76.2, 70.8, B 74.2, 76.4, 81.6 (met), 74.2 MHz, no run stalled. 4a7f263 (round 2, bus copies, removed again): A not finished, not finished, 71.0, 76.0, B 61.9, 62.8, 63.8, 61.9 MHz. 85c2bf3 (round 1, back end and queue in regions): A 80.5 (met), not finished, 78.0, not finished, B 68.6, 68.7, 78.4, 62.5 MHz. clk_core against 80 MHz: 0eda2fe A 81.2, 78.2, 74.7, 79.8, B 67.7, 72.4, 75.8, 71.5; c55894a A 72.0, 73.5, 76.8, 80.3, B 73.8, 73.5, 71.8, 78.0; 55082d0 A 82.8, 78.7, 76.7, 61.7, B 67.8, 63.5, 59.2, 76.8; 5a0e07f A 74.4, 81.5, 69.9, 76.6, B 71.2, not finished, 63.0, 75.2 MHz. Every other clock met, shell, hold, global and crossing checks pass on every finished run that was checked | `runs/release/locked_5572840.md`, `core_b_5572840.md`, `locked_c105a1d.md`, `locked_0eda2fe.md`, `locked_c55894a.md`, `locked_55082d0.md`, `locked_5a0e07f.md`, `locked_85c2bf3.md`, `locked_4a7f263.md`, `locked_8c0eec8.md` |
| Die budget (LUT and carry halves plus two sites a LUT RAM write port) | 5572840: variant A 73,362 of 83,640 sites (87.7 %), variant B 69,183 (82.7 %); c105a1d: variant A 74,004 (88.5 %), variant B 69,804 (83.5 %); 85c2bf3 and 8c0eec8 (same RTL): 73,232 (87.6 %) and 69,118 (82.6 %); 5a0e07f: 77,947 and 73,447 | `runs/release/locked_5572840.md`, `locked_c105a1d.md`, `locked_8c0eec8.md`, `doc/floorplan.rst` |
| `.ci/run` at S = 3, fresh clone, empty HOME | every stage passed in 538 s on a fresh clone of d2ccb0f (RTL of 5572840, with the seed comparison scripts and their tests), CI set 67 of 67, the clone's tree unchanged afterwards. Before: 488 s on a fresh clone of 20437d3 (RTL of 5572840) beside the full-length runs: CI set 67 of 67, the unit benches, both variants synthesized and packed, planted faults 15 of 15 live rows caught, the clone's tree unchanged afterwards. Before: 588 s on a fresh clone of 98da819 (RTL of c105a1d), CI set 65 of 65. Earlier: 1,336 s on a fresh clone of 8d1e066, 630 s on 5627312 | this table |
| Full-length runs at S = 3 with clusters over three crossings, whole board at the rated rate | both variants pass on the RTL of 5572840 (tree of 7f24435), 11,079,840 (A) and 11,080,221 (B) checks, none failed, in 13,579 and 12,813 s at one thread, the same figures to the last digit as on the RTL of c105a1d and of 71a131a with the traffic of 2cbc9b6; three-part splits 36,117 and 35,636, LATE_DROPPED 3,644 and 1,904, record queue peak 16 in RTL and model, every counter equal to the model's | `runs/sim/full_length.md` |
| `make release` at S = 3 | not run, since the sign-off is missed | |

## Status

Each figure names the commit and the record that made it. The rows below are those of release 1.0 unless
they say otherwise; the core at HEAD is the S = 3 core of the section above. The full-device figures come from the RTL of
990fd2f and the release shell map of c350dc5 (`constraints/shell_map.json`, the only placement the
repository holds), with the core region of 5ffa845. The shell RTL has not changed since 1c54739, on which
the map was placed. The release map is the map that the later core of clusters spanning three crossings
must keep: that change may not touch a shell file.

Both variants meet every clock, setup and hold with the assumed clock skew, on all four seeds locked to the
release map, and every check passes on all eight runs, so the sign-off rule of the specification is met
for both. `make release` passed every stage on this RTL in one attempt from a fresh clone of 907008c
(`runs/release/make_release_907008c.md`).

| Item | Result | Record |
|---|---|---|
| Model, clusters assigned to the right crossing, strip spread up to a third of a crossing | variant A 99.66 % (bar 99 %), 0b56c62 | `runs/model/figures_release_1_0.md` |
| Model, lost records at the rated rate with every hit its own cluster, S = 2 | 6.22e-5 in one run of 10^6 crossings, 0b56c62; 8.58e-5 with upper bound 9.61e-5 over 20 runs, model of 0eda2fe (bar 1e-4); no late word with the FE discard | `runs/model/figures_release_1_0.md`, `runs/model/loss_s2_release_1_0.md`, `runs/model/late_word.md` |
| Top-level CI set against the model, bit for bit, every register access over RGMII, every copied register compared with its original | 34 of 34 pass on 1c54739 (505 s, eight at a time), with the PLL-stop and default-position cases; 46 of 46 with the hand-written cases of `tests/cases/coverage` and the request-meeting cases, in `.ci/run` on a fresh clone of 12463da with an empty HOME (JOBS=15, 307 s, every stage passed, the tree clean afterwards) | `runs/sim/top_cases.md` |
| Top-level release set (CI set plus the release-only cases) | 54 of 54 pass on the RTL and testbench of 990fd2f (261 s, eight at a time), the PLL-stop and early-resync cases among them | `runs/sim/top_cases.md` |
| Unit benches | host link 271 of 271 (working tree on 26044d1, with the preamble, UDP length, IPv4 total length, unknown-command, abandoned-request, owed spy word and request-meeting cases), receiver 50 in Verilator (working tree on 4a8e07c, with the cases for lane_rx 382 to 386 and board_rx 413 to 415; Icarus not rerun, 33 on 243d998); with the cases of requests that meet (`runs/sim/interface_outcomes.md`) spy 59 of 59 (working tree on a35ff33), and calibration 14 of 14 cases, receiver board_rx 19 of 19, supervisor 64 of 64 and core 18 of 18 (working tree on 2b521e8) | `doc/host.rst`, `runs/units/out_of_context.md` |
| Full-length spy capture, 8 Mi words at 16 Mword/s | none lost, no mismatch, spy path alone, 348fe92 | `runs/spy/record.md` |
| Icarus four-state run, smoke_idle on the whole board | 12,598 checks, no unknown control output, working tree on 1f3ab17 with the plant fix of tb_top (12,572 on 8952aa1, the same set as Verilator); those runs looked only from 250 us after the board reset. From 50 us: 8,435 samples, none unknown, bench of cc6439a on the RTL of c105a1d | `runs/sim/top_cases.md`, Four-state check window |
| Line coverage of `rtl/` over the release set and unit benches | 96.7 %: 3,184 of 3,293 in `make release` on 907008c, 3,185 on a fresh clone of 6cbf27c with the request-meeting cases and checks | `runs/sim/coverage.md`, `runs/release/make_release_58d63e9.md` |
| Smoke test on the synthesized netlist | smoke_idle and a normal case pass on both variants, `make release` on 907008c | `runs/sim/netlist_smoke.md`, `runs/release/make_release_907008c.md` |
| Full-length whole-board runs | both variants pass, 277 ms each, run whole in `make release` of 907008c (13,656 and 13,230 s at one thread); receive path 184.8 ns, 196.8 and 196.7 ns behind a host access, no late hit or record | `runs/sim/full_length.md`, `runs/release/make_release_907008c.md` |
| Planted faults | of 15 rows, 13 caught and rows 4 and 12 shown equivalent; rows 12 to 15, on the S = 3 core, caught on dfa5d6c; rows 9 and 10 were caught only after new tests | `tests/mutants.tsv`, `doc/mutants.rst` |
| Units alone, a third faster than their clocks, without wide muxes | every shell unit met on four seeds, host link clk_eth 178.1 to 181.8 MHz against 167; on 990fd2f the splitter meets, the extractor and the variant A core alone miss (known issue 4) | `runs/units/out_of_context.md` |
| Shell placement, variant A, seed 1, 1c54739 (writes the release map) | every clock met (clk_core 83.3, clk_gear 251.5, clk_out 142.2 MHz) | `runs/release/record.md` |
| Variant A, seeds 1 to 4, locked, 990fd2f | clk_core 86.7, 88.5, 83.2, 87.4 MHz; every other clock met; shell, hold (skew applied), global and crossing checks pass on all four | `runs/release/locked_990fd2f.md`, `runs/release/record.md` |
| Variant B, seeds 1 to 4, locked, 990fd2f | clk_core 86.3, 86.2, 83.3, 85.1 MHz; every other clock met; shell, hold, global and crossing checks pass on all four | `runs/release/locked_990fd2f.md` |
| Hold with an assumed 0.30 ns clock skew | met on every run of 990fd2f; worst 0.094 ns in clk_core, 0.017 ns in clk_sdram (spy FIFO address into its EBR) | `runs/release/locked_990fd2f.md`, `runs/clocking/hold_skew_33946cc.md` |

## Known issues

Each entry says what is missing or missed and why.

1. **clk_core margin.** Locked to the release map, clk_core keeps 4 to 10 % on variant A and 4 to 8 % on
   variant B (990fd2f). The limiting paths are a calibration output into its window builder's bin count
   enable, the bridge address into a board's read data, and the extractor's search into a group's pick
   copy. The units alone do not all reach a third faster than their clocks (known issue 4), and the later
   change to clusters spanning three crossings widens the splitters and the array, so its closure is open.
2. **Shell placed with one core.** The release map was placed with variant A's core of 1c54739. A core that
   pairs its cells with shell cells (a flip-flop fed through DI by a shell LUT) cannot be locked; preplace
   locks such a pair when the partner BEL is free and the restore stops a run on any cell left unplaced.
3. **Free placement of the strip array.** The core region spans the whole die, Y 2 to 93 since 8c0eec8,
   because with the middle band alone variant A stalled in the static placer on three seeds. At S = 3 the
   back end and the record queue have regions of their own, but regions for the strip groups did not
   legalise at the die's fill: the static placer applies regions only in its legaliser and stalled on every
   confined set, and HeAP stalled on groups of a quarter of the array or smaller
   (`runs/release/floorplan_trials_d5a1161.md`). nextpnr's annealer also stalls for good on a cell left
   outside its region next to an edge point with no free bel of its type within one tile; the core regions
   avoid such points (design review R53), but six remain on builder1's east edge, whose line is part of the
   released region set, so a run can still stall there and is then stopped by the flow's time limit.
4. **Units alone.** On 990fd2f the extractor reaches 102.6 and 103.1 MHz against 107 (its plane search into
   the queue count) and the variant A core alone 88.8 and 96.7 MHz; the splitter meets 107 (114.6, 108.1).
   A late select of the extractor's queue update met 107 alone but lost a seed of the full device and was
   dropped (`runs/units/out_of_context.md`). The spy capture on its pins keeps 0.8 % (134.2 MHz on seed 2,
   8952aa1). On the locked runs clk_core keeps 4 to 10 %.
5. **Board 3's edge clock.** nextpnr ignores a LOCATE or BEL constraint on board 3's ECLKSYNCB and CLKDIVF, so
   the resync input is captured by an IDDRX2F on a PLL A edge clock that claims ECLK0 of bank 2. This works only
   because nextpnr hands out a bank's edge clocks in instance-name order; the CI pack fails if that changes.
6. **Global clocks** use all 16 networks and all eight that reach EBR, DCSC and logic pins. The allocation
   depends on nextpnr 0.11.1 walking cells by name (`scripts/order_globals.py`); `scripts/check_globals.py`
   fails a run if that changes.
7. **Shell lock** depends on behaviours of nextpnr found by experiment: shell flip-flops on the slice bypass
   pin are moved to it before placement, slices that hold shell cells are closed to the core, and a core
   cell that shares a DI connection with a shell cell is locked beside it. `flow/restore_shell.py` puts back
   any shell cell that still moves (one on most runs) and stops a run on any cell left unbound. The static
   placer leaves 40 to 97 cells one or more tiles outside their regions; the region report lists them.
8. **Size against the estimates.** Variant A comes to 46,499 LUT4 and 4,262 CCU2C (990fd2f), 55,023 LUT
   equivalents when a CCU2C counts as two, above the 51,880 of the estimate, mostly the strip array, the
   splitters and keeping the per-board units apart. Nothing was padded or cut.
9. **S = 3 core not closed.** The core at HEAD is built with S = 3 in both variants and matches the model
   over the CI and release sets, but three timing attempts on its logic and three floorplan rounds missed
   clk_core on the locked runs, so the sign-off rule is not met for either variant. The best figures are
   variant A 80.5 MHz on the committed seed 1 with 78.0 MHz on seed 3 (85c2bf3, round 1), and 82.8 MHz
   (55082d0, seed 1) and 81.5 MHz (5a0e07f, seed 2) on single seeds; variant B 81.6 MHz on seed 3 with
   76.4 MHz on seed 2 (8c0eec8, round 3). What limits is the spread of the strip cells: every limiting path
   of the three rounds runs inside one strip cell or between two neighbours, with 2.5 to 3.4 ns of logic
   and 9 to 13 ns of routing, because the static placer spreads a cell of about 270 (A) or 540 (B) LUTs and
   flip-flops over a box of 800 to 1,200 tiles at 88 % (A) and 83 % (B) of the die's LUT sites
   (`doc/design_review.rst`, R47). The logic attempts added the record queue's input register (0eda2fe),
   moved its budget compare (c55894a) and gave each splitter its own input registers, wrote the queue's
   banks a cycle later and held the bin choice (55082d0, 5a0e07f). The floorplan rounds put the back end
   and the queue in regions after winning back area (85c2bf3), gave each group of strips its own copy of
   the bins bus, which spread the cells further and was removed (4a7f263), and made the region edges safe
   for the annealer, which ended the stalls of half the variant A seeds and helped variant B but not A
   (8c0eec8; `runs/release/locked_8c0eec8.md`). Regions that would hold each group of strip cells together
   did not legalise in this nextpnr at this fill. c105a1d mended the stale window and the overwrite count
   with about 1 % more sites and gave variant A 67.4 to 69.2 MHz on the same floorplan. The final RTL,
   5572840, keeps the owed-marker counts through a data path reset in two bits a lane, 130 sites above the
   core of 5dd2bac in A. On the same floorplan it gives variant A 69.3, 70.4, 68.3 and 73.8 MHz on seeds 1 to
   4 (66.7 to 74.2 MHz over twelve seeds), against 67.1, 74.4, 76.2 and 70.8 MHz for the core of 5dd2bac, so
   seeds 2 and 3 and the best run stay below that core (item 33). Variant B gives 65.3 to 79.3 MHz over twelve
   seeds, met on none, and every missed limit again lies in the routing of an east strip cell
   (`runs/release/locked_5572840.md`); over 33 seeds it averages 69.6 MHz, against 74.7 MHz for the
   netlist of the 5dd2bac core (item 33, `runs/release/core_b_5572840.md`).
10. **Full-length run time.** A run of 277 ms takes about 3.7 hours at one thread, so a release takes about
    four hours. At S = 3, with the clusters over three crossings, the runs took 4.2 (B) and 4.3 hours (A) on a
    machine that other runs kept busy, 4.0 (A) and 3.8 hours (B) on the RTL of c105a1d and 3.8 (A) and 3.6
    hours (B) on that of 5572840, so a release of
    the S = 3 core takes about four and a half hours.
    The release of 907008c ran both whole; the earlier one was completed from CRIU checkpoints.
    A restore after a machine restart has not been tried, and a replaced machine keeps no checkpoint.
11. **Receive path margin.** The lane decoder's class register adds a clk_rx cycle. A word whose last bit
    arrives by *N* + 36 reaches its window builder within the budget of 195.8 ns, 16.7 ns before bin *N*
    closes, but behind a host access to its calibration unit the budget is 208.3 ns, 4.2 ns before the close
    (specification, Latency). The budget keeps 12.5 ns above the 183.3 ns of whole cycles for the input delay
    and the capture of the last bit, which the full-length runs put at 1.5 ns or more. The full-length monitor
    judges each word against its budget; the full-length runs of the release saw 184.8 ns, and 196.8 ns behind
    a host access.
12. **FE discard.** The specification now requires the FE to discard a word it cannot deliver within 36
    crossings; no FE design is in the repository, so this is unchecked. Without it the board still drops
    the word and counts it in WB_LATE.
13. **PLL A that stops.** With a PLL A that stops its outputs, clk_out and clk_gear stop with it and the
    lanes send no words for up to 579 ns until the forced move to PLL C, so "send idle" holds only from the
    move. The stop figures of the behavioural PLL are assumed. A resync one crossing after PLL A relocks is
    taken by the output timebase and missed by the core's RESYNCS count (the crossing count stays right).
14. **Clock-tree skew** in the hold and crossing checks is an assumed 0.30 ns (the data sheet table was not
    found), taken in full between two slices of one tile, which is pessimistic. The LUT RAM clock-to-out is
    assumed. The clk_sdram hold slack of 0.017 ns rests on both.
15. **Assumed device figures** in the simulation models and budgets (IDDRX2F bit order, DELAYF step, DCSC
    select encoding and low-phase stretch, PLL phase convention and stop behaviour, ODDRX1F latency and pin
    skew, LVDS termination, SDRAM and PHY figures) are marked assumed where they are used.
16. **Lock time.** A lane sweeps all 128 DELAYF taps with 32 characters a tap before it locks, about 4,000
    crossings after start-up, and the cases wait for it.
17. **Not compared with the model:** lane invalid-character and framing counters, LANE_STATUS taps and BX,
    which depend on the lane phases and the clock start. Of the 52 outcomes that `doc/interface.rst` gives
    where requests meet on one resource or a request meets a reset, all 52 are checked by a testbench; the
    clk_sdram counters are not read while they count (`runs/sim/interface_outcomes.md`). The
    STATUS lag check passes a board_ctrl with one more synchronizer stage, because "two to three cycles"
    states a range of input states rather than a lag from a change to the reply.
18. **CI time.** The stages need about 6,000 CPU seconds, so a machine with fewer than six free cores takes
    longer than the 1,200 s aim.
19. **Yosys crash.** Synthesis of the shell has three times stopped with a segmentation fault in
    `synth_ecp5` (exit 139), the last in the netlist smoke test of variant A on the tree of 8c0eec8, and
    passed when run again with the same inputs; the kernel log put the fault at the stack pointer's page,
    so a stack overflow is likely, but the cause was not found.
20. **HeAP with the lock** could not legalise a wide-mux cluster in its region (2449d12). Without wide muxes
    it places the S = 3 core with the lock once its attempt limit is lifted (nextpnr's default overflows at
    this size), but on the back-end regions it gave 59.7 MHz (A) against 70.6 MHz for the static placer, so
    the flow keeps the static placer (`runs/release/floorplan_trials_d5a1161.md`).
21. **Netlist smoke test and coverage limits.** The netlist run skips the copy comparisons and cannot run the
    clock cases; the DP16KD model follows yosys's mapping, not a vendor document. Coverage counts lines only
    and leaves out the supervisor bench. Of the 108 lines left uncovered on 6cbf27c, 84 are evaluated only
    at elaboration or not counted by Verilator (`runs/sim/coverage.md`).
22. **Host link frames that a host stack would drop.** The host link does not compare the UDP length with
    the IPv4 total length. A request whose UDP length runs past the IPv4 packet is performed and answered as
    usual, and one whose UDP length is below 8 is answered with status 0x04, command 0x80 and 0 as sequence,
    address and data. The check that the IPv4 packet ends before the FCS adds 18 to the total length in 16
    bits, so a total length of 0xFFEE to 0xFFFF passes in a frame of any length, and a request with it is
    performed and answered as usual. A host stack would drop all three kinds. The shell RTL is frozen with
    the release map, so they are specified as they are (`doc/interface.rst`, Register requests) and checked
    in the host link bench.
23. **Position steps.** With POS_SHIFT 7, positions 0 and 15 each cover about 2.6 times the width of the
    others, because the pair window reaches further than the strip.
24. **CLOSE_DELAY above 54 in release 1.0.** The core of S = 3 ends this: its register refuses values above
    52, the largest D at which every record can meet its deadline. For the core of release 1.0: the register accepts 16 to 60, but records meet the packet builder's deadline
    of *N* + 60 only with *D* up to 54. From 55 to 60 every record is dropped and counted in LATE_RECORDS,
    and the outputs send idle frames, except at 55 for a cluster that reaches back into the crossing before
    and is assigned to the later one. The core RTL is kept with the release, so the range is specified as it
    behaves (`doc/specification.rst`, Resync) rather than narrowed. `tests/cases/coverage/late_records_a`
    checks 55, 60 and 44 on variant A; variant B was checked only in a run that the repository does not hold.
25. **Spy capture started in a clk_core reset.** The spy FIFO opens its write port some cycles after the
    writer starts, so such a capture can lose its first hits (one in the spy bench with its own seed and
    with seed 2, none with twelve others). They are counted in SPY_LOST and set SPY_STATUS[2]. The shell RTL
    is kept with the release, so this is specified as it behaves (`doc/interface.rst`, Spy capture).
26. **Loss at S = 3.** With every hit its own cluster, variant A loses 1.14e-4 of its records (95 % upper
    bound 1.19e-4, 0eda2fe) against the bar of 1e-4. The records of a crossing have 18 write cycles
    between their earliest port cycle and their deadline, against 22 at S = 2: the third bin costs two,
    the record queue's input register one, and the first cycle of step N + 60 is the last that the latency
    buffer's write-to-read check allows (one). The model gives 8.15e-5 with L = 8 and 4.79e-5 with L = 6
    (`runs/model/`), so the bar needs the path from extraction to the port shortened, as the next item.
27. **Path from emission to the first record write.** The S = 3 change calls for it at least four clk_core
    cycles shorter. It is one cycle longer (L = 9 instead of 8), because a record queue that decides in the cycle
    in which three records arrive from six splitters across the core ran at 60 to 62 MHz alone. A third
    try, with the splitters' budgets compared against queue limit registers and the back end placed as one
    block, reached 99.4 and 99.5 MHz alone against 107 and was not committed (`runs/units/out_of_context.md`,
    Floorplan of the S = 3 core).
28. **Release 1.1 not run.** `make release` of the S = 3 core has not been run, because it stops at the
    sign-off that item 9 misses. Its other stages were run one at a time on the final RTL, that of 5572840:
    `.ci/run` on a fresh clone of 20437d3, the release set (89 of 89) with coverage (96.8 %), the core
    bench (61 of 61), the Icarus four-state run from 50 us after the board reset, the netlist smoke test of
    both variants and the two full-length runs all pass. The register block of the release 1.0 core
    (release10) does not use the core at HEAD and was last run from 0d129ba. Outside `make release` the
    stages ran without its record and its check of the tree.
29. **A write at a step edge in a top-level case.** span_close_resync_a lands a CLOSE_DELAY write in the
    first cycle of a resync step, from a send time measured in the testbench (2 of 40 measured writes landed
    a cycle earlier). The simulation is deterministic, so the case passes, but a change of the testbench's
    clocks or host timing can move the write and make the case fail. The core bench case close_resync
    covers the same edge cycle by cycle. Runs of more than 48 strips cannot form (a board holds at most 8
    hits a bin), so long_runs reaches the cut entries of the groups four below in variant A and four and
    eight below in variant B, never twelve.
30. **LATE_RECORDS with the S = 3 core.** The core drops every record that would reach the port after its
    deadline, so the packet builder's LATE_RECORDS stays 0 on the board and its late rule is exercised only
    with the core of release 1.0.
31. **led[0] after a crossing-clock stop.** In clock_loss_a (outputs of PLL A running on) the top-level bench
    drops led[0] 25.5 ns after LOCK of PLL A and 150 ns before led[1] (a probe of the bench, not committed). One observation at the pins put led[0] in the same clk_sdram cycle as led[1], 201 to
    206 ns after the last change of clk_bx. The difference was not traced, so `doc/clocks_resets.rst` gives a
    bound that holds for both (no later than led[1], at most 210 ns).
32. **Owed-marker tests.** The core bench cases markers_owed and stale_window_floor run in variant A only;
    the newer owed-marker cases of the bench run in both. The top value of the count, which no marker lowers,
    has no top-level case. A marker that reaches a builder during a data path reset is not tested, since the
    lane FIFOs are closed then. The builder sees the bus reset as a timebase copy that shows no first cycle in
    two cycles running, and the core bench models the bus reset that way. stale_reset_resync_a differs from
    the input that first showed the fault: the model refuses arrivals from 4 steps before to 6 steps after
    its estimate of the reset end, so three of the nine words before resync A are lost in the closed FIFO
    and six are held until after the reset. The model's refusal widths near the reset end, the window end
    and a marker near a resync were set from the receive path table and the FIFO handshake, not measured.
33. **Variant B's clk_core with the 5572840 core.** With the committed trees, variant B averages 69.6 MHz
    over 33 seeds with the core of 5572840 and 74.7 MHz with the core of 5dd2bac, a difference that no one of
    200,000 random splits reached. Part of it is the draw of the netlist: the core other than the window
    builders is mapped as one flattened module, so any change in it, or a renamed instance, maps every strip
    cell anew. The two cores synthesized again with one instance renamed average 71.9 (5dd2bac) and 70.8 MHz
    (5572840) over 14 seeds each, a difference found in 32 % of random splits, and the builder change alone
    gives 72.2 MHz over 20 seeds; the committed 5dd2bac netlist is the fastest of the five run. Two netlists
    of each core do not tell whether the rest of the gap, up to about 3 MHz, is the logic. The logic of
    neither change lies on a limiting path, which runs inside a strip cell (item 9), and no mend was found:
    regions that held the extractor where the 5dd2bac netlist put it spread the east strips further (66.5
    to 76.0 MHz on two seeds each). Mapping the strip cell on its own, as the window builders are, would keep
    the strips' netlist the same across changes elsewhere; it changes the synthesis of both variants and was
    not tried. Variant A averages 69.9 MHz over twelve seeds with 5572840 and 70.9 MHz with 5dd2bac, a
    difference found in 21 % of random splits (`runs/release/core_b_5572840.md`,
    `runs/release/locked_5572840.md`).
34. **Regions follow synthesized names.** A cell takes the region of the first prefix that its name starts
    with, and synthesis names a LUT after one of its nets, so a LUT at the edge of two units can be bound to
    the region of the other one. In the netlist with the extractor change alone, 128 LUTs of the core register
    block's read path took names of builder 1's register bridge and were bound to builder 1's region, which
    moved the register block from X 97 to 102 to X 53 on every seed (`runs/release/core_b_5572840.md`).
    Neither committed netlist has such a group, but no check looks for one.
