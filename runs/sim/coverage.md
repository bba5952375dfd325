# Line coverage

The release asks that the testbench covers 90 % of the lines of `rtl/`. `scripts/coverage.sh <out folder>`
measures it. It copies the tree into the out folder, puts `scripts/coverage_verilator.sh` in front of
Verilator, so that every bench is built with `--coverage-line` and every run writes its own coverage file,
and then runs the benches with their own runners and verdicts:

| Runs | Runner |
|---|---|
| release set of top-level cases, both variants, with the hand-written cases of `tests/cases/coverage/` (since f308e69; before it they ran alone after the set) | `tb/top/run_all.sh release` |
| receiver benches (models, decoder, FIFO, board receiver, lane lock) | `tb/unit/rx/run.sh verilator` |
| calibration unit | `tb/unit/cal/run.sh` |
| core, both variants | `tb/unit/core/run.sh` |
| host link | `tb/unit/host/run.sh` |
| spy capture, short form | `tb/unit/spy/run.sh unit` |

The files are merged with `verilator_coverage --write`, and `scripts/coverage_report.py` counts the lines
of the files in `rtl/files.f`. A line counts when a line or branch point of Verilator spans it, and it is
covered when any such point has a count above zero in any instance of any run. Simulation models and
testbenches are left out. The script fails when the total is under 90 %, when a bench or case fails, or
when a bench left no coverage file. You find the tables in `coverage.md` and every uncovered line with its
text in `uncovered.txt` of the out folder. It took 15 to 17 minutes with `JOBS=3` to `JOBS=5` on a shared machine.

## Runs

These are interim figures. The release target runs the script again on the final tree.

| Run | Tree | Release set | Unit benches | Lines covered | Wall time |
|---|---|---|---|---|---:|
| 1, `JOBS=4` | working tree on 8952aa1, copied at 15:18 UTC | 48 of 48 pass | host link failed 3 of 146 checks | 3,096 of 3,240, 95.6 % | 1,048 s |
| 2, `JOBS=3` | da8ebb1 with the coverage files and cases | 48 of 48 pass, `core_registers_a` passes | all pass | 3,067 of 3,207, 95.6 % | 1,029 s |
| 3, `JOBS=5` | working tree on 419f6e3, copied at 17:14 UTC | 54 of 54 pass, `core_registers_a` passes | all pass | 3,145 of 3,287, 95.7 % | 901 s |
| 4, `JOBS=13`, in `make release` | fresh clone of 58d63e9 | 54 of 54 pass, `core_registers_a` passes | all pass | 3,151 of 3,293, 95.7 % | 525 s |
| 5, `JOBS=3` | working tree on 4a8e07c with the new host link and spy cases | 54 of 54 pass, `core_registers_a` passes | all pass, host link 177, spy 38 | 3,176 of 3,293, 96.4 % | 1,184 s |
| 6, in `make release` | 96bfca3, with the receiver cases | 54 of 54 pass, `core_registers_a` passes | all pass | 3,183 of 3,293, 96.7 % | 523 s |
| 7, in `make release` | fresh clone of 907008c, with `late_records_a` | 56 of 56 pass | all pass | 3,184 of 3,293, 96.7 % | 591 s |
| 8, `JOBS=10` | fresh clone of 6cbf27c, with the request-meeting cases and checks | 65 of 65 pass | all pass, calibration 14 cases, core 18, host link 271 | 3,185 of 3,293, 96.7 % | 606 s |
| 9, `JOBS=6` | clone of 5f8dbc9, the S = 3 core of the third timing attempt | 79 of 79 pass | all pass, core 40 | 3,274 of 3,383, 96.8 % | 735 s |
| 10, `JOBS=5` | copy of the tree of 8c0eec8 (RTL of 85c2bf3, the final S = 3 RTL) | 82 of 82 pass | all pass, core 48 | 3,264 of 3,374, 96.7 % | 2,902 s, beside the full-length runs and netlist builds |
| 11, `JOBS=10` | working tree on b74cfaf (RTL of c105a1d, with the owed-marker and overrun cases) | 87 of 87 pass | all pass, core 51 | 3,273 of 3,383, 96.7 % | 940 s, beside the full-length and netlist runs |
| 12, `JOBS=8` | copy of the tree of 20944d3 (RTL of 5572840, with the cases of resyncs during a data path reset) | 89 of 89 pass | all pass, core 61 | 3,277 of 3,385, 96.8 % | 668 s, beside the full-length and netlist runs |

