# Clocking runs

## Reference switch of PLL A

A small design with a DCSC between the crossing clock and the local 40 MHz clock driving the CLKI of PLL A
did not route: router2 reported that it failed to route the arc from the DCSC output to the PLL input, and
router1 stopped on an assertion. The same design with the reference chosen by a LUT on general routing
placed, routed and packed. The top level therefore selects the reference of PLL A with a LUT, and clk_core
moves to the local PLL through a DCSC while PLL A relocks, which needs at least five clock loads on the DCSC
output for nextpnr to promote the net (finding R19).

| Arrangement | nextpnr | ecppack |
|---|---|---|
| DCSC output to EHXPLLL CLKI | fails to route | not reached |
| LUT output to EHXPLLL CLKI | routes | packs |
| DCSC driving a fabric clock with five or more loads | routes | packs |

## Edge clocks of the receivers

The first pack of the whole design (nextpnr `--pack-only`, netlist of the top level as committed in 17a3017
with the receivers of 73d9bdc) stopped with

    failed to route bank 6 ECLK0 to X0/Y46/CLKDIV0.CLKI

because boards 0 and 1 both took ECLK0 of their banks, and each side has one CLKDIVF per edge clock index.
With board 1's forwarded clock passed through the left ECLKBRIDGECS, both inputs on that clock and the select
fixed, nextpnr puts it on ECLK1 and the design packs (finding R21). The bridge is in board_rx from 94cb86b.

| Run | Result |
|---|---|
| pack, no bridge | fails on bank 6 ECLK0 |
| pack, bridge on board 1 | packs, TRELLIS_COMB 69,730 of 83,640 (83 %), 116 DP16KD, 3 EHXPLLL |

## Idle output lanes through a crossing-clock loss

Finding R16 asks for idle words through the whole loss. An attempt moved the output gearing to ODDRX1F on a
240 MHz clock chosen by a DCSC between PLL A and a 240 MHz output of the local PLL, with a 120 to 240 MHz
gearbox. In simulation of the clock-loss case on the whole board it sent idle words through both relock
windows with no realignment of the output receiver, where the ODDRX2F gearing stops the lanes for about
22 us at each window. The gearing met 240 MHz in a placed run (292 to 316 MHz on seeds 1 to 4).

The whole design did not pack with it:

    failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

Without the output ECLKSYNCB in bank 3, board 3 takes ECLK0 of bank 3, so boards 2 and 3 both need the right
CLKDIV0. In nextpnr a bridge on the right side always steers to ECLK0, so the bridge cannot move board 3.
The change was taken back, and R16 stays open. A way that was not tried is to let another bank 2 or bank 3
input claim ECLK0 first, for example by capturing the resync input on a PLL A edge clock.

| Arrangement | Pack of the whole design |
|---|---|
| ODDRX2F gearing, bridge on board 1 (as built) | packs |
| ODDRX1F gearing at 240 MHz, bridge on board 1 | fails on bank 2 ECLK0 |
| ODDRX1F gearing, bridges on boards 1 and 3 | fails on bank 2 ECLK0 |

## Board 3 edge clock with the ODDRX1F output gearing

The output gearing moved to ODDRX1F on the 240 MHz clk_gear, so bank 3 has no output edge clock, and board 3
again takes ECLK0 of bank 3. The plan fixes board 3's ECLKSYNCB and CLKDIVF on ECLK1 of bank 3 by a placement
constraint. The BEL names were read from the chip database with a `--pre-pack` script that lists the bels of
types ECLKSYNCB and CLKDIVF: board 3 would need `X126/Y47/ECLKSYNC1_BK3` and `X126/Y46/CLKDIV1`.

A reduced design with the four receivers (one ECLKSYNCB, one CLKDIVF and four IDDRX2F each, board 1 through
the left bridge), both PLLs, both DCSCs and the ODDRX1F lanes on the real pinout was packed with nextpnr 0.11.1.
Both forms of the constraint were refused in the same way, because the packer reassigns the ECLKSYNCB and
CLKDIVF bels from the edge clock index that it has already given to the bank:

    Info: Promoted 'g_board[2].eclk' to bank 2 ECLK0.
    Info: Promoted 'g_board[3].eclk' to bank 3 ECLK0.
    ERROR: failed to route bank 2 ECLK0 to X126/Y46/CLKDIV0.CLKI

