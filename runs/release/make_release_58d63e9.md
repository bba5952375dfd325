# make release of 58d63e9, ended on 96bfca3

`make release` was started at 23:08 UTC on a fresh clone of 58d63e9, with `build/` an empty link into
/var/cache and the project's Python environment first on PATH. Every stage but the two full-length runs
passed in that attempt. The full-length runs were stopped at about 03:00 UTC, when every process on the
machine was ended: variant A at crossing 10,879,000 of 11,083,341 with no failed check, and variant B after
its END at crossing 11,083,642, while it printed its final checks, none of which had failed.

`make release` was then started again at 03:08 UTC in the same clone, after a pull to 96bfca3. The commits
between them change records, documents, unit benches and the full-length runner (f84122b, its checkpoint
lookup), but no file of the full-length bench or case, so both runs kept their key and were restored with
CRIU from their last checkpoints: variant A from 02:53 UTC at crossing 10,387,000 and variant B from 02:51
UTC at crossing 10,575,000. This was the first restore of a full-length run. It was made after the processes
had been ended, not after a machine restart. Both runs simulated the rest of their cycles and passed. The
other stages were keyed on the new tree: synthesis and place and route were kept on their unchanged inputs
(`scripts/stage.py`), and the rest ran again and passed.

The ci stage of the first attempt left `tests/mutants.tsv` changed in the clone, because the planted-fault
table held the wall time of each check. The change was reverted before the pull; since dbac950 the table
holds no wall time, so a rerun with the same results leaves the tree clean.

## Record of the second attempt

This is the record that `scripts/release.sh` wrote at the end of the second attempt, at 04:17 UTC, with its
headings moved one level down.

Release of commit 96bfca3, clean tree, first started at 2026-12-23T03:08:06Z. This attempt, number 1, started at 2026-12-23T03:08:06Z. A stage that passed before on the same inputs is kept, and its wall time is summed over the attempts on those inputs.

| Stage | This attempt | Result | Attempts | Wall time s |
|---|---|---|---:|---:|
| synthesis | run | pass | 1 | 1 |
| shell_map | run | pass | 1 | 0 |
| pnr | run | pass | 1 | 42 |
| sign_off | run | pass | 1 | 28 |
| bitstreams | run | pass | 1 | 4 |
| ci | run | pass | 1 | 248 |
| top_release | run | pass | 1 | 250 |
| spy_full | run | pass | 1 | 241 |
| four_state | run | pass | 1 | 260 |
| full_length_a | resumed from the checkpoint of 2026-12-23T02:53:03Z at crossing 10387000 | pass | 2 | 15065 |
| full_length_b | resumed from the checkpoint of 2026-12-23T02:51:07Z at crossing 10575000 | pass | 2 | 14885 |
| coverage | run | pass | 1 | 523 |
| netlist_smoke_a | run | pass | 1 | 1297 |
| netlist_smoke_b | run | pass | 1 | 1277 |

### Place and route

| Run | Result |
|---|---|
| variant A seed 1 | finished |
| variant A seed 2 | finished |
| variant A seed 3 | finished |
| variant A seed 4 | finished |
| variant B seed 1 | finished |
| variant B seed 2 | finished |
| variant B seed 3 | finished |
| variant B seed 4 | finished |

The summary of all runs that finished is in build/release/pnr.md. Sign-off:

    pnr_report: sign-off: met for variant A, met for variant B, committed seed 1

### Full-length runs

Attempts of variant A on its present bench and case:

* started, no checkpoint, cut short by a stop, 13982 s, stopped
* resumed from the checkpoint of 2026-12-23T02:53:03Z at crossing 10387000, 1083 s, pass

