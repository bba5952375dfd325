Design review
=============

The plan was reviewed before design work by working concrete cases through it. A second review of the
plan added R14 to R18. The first placed runs and a review of the changed plan added R22 to R28. A review of the plan's later
change to clusters spanning three crossings added R29 to R31, and a review of the S = 3 specification,
from the requirements, the plan and the changed specification alone, added R32 to R41, and the first
timing runs and cases of that core added R42 and R43 and its later timing runs R44 to R47. A review of the
plan's floorplan for the S = 3 core added R48 to R52, and its floorplan runs R53. Each row gives the failing case, its severity, the fix, and the test or run that
covers it. A row stays open until that test or run exists and passes. The status names the case or run
that was made, as of the commit that last changed this page.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Boards 2 and 3 and the output gearing all need a CLKDIVF on the right side, which has two.
     - serious
     - clk_out comes from PLL A CLKOS2, and the four CLKDIVF serve the FE boards. The ODDRX2F transfer is
       budgeted from routed clock delays.
     - first placed run of the full top level, crossing list entry for the ODDRX2F transfer
     - confirmed by the first placed run (see the run record of variant A)
   * - R2
     - A header and 15 to 25-bit records give K = 3 to 6 and lose up to 1e-3 of records at 1.6 clusters per
       crossing.
     - serious
     - 12-bit records, no header, K = 8.
     - model loss figures for both variants and single-strip clusters, top-level case with more than 8
       clusters in one crossing
     - passes: model loss figures and the frame_full cases
   * - R3
     - A packet builder that decodes per-variant fields makes the shell differ between variants.
     - serious
     - records are opaque 12-bit words packed by the core
     - flow check of shell cells, BELs and pins between the variants
     - check built (scripts/check_shell.py) and seen to fail on a changed shell source and on a moved cell;
       runs of both variants against one map: see the README
   * - R4
     - A swap at a core crossing calibrates the strips of one cluster with two tables when its lanes arrive
       at different times.
     - serious
     - each hit selects its bank by its own crossing against the swap crossing *M*
     - top-level swap case with skewed lanes
     - passes: table_swap_a
   * - R5
     - One dead channel stops every rebuild of its board.
     - serious
     - per-channel freeze and bank bits, build on timeout, CAL_STALE
     - dead-channel case
     - passes: dead_channel_a and the calibration unit bench
   * - R6
     - A core-only reset leaves a stale write pointer in a dual-clock FIFO.
     - serious
     - whole-FIFO reset by request and acknowledge, stale hits dropped after a resync
     - clock-loss case and each domain reset alone with an access in the first cycle after it
     - passes: clock_loss_a, the reset cases and the FIFO bench
   * - R7
     - An output domain held in reset repeats one nibble and the concentrator loses word lock.
     - serious
     - gearing and idle generator on their own reset
     - clock-loss case checking idle words
     - passes: clock_loss_a and clock_loss_b check every slot and word through the loss, with no window
       excepted
   * - R8
     - The receive path takes 5.8 crossings, not 2, so hits missed their bin.
     - serious
     - close delay 44 and a derived latency table
     - cycle-count derivation in the specification, full-length run with no late hit or record
     - passes: the full-length runs of ``make release`` on the RTL of 990fd2f, 277 ms of each variant at the
       rated rate, showed no late hit (WB_LATE 0 on every board), no late record (LATE_RECORDS 0) and every
       record at latency 64. The worst receive path was 184.8 ns (7.39 crossings) over 17.4 million words of
       each variant against the derived 195.8 ns (7.83 crossings), and 196.8 ns behind a host access to the
       calibration unit against 208.3 ns, run whole in the release of 907008c
       (``runs/release/make_release_907008c.md``) and the same in the earlier attempt of 58d63e9
   * - R9
     - Test pulses add 17 % fake records during a rebuild and are unmarked in the spy.
     - serious
     - flagged hits are histogrammed and spied, never passed to the core
     - test-pulse case
     - passes: test_pulses_a
   * - R10
     - Top codes give 4096, which wraps to 0 in a 12-bit entry and moves hits a tick early.
     - moderate
     - 13-bit entries and a count of hits on codes empty at build time
     - model and RTL case with empty top codes and a drifted temperature
     - passes: table_swap_a (cooled phase) and the calibration unit bench
   * - R11
     - 8 slots of 20 bits need 160 bits per step and two EBR ports give 144.
     - moderate
     - 17-bit slots, two per 36-bit word
     - case with 8 hits of one board in one bin
     - passes: bin_full_a and bin_full_b
   * - R12
     - Full-width comparators make a strip cell about 176 LUTs.
     - moderate
     - comparators on times truncated to W's resolution
     - out-of-context synthesis of one cell and the array
     - run: the cell is 110 LUT4 and the array 16,267 LUT4 against 14,080
   * - R13
     - An A/B-only pinout does not fit bank 3.
     - moderate
     - LVDS inputs on C/D pairs
     - pin check and first placed run
     - passes: pin check; confirmed by the first placed run
   * - R14
     - After a resync from count 20 to 0, a hit of old crossing 15 that reaches the builder at new count 25 is
       stored in new bin 15, because the hit word cannot tell old from new.
     - serious
     - each FE lane sends a resync marker after its last old hit, and the builder drops the lane's hits while
       the lane owes a marker for any resync, up to 44 crossings after the last resync, also when a resync
       comes during a data path reset
     - case with a resync close to the old count and stale hits ahead of the marker; cases with a marker owed
       across two resyncs, with old words after step *D* at a close delay of 16, and with resyncs during a
       data path reset
     - passes: stale_resync_a, stale_owed_marker_a and _b, stale_short_delay_a and _b, stale_reset_resync_a,
       stale_reset_two_b, and the core bench cases markers_owed, stale_window_floor, reset_resync,
       three_or_more, stale_close_max, stale_close_min and bus_reset_owed (5572840)
   * - R15
     - One particle on strips 10 to 12 at 22, 24 and 26 ns is cut at the crossing boundary, so strip 12 is sent
       as a false cluster in the next crossing.
     - serious
     - a cluster stays whole and is assigned by its median unless its spread exceeds SPLIT_LIMIT, at least a
       third of a crossing
     - model test and top-level case of that event
     - passes: boundary_a, boundary_b and the model tests
   * - R16
     - While PLL A relocks after a crossing-clock loss and again after its return, the lanes are undefined,
       and garbage can be read as records.
     - serious
     - see :doc:`clocks_resets` for the output clock arrangement during loss
     - clock-loss case checking every slot, with no window excepted
     - passes in simulation: clock_loss_a, clock_loss_b, clock_steps_a, clock_steps_b (see R23)
   * - R17
     - The crossing check passes any crossing that is not on its list, such as a multi-bit lane counter wired
       from clk_rx straight to clk_eth.
     - serious
     - extract every path between clock domains from the routed netlist and fail on any that does not end in
       a listed mechanism; add the clk_bx row
     - crossing check, seen to fail on a planted unlisted crossing
     - check built and seen to fail on a planted crossing; on the routed board one fault remains, R20
   * - R18
     - At the S = 3 change, variant A is placed again and the new shell map locks variant B, so the check passes
       although every shell cell may have moved.
     - serious
     - the shell's cell-to-BEL map is committed once as a placement constraint, and every variant and seed is
       checked against it
     - flow check against the committed shell map
     - the map is committed with its generator and every pnr run locks to it and checks it; runs: see the
       README
   * - R19
     - nextpnr cannot route a DCSC output to a PLL CLKI, so the plan's reference switch of PLL A cannot be
       built, and the core would lose its clock while PLL A relocks.
     - serious
     - superseded by R23: PLL A keeps clk_bx on its dedicated input, and clk_core and clk_gear move to PLL C
       through two DCSCs
     - clock-loss cases, pack of the whole design
     - passes: clock cases of both variants; the whole design packs with both DCSCs
   * - R20
     - The LUT in the reference path delays every PLL A clock by about 10 ns against the crossing clock pin,
       so the resync input, launched from the pin clock, is sampled one crossing early.
     - serious
     - superseded by R23: no logic in the reference path; resync is captured by an IDDRX2F on a PLL A edge
       clock and budgeted against the fixed phase of PLL A
     - crossing check on every routed run
     - passes: the crossing check, with the resync capture and the assumed clock skew, on all eight locked runs of 5ffa845 and of 990fd2f
   * - R21
     - Boards 0 and 1 both get ECLK0 of their banks, and the left side has one CLKDIVF per edge clock
       index, so the design does not pack.
     - serious
     - board 1's forwarded clock passes through the left ECLKBRIDGECS, which puts it on ECLK1. On the right
       side the resync capture takes ECLK0 of bank 2, so board 2 moves to ECLK1 and board 3 keeps ECLK0;
       nextpnr ignored a LOCATE or BEL constraint on board 3's ECLKSYNCB
     - pack of the whole design
     - passes: the whole design packs with four CLKDIVF
   * - R22
     - Boards 0 and 1 read end A of strips 0 to 63 and boards 2 and 3 end B, so every variant B pair compare
       spans the die (variant B reached 56.1 MHz on clk_core).
     - serious
     - board 2k + e reads end e of strips 32k to 32k + 31, so both ends of a strip arrive on one side; the pair
       mean and link limit are registered
     - model and every variant B case regenerated, variant B strip array out of context, placed variant B runs
     - model, cases and the array at 107 MHz out of context pass; placed runs: see the README
   * - R23
     - The reference LUT of PLL A makes the resync phase depend on placement, and both relocks leave the
       outputs low with the output clock stopped.
     - serious
     - PLL A on its dedicated input; clk_core and clk_gear move to PLL C through two DCSCs; ODDRX1F output
       gearing on clk_gear; board 2 and 3 edge clocks on separate CLKDIVF
     - clock-loss cases of both variants checking every slot, crossing check of the resync on every routed run
     - passes in simulation; routed check: see the README
   * - R24
     - The supervisor's hold and idle select reach the eight lane multiplexers in clk_gear unsynchronized, so
       one word can be half record and half idle.
     - serious
     - one synchronizer in clk_gear, applied at a word boundary, and crossing rows for clk_sdram to clk_gear and
       for clk_bx and PLL A LOCK to clk_sdram
     - crossing check on the routed board, which fails on any unlisted crossing
     - rows added; routed check: see the README
   * - R25
     - Thirteen clock nets need one of the eight globals that reach EBR, DCSC and logic pins, and nextpnr
       leaves a net it cannot place there without any clock routing (clk_core and board 0's clk_rx in the
       earlier variant A run).
     - serious
     - lane and RGMII receive FIFOs in LUT RAM, the crossing clock sampled as data, a DCCA in the netlist for
       every other clock, and scripts/order_globals.py to make nextpnr hand out globals 0 to 7 first
     - global check of the flow on every run (scripts/check_globals.py)
     - check built, seen to fail on the earlier run and to pass on a 16-net model of the board's clocks
   * - R26
     - A resync soon after PLL A locks reaches a clk_out domain still in reset and is lost.
     - moderate
     - the clk_out timebase runs from LOCK, and the core and read-side counters load from it when released;
       the window before lock is stated in :doc:`clocks_resets`
     - clock-loss case with the resync right after lock
     - passes: clock_resync_lock_a, clock_resync_lock_b
   * - R27
     - A DCSC move between unrelated clocks stretches one low phase by up to one period and steps the phase.
     - moderate
     - the stretch, the phase step and the idle words around each move are stated, and the DCSC model
       stretches as the device does
     - clock-loss cases with that DCSC model
     - passes: clock_loss_a, clock_loss_b
   * - R28
     - nextpnr 0.11.1 reports no hold figures for this device, so a short path within a clock or into an I/O
       register goes unchecked.
     - serious
     - hold computed from the routed delays within each clock and for the budgeted crossings
     - scripts/check_hold.py on every routed run, seen to fail on a planted short path
     - check built and seen to fail on a planted path; routed runs: see the README
   * - R29
     - At S = 3 the records of a crossing have 20 write cycles (22 at S = 2), and a late record still spends
       its port cycle, so the loss with every hit its own cluster is well above 1e-4 (2.8e-4 in a queue
       simulation).
     - serious
     - the record queue drops a record that can no longer meet its deadline before the port
       (LATE_DROPPED), and a plane expires once its oldest crossing can no longer be written, so late
       clusters cost no extraction cycle (EXTRACT_LATE, R32). The path from emission to the first record
       write is not shortened: it is one cycle longer (L = 9, R42) and the first record write takes the
       first cycle of its deadline step only (R43) (README, known issues)
     - model loss at S = 3 over 2 x 10^7 crossings with its 95 % upper bound (``runs/model/loss_s3_a.md``);
       core unit bench and top-level cases with LATE_DROPPED and EXTRACT_LATE; full-length runs at S = 3
     - open: the model loss at S = 3 misses the bar (README, known issues); the shortening by four cycles
       is not done; full-length runs at S = 3 not yet run
   * - R30
     - A model run of 10^6 crossings cannot decide a loss near 1e-4, because late records come in bursts.
     - moderate
     - the loss is measured over 20 independent runs of 10^6 crossings and given with its one-sided 95 %
       upper bound (``python3 -m model.loss``), at S = 3 and again at S = 2 for release 1.0
     - ``runs/model/loss_s2_release_1_0.md``, ``runs/model/loss_s3_a.md``, ``runs/model/loss_s3_b.md``
     - passes: records made
   * - R31
     - The plan's latency table put the array step at 44 + S and the buffer read at 61, against D + S - 1
       and 63 in the specification, which would give 16 write cycles instead of 20 at S = 3.
     - moderate
     - the specification's latency table is given at S = 3 with the S = 2 figures beside it
     - the latency table of :doc:`specification`; the top-level cases, which check that every frame leaves
       at exactly 64
     - passes: latency table rewritten, CI set of top-level cases at S = 3
   * - R32
     - The late drop in the record queue alone saves no cycle: the extractor and the port both take one
       cluster or record a cycle, so a late single-strip cluster has already spent its extraction cycle when
       the queue drops it, and the port cycle it frees has nothing waiting (2.7e-4 in a queue simulation of
       the written rule).
     - serious
     - planes expire when their oldest crossing can no longer be written, and their remaining clusters leave
       without an extraction cycle (:doc:`specification`, Extraction)
     - model loss at S = 3; top-level and unit cases that count EXTRACT_LATE
     - fix built; the model loss with the expiry is in the README (R29)
   * - R33
     - The specification kept L = 8 and did not shorten the path from emission to the first record write.
     - moderate
     - not done; model runs at L = 8, 6 and 4 are recorded for a later change
     - model loss runs at other L
     - open (README, known issues)
   * - R34
     - The record queue's depth of 32 is not derived. At D = 44 a record with more than 23 ahead is always
       late, so the full rule can fire only at smaller D.
     - moderate
     - the worst fill is measured by the model and the full rule is exercised at a small CLOSE_DELAY
     - model worst fill; a top-level case at CLOSE_DELAY 16 with three-part bursts
     - passes: span_queue_limit_a reaches RECORD_QUEUE_FULL at D = 16 (variant B cannot at the rated input);
       worst fill 1 at the rated rate
   * - R35
     - CLOSE_DELAY from 45 to the new limit is accepted although the loss there is far above the bar.
     - minor
     - stated: only the default meets both the receive path and the loss bar; the limit is the largest D at
       which every record can meet its deadline
     - CLOSE_DELAY cases at the limit and one above
     - passes: span_close_delay_a, span_close_delay_b, late_records_b, core_registers_a
   * - R36
     - D_max written as 60 - S - L / 2 is wrong for an odd L.
     - minor
     - D_max = floor((121 - L) / 2) - S
     - :doc:`specification`, Resync
     - passes: formula changed
   * - R37
     - SPLIT_LIMIT has 13 bits and the spread 14 bits at S = 3, so no value means never split.
     - minor
     - SPLIT_LIMIT is 14 bits, and 12287 or more keeps every cluster whole
     - core bench cases limit_max and limit_upper; top-level cases span_split_limit_a and span_split_limit_b
     - passes
   * - R38
     - CORE_CONFIG reading 0 on a release 1.0 image relies on the core acknowledging every address of its
       block.
     - minor
     - the core of both releases acknowledges every address of 0x200 to 0x2FF and reads 0 where it has no
       register
     - a read of 0x205 on the release 1.0 RTL
     - passes: ``tb/unit/core/release10.sh`` reads 0x200 to 0x2FF on the core of 907008c (a release stage)
   * - R39
     - The upper bits of a CLOSE_DELAY write and a write during a resync step are not defined.
     - minor
     - bits 31:6 are ignored; the value in force changes only at a resync
     - a write of 0x6C read back as 44
     - passes: core bench case close_resync, top-level case span_close_resync_a
   * - R40
     - Records emptied by a resync are counted nowhere, and the late rule assumes the port takes a record in
       every cycle, also while the latency buffer is not written.
     - minor
     - stated in :doc:`specification` (Resync, Packet builder)
     - resync and reset cases with three bins in flight
     - passes: span_resync_a, span_resync_b, span_clock_loss_a, span_clock_loss_b
   * - R41
     - A variant B cluster spanning three crossings with C = 4 needs a first mean time in the last 0.2 ns of
       its bin at the default LINK_WINDOW, so it is an edge case.
     - minor
     - none needed; the cases place such clusters on purpose
     - the variant B case with three-part splits
     - passes: span_three_b
   * - R42
     - The record queue's decision on three records from six splitters across the core did not fit in the
       cycle of their arrival: the core of variant A alone reached 60 to 68 MHz, limited by the splitter
       outputs into the queue's LUT RAM (11.6 to 13.5 ns of routing).
     - serious
     - an input register in the record queue, so L = 9 and CLOSE_DELAY stops at 52
     - the core of variant A timed alone, and the locked runs of both variants
     - fix built; figures in ``runs/units/out_of_context.md``
   * - R43
     - A record written in the second cycle of step N + 60 is read by the latency buffer five clk_out cycles
       later, one less than the write-to-read check of the packet builder allows, and the check stops the
       simulation. The core of release 1.0 could write there too, but no case did.
     - moderate
     - the core gives a record the port no later than the first cycle of step N + 60
     - the record-queue cases span_queue_limit_a and span_queue_limit_b, which hit that cycle
     - passes: both cases in the CI set
   * - R44
     - With the budget compare in the cycle of the route from the six splitters, the merge of their outputs
       was placed along that route, so the route cycle held five LUTs spread over 70 tiles and limited
       variant A (72.0 to 80.3 MHz). Merged in the decision cycle instead, the records then ran through the
       merge and the decision into the write ports of the queue's LUT RAM (61.7 to 82.8 MHz).
     - serious
     - an input register set for each splitter, merged in the decision cycle, and bank writes a cycle after
       the decision from registered words, with the head read from those registers when it is the record
       pushed the cycle before
     - the locked runs of both variants; the record queue cases of the core bench and of the CI set
     - fix built; the queue no longer limits (``runs/release/locked_55082d0.md``,
       ``runs/release/locked_5a0e07f.md``)
   * - R45
     - The strip cell chose the earliest of three bins with a priority mux in front of the pair adder and the
       link compare, which limited variant B on every seed (71.8 to 78.0 MHz). Holding the choice in
       registers from the emission cycle pulled the bus load of the newest bin in front of it (59.2 to
       67.8 MHz on three seeds).
     - serious
     - the choice among the held bins is made at the emission and held in registers, and the compare picks
       between it and the newest bin with one mux; a simulation check compares the held choice with the bins
       in every compare cycle
     - the locked runs of both variants; the bin check in every simulation of the core
     - fix removed again in d5a1161: it did not shorten the limiting paths on the full device
       (``runs/release/locked_5a0e07f.md``) and took about 3,300 LUT4 of a nearly full die (R48)
   * - R46
     - No case had a strip whose later-bin hit leaves early and which then still holds, or newly receives, a
       hit in a later bin, so a wrong bin for that hit went unseen.
     - moderate
     - the core bench case after_early
     - after_early in both variants, and the planted fault bin_after_removal of ``tb/unit/core/plant.py``
     - passes, and the planted fault is caught by after_early alone
   * - R47
     - On the full device the logic of one strip cell, one splitter or one window builder is spread over
       20 to 40 tiles, so its paths carry 10 to 12 ns of routing for 2 to 3 ns of logic and clk_core is
       missed on most seeds of both variants after the third attempt. The median variant B strip cell
       covers a box of 1,426 tiles for about 40 tiles of logic (``scripts/cell_spread.py``).
     - serious
     - none yet
     - the locked runs of both variants
     - open after three floorplan rounds (README, known issues): the back end and queue in regions
       (``runs/release/locked_85c2bf3.md``), a copy of the bins bus for each group of strips, which spread
       the cells further and was removed (``locked_4a7f263.md``), and stall-free region edges
       (``locked_8c0eec8.md``); the median strip cell still covers 790 to 980 tiles in variant A and 1,030
       to 1,170 in variant B
   * - R48
     - Counted with its LUT RAM the die is nearly full (5a0e07f: 93.0 % of the LUT sites in variant A and
       87.6 % in variant B), so regions sized from LUT4 and carry counts alone would be overfilled.
     - serious
     - the whole die is budgeted per unit from the placed LUT and carry halves plus two sites per LUT RAM
       write port, and each region set is checked for the lowest fill it allows before it is placed
       (``scripts/die_budget.py``); area is won back first, starting with the held bin choice of R45
     - the die budget and the region fills of each floorplan round
     - fix built: die budget in ``runs/release/floorplan_trials_d5a1161.md`` and ``locked_85c2bf3.md``; the held choice and 17.5 % of the splitter won back, variant A at 87.6 % of the die (85c2bf3)
   * - R49
     - The U of variant A and the bands of variant B do not fit in the tiles below the host and spy rows
       (Y 24 to 93).
     - serious
     - group regions reach Y 8 and overlap the free part of the board, output and builder regions and each
       other
     - the placed fill of each region in the first round's record
     - open: group regions that reach Y 8 did not legalise at this fill (``runs/release/floorplan_trials_d5a1161.md``);
       from 8c0eec8 the strip and core regions span Y 2 to 93 (R53)
   * - R50
     - Confined core regions run above the fill at which the static placer stalled before (about 66 % in the
       middle band at S = 2).
     - serious
     - a new region set is tried on one seed a variant before a round of four, neighbouring regions overlap,
       and ``flow/pnr.sh`` stops a run at a time limit and marks it as a failed seed for
       ``scripts/pnr_report.py``
     - the trial runs, the time limit in the flow and ``tests/test_pnr_report.py``
     - passes: the time limit stopped four static and four HeAP trial runs and four locked runs (85c2bf3 and
       4a7f263), each recorded as a failed seed; ``tests/test_pnr_report.py``
   * - R51
     - The array's cut search takes a group's result from the groups four, eight and twelve below it in one
       cycle, which crosses the U of variant A diagonally and the bands of variant B end to end.
     - serious
     - the search is shortened without moving a pick or a latency stage, with a check that no pick reads a
       cut entry before it is written
     - a core bench case of runs of 33 to 128 strips, and the limiting paths of the locked runs
     - fix built: the far levels are registered and their cut entries written a cycle later (917aaa8); long_runs passes, and a run has at most 48 strips, so entries above eleven groups (B) and five (A) are never read; the cut search is not among the limiting paths of ``locked_85c2bf3.md``
   * - R52
     - A register on the link or emission path lets a later-bin strip leave a step after its neighbour, so one
       cluster would be sent as two records.
     - moderate
     - links, oldest flags and the emission close in the emission cycle in both variants; a register that
       moves the extraction or the first record write is allowed in variant B alone, with L, D_max and the
       loss derived again
     - the CI and release sets against the model, and the model loss of both variants on the placed commit
     - passes: no register was added on the link or emission path; CI set 62 of 62 on 85c2bf3, release
       set 82 of 82 on the tree of 8c0eec8 (RTL of 85c2bf3), model loss of both variants on 4a7f263, whose
       model equals that of 8c0eec8
   * - R53
     - nextpnr's annealer moves a cell that lies outside its region by drawing bels around the nearest point
       of the region's box, without a limit. Where no free bel of the cell's type lies within one tile of that
       point, because the neighbouring slices hold locked shell cells, the draw never ends. The top edge of the
       strip and core regions at Y 8 had 22 such points on the release map and the queue region's edge at
       Y 60 ten, and four of eight variant A runs of 85c2bf3 and 4a7f263 stalled after the annealer's tenth
       iteration, stack samples showing one call spinning.
     - serious
     - core regions keep a free bel of each of their cell types within one tile of every edge point that a
       cell could lie beyond: the strip and core regions span the whole logic height and the record queue
       ends at X 102; ``scripts/regions.py`` lists the points left before each placement
     - the locked runs of 8c0eec8; ``tests/test_regions.py`` (a blocked edge is found, a border edge is not)
     - passes: all eight runs of 8c0eec8 finished (``runs/release/locked_8c0eec8.md``); six points remain on
       builder1's east edge, whose line is part of the released region set