The packer gives a bank its edge clocks in the order in which it meets the I/O cells that use them, which is
the order of the instance names. So the resync input, which is in bank 2, is now captured by an IDDRX2F on an
edge clock from PLL A CLKOP (ECLKSYNCB `u_clocks.u_edge_sync`, SCLK on clk_out). With the instance named
`capture_resync`, which sorts before `g_board`, the capture takes ECLK0 of bank 2, board 2 takes ECLK1 and
the right CLKDIV1, and board 3 keeps ECLK0 of bank 3 and the right CLKDIV0. Board 1 keeps its bridge.

    Info: Promoted 'rs_eclk' to bank 2 ECLK0.
    Info: Promoted 'g_board[2].eclk' to bank 2 ECLK1.
    Info: Promoted 'g_board[3].eclk' to bank 3 ECLK0.

The first routed run of that reduced design failed in router1 on an assertion, and router2 named the cause:
the test's DCSC output for the core clock had one load, and nextpnr routes a DCSC output to fabric only once it
has promoted the net to a global. With an 8-bit counter on it, the reduced design placed, routed (240 MHz clock
at 436 MHz, every clock met) and packed with ecppack.

| Arrangement (reduced design, pack only unless noted) | Result |
|---|---|
| BEL attributes on board 3's ECLKSYNCB and CLKDIVF | fails on bank 2 ECLK0 to the right CLKDIV0 |
| LOCATE lines for the same cells | fails in the same way |
| resync IDDRX2F named `u_rs`, sorting after `g_board` | takes bank 2 ECLK1, fails in the same way |
| resync IDDRX2F named `capture_resync` | packs |
| the same, place, route and ecppack | passes |

The hazard is that the pack depends on an instance name. Renaming `capture_resync`, or a new bank 2 or
bank 3 I/O cell on an edge clock whose name sorts first, brings the error back, and the pack stage of CI
stops on it.

The whole design, variant A, was then synthesized and packed (`make synth pack VARIANT=A BUILD=build/clk`,
working tree with the changes of this section and other work in progress, landed in 987b9e0). It packs, with boards 2 and 3 on separate CLKDIVF:

    Info: Promoted 'clk_edge' to bank 2 ECLK0.
    Info: Promoted 'g_board[2].u_rx.eclk' to bank 2 ECLK1.
    Info: Promoted 'g_board[3].u_rx.eclk' to bank 3 ECLK0.
    Info:                CLKDIVF:       4/      4   100%
    Info:                   DCSC:       2/      2   100%
    Info:           TRELLIS_COMB:   58163/  83640    69%

No place and route of the whole design was made with this arrangement, so the crossing check of the new
rows and the resync budget were not run on routed delays.

## Clock-loss cases on the new arrangement

The clock cases were run in Verilator on a copy of the committed tree with only the clock, gearing, timebase
and testbench changes applied (other work in progress in the tree did not build at the time), with no slot
excepted. The output receiver checked every word, the word lock, every phase of the forwarded clock and the
word phase steps.

| Case | Result | Checks | Stretched low phases | Word phase steps |
|---|---|---|---|---|
| clock_loss_a | pass | 12,361 | 5, longest low phase 22.9 ns | 3 |
| clock_steps_a | pass | 12,061 | 5 | 3 |
| clock_resync_lock_a | fail, 372 checks | 10,889 passed | 5 | 3 |
| clock_loss_b | fail, 362 checks, from slot 8284, before the loss | 11,999 passed | not judged | not judged |

The five stretches are those of the power-up return (DCSC move 4.08 ns, realignment 14.58 ns) and of one loss
and return. In clock_resync_lock_a the registers read back as the model predicts (RESYNCS 2, RECORDS_WRITTEN
and FRAMES_SENT equal), but the frames from slot 10884 on are idle where the model has records, so the output
count after a resync taken 8 crossings after the relock is not yet what the model expects. In clock_steps_a the
stops meant for the back and switch steps came while the supervisor was still in the local step (the
testbench prints step 1 at crossings 9616 and 10129), so those two steps are not yet covered.
clock_loss_b was written by the model of the working tree, whose variant B strip mapping is newer than the
RTL of the copied tree, so its frames differ from the first resync on, before any loss. It says nothing
about the clocks and must be run again on one tree.