Run 1 copied a tree in which the RTL, the variant B frames and the host link bench were still being
changed. The new checks of the host link bench on the replies to malformed requests failed there, so the
script returned 1. No case wrote CLOSE_DELAY, SPLIT_LIMIT or PAIR_WINDOW in run 1, so
`tests/cases/coverage/core_registers_a` was written after it. The case writes each of them and reads it
back, checks that CLOSE_DELAY refuses 15 and 61, and restores every value. With a wrong expected value
it failed at that line. Run 2 is on a committed tree. Run 3 ran on the RTL with the strip-group and
splitter copies, committed shortly after, and with the new PLL stop and early resync cases. Runs 2 and 3
passed every stage:

    run_all: set release took 890 s
    54 passed, 0 failed
    case core_registers_a: PASS, 1565 passed, 0 failed, 9 s
    coverage: 79 coverage files, 0 runs wrote none
    coverage: total 3145 of 3287 lines, 95.7 % (target 90 %)

| Unit | Files | Lines | Covered | % |
|---|---:|---:|---:|---:|
| LVDS lane receiver | 3 | 448 | 438 | 97.8 |
| Calibration and histogram | 3 | 289 | 289 | 100.0 |
| Crossing-window builder | 2 | 139 | 133 | 95.7 |
| Strip cluster array | 3 | 182 | 182 | 100.0 |
| Bunch splitter | 3 | 289 | 289 | 100.0 |
| Core registers | 2 | 90 | 89 | 98.9 |
| Packet builder and output lanes | 2 | 170 | 157 | 92.4 |
| Host, Ethernet and SDRAM shell | 15 | 1335 | 1229 | 92.1 |
| Clocks, resets and timebases | 6 | 253 | 247 | 97.6 |
| Common blocks | 4 | 92 | 92 | 100.0 |
| Total | 43 | 3287 | 3145 | 95.7 |

| Before | After |
|---|---|
| not measured | 95.7 % of 3,287 lines, run 3, target 90 % |

## Uncovered lines

The lines are those of run 3. Run 4, on the release commit, counts 6 lines more (the bunch splitter 8
fewer, the core registers unit 10 more and the packet builder and output lanes 4 more) and leaves the same
number of lines uncovered in every file, 142 in all. The files were compared by their counts, not line by
line. The host link cases added after
58d63e9 reach the `mac_rx.sv` lines of a frame that starts with the SFD or with another byte.

Run 5 reaches 25 of the lines below: `register_bridge.sv` 87 to 106 through the host link case of requests
behind an abandoned one, `frame_handler.sv` 940 through spy words that never arrive, `spy_control.sv` 242
through STOP while the capture waits to arm (spy bench), and `mac_rx.sv` 167, 168, 172, 185 and the
default arm at 211 through the preamble cases. 117 lines are left uncovered. The receiver bench added after
run 5 reaches `lane_rx.sv` 382 to 386 and `board_rx.sv` 413 to 415 (seen in a coverage build of that bench
alone, not in a full run). `tests/cases/coverage/late_records_a`, written after run 5, reaches
`packet_builder.sv` 110. It sets CLOSE_DELAY to 55, 60 and 44 in turn, each taken at a resync, and sends the
same single strips and one cluster across a crossing edge after each. A coverage build of tb_top variant A
ran it alone and counted the line 9 times, against 0 in `core_registers_a` and `boundary_a` on the same
build; it was not part of a full run. With CLOSE_DELAY 54 in its stimulus it failed 16 checks, and with
LATE_RECORDS expected one too high it failed that check.

