# Full-length runs in Verilator

The full-length run drives the whole board of one variant through the top-level testbench for
277 ms of board time. The four FE boards send rated-rate physics hits on all 128 channels with test
pulses on top of them. Every calibration unit fills its code-density histogram to 2^17 pulses a
channel, builds its table on the board and swaps it in under load, and the traffic then runs for
10 ms more. Every output slot is compared with the model bit for bit, every calibrated hit of every
board is compared with the model as a multiset, and the spy captures board 0 until its 8 Mi words
are full.

You start a run with

    tb/top/full_length.sh A build/full_length/A
    tb/top/full_length.sh B build/full_length/B

and continue an interrupted one from its last checkpoint by putting `--resume` in front of the same
arguments. The runner writes the case with `python3 -m model.full_length`, builds the bench, starts
the simulation in its own session, prints a progress line every minute and takes a checkpoint every
30 minutes (`CHECKPOINT_SECONDS`). It passes when the testbench reports no failed check. The options
`--exponent 11 --after-swap 20000 --spy-limit 140000` give a rehearsal of the same sequence in
19 ms of board time.

## Case

`model/full_length.py` writes the case in chunks of 4,000 crossings, so the model never holds more
than one chunk of hits. Each chunk schedules its lanes again from 2,000 crossings back and must
repeat the previous schedule over the last 1,000 of them, or the generator stops. Hits are drawn in
blocks of 1,000 crossings, so the chunk size does not change the case: 30,000 crossings of traffic
written in one chunk and in eight chunks gave the same files, byte for byte.

| Crossing, variant A | Event |
|---|---|
| 40 | PLL A locked, ID read |
| 2,760 to 3,000 | START of every calibration unit, CAL_EXPONENT 17 |
| 3,000 | lanes polled until locked |
| 8,000 | SPY_STATUS polled until the SDRAM is ready, then SPY START of board 0 |
| 8,200 | resync |
| 9,000 | physics hits at 500 kHz a channel and test pulses at 500 kHz a channel begin |
| 10,495,323 | the first unit has all 32 channels at 2^17 pulses and starts its build |
| 10,497,000 | CAL_STATUS of every unit polled until the swap is pending |
| 10,499,927 | CAL_SWAP_XING written on every unit, M = 2871 |
| 10,500,971 | the banks flip at M + D |
| 10,501,171 | histogram and new table of channels 0 and 31 of every unit read |
| about 10,533,000 | the spy capture reaches 8 Mi words and stops |
| after these reads | the first and last 64 Ki words of the capture read back, SPY STOP held |
| 10,900,971 | the traffic ends, 10 ms after the flip |
| 11,074,711 | SPY STOP, then every counter read |
| 11,083,341 | END |

Variant B follows the same plan with its own crossings (the flip at 10,501,269, END at 11,083,639).

Each channel pulses once every 80 crossings, with its own phase, until it has sent 2^17 + 512
pulses. This pulse rate is an assumed figure. A lane then carries 8 of its 11.8 Mword/s, and board 0
sends 32 Mword/s to the spy. Physics hits beyond 8 of one board in one crossing are left out, so that
no window bin overflows and the model knows which hits a bin keeps. The FE discards a word that it
cannot deliver within 36 crossings of its hit, as the specification requires, and the model does the
same.

| Model figure | Variant A | Variant B |
|---|---|---|
| physics words sent | 17,423,406 | 17,415,082 |
| test pulses sent | 16,842,371 | 16,842,322 |
| words discarded by the FE | 1,574 | 1,634 |
| physics hits left out, over 8 in a bin | 2,217 | 2,276 |
| latest word received after its hit | 36 crossings | 36 crossings |
| records written | 11,070,303 | 3,834,947 |
| records lost to full frames (FRAME_FULL) | 5 | 0 |
| late records, extraction overruns, queue full, WB_LATE, WB_OVERFLOW | 0 | 0 |
| frames with 8 records | 62 | 0 |
| bins holding 8 hits | 5,935 | 6,047 |
| board 0 words, capture limit 8,388,608 | 8,536,836 | 8,565,550 |

## Checks and monitors