Variant A ended with these lines:

    [10539238] PASS full-length: spy board 0 status 00000012, 8388608 words stored, 8388608 expected, 0 lost
    [10956788] PASS full-length: spy board 0, 131072 words read back of 8388608 (head and tail), from hit 0 of the calibration unit, 0 differ
    [11083341] PASS full-length: receive path, 17411098 physics words timed from the end of their last bit to the window builder write, worst 184.8 ns (7.39 crossings) on lane 2 at crossing 2521025, budget 195.8 ns, 0 unmatched
    [11083341] PASS full-length: receive path with a host access to the calibration unit on the way, 12308 words, worst 196.8 ns (7.87 crossings) on lane 13 at crossing 10532710, budget 208.3 ns
    [11083341] PASS full-length: lane FIFO peak fill 1 of 16 on lane 0 over 22166470 clk_core cycles
    [11083341] PASS full-length: window bin peak fill 8 of 8, 17423406 hits stored, 5935 of them filled a bin
    [11083341] PASS full-length: output frame peak fill 8 of 8 records over 11083332 slots, 62 frames full
    11079490 passed, 0 failed

Attempts of variant B on its present bench and case:

* started, no checkpoint, cut short by a stop, 13982 s, stopped
* resumed from the checkpoint of 2026-12-23T02:51:07Z at crossing 10575000, 903 s, pass

Variant B ended with these lines:

    [10539536] PASS full-length: spy board 0 status 00000012, 8388608 words stored, 8388608 expected, 0 lost
    [10957155] PASS full-length: spy board 0, 131072 words read back of 8388608 (head and tail), from hit 0 of the calibration unit, 0 differ
    [11083639] PASS full-length: receive path, 17402746 physics words timed from the end of their last bit to the window builder write, worst 184.8 ns (7.39 crossings) on lane 1 at crossing 5368245, budget 195.8 ns, 0 unmatched
    [11083639] PASS full-length: receive path with a host access to the calibration unit on the way, 12336 words, worst 196.7 ns (7.87 crossings) on lane 13 at crossing 10533750, budget 208.3 ns
    [11083639] PASS full-length: lane FIFO peak fill 1 of 16 on lane 0 over 22167066 clk_core cycles
    [11083639] PASS full-length: window bin peak fill 8 of 8, 17415082 hits stored, 6047 of them filled a bin
    [11083639] PASS full-length: output frame peak fill 7 of 8 records over 11083630 slots, 0 frames full
    11079788 passed, 0 failed

## Stage figures

| Stage | First attempt, 58d63e9 | Second attempt, 96bfca3 |
|---|---|---|
| pnr, sign_off | every clock met on all eight runs, the same Fmax as `locked_990fd2f.md` to the last digit (clk_core A 86.7, 88.5, 83.2, 87.4; B 86.3, 86.2, 83.3, 85.1 MHz); shell, hold, global clock and crossing checks pass on all eight | kept, sign-off met for both variants |
| ci | `make ci`, every stage, 235 s | every stage, 248 s |
| top_release | 54 of 54 cases pass | 54 of 54 |
| spy_full | 5 of 5, SDRAM model 0 timing or protocol errors over 87,556 refreshes | 5 of 5, the same figures |
| four_state | smoke_idle in Icarus passes | smoke_idle, 12,598 checks |
| coverage | 3,151 of 3,293 lines of `rtl/`, 95.7 % (`runs/sim/coverage.md`, run 4) | 3,183 of 3,293, 96.7 %, with the host, spy and receiver cases added after 58d63e9 |
| netlist_smoke_a | smoke_idle 12,548 and normal_a 8,835 checks, none failed | the same counts |
| netlist_smoke_b | smoke_idle_b 12,548 and normal_b 8,835 checks, none failed | the same counts |
| full_length_a | stopped at crossing 10,879,000 | passed, 11,079,490 checks |
| full_length_b | stopped after END | passed, 11,079,788 checks |

## Full-length figures

