# make release from a fresh clone of 58d63e9

`make release` was started at 23:08 UTC on a fresh clone of 58d63e9, with `build/` an empty link into
/var/cache and the project's Python environment first on PATH. Below is the record that `scripts/release.sh`
wrote after its last stage other than the full-length runs (00:37 UTC), with its headings moved one level
down. Every stage passed.
The two full-length runs were still going when this record was committed (about 02:00 UTC); their
figures at that time follow the record.

## Record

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

## Stage figures

| Stage | Figure |
|---|---|
| pnr, sign_off | every clock met on all eight runs, the same Fmax as `locked_990fd2f.md` to the last digit (clk_core A 86.7, 88.5, 83.2, 87.4; B 86.3, 86.2, 83.3, 85.1 MHz); shell, hold, global clock and crossing checks pass on all eight |
| ci | `make ci`, every stage, 235 s |
| top_release | 54 of 54 cases pass |
| spy_full | 5 of 5, SDRAM model 0 timing or protocol errors over 87,556 refreshes |
| four_state | smoke_idle in Icarus passes |
| coverage | 3,151 of 3,293 lines of `rtl/`, 95.7 % (`runs/sim/coverage.md`, run 4) |
| netlist_smoke_a | smoke_idle 12,548 and normal_a 8,835 checks, none failed |
| netlist_smoke_b | smoke_idle_b 12,548 and normal_b 8,835 checks, none failed |

## Full-length runs at the time of this record

Variant A at 01:57:00 UTC:

    184.000 ms simulated, 7351798 slots passed, 0 failed, 7471974 records compared, calibrated hits 5861629 5899396 5900865 5855448, receive path worst 184.8 ns over 11756043 words and 0.0 ns over 0 behind a host access, peaks: lane FIFO 1 of 16, bin 8 of 8, frame 8 of 8

Variant B at 01:57:05 UTC:

    189.000 ms simulated, 7551798 slots passed, 0 failed, 2657792 records compared, calibrated hits 6037131 6037389 6037529 6036531, receive path worst 184.8 ns over 12067317 words and 0.0 ns over 0 behind a host access, peaks: lane FIFO 1 of 16, bin 8 of 8, frame 7 of 8

The last checkpoints were taken at crossing 7,162,000 of variant A and 7,299,000 of variant B (01:53 and
01:51 UTC), with a new one every 30 minutes while the runs go on.

The runner of 58d63e9 could not complete its CRIU checkpoints: CRIU names the open log by its physical path
under /var/cache, while the runner looked for it under the `build/` link, so it found no log size and
counted each dump as failed. The dumps themselves were complete, and they were completed from outside the
run: the log size was read from the images and the files that the runner writes for a checkpoint were
added, every 30 minutes. The fix is in f84122b. The simulations themselves were not touched.
