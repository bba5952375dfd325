# Core bench: owed markers and plane overrun

The core of c105a1d changes two rules of the specification (sections Resync and Extraction). Each lane of
a window builder now owes one resync marker for every resync, and a hit is stale while its lane owes one
inside a window of max(*D*, 44) steps. Before, any marker ended the lane's window, the window lasted *D*
steps, and a marker in the first cycle of the resync step counted for the new resync. EXTRACT_OVERRUN
read an overwritten plane's total four cycles after the kill, by then the total of the new plane, and
added that less the clusters taken, modulo 256.

The reference of `tb/unit/core/gen_core.py` still kept one flag a lane and a window of *D* steps, so it
agreed with the old core. None of the 48 cases could tell the two cores apart. Every case sends its markers
one step after the resync, none has a second resync while a marker is outstanding or a close delay below
44 with stale hits, and none overwrites a plane that still holds clusters.

The reference now keeps a count of owed markers for each lane, as the specification gives it: markers
first, then the raise in the first cycle of a resync step, a clear in the step with `bx` = *W*, saturation
at 63. Its overrun rule already counted the clusters left in a plane after cycle 2 *k* + 33 and is
unchanged. The 48 existing cases give the same stimulus and expected files under the new reference, byte
for byte, so none changes its expectation. The bench can now read a counter while a case runs (`REG_AT`
lines of `expected.txt`), and the generator refuses a read within 16 cycles of a change of that counter.
Three variant A cases were added:

| Case | Stimulus | Expected |
|---|---|---|
| `markers_owed` | resyncs 8 steps apart, lane 2 of board 1 sends the first marker at step 5 after the second, then six hits in time, then the second marker | the six hits stale, one hit of lane 3 and two after the second marker stored |
| `stale_window_floor` | CLOSE_DELAY 16, a second resync at step 30, markers in the first cycle of its step on a lane that owes one and on a lane that owes none, hits at steps 16 to 43 in time and ahead of the count on three lanes | stale until the lane's marker (step 30) or step 44, the hits of step 43 stale, those of steps 44 and 45 stored, or late when ahead of the count |
| `overrun_planes` | CLOSE_DELAY 37, singles (*n*0, *n*1) = (31, 0), (32, 0), (31, 3), (32, 3), (30, 5) in crossings *n* and *n* + 1, then three full planes in a row, EXTRACT_OVERRUN and CLUSTERS read after each group | EXTRACT_OVERRUN adds 0, 0, 0, 1, 1 and 60, CLUSTERS 31, 32, 34, 34, 34 and 36 |