| Unit | Lines | Where | Reason |
|---|---:|---|---|
| Host | 72 | `frame_handler.sv` 425 to 577, the reply byte tables | evaluated at elaboration for localparams, never called at run time |
| Packet builder and output lanes | 12 | `packet_builder.sv` 42 to 44, `out_lanes.sv` 19 to 32, `idle_nibble` and `idle_pair` | executed (the functions are entered millions of times), but Verilator 5.046 gives no count to a case arm that only returns, as a small test of such a function showed |
| Host | 10 | defaults in `mac_rx.sv`, `frame_handler.sv`, `spy_writer.sv`, `spy_control.sv`, `spy_read_port.sv` | unreachable by design, default arms of fully decoded states |
| Clocks | 4 | defaults in `board_ctrl.sv` and `clock_supervisor.sv` | unreachable by design |
| Receiver, core registers | 2 | defaults in `lane_rx.sv` 441 and `core_regs.sv` 69 | `lane_rx.sv` 441 unreachable by design. `core_regs.sv` 69 is the write to an unlisted core offset, reached by core "read_only" in run 8 |
| Host | 18 | `register_bridge.sv` 87 to 106 | reachable, no case: a request while an abandoned one is still in flight, and its time-out after STOPPED_CYCLES |
| Host | 4 | `mac_rx.sv` 167 to 172 and 185 | reachable, no case: a frame that starts with the SFD, or with a byte that is neither preamble nor SFD |
| Host | 1 | `frame_handler.sv` 940 | reachable, no case: a spy read whose earlier words never drain |
| Host | 1 | `spy_control.sv` 242 | reachable, no case: STOP while the capture waits to arm |
| Receiver | 4 | `lane_rx.sv` 382 to 386 | reachable, no case: resync or invalid character while commas are being verified |
| Receiver | 2 | `lane_rx.sv` 321 and 322 | not reached: a training tap at which no comma arrives within HUNT_CHARS characters |
| Receiver | 3 | `board_rx.sv` 413 to 415 | reachable, no case: a lane register read pending when the receiver reset asserts |
| Packet builder | 1 | `packet_builder.sv` 110 | a record that misses its deadline (LATE_RECORDS); reached by `late_records_a` in runs 7 and 8 |
| Window builder | 6 | `window_builder.sv` 269 to 279 | not reached: a hit written in the last cycles before its window is read; whether its timing can occur was not settled |
| Clocks | 2 | `clock_supervisor.sv` 196 and 197 | not reachable with the PLL model, in which PLL C never loses lock |

Run 7 reaches `packet_builder.sv` 110 through `late_records_a`, one line more than run 6. Run 8 reaches
`core_regs.sv` 69 as well and leaves 108 lines uncovered. The uncovered lists of runs 7 and 8 were compared
line by line, and that line is their only difference.

Run 12 leaves 108 lines uncovered. In the window builder they are three lines of the composition of the
bin's last cycles (305, 310 and 311), where run 11 left five; the owed-marker counts of 5572840 are covered.

Run 11 leaves 110 lines uncovered. The window builder's are now lines 293 to 301 of the file as c105a1d
changed it, the same composition statements of the bin's last cycles, five counted lines where there were
six. The other files were compared by their counts only.

Runs 1 and 2 left the same kinds of lines uncovered, and run 1 also the core register writes. The new PLL
stop cases of run 3 reach the forced clock selects of `clock_supervisor.sv`. Without the 84 lines that are
evaluated at elaboration or not counted by Verilator, run 3 would reach 3,145 of 3,203 lines (98.2 %). The
script does not leave them out.

## What failed or was not checked

Run 1 failed because of the host link bench, as it should. The report script also failed when asked
for 96 % of the same data, on a truncated coverage file (`line 14 is not a coverage point`) and on a file
with no point in `rtl/`.

Only line coverage was measured, not branch, toggle or expression coverage. The receiver benches ran
under Verilator only, the SDRAM model bench and the full-length spy run are not part of the figure, and
the four-state Icarus run is not counted.