## Resync after the relock, steps of the supervisor and variant B

clock_resync_lock_a failed because the read side of the packet builder lost the lane enable of its resync.
The resync of that case (crossing 9272) comes 72 crossings after the crossing clock returns, 8 crossings after
PLL A locks, while the read path is still held (it is released at crossing 9702). The output timebase took it
and the read side was primed by it, so FRAMES_SENT counted the frames, but the lane enable (`phase_locked`)
was cleared by the read path reset and set only by a resync outside it. The gearing therefore received idle
nibbles in every slot, and the first slot with records failed:

    [10887] FAIL frame slot 10884: lanes 0 differ, got fe4 fe4 fe4 fe4 fe4 fe4 fe4 fe4, expected 102 fe4 ...
    [11781] PASS line 1846 REG R 00103 read 00000174 in a burst of 4, status 00, expected 00000174

The clocks and resets guide (Loss of the crossing clock) says that the read side keeps a resync that comes
during the hold and sends records again from 64 slots after it, so the RTL was wrong and the model right.
The lane enable is now cleared only by the output timebase reset and set by every resync, as the primed
state is. The output timebase also takes no resync until the phase marker has shown it the crossing edge
once after a reset, so that a resync in the first crossing after LOCK rises is lost rather than counted one
crossing early. The model (`model/chain.py`) now counts and drops lane items that arrive more than 4
crossings inside a crossing-clock hold, in place of the test-only subclass of the case.

| clock_resync_lock_a | Checks passed | Checks failed |
|---|---|---|
| before the fix | 11,248 | 372 (every slot with records from 10884 on) |
| after the fix | 11,330 | 0 |

In clock_steps_a the stops meant for the back and switch steps fell in local, because the back step starts
only when LOCK has been high for 1024 cycles of clk_sdram, which is 475 crossings after the return and not 416.
The stops were moved to the middle of each step as the testbench printed it, and a stop in the wait step at
power-up was added, so the case now stops the crossing clock once in each of the seven steps. The case writes
`steps.txt` with the intended step of each stop, and the testbench fails when a stop lands in another step
or when a listed stop does not happen. The testbench now prints the step that the supervisor enters:

    [9675] supervisor enters step back
    [9681] crossing clock stops, supervisor in step back
    [9682] supervisor enters step local
    [10188] supervisor enters step switch
    [10195] crossing clock stops, supervisor in step switch

A copy of the case with one step changed, one step name misspelled and one stop that never happens was seen
to fail with exactly those three faults (12,235 passed, 3 failed).

| Stop | Crossing | Step entered before | Step left after |
|---|---|---|---|
| wait | 200 | 0 | 515 |
| run | 8900 | 712 | 8901 |
| leave | 8908 | 8901 | 8914 |
| left | 8927 | 8914 | 8940 |
| local | 9100 | 8940 | 9675 |
| back | 9681 | 9675 | 9682 |
| switch | 10195 | 10188 | 10196 |

All cases were run in Verilator 5.046 on the working tree with every other work in progress in it (landed in
987b9e0), with `TB_BUILD=build/clk2` on four cores. clock_loss_b was generated and run
on the same tree, so its RTL and its strip mapping now agree.

| Case | Result | Checks | Stretched low phases | Word phase steps | Longest low phase |
|---|---|---|---|---|---|
| clock_loss_a | pass | 12,433 | 5 | 3 | 22.9 ns |
| clock_loss_b | pass | 12,427 | 5 | 3 | 22.9 ns |
| clock_resync_lock_a | pass | 11,330 | 5 | 3 | 22.9 ns |
| clock_steps_a | pass | 12,237 | 7 | 5 | 18.8 ns |
| normal_a | pass | 9,152 | | | |
| normal_b | pass | 9,158 | | | |
| reset_out_a | pass | 8,580 | | | |
| reset_out_b | pass | 8,583 | | | |
| reset_core_a | pass | 8,660 | | | |
| smoke_idle | pass | 12,760 | | | |

Not checked: a resync inside the window just after LOCK rises (the case that must lose it), a PLL A that
stops instead of running on (the behavioural model never stops it, so MODESEL is never set in simulation),
and the routed crossing check of the new rows, since no place and route of the whole design was made.
