# make release of 907008c

`make release` was run once, start to end, on a fresh clone of 907008c. The clone was made on a machine that
had just been replaced, so the run started with `build/` as an empty link into /var/cache, no earlier stage
result and no checkpoint. The project's Python environment (numpy and pytest) came first on PATH, and the
Debian packages criu and librsvg2-bin were installed before the run. A first start at 07:32 UTC stopped
before any stage because rsvg-convert was missing (`release: missing: tools: rsvg-convert is missing`).
After the install, `build/` was emptied and the run started again at 07:32:53 UTC. Every stage passed in
this one attempt, the two full-length runs included, with no stop and no restore.

The RTL, constraints and flow of 907008c are those of 990fd2f, and the shell map is that of c350dc5, so
the place-and-route figures equal those of `locked_990fd2f.md` to the last digit. `scripts/release.sh` of
907008c does not yet compare `git status` at its end with that at its start (added in 26044d1), so the
clone was checked by hand after the run: `git status --porcelain` printed nothing, so the stages left the tree as they found it.

## Record

This is the record that `scripts/release.sh` wrote at the end, at 11:20 UTC, with its headings moved one
level down.

Release of commit 907008c, clean tree, first started at 2026-12-23T07:32:53Z. This attempt, number 1, started at 2026-12-23T07:32:53Z. A stage that passed before on the same inputs is kept, and its wall time is summed over the attempts on those inputs.

| Stage | This attempt | Result | Attempts | Wall time s |
|---|---|---|---:|---:|
| synthesis | run | pass | 1 | 166 |
| shell_map | run | pass | 1 | 0 |
| pnr | run | pass | 1 | 956 |
| sign_off | run | pass | 1 | 28 |
| bitstreams | run | pass | 1 | 4 |
| ci | run | pass | 1 | 317 |
| top_release | run | pass | 1 | 145 |
| spy_full | run | pass | 1 | 234 |
| four_state | run | pass | 1 | 273 |
| full_length_a | started, no checkpoint | pass | 1 | 13656 |
| full_length_b | started, no checkpoint | pass | 1 | 13230 |
| coverage | run | pass | 1 | 591 |
| netlist_smoke_a | run | pass | 1 | 1132 |
| netlist_smoke_b | run | pass | 1 | 1089 |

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

* started, no checkpoint, 13656 s, pass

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

* started, no checkpoint, 13230 s, pass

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

| Stage | Figure |
|---|---|
| pnr, sign_off | every clock met on all eight runs, the same Fmax as `locked_990fd2f.md` (clk_core A 86.7, 88.5, 83.2, 87.4; B 86.3, 86.2, 83.3, 85.1 MHz against 80); shell, hold, global clock and crossing checks pass on all eight |
| bitstreams | packed for seed 1 of both variants, not committed |
| ci | `make ci`, every stage, CI set 36 of 36 |
| top_release | 56 of 56 cases (the 54 cases and the two of `tests/cases/coverage`) |
| spy_full | 5 of 5, the SDRAM model saw 0 timing or protocol errors over 87,556 refreshes |
| four_state | smoke_idle in Icarus, 12,598 checks, none failed |
| coverage | 3,184 of 3,293 lines of `rtl/`, 96.7 % (target 90 %), `runs/sim/coverage.md` run 7 |
| netlist_smoke_a | smoke_idle 12,548 and normal_a 8,835 checks, none failed |
| netlist_smoke_b | smoke_idle_b 12,548 and normal_b 8,835 checks, none failed |
| full_length_a | 11,079,490 checks passed, none failed, 13,656 s at one thread |
| full_length_b | 11,079,788 checks passed, none failed, 13,230 s at one thread |

## Full-length figures

| Figure | Variant A | Variant B |
|---|---|---|
| board time | 277.084 ms | 277.091 ms |
| output slots compared with the model, failed | 11,075,132, 0 | 11,075,430, 0 |
| records compared | 11,070,303 | 3,834,947 |
| frames full (8 records) | 62 | 0 |
| calibrated hits, boards 0 to 3, each equal to the model | 8,536,836, 8,599,132, 8,596,854, 8,532,955 | 8,565,550, 8,565,731, 8,563,691, 8,562,432 |
| receive path, worst of every word | 184.8 ns (7.39 crossings) over 17,411,098 words | 184.8 ns (7.39 crossings) over 17,402,746 words |
| receive path, worst behind a host access to the calibration unit | 196.8 ns (7.87 crossings) over 12,308 words | 196.7 ns (7.87 crossings) over 12,336 words |
| lane FIFO peak | 1 of 16 | 1 of 16 |
| window bin peak | 8 of 8, 5,935 of 17,423,406 stores filled a bin | 8 of 8, 6,047 of 17,415,082 |
| output frame peak | 8 of 8 records | 7 of 8 records |
| spy, board 0 | 8,388,608 words stored, none lost; the first and last 64 Ki words read back over UDP, none differ | the same |
| output clock and words | T_OUT 20,833 ps constant over 88,601,056 words, 0 realignments | T_OUT constant over 88,603,440 words, 0 realignments |

The budgets of the specification are 195.8 ns for a word and 208.3 ns for a word that a host access to its
calibration unit delayed. Every counter read at the end over the host link, LATE_RECORDS, FRAME_FULL and the
window builders' WB_LATE among them, equals the model's value. Every figure equals that of the earlier
release attempt (`make_release_58d63e9.md`), whose full-length runs had been completed from CRIU
checkpoints: the runs are deterministic for one bench, case and seed.

## Wall time

The whole run took 3 h 48 min, from 07:32:53 to 11:20:29 UTC. The ordinary stages ended at 08:55 UTC, and
the rest was the two full-length runs, started first at one thread each (their bench build and case
generation took until 07:47). Other simulations ran beside the release at `nice 15` for most of the time,
so the figures are those of a shared machine.