Besides the checks of every top-level case, the run compiles `tb/top/full_length.sv` as a second
top module. It times every physics word from the end of its last bit at the FE pins to the clk_core
edge at which the window builder takes it, matched by lane and channel. It also counts the cycles in
which a host access takes the pop slot of each calibration unit (`host_issue`). A word during whose
transit that count moved is judged against the specification's 195.8 ns plus the one clk_core cycle
that the specification allows for it (208.3 ns), and every other word against 195.8 ns (7.83
crossings); the run fails if either worst exceeds its figure. It records the peak
fill of the 16 lane FIFOs at every clk_core edge, of the window bins at every store, and of the
output frames as received. Once the capture has stopped at SPY_LIMIT and the host has nothing to do
before SPY STOP, it holds SPY STOP back and reads SPY_STATUS, SPY_COUNT, SPY_LOST and the first and
last 64 Ki words of the capture over UDP. Each word read is compared with the calibrated hit at its
place in the calibration unit's output, whose words are in turn compared with the model. A capture
that is still running when SPY STOP is due is read back after the last host command instead.

`+plant=receive` dates one word 200 ns early and `+plant=spy` changes the last word read back, so
that you can see these checks fail.

## Checkpoints

Verilator 5.046 refuses `--savable` together with `--timing` ("Unsupported: --timing and --savable
not supported together"), and the testbench and the primitive models need timing, so the model
cannot save its own state. The runner therefore freezes the whole simulation process with CRIU
(`criu dump --leave-running`, Debian package criu 4.1.1, run as root) and restores it with
`criu restore`. Every cycle is simulated once. A restore needs the same build folder, the same
process ID free and the log cut back to its length at the checkpoint, which the runner does. A
checkpoint late in a full run takes 1.6 to 1.7 GB. The full-length runs of the release were restored from
checkpoints taken 26 and 30 minutes before they were stopped, and ran to their end (see below).

## Bench speed

A perf profile of the 2-thread bench showed the second thread idle 42 % of the time, and the main
thread spending most of its time on Verilator's trigger evaluation, once per time step, rather than on
the design's clocked logic. Three changes to the testbench cut the cost per crossing without dropping a
check: the `+plant=copy` force blocks of `tb_top.sv` are left out of the full-length bench
(`NO_COPY_PLANTS`, and a run that asks for them fails), an FE lane wakes only when its line bit changes,
and each lane keeps its next word and error entry instead of searching the shared queue for every
character. Time steps per crossing fell from 427 to 345.

| Threads | Before | After | Load |
|---|---:|---:|---:|
| 1 | 12.99 us/s | 20.83 us/s | 10 to 12 |
| 1 | 10.82 us/s | 19.24 us/s | 4.7 to 5.8 |
| 2 | 8.32 us/s | 13.85 us/s | 4.1 |
| 4 | 6.52 us/s | 9.13 us/s | 5.7 |
| 6 | 4.70 us/s | 8.20 us/s | 7.8 |

The rates are of crossings 10,000 to 30,000 of the rehearsal case, variant A, working tree on b3cb5fc.
The 19 ms rehearsal gave 756,862 checks passed and none failed both before (1,984 s at two threads) and
after (750 s at one thread), with logs equal but for the wall time, and smoke_idle, normal_a and
normal_b give the same counts with either bench. One thread is the fastest, because the evaluation is
serial, so the runner now uses one. The full-length runs of the release kept about 20 us/s to their
end beside the other stages of `make release`, so a run of 277 ms takes about 4 hours.

## Measured rates before the speed-up

The rates, the first rehearsals and the full runs used an export of commit 0b56c62 with the three
new files of the full-length run added, and the last rehearsal an export of ec49eaf. The rates were
measured on the shared 15-core machine with a load average of 10 to 22. The
sample is 30,000 crossings of the full-length traffic, physics and test pulses, from
`--traffic 30000`, timed from the testbench's progress lines.

| Build | Span | Board time per wall second | Crossings per second |
|---|---|---|---|
| `tb/top/run.sh`, 1 thread, `normal_a` | whole case, 421 us | 22.2 us/s | 888 |
| 1 thread, sample | start-up, crossings 1,000 to 7,000 | 21.2 us/s | 846 |
| 1 thread, sample | traffic, crossings 10,000 to 30,000 | 13.6 us/s | 545 |
| 2 threads, sample | start-up, crossings 1,000 to 7,000 | 16.8 us/s | 670 |
| 2 threads, sample | traffic, crossings 10,000 to 30,000 | 15.5 us/s | 619 |
| 2 threads, sample, heavier load | traffic, crossings 12,000 to 18,000 | 4.7 us/s | 187 |
| 4 threads, sample | start-up, crossings 1,000 to 7,000 | 3.6 us/s | 145 |
| 8 threads, sample | did not reach crossing 1,000 in 45 s | | |
| 2 threads, full run of variant A with the monitors | 1 to 11 ms | 6.9 us/s | 278 |

Four and eight threads lose to the load of the shared machine, so the runs use two. The model
(`python3 -m model.full_length`) wrote the 277 ms case of variant A in 774 s and that of variant B in
660 s, 2.8 and 2.4 s per simulated millisecond, with at most 731 MB resident.

At 15 us/s a run of 277 ms would take 5.1 hours. At the 5 to 7 us/s that the full runs reached
beside each other and beside the other work on the machine it takes 11 to 15 hours, so a run does not
end within one session and continues from its checkpoints.

## Rehearsals

The rehearsal of variant A on 0b56c62 (`--exponent 11 --after-swap 20000 --spy-limit 140000`, 760,713
crossings) passed on the bench of the full runs, 758,924 checks and none failed, in 2,302 s.

    [760713] PASS full-length: receive path, 303663 physics words timed from the end of their last bit to the window builder write, worst 183.7 ns (7.35 crossings) on lane 1 at crossing 183327, budget 187.5 ns, 0 unmatched
    [760713] PASS full-length: lane FIFO peak fill 1 of 16 on lane 0 over 1521214 clk_core cycles
    [760713] PASS full-length: window bin peak fill 8 of 8, 303663 hits stored, 88 of them filled a bin
    [760713] PASS full-length: output frame peak fill 7 of 8 records over 760704 slots, 0 frames full
    [216607] PASS full-length: spy board 0 status 00000012, 140000 words stored, 140000 expected, 0 lost
    [634154] PASS full-length: spy board 0, 131072 words read back of 140000 (head and tail), from hit 0 of the calibration unit, 0 differ

Three earlier rehearsals failed, and the first case of variant A stopped in the generator. Each was
fixed before the full runs started.

| Attempt | Failure | Fix |
|---|---|---|
| rehearsal 1 | reading every histogram and table entry, 65,536 words, went at about 10 crossings a word, longer than the run | channels 0 and 31 of every unit are read, 4,096 words |
| rehearsal 2 | FRAMES_SENT read 121,799 where the case expected 39, because the generator drops frames from the model once they are written out | the generator adds the frames already written to the model's count |
| rehearsal 2 | SPY_COUNT 0 and SPY_REFUSED 1, because START came at crossing 8,076 and the SDRAM is ready only at about 8,230 | START once SPY_STATUS shows the SDRAM ready, traffic from crossing 9,000 |
| rehearsal 3 | the readback of 131,072 spy words was not done by END, 379,000 crossings after it began | END allows 4 crossings a word (3.19 measured), and the readback runs during the last 10 ms |
| case of variant A | the lane schedule differed over a 200-crossing overlap, by one comma on lane 2 at crossing 308,802 | overlap of 2,000 crossings, the last 1,000 checked |

The planted faults were seen to fail: a run of 20,000 crossings of traffic with `+plant=receive
+plant=spy` ended with 94,103 checks passed and exactly the two planted ones failed (a receive path
of 325.2 ns, and spy word 15,939 read as 5c4fcc84 against 5c4fcd84). A CRIU restore was tried on an
earlier rehearsal: the process was killed at crossing 107,000, restored from its checkpoint at
91,000 and ran on.

The same rehearsal on ec49eaf fails the receive path check and passes every other check (756,861
passed, 1 failed, 2,584 s).

    [760713] FAIL full-length: receive path, 303663 physics words timed from the end of their last bit to the window builder write, worst 196.0 ns (7.84 crossings) on lane 4 at crossing 196425, budget 187.5 ns, 0 unmatched

| Receive path, rehearsal of variant A | 0b56c62 | ec49eaf |
|---|---|---|
| worst over the first 4 ms, no host access to the calibration units | 175.9 ns | 184.8 ns |
| worst over the run | 183.7 ns, crossing 183,327 | 196.0 ns, crossing 196,425 |
| budget of the specification | 187.5 ns | 187.5 ns |

Both worst cases fall in the burst reads of the histograms and tables that start at crossing 177,796,
when host accesses to a calibration unit delay its pops. The specification allows one cycle for each
such access but does not count it in the 7.5 crossings. Between the two commits the lane decoder
gained a register stage (7f9fcb7), which adds about one clk_rx cycle to every word. On ec49eaf a word
that arrives at the FE bound of 36 crossings reaches its window builder 43.84 crossings after its
hit, 4 ns before its bin closes. No hit was late in either rehearsal (WB_LATE 0 on every board). The
derivation in the specification and review row R8 need the decoder stage and the host access
delay; this record does not change them.

## Earlier full runs

Full runs of 0b56c62 at two threads reached 45 and 46 ms at 5.1 us/s, beside each other and the other work
on the machine, with no failed check, and were stopped. Runs of the 990fd2f RTL on the older bench reached
21 and 31 ms. None of them ended.

## Rehearsal of the release bench

The 19 ms rehearsal of variant A (`--exponent 11 --after-swap 5000 --spy-limit 20000`) was run again on
the RTL of 990fd2f with the bench of the release (one thread after the build, two during it), to see the
receive check in its two classes. It passed, 756,863
checks and none failed, in 1,514 s on a shared machine.

| Figure | Rehearsal, 990fd2f |
|---|---|
| receive path, words with no host access on the way | 184.8 ns (7.39 crossings) over 277,680 words, budget 195.8 ns |
| receive path, words behind a host access | 193.2 ns (7.73 crossings) over 1,629 words, budget 208.3 ns |
| lane FIFO peak | 1 of 16 |
| window bin peak | 8 of 8, 81 of 279,309 stores filled a bin |
| output frame peak | 7 of 8 records, no frame full |
| calibrated hits, boards 0 to 3 | 139,286, 139,620, 140,263, 139,086, each equal to the model |
| spy board 0 | 20,000 words stored and read back, none lost, none differ |

The words behind a host access all fell in the histogram and table reads after the swap. On ec49eaf such
a word took 196.0 ns against the single budget of 195.8 ns, which the monitor now judges against 208.3 ns
as the specification allows. This is a rehearsal at CAL_EXPONENT 11, not the full-length run.

With `+plant=receive` the same bench fails as it should. On the rehearsal case the first word behind a
host access is dated 200 ns early, and the run ends with 756,862 passed and 1 failed: "receive path with a
host access to the calibration unit on the way, 1629 words, worst 330.9 ns". The rehearsal's traffic ends
before a quarter of the run, so the lane 5 plant does not fire there. On the short planted case
(`--traffic 20000`) it fires and the other receive check fails with 345.3 ns on lane 5 (93,535 passed,
1 failed); that case has no host access to a calibration unit, so its delayed class is empty.

## Budget after the lane decoder stage

The first rehearsals judged the receive path against 187.5 ns. The specification now derives 195.8 ns
(7.83 crossings) with the seventh clk_rx cycle of the lane decoder (7f9fcb7). The worst of the ec49eaf
rehearsal, 196.0 ns, exceeded it by 0.2 ns during host burst reads of the calibration units, where each
access may delay a pop by one clk_core cycle, as the specification states. The monitor now judges such
words against 208.3 ns (see above). No word was late (WB_LATE 0). Review row R8 was closed on the
release runs below.

## Release runs

`make release` ran both full-length runs on the release RTL (990fd2f) with the bench above, at one thread
each. The first attempt, on 58d63e9, was stopped at crossing 10,879,000 of variant A and after the END of
variant B. The second attempt, on 96bfca3, restored both from their CRIU checkpoints (crossings 10,387,000
and 10,575,000) and both passed (`runs/release/make_release_58d63e9.md`, which has the full table).
The release of 907008c, with the same RTL, bench and case, then ran both whole from a fresh clone in one
attempt, 13,656 s for variant A and 13,230 s for variant B, and gave the same figures to the last digit
(`runs/release/make_release_907008c.md`).

| Figure | Variant A | Variant B |
|---|---|---|
| checks passed, failed | 11,079,490, 0 | 11,079,788, 0 |
| records compared | 11,070,303 | 3,834,947 |
| receive path, worst | 184.8 ns over 17,411,098 words | 184.8 ns over 17,402,746 words |
| receive path behind a host access, worst | 196.8 ns over 12,308 words | 196.7 ns over 12,336 words |
| lane FIFO, window bin, output frame peaks | 1 of 16, 8 of 8, 8 of 8 | 1 of 16, 8 of 8, 7 of 8 |
| calibrated hits of boards 0 to 3 against the model | equal | equal |
| spy board 0, first and last 64 Ki words read back | none differ | none differ |

The counters read at the end equal the model's, with FRAME_FULL 5 on variant A as the table above gives,
and LATE_RECORDS and WB_LATE 0 on both.

## S = 3 core with clusters over three crossings

Both variants ran the full-length case at S = 3 on a clone of 71a131a, at one thread each, side by side,
with the traffic of 2cbc9b6: the physics and test pulses as above, plus clusters over three crossings of
the largest size C, about one every 300 crossings on a random strip amid the physics hits, and a burst of
12 of them (four a crossing for three crossings) about every 40,000 crossings. Variant B places the two
ends of each strip so that their mean, through the table in use, hits the cluster's strip time exactly.
The bursts go above the rated rate for a few crossings, so the FE discards 2,404 (A) and 3,088 (B) words,
against 1,574 and 1,634 at release 1.0, and the model follows every one. The core of 71a131a behaves as
that of the third timing attempt (5a0e07f), which changed only its timing, but the runs were not repeated
on 5a0e07f.

At the end the bench reads LATE_RECORDS, FRAME_FULL, EXTRACT_OVERRUN, RECORD_QUEUE_FULL, SPLITS,
LATE_DROPPED and EXTRACT_LATE again and compares each with the model's value. In a short run of 3,000
crossings, a wrong expected LATE_DROPPED and an RTL fault that counted at most one dropped record a cycle
each failed the run.

| Figure | Variant A | Variant B |
|---|---|---|
| checks passed, failed | 11,079,840, 0 | 11,080,221, 0 |
| run time at one thread | 15,595 s | 14,943 s |
| records compared | 11,185,236 | 3,949,866 |
| clusters over three crossings placed (bursts) | 39,925 (280) | 39,927 (280) |
| clusters split (SPLITS), into three parts | 40,622, 36,117 | 39,874, 35,636 |
| records dropped late in the record queue (LATE_DROPPED) | 3,644 | 1,904 |
| clusters of expired planes (EXTRACT_LATE) | 3 | 0 |
| FRAME_FULL, RECORD_QUEUE_FULL, LATE_RECORDS, EXTRACT_OVERRUN | 30, 0, 0, 0 | 60, 0, 0, 0 |
| record queue, worst fill in the model and peak in the RTL | 16, 16 | 16, 16 |
| receive path, worst | 184.8 ns over 17,719,092 words | 184.8 ns over 17,720,178 words |
| receive path behind a host access, worst | 196.7 ns over 12,584 words | 196.6 ns over 12,526 words |
| spy board 0, first and last 64 Ki words read back | none differ | none differ |

Every counter read at the end equals the model's. RECORD_QUEUE_FULL cannot count at D = 44, because a
record that finds 32 ahead of it is already too late and is dropped by the late rule first, and the S = 3
core never lets a late record reach the port, so LATE_RECORDS stays 0. The RTL's queue peak is printed by
the bench and equals the model's worst fill, but the bench does not compare the two.

## S = 3 core, final RTL (5cbca8f, RTL of 85c2bf3), not finished

Both variants were started with `tb/top/full_length.sh` at one thread at 15:53 UTC on a copy of 5cbca8f,
whose RTL, testbench, model and cases equal those of 8c0eec8. The machine was new and had no
CRIU, so no checkpoint was taken until it was installed at 18:12; from then on each run took one every
30 minutes, and `tb/top/full_length.sh` now says when CRIU is missing. With the placement, coverage and
netlist runs sharing the machine, they simulated 0.7 to 0.9 ms of board time a minute, against about
1.07 in the earlier S = 3 runs, so a run needs about five and a half hours and did not finish in the
session.
At 20:13 UTC variant A had simulated 164 ms of 277 (6,551,798 slots passed, 0 failed, 6,727,143 records
compared) and variant B 166 ms (6,631,798 slots passed, 0 failed, 2,403,105 records compared), both with
a receive path worst of 184.8 ns and a CRIU checkpoint taken that minute, from which `tb/top/full_length.sh
--resume` can go on while the machine and its run folders are kept; a replaced machine keeps neither.
Two copies at three Verilator threads simulated about 0.4 ms a minute and were stopped. The last complete
full-length result of the S = 3 core is therefore the one above, on the RTL of 71a131a.

## S = 3 core, RTL of c105a1d

Both variants ran whole with `tb/top/full_length.sh` at one thread, started at 09:28 UTC on a copy of
c105a1d, the RTL with the owed resync markers and the overwrite count, beside the placement, coverage and
CI runs, with a CRIU checkpoint every 30 minutes and no restore. The case has one resync, 800 crossings
before the traffic, so the changed stale window and overwrite count are not exercised; the run shows that
the rest of the board is unchanged. Every figure equals the complete S = 3 runs above, on the RTL of
71a131a, to the last digit:

| | Variant A | Variant B |
|---|---|---|
| checks passed, failed | 11,079,840, 0 | 11,080,221, 0 |
| run time at one thread | 14,292 s | 13,763 s |
| records compared | 11,185,236 | 3,949,866 |
| SPLITS, LATE_DROPPED, EXTRACT_LATE | 40,622, 3,644, 3 | 39,874, 1,904, 0 |
| FRAME_FULL, RECORD_QUEUE_FULL, LATE_RECORDS, EXTRACT_OVERRUN | 30, 0, 0, 0 | 60, 0, 0, 0 |
| record queue peak in the RTL | 16 | 16 |
| receive path, worst | 184.8 ns over 17,719,092 words | 184.8 ns over 17,720,178 words |
| receive path behind a host access, worst | 196.7 ns over 12,584 words | 196.6 ns over 12,526 words |
| spy board 0, first and last 64 Ki words read back | none differ | none differ |

Every counter read at the end equals the model's.

## S = 3 core, RTL of 5572840

Both variants ran whole with `tb/top/full_length.sh` at one thread, started at 17:26 UTC on a copy of
7f24435 (RTL of 5572840, the two-bit owed-marker counts that a data path reset leaves alone), beside the
placement, coverage, netlist and CI runs, with a CRIU checkpoint every 30 minutes and no restore. The case
has one resync and no data path reset, so the changed counts are not exercised. Every figure equals the runs
on c105a1d above to the last digit, and every counter read at the end equals the model's:

| | Variant A | Variant B |
|---|---|---|
| checks passed, failed | 11,079,840, 0 | 11,080,221, 0 |
| run time at one thread, case writing included | 13,579 s | 12,813 s |
| SPLITS, LATE_DROPPED, EXTRACT_LATE | 40,622, 3,644, 3 | 39,874, 1,904, 0 |
| FRAME_FULL, RECORD_QUEUE_FULL, LATE_RECORDS, EXTRACT_OVERRUN | 30, 0, 0, 0 | 60, 0, 0, 0 |
| receive path, worst | 184.8 ns over 17,719,092 words | 184.8 ns over 17,720,178 words |
| receive path behind a host access, worst | 196.7 ns over 12,584 words | 196.6 ns over 12,526 words |
| spy board 0, first and last 64 Ki words read back | none differ | none differ |

## Not run

* Only channels 0 and 31 of every unit have their histogram and new table read over the host link.
  The other channels are checked through CAL_FROZEN, CAL_STALE and the calibrated hits after the swap.
* A restore after a machine restart has not been tried.
* Variant B had no rehearsal of its own.