`tb/unit/core/plant.py` planted `marker_ignored` on the stale bit that c105a1d removed, so the fault was no
longer planted. It now follows the marker's line in the count, and three faults were added:
`marker_resync_cycle` (a marker in the resync cycle cancels the raise), `stale_floor` (window of *D* steps)
and `overrun_whole_plane` (an overwrite adds the plane's total).

## Runs

Both cores ran with the bench of 2d1df42, the new one from the working tree on f842afe and the old one from a
copy of the tree of 5dd2bac, side by side with Verilator 5.046:

```
$ CORE_BUILD=... bash tb/unit/core/run.sh        # c105a1d
51 passed, 0 failed                                 206 s
$ CORE_BUILD=... bash tb/unit/core/run.sh        # 5dd2bac
  FAIL [markers_owed] cycle 337: unexpected record 440 for crossing 5 (step bx 56)
  FAIL [markers_owed] cycle 668: WB_STALE_1 reads 0, expected 6
  FAIL [stale_window_floor] cycle 141: unexpected record 820 for crossing 13 (step bx 36)
  FAIL [stale_window_floor] cycle 498: WB_LATE_2 reads 1, expected 0
  FAIL [stale_window_floor] cycle 514: WB_STALE_2 reads 0, expected 4
  FAIL [overrun_planes] cycle 302: EXTRACT_OVERRUN_0 reads 224 at cycle 298, expected 0
  FAIL [overrun_planes] cycle 712: EXTRACT_OVERRUN_0 reads 1939 at cycle 708, expected 62
48 passed, 3 failed                                 200 s
```

| Case | 5dd2bac | c105a1d |
|---|---|---|
| `markers_owed` | FAIL, 9 errors: six hits of the owing lane stored, WB_STALE of board 1 0 | PASS |
| `stale_window_floor` | FAIL, 15 errors: five hits stored and three counted late after step 16, WB_STALE 0 on boards 1 to 3 | PASS |
| `overrun_planes` | FAIL, 6 errors: EXTRACT_OVERRUN adds 0, 224, 253, 478, 252 and 732 | PASS |
| the 48 earlier cases | PASS | PASS |
| whole bench | 48 of 51 | 51 of 51 |

`tb/unit/core/plant.py` ran on the working tree in 2,948 s and caught 21 of 21 faults. Three of them are
caught by the new cases alone:

```
plant: marker_resync_cycle: caught by stale_window_floor (A)
plant: stale_floor: caught by stale_window_floor (A)
plant: overrun_whole_plane: caught by overrun_planes (A)
plant: 21 of 21 faults caught
```

The rows of `tests/mutants.tsv` whose check is the core bench ran with `scripts/mutants.py run --ids 3 4 7
12 13 14 15 16 17 18 --jobs 3` on a clone of f842afe with the new bench, with the table in the clone: rows
3, 7, 13, 14, 15, 17 and 18 caught, rows 4 and 12 skipped as equivalent and row 16 as deleted, 7 passed and
0 failed in 594 s.

## Not checked

The count's saturation at 63 has no case, since it needs 64 resyncs inside one window. The new cases run
in variant A only. The window builder is the same in both variants, and a variant B bin holds at most 16
pairs, so a plane of 32 single pairs in one crossing cannot be built. `tb/unit/core/release10.sh` does not
use the generator and was not run again.

## Owed markers across resets, 5572840

The bench of 20944d3 follows the rule of 2993cca (specification, Resync): a data path reset leaves the
owed-marker counts alone, a count holds 0, 1, 2 or a top value that no marker lowers, the window is `bx`
0 to 43 whatever *D*, and the bus reset clears the counts. `tb_core.sv` takes two new stimulus lines,
RESET (rst in the given cycles while the timebase runs) and HOLD (rst with the timebase stopped, as in the
bus reset), and fails a case that delivers stimulus during either. The generator's reference empties the
core and returns the settings to their defaults at a reset, and refuses a reset while hits are held, a
cluster is in flight or *D* is not 44. Every earlier case writes the same stimulus and expected files as
before.

Five new cases run in both variants:

| Case | What it checks | f17d4ba | 5572840 |
|---|---|---|---|
| `reset_resync` | a resync during a data path reset and one after it; hits from before the second that arrive ahead of their lane's markers are stale, a hit after the second marker is stored | FAIL in A and B: record 121 of crossing 2, WB_HITS_0 7 against 3, WB_STALE_0 1 against 5 | PASS |
| `three_or_more` | a lane reaches the top value, its three markers leave it stale through `bx` 43, its hits are stored from `bx` 44; a marker in the first cycle of a resync step pays the earlier resync | FAIL in A and B: record 541 of crossing 15, WB_STALE_1 3 against 7 | PASS |
| `stale_close_max` | *D* = 52 with a marker that never comes: stale through `bx` 43, stored from 44 up to age 51, late at 52 | FAIL in A and B: record a01 of crossing 0 missing, WB_STALE_2 6 against 3 | PASS |
| `stale_close_min` | *D* = 16, the 44-step floor, in variant B as well | PASS | PASS |
| `bus_reset_owed` | a lane owing a marker before a bus reset stores its hits from the first cycle after it | PASS | PASS |

The whole bench passes 61 of 61 runs on 5572840 and 55 of 61 on the RTL of f17d4ba, where `stale_close_min`
and `bus_reset_owed` pass because that core also cleared the counts in every reset and used a window of
max(*D*, 44). `tb/unit/core/plant.py` follows the rewritten lines and plants eight more faults; it caught 29
of 29, among them a data path reset that clears the counts (reset_resync), a bus reset that keeps them
(bus_reset_owed), a marker that lowers the top value or a count that wraps (three_or_more) and a window that
ends at *D* (stale_close_max, stale_close_min, three_or_more).

Not checked: a marker that reaches the builder during a data path reset (the lane FIFO is closed then, and
the bench delivers nothing in a reset), a close delay other than 44 across a data path reset, and
`markers_owed` and `stale_window_floor` in variant B. The bus reset is seen by the builder as a timebase copy
that shows no first cycle in two cycles running; the bench's HOLD line models it that way, with `bx`
restarting at 0 in the first step after it.