| Figure | Variant A | Variant B |
|---|---|---|
| board time | 277.084 ms | 277.091 ms |
| output slots compared with the model, failed | 11,075,132, 0 | 11,075,430, 0 |
| records compared | 11,070,303 | 3,834,947 |
| LATE_RECORDS, FRAME_FULL, read against the model | 0, 5 | 0, 0 |
| frames full (8 records) | 62 | 0 |
| calibrated hits, boards 0 to 3, each equal to the model | 8,536,836, 8,599,132, 8,596,854, 8,532,955 | 8,565,550, 8,565,731, 8,563,691, 8,562,432 |
| receive path, worst of every word | 184.8 ns (7.39 crossings) over 17,411,098 words | 184.8 ns (7.39 crossings) over 17,402,746 words |
| receive path, worst behind a host access to the calibration unit | 196.8 ns (7.87 crossings) over 12,308 words | 196.7 ns (7.87 crossings) over 12,336 words |
| lane FIFO peak | 1 of 16 | 1 of 16 |
| window bin peak | 8 of 8, 5,935 of 17,423,406 stores filled a bin | 8 of 8, 6,047 of 17,415,082 |
| output frame peak | 8 of 8 records | 7 of 8 records |
| spy, board 0 | 8,388,608 words stored, none lost; first and last 64 Ki words read back over UDP, none differ | the same |
| output clock and words | T_OUT constant over 88,601,056 words, 0 realignments | T_OUT constant over 88,603,440 words, 0 realignments |

The budgets of the specification are 195.8 ns for a word and 208.3 ns for a word that a host access to its
calibration unit delayed. The words behind a host access fell in the histogram and table reads after the
swap. Every counter read at the end over the host link, the window builders' WB_LATE among them, equals the
model's value.

## First attempt

The record that `scripts/release.sh` wrote after the last stage of the first attempt other than the
full-length runs (00:37 UTC):

Release of commit 58d63e9, clean tree, first started at 2026-12-22T23:08:54Z. This attempt, number 1, started at 2026-12-22T23:08:54Z. A stage that passed before on the same inputs is kept, and its wall time is summed over the attempts on those inputs.

| Stage | This attempt | Result | Attempts | Wall time s |
|---|---|---|---:|---:|
| synthesis | run | pass | 1 | 181 |
| shell_map | run | pass | 1 | 0 |
| pnr | run | pass | 1 | 972 |
| sign_off | run | pass | 1 | 28 |
| bitstreams | run | pass | 1 | 5 |
| ci | run | pass | 1 | 235 |
| top_release | run | pass | 1 | 154 |
| spy_full | run | pass | 1 | 269 |
| four_state | run | pass | 1 | 270 |
| full_length_a | run | running | 0 | 0 |
| full_length_b | run | running | 0 | 0 |
| coverage | run | pass | 1 | 525 |
| netlist_smoke_a | run | pass | 1 | 1113 |
| netlist_smoke_b | run | pass | 1 | 1018 |

### Place and route

| Run | Result |
|---|---|
| variant A seed 1 | finished |
| variant A seed 2 | finished |
| variant A seed 3 | finished |
| variant A seed 4 | finished |
| variant B seed 1 | finished |
| variant B seed 2 | finished |
| variant B seed 3 | finished |
| variant B seed 4 | finished |

The summary of all runs that finished is in build/release/pnr.md. Sign-off:

    pnr_report: sign-off: met for variant A, met for variant B, committed seed 1

### Full-length runs

Attempts of variant A on its present bench and case:


Variant A has not ended.
    [00:27:56] full_length: 73.000 ms simulated, 2911798 slots passed, 0 failed, 2959867 records compared, calibrated hits 2321059 2337071 2335337 2318072, receive path worst 184.8 ns over 4654075 words and 0.0 ns over 0 behind a host access, peaks: lane FIFO 1 of 16, bin 8 of 8, frame 8 of 8

Attempts of variant B on its present bench and case:


Variant B has not ended.
    [00:28:01] full_length: 78.000 ms simulated, 3111798 slots passed, 0 failed, 1095300 records compared, calibrated hits 2488335 2488646 2488199 2487666, receive path worst 184.8 ns over 4975391 words and 0.0 ns over 0 behind a host access, peaks: lane FIFO 1 of 16, bin 8 of 8, frame 7 of 8

The runner of 58d63e9 could not complete its CRIU checkpoints: CRIU names the open log by its physical path
under /var/cache, while the runner looked for it under the `build/` link, so it found no log size and
counted each dump as failed. The dumps themselves were complete, and they were completed from outside the
run: the log size was read from the images and the files that the runner writes for a checkpoint were
added, every 30 minutes. The fix is in f84122b, which made the restores of the second attempt. The
simulations themselves were not touched.
