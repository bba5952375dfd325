# Full-device runs with the fixed-shell flow

## Release shell map (c350dc5)

The shell was placed four times on variant A, seed 1, with `make shell-place` before a map was kept.
Every run used the shell RTL of the final batch (host link pipelining and address copies, lane decoder
split, SDRAM page lookup, output gearing for a stopped PLL A) and the regions of the commit named.

| Run | Core | Placement | clk_core | clk_gear | clk_out | Outcome |
|---|---|---|---:|---:|---:|---|
| working tree on 8952aa1, 16:04 | copy of the offset in each splitter, 1,516 CCU2C in the splitters | 35 to 43 % COMB overlap after 7,600 iterations | | | | stopped after 50 minutes |
| 419f6e3 | core of 43f06fe | 19.2 % after 664 iterations | 84.96 | 230.04 | 123.64 | clk_gear missed, map not kept |
| 0aba2e2 | per-splitter copies, split compare | 21 to 25.8 % after 2,679 iterations | | | | stopped after 25 minutes |
| 1c54739 | one shared offset register | 18.8 % after 646 iterations | 83.31 | 251.51 | 142.23 | every clock met, map kept |

The first and third runs stalled in the static placer's global placement. A copy of the first-strip offset
in each splitter stopped synthesis from sharing the offset logic of the six splitters (2,526 LUT4 more),
and the placer could not bring the core region below its overlap target (`runs/units/core_copies.md`). The
splitters now share one offset register, encoded a cycle early.

The second run missed clk_gear on the output gearing of a stopped PLL A. Its leave term put the lane's
advance compare into the enable of `follow`:

    u_lanes.g_lane[2].phase_gear -> advance (3 LUTs) -> position LSR -> follow CE
    1.29 ns logic, 3.05 ns routing (1.13 ns to a flip-flop 15 tiles away), 4.35 ns against 4.17

The leave is now a register of the held cycle that clears `follow`, so the enable has its earlier depth.
The same run had clk_out at 123.6 MHz through `out_resync`, a top-level LUT in no region that the placer
put 33 tiles from the output timebase. The top-level cells of the output, core timebase and spy paths now
have regions (0aba2e2), and the kept run has clk_out at 142.2 MHz.

The kept run: 41,451 shell cells, 91 pins, 5,874 flip-flops on the slice bypass input, shell netlist
sha256 a01c3427b63050b8, 47 cells listed just outside their regions, placement and routing about 37
minutes on a loaded machine. Every other clock was met (clk_eth 171.5, clk_eth_rx 214.9, clk_sdram 136.6,
clk_rx 164.1 to 178.9 MHz). Placement picture: `placement_a_seed1_shell.png`.

## Locked runs on the release map (5ffa845)

The eight runs were made in a work tree of 1c54739 with the release map and the core region of 5ffa845
(the same region values, without its comment change), four at a time beside the full-length simulations.
The first set, with the core in the middle band, stalled on variant A seeds 1 to 3 at 28 to 35 % COMB and
17 to 23 % FF overlap after 3,500 iterations and was stopped; its variant A seed 4 and variant B runs
converged. With the whole width open to the core every run converged in 630 to 690 iterations.
`runs/release/locked_5ffa845.md` is the summary (`scripts/pnr_report.py --sign-off 1`).

| Run | clk_core MHz | Limiting path | Logic / routing ns |
|---|---:|---|---|
| A seed 1 | 79.5 | shared first-strip offset register into splitter 2 | 2.90 / 9.68 |
| A seed 2 | 86.7 | array lane time into splitter 4 | 2.54 / 8.99 |
| A seed 3 | 71.6 | extractor pick slot into the pick copy of group 15 | 2.38 / 11.59 |
| A seed 4 | 76.7 | shared first-strip offset register into splitter 0 | 2.19 / 10.84 |
| B seeds 1 to 4 | 83.7, 79.0, 85.2, 81.7 | | |

Every other clock is met on all eight (clk_gear 243.8 to 257.5, clk_out 133.4 to 142.0, clk_eth 171.2 to
172.2 MHz), and the shell, hold, global clock and crossing checks pass on all eight. The sign-off holds for
variant B and fails for variant A. In the middle-band set, report.json gave variant B seed 4 a clk_core of
80 while nextpnr's log said FAIL, which `scripts/pnr_report.py` now takes as a miss (64aa051).
Pictures: `placement_a_seed1_locked.png`, `placement_b_seed1_locked.png`.

## Locked runs on the release map (990fd2f)

The eight runs were made in a copy of the tree whose RTL is that of 990fd2f, with the release map of
c350dc5 and the core region of 5ffa845, all eight side by side beside two full-length simulations. The
shell netlist was unchanged (its synthesis stage kept, sha256 a01c3427b63050b8), so the map was reused.
Every run converged in the static placer, in 620 to 760 iterations (COMB overlap 9.9 to 11.7 %).
`runs/release/locked_990fd2f.md` is the summary (`scripts/pnr_report.py --sign-off 1`), and the sign-off
is met for both variants.

Two changes were made to the core against the limiting paths of the 5ffa845 runs:

- The shared first-strip offset register now also holds the lane positions and the strip order of every
  lane pair, decoded from the offset before the register. The six splitters still share one register and
  all the logic after it (28,105 LUT4 in core A against 27,989), and the decode LUT left their first stage.
  A copy of these registers in each splitter was built first and dropped before placement, because it
  unshared the splitters' compares again (30,016 LUT4).
- The extractor folds the reset into the pick's valid bit. With the reset applied at each of the 17 pick
  registers, synthesis merged the equal gates into one, which the placer put at X97 while the search sat at
  X54 and group 15's copy at X39 (seed 3 of 5ffa845, 2.7 ns of routing after the gate).

| Run | clk_core 5ffa845 | clk_core now | Limiting path now | Logic / routing ns |
|---|---:|---:|---|---|
| A seed 1 | 79.5 | 86.7 | board 0 calibration output into its window builder's bin count enable | 2.02 / 9.52 |
| A seed 2 | 86.7 | 88.5 | bridge address into board 0's read data | 2.19 / 9.11 |
| A seed 3 | 71.6 | 83.2 | board 0 calibration output into its window builder's bin count enable | 2.02 / 10.00 |
| A seed 4 | 76.7 | 87.4 | bridge address into board 0's read data | 2.19 / 9.24 |
| B seed 1 | 83.7 | 86.3 | core data reset into board 0's read data | 2.02 / 9.58 |
| B seed 2 | 79.0 | 86.2 | bridge address into a realign pulse of board 0 | 2.30 / 9.29 |
| B seed 3 | 85.2 | 83.3 | extractor pick slot into group 9's pick copy | 2.38 / 9.64 |
| B seed 4 | 81.7 | 85.1 | extractor pick slot into group 3's pick copy | 2.38 / 9.38 |

Every other clock is met on all eight: clk_gear 243.8 to 254.5, clk_out 133.2 to 136.6, clk_rx 154.1 to
179.6, clk_eth 165.6 to 172.1, clk_eth_rx 214.6 to 214.9 and clk_sdram 131.9 to 142.0 MHz. The shell, hold,
global clock and crossing checks pass on all eight. With the assumed 0.30 ns clock skew the worst hold slack
is 0.094 ns in clk_core, clk_eth, clk_gear and clk_rx (flip-flop to flip-flop in one slice or its
neighbour), and 0.017 ns in clk_sdram on the spy FIFO's read address into its block RAM, the same paths as
on 5ffa845. clk_core keeps 4 to 10 % on variant A and 4 to 8 % on variant B.
Pictures: `placement_a_seed1_locked_990fd2f.png`, `placement_b_seed1_locked_990fd2f.png`.

These runs use the flow of `runs/shell/record.md`: the shell and each variant core are synthesized apart and
joined, `scripts/order_globals.py` names the clock buffers, and nextpnr-ecp5 0.11.1 places with
`--placer static` and the regions of `constraints/regions.txt`. `flow/checks.sh` then runs the hold, global
clock and crossing checks on the routed netlist, and `scripts/pnr_report.py` writes the summary. No run used
`--timing-allow-fail` or an unconstrained option.

## Variant B, seed 1, without the shell lock (RTL of 537f982)

This run placed variant B with the regions of 2449d12 (centre, spy and output gearing regions) but without a
shell map, to see the timing of the new clocking, host logic and variant B mapping before the shell was placed.
It took 47 minutes. Placement picture: `placement_b_seed1_free.png`.

| Clock | Target MHz | Fmax MHz | Met |
|---|---:|---:|---|
| clk_core | 80 | 76.5 | no |
| clk_out | 120 | 131.6 | yes |
| clk_rx[0] to clk_rx[3] | 120 | 158.1 to 204.0 | yes |
| clk_gear | 240 | 223.3 | no |
| clk_eth | 125 | 110.4 | no |
| clk_eth_rx | 125 | 222.2 | yes |
| clk_sdram | 100 | 141.9 | yes |

| Check | Result |
|---|---|
| global clocks | pass: 16 nets on globals 0 to 15, clk_core on 4, the four DCSC inputs on 0 to 3 |
| hold | pass on every clock and budgeted crossing; worst 0.214 ns in clk_core (LUT RAM clock-to-out assumed) |
| crossings | 13 faults, mostly rows made stale by the new clocking and host logic (see below) |

The worst setup paths, from the nextpnr report:

    clk_core  13.08 ns (2.47 logic, 10.61 routing): u_timebase_core.bx[0] (70,51) -> (33,9), 3.80 ns, then the
              accept compare of board 1's window builder, a carry chain with 1.3 to 1.7 ns between its cells
    clk_gear   4.48 ns (1.06 logic, 3.42 routing): u_lanes.nibble_gear (109,92) -> lane 4 pair logic (113,75),
              1.91 ns, -> pair register (117,90), 1.50 ns
    clk_eth    9.05 ns (2.13 logic, 6.92 routing): rst_eth (41,14) -> spy readout FIFO handshake (79,4), 2.38 ns,
              -> spy_word_valid -> host frame handler reply_data reset

An earlier run of the same variant without the centre, spy and gearing regions (RTL of 987b9e0) reached
clk_core 66.7, clk_gear 221.3 and clk_eth 110.3 MHz, with the crossing-count broadcast 6.7 ns long. The
centre region took clk_core from 66.7 to 76.5 MHz.

Causes and the fixes not yet made:

- clk_core: the crossing count still crosses half the die in one cycle from the centre to the window
  builders beside the calibration units. The fix is a registered copy of the timebase beside each window
  builder, launched one cycle early so that the core's timing and the latency table do not move.
- clk_gear: the per-lane nibble registers and pair logic are not kept beside their output pins. The fix is a
  region per lane pair, or a register stage per lane in clk_gear.
- clk_eth: the spy readout FIFO's valid is combinational through its reset handshake into the reply logic of
  the host, and the clk_eth reset fans out across the host and spy regions. The fix is to register the valid
  on the host side and to replicate the reset per block.

## Variant B, seed 2, without the shell lock (RTL of 2449d12)

The same flow on the RTL with the host fixes of adbbbd5 (the spy readout word registered in the host, the
WAIT access following the slave's reset). It took about 40 minutes. Placement picture:
`placement_b_seed2_free.png`.

| Clock | Target MHz | Fmax MHz | Met |
|---|---:|---:|---|
| clk_core | 80 | 77.0 | no |
| clk_out | 120 | 130.9 | yes |
| clk_rx[0] to clk_rx[3] | 120 | 162.6 to 192.5 | yes |
| clk_gear | 240 | 218.6 | no |
| clk_eth | 125 | 144.5 | yes |
| clk_eth_rx | 125 | 210.6 | yes |
| clk_sdram | 100 | 138.9 | yes |

| Check | Result |
|---|---|
| global clocks | pass |
| hold | pass on every clock and budgeted crossing; worst 0.214 ns in clk_core (LUT RAM clock-to-out assumed), 0.394 to 0.488 ns elsewhere |
| crossings (list and checker of 4f8999e) | pass: every crossing listed, found and within its budget |

clk_eth now meets its clock: its worst path is inside the frame handler (6.92 ns). The two misses:

    clk_core  12.99 ns (2.80 logic, 10.19 routing): g_board[0].u_rx.u_rx_reset_sync (the receiver reset state
              that the register bridge now waits on) -> u_core.u_regs.reg_rdata reset
    clk_gear   4.57 ns (1.06 logic, 3.51 routing): u_lanes.position -> lane 0 pair register enable

The clk_core path is new with adbbbd5: the receiver reset state of board 0 travels from the west edge through
the register bridge in the north to the core's register read data. Registering it at the bridge, with the
WAIT logic allowing for that cycle, would take it off the path. The clk_gear path is the broadcast of the
word position to the eight lanes; a copy of the position counter per lane, kept apart in synthesis, is the fix.

## Shell placement, variant B, seed 1 (RTL of 2449d12)

`make shell-place` placed and routed variant B on seed 1 and wrote `constraints/shell_map.json` from it:
40,680 shell cells, 91 pins and 6,447 flip-flops on the slice bypass input, shell netlist sha256
88011485337a8035. Variant A was tried first on seeds 1, 2 and 3: its global placement stayed at 20.6 to
22.8 % overlap, above the static placer's target, after 4,000 iterations on seed 1 and 1,500 on seeds 2 and 3,
and the runs were stopped. An earlier variant A run on the RTL of 537f982 reached the target (19.3 %) but was
still legalising after 70 minutes. Variant B reached it after about 650 iterations and the run took 42 minutes.
Placement picture: `placement_b_seed1_shell.png`.

| Clock | Target MHz | Fmax MHz | Met |
|---|---:|---:|---|
| clk_core | 80 | 74.4 | no |
| clk_out | 120 | 129.6 | yes |
| clk_rx[0] to clk_rx[3] | 120 | 165.3 to 185.3 | yes |
| clk_gear | 240 | 241.8 | yes |
| clk_eth | 125 | 145.9 | yes |
| clk_eth_rx | 125 | 242.7 | yes |
| clk_sdram | 100 | 136.8 | yes |

| Check | Result |
|---|---|
| global clocks | pass |
| hold | pass |
| crossings | one fault: clk_sdram -> clk_rx[b], DOMAIN_RESET request into the receiver reset synchronizer, 8.733 ns against 8.33 |

    clk_core  13.43 ns (2.44 logic, 10.99 routing): g_board[0].u_rx.u_rx_reset_sync -> g_board[0].u_rx.rdata reset,
              through the register bridge in the north and back

## Runs locked to the shell map (RTL of 2449d12, map of bbc4322)

`make pnr` ran variant A on seeds 1 and 2 and variant B on seeds 2 and 3 side by side, each locked to the
committed map and followed by the shell check and `flow/checks.sh`.

Variant B, seed 2 (about 30 minutes; picture `placement_b_seed2_locked.png`):

| Clock | Target MHz | Fmax MHz | Met |
|---|---:|---:|---|
| clk_core | 80 | 76.3 | no |
| clk_out | 120 | 127.7 | yes |
| clk_rx[0] to clk_rx[3] | 120 | 165.4 to 182.6 | yes |
| clk_gear | 240 | 241.8 | yes |
| clk_eth | 125 | 145.5 | yes |
| clk_eth_rx | 125 | 241.5 | yes |
| clk_sdram | 100 | 137.5 | yes |

| Check | Result |
|---|---|
| shell | digest and all 91 pins match; 1 of 40,680 shell cells differs: `u_spy.u_control.read_done_TRELLIS_FF_Q` at X83/Y8/SLICEA.FF0, the map has X81/Y3/SLICEA.FF0, so the run fails |
| global clocks | pass |
| hold | pass |
| crossings | one fault: clk_sdram -> clk_rx[b] into the receiver reset synchronizers, 8.898 ns against 8.33 |

    clk_core  13.10 ns (2.44 logic, 10.66 routing): g_board[0].u_rx.u_rx_reset_sync -> g_board[0].u_rx.rdata reset

The lock held every shell cell but one flip-flop of the spy control, which the placer moved; why the lock
did not hold it was not found. The check caught it, as it should.

Variant B, seed 3 (picture `placement_b_seed3_locked.png`): clk_core 74.5 MHz, every other clock met
(clk_gear 241.8, clk_eth 145.0, clk_out 127.5, clk_rx 165.1 to 180.7, clk_sdram 136.3, clk_eth_rx 241.5 MHz);
hold and globals pass; the same crossing fault (8.733 ns against 8.33); the same worst clk_core path (13.43 ns,
10.99 ns of routing). The shell check fails on the same flip-flop, `u_spy.u_control.read_done_TRELLIS_FF_Q`,
this time at X81/Y3/SLICED.FF0 against SLICEA.FF0 in the map, so the lock misses that one cell on every seed.

| Run | clk_core | clk_gear | clk_eth | other clocks | hold | globals | crossings | shell check |
|---|---:|---:|---:|---|---|---|---|---|
| B seed 1, shell placement | 74.4 | 241.8 | 145.9 | met | pass | pass | 1 fault | reference |
| B seed 2, locked | 76.3 | 241.8 | 145.5 | met | pass | pass | 1 fault | 1 cell moved |
| B seed 3, locked | 74.5 | 241.8 | 145.0 | met | pass | pass | 1 fault | 1 cell moved |
| B seed 2, free (2449d12) | 77.0 | 218.6 | 144.5 | met | pass | pass | pass | no map |

Variant A, seeds 1 and 2: with the shell locked where variant B's placement put it, the global placement of
variant A stayed at 30 to 44 % overlap for 30 minutes and did not reach the placer's target before the runs
were stopped at the end of the session.

## Placing variant A: wide-function muxes and the static placer (RTL of 2449d12 to bc76ba9)

Variant A's global placement never reached the static placer's overlap target with the regions in place.
Its log showed why: the COMB overlap stalled at 20 to 22 % after thousands of iterations, while every FF
and RAM figure was low. The placer models each PFUMX and L6MUX21 cluster as one rigid block, and variant A
had 7,149 PFUMX and 844 L6MUX21 (2449d12), 4,351 of them in the core. With `synth_ecp5 -nowidelut` the same
RTL maps to fewer LUT4 and no clusters at all:

| Netlist | LUT4 | PFUMX | L6MUX21 | CCU2C |
|---|---:|---:|---:|---:|
| variant A, wide muxes (9694d8a) | 47,085 | 7,149 | 844 | 4,212 |
| variant A, `-nowidelut` (bc76ba9) | 46,166 | 0 | 0 | 4,205 |
| variant B, wide muxes (9694d8a) | 41,377 | 6,691 | 873 | 5,417 |
| variant B, `-nowidelut` (bc76ba9) | 40,263 | 0 | 0 | 5,410 |

Three free runs with every cell mapped this way, static placer, regions, then reached the overlap target
in 652 to 697 iterations (about 10 minutes) and took 34 to 40 minutes in all on a loaded machine. The
shell netlist of these runs may come from b73bbcf rather than bc76ba9, because a second synthesis was
started into the same folder while they were set up; the figures below are used only to choose the next
changes.

| Clock | Target | A seed 1 | A seed 2 | B seed 1 |
|---|---:|---:|---:|---:|
| clk_core | 80 | 78.7 | 72.8 | 77.0 |
| clk_out | 120 | 121.5 | 119.4 | 138.4 |
| clk_rx[0] to [3] | 120 | 123.9 to 136.3 | 131.1 to 135.7 | 117.6 to 136.3 |
| clk_gear | 240 | 280.0 | 263.2 | 266.5 |
| clk_eth | 125 | 142.2 | 141.9 | 136.9 |
| clk_eth_rx | 125 | 200.3 | 190.6 | 208.3 |
| clk_sdram | 100 | 112.5 | 129.9 | 131.4 |

The worst paths and what was changed for them (348fe92):

    clk_core  A seed 1: u_core.u_regs.close_delay -> window builder 2 accept logic, 3.43 ns of routing,
              then ten LUT levels. A seed 2 the same into builder 1, 4.20 ns of routing.
              Fix: each builder keeps its own close delay and compare values, loaded at the resync step.
    clk_core  B seed 1: rst_core_data (65,40) -> board 0 FIFO read handshake (18,83), 4.28 ns of routing.
              Fix: each board receiver keeps its own last stage of that reset.
    clk_out   u_timebase_out (74,42) -> packet builder read slot (102,81), 3.71 ns of routing.
              Fix: the output timebase is placed in the packet builder's region.
    clk_rx[3] B seed 1: 8b10b decode and disparity, ten LUT levels, 8.51 ns. With wide muxes the same
              logic met 158 MHz or more, so the shell keeps them and only the cores are mapped without.

HeAP was also tried on variant A (2449d12, wide muxes). Free, it placed in 1,384 s. Locked to the shell
map it first stopped on cells that carry a BEL attribute and were already bound by the lock (flow/preplace.py
now leaves those to the placer), and then on a wide-mux cluster of window builder 1 that it could not
legalise in its region after 44 million attempts. The static placer stays in the flow.

Synthesis is deterministic: the shell of bc76ba9 synthesized five times, in two clones and with address
space randomisation on and off, gave the same sha256 (6c1537e200ad7987) each time. One of the runs before
them stopped with a segmentation fault in yosys (exit 139) during `synth_ecp5` and passed when run again;
the cause was not found.

## Shell placement, variant A, seed 1 (RTL of 348fe92, shell and cores without wide muxes)

The changes of 348fe92 were placed on variant A in three free runs side by side: seeds 1 and 2 with the
shell mapped with wide muxes and the cores without (the tree of 348fe92), and seed 1 with both mapped
without (the tree of 348fe92 with `-nowidelut` in `flow/synth_shell.sh`, committed after these runs). All
three reached the overlap target in 657 to 676 iterations. Only the last met every clock:

| Clock | Target | seed 1, shell with wide muxes | seed 2, shell with wide muxes | seed 1, no wide muxes |
|---|---:|---:|---:|---:|
| clk_core | 80 | 82.1 | 82.8 | 82.5 |
| clk_out | 120 | 119.5 | 117.2 | 142.2 |
| clk_rx[0] to [3] | 120 | 168.9 to 187.7 | 161.4 to 198.9 | 130.8 to 144.7 |
| clk_gear | 240 | 209.3 | 265.5 | 244.9 |
| clk_eth | 125 | 149.1 | 147.0 | 145.0 |
| clk_eth_rx | 125 | 218.0 | 211.7 | 200.1 |
| clk_sdram | 100 | 131.5 | 130.1 | 115.9 |

The run without wide muxes took 33 minutes (placement about 12, routing 916 s). Its shell netlist has
sha256 2b5e65507a896b09, the same as `make synth` gives on the committed tree, and `scripts/shell_map.py`
wrote `constraints/shell_map.json` from it: 40,570 cells, 91 pins and 5,640 flip-flops on the bypass input.
`scripts/check_shell.py` passes on the run itself. `flow/checks.sh` passes: hold on every clock and
budgeted crossing, every clock on a global, and every crossing listed, found and within its budget,
including row 72 (DOMAIN_RESET into the receiver reset synchronizers), which the retiming of 348fe92
brought within 8.33 ns. The region report lists 44 cells just outside their regions. Placement picture:
`placement_a_seed1_shell.png`.

The worst path of each clock:

    clk_core    u_core.u_array.cluster_lane_first -> splitter 5 first-strip register, 2.70 ns logic, 9.42 ns routing
    clk_gear    u_lanes.g_lane[2].position -> g_lane[2].follow enable, 1.12 ns logic, 2.97 ns routing
    clk_out     u_timebase_out.phase -> u_pkt.ready enable, 1.48 ns logic, 5.56 ns routing
    clk_rx[0]   lane 3 character code -> invalid-character flag, 2.02 ns logic, 5.63 ns routing
    clk_eth     frame handler fetched offset -> transmit data, 1.84 ns logic, 5.06 ns routing
    clk_eth_rx  receive FIFO write pointer -> RGMII capture armed enable, 1.65 ns logic, 3.34 ns routing
    clk_sdram   SDRAM request address -> read quiet reset, 2.30 ns logic, 6.33 ns routing

The margins are thin: 3 % on clk_core and 2 % on clk_gear, against the third that the units timed alone
were given. The units of `runs/units/out_of_context.md` were timed with wide muxes and were not timed
again without them.

## Runs locked to the map of a950c90

`make seeds` ran variant A and variant B on seeds 1 to 4, each locked to the committed map, followed by the
shell check, `flow/restore_shell.py` before routing and `flow/checks.sh` after it.

The first eight runs (flow of 12126c1) all stopped in nextpnr's global router on an assertion
(`bel != BelId()`, ecp5/arch.cc:282), after the restore had put back one or two shell cells: the MDIO clock
flip-flop on variant B, and on variant A two flip-flops fed through DI by the constant drivers
`$PACKER_GND` and `$PACKER_VCC`. The same runs with `RESTORE=0` stopped at the same point. A run with a
restore that lists every unbound cell found six on variant A: window builder 3's copies of step_first and of
five bx bits. The packer pairs each with the timebase's next-value LUT that drives its DI, a shell cell, and
with that LUT locked the static placer never places the pair's other cell. On variant B the shell's own bx
register held the partner BEL, so seven copies could not be locked there either.

The fixes: `flow/preplace.py` locks a cell outside the shell beside the shell cell it shares a DI
connection with (f7e66a2), the restore stops a run on any unbound cell, and the builders store their copies
inverted (d00f5b9), so that each copy is fed by an inverter of the core and no pair crosses the boundary.

### Variant A, core of a950c90, flow of f7e66a2

Eight cells outside the shell were locked beside their shell partners (the two constant drivers and the six
builder copies), and no shell cell moved (the restore found 0 of 40,661 away). Each run took about 40
minutes with twelve runs on the machine.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_core | 80 | 82.7 | 82.7 | 81.2 | 78.9 |
| clk_out | 120 | 142.9 | 142.2 | 141.3 | 142.9 |
| clk_rx[0] to [3] | 120 | 130.4 to 144.5 | 133.4 to 142.9 | 132.4 to 142.8 | 131.2 to 143.4 |
| clk_gear | 240 | 250.7 | 245.5 | 250.7 | 247.1 |
| clk_eth | 125 | 147.4 | 142.1 | 145.8 | 140.3 |
| clk_eth_rx | 125 | 200.1 | 198.5 | 199.7 | 199.3 |
| clk_sdram | 100 | 120.1 | 119.9 | 115.9 | 117.7 |

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| shell (digest, 40,570 cells, 91 pins) | pass | pass | pass | pass |
| hold | pass | pass | pass | pass |
| global clocks | pass | pass | pass | pass |
| crossings | pass | pass | pass | pass |
| cells just outside their regions (listed, not failed) | 35 | 35 | 43 | 35 |

The checks of these runs were run against the synthesized netlist they were placed from, saved before the
core was synthesized again for d00f5b9.

Every clock is met on seeds 1, 2 and 3. Seed 4 misses clk_core by 1.1 MHz. Its worst path, and the worst
clk_core path of every other seed, is the strip array's cluster start flag into a splitter's first-strip
register:

    seed 4  u_core.u_array.cluster_lane_first -> g_splitter[3] s1_first, 2.81 ns logic, 9.87 ns routing
    seed 1  the same into g_splitter[3], 2.57 ns logic, 9.52 ns routing (82.7 MHz)

The flag fans out from the array to six splitters spread over the core region. A copy of it beside each
splitter, loaded from the array's next value as the builders' timebase copies are, would end that route at
a register without moving the latency. It is a change of the core alone, so the shell map would stay; it
was not made.

### Variant B, RTL of d00f5b9

No cell outside the shell shares a DI connection with a shell cell any more, so preplace locked none. On
every seed one shell cell moved, the MDIO clock flip-flop `u_host.u_mdio.mdc` (data on M from
`$PACKER_VCC`), and the restore put it back at X39/Y7/SLICEA.FF1 before routing. Each run took about 32
minutes. Placement picture of seed 1: `placement_b_seed1_locked.png`.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_core | 80 | 84.0 | 84.4 | 84.8 | 78.0 |
| clk_out | 120 | 143.5 | 142.3 | 140.6 | 141.9 |
| clk_rx[0] to [3] | 120 | 133.8 to 142.2 | 132.6 to 144.8 | 129.9 to 139.7 | 131.7 to 141.8 |
| clk_gear | 240 | 254.6 | 259.7 | 252.3 | 262.4 |
| clk_eth | 125 | 144.1 | 142.1 | 145.1 | 145.9 |
| clk_eth_rx | 125 | 200.1 | 198.6 | 198.5 | 198.9 |
| clk_sdram | 100 | 115.8 | 122.6 | 115.4 | 117.4 |

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| shell (digest, 40,570 cells, 91 pins), after the restore | pass | pass | pass | pass |
| hold | pass | pass | pass | pass |
| global clocks | pass | pass | pass | pass |
| crossings | pass | pass | pass | pass |
| cells just outside their regions (listed, not failed) | 36 | 38 | 37 | 36 |

Every clock is met on seeds 1, 2 and 3. Seed 4 misses clk_core by 2.0 MHz:

    seed 4  u_core.u_extractor.cur_slot -> u_core.u_array.read_slot enable, 2.56 ns logic, 10.27 ns routing
    seed 1  u_array.g_strip[11] end A held_valid -> unpaired, 2.89 ns logic, 9.01 ns routing (84.0 MHz)

The extractor's slot counter drives the read-slot enables of the whole strip array. A copy of it per group
of strips, loaded from its next value, would end the route at a register; not made.

### Variant A, RTL of d00f5b9

With the inverted copies only the two constant drivers are locked beside their shell partners, and no shell
cell moved. Each run took about 40 minutes. Placement picture of seed 1: `placement_a_seed1_locked.png`.

| Clock | Target | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---:|---:|---:|---:|---:|
| clk_core | 80 | 84.7 | 84.4 | 83.4 | 86.6 |
| clk_out | 120 | 142.8 | 142.7 | 138.8 | 142.6 |
| clk_rx[0] to [3] | 120 | 130.1 to 145.1 | 131.8 to 147.0 | 130.1 to 143.0 | 132.5 to 146.1 |
| clk_gear | 240 | 246.5 | 245.8 | 247.1 | 253.1 |
| clk_eth | 125 | 147.3 | 139.2 | 142.1 | 145.5 |
| clk_eth_rx | 125 | 199.3 | 198.6 | 198.5 | 198.9 |
| clk_sdram | 100 | 116.3 | 117.3 | 117.3 | 117.8 |

| Check | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| shell (digest, 40,570 cells, 91 pins) | pass | pass | pass | pass |
| hold | pass | pass | pass | pass |
| global clocks | pass | pass | pass | pass |
| crossings | pass | pass | pass | pass |
| cells just outside their regions (listed, not failed) | 36 | 35 | 35 | 41 |

Every clock is met on all four seeds. The worst paths keep thin margins:

    clk_core  seed 1: u_host.u_core_bridge.bus_addr -> board 0 receiver read data, 2.19 ns logic, 9.62 ns routing
              seeds 2 and 3: strip array cluster start flag -> splitter first-strip register, about 9.1 ns routing
    clk_gear  every seed: u_lanes.g_lane[2].position -> g_lane[2].follow enable, 1.12 ns logic, 2.9 ns routing

### Summary of the locked runs

`runs/release/locked_d00f5b9.md`, written by `scripts/pnr_report.py` from the eight runs of d00f5b9, lists
for each run the utilisation, the Fmax of every clock, the result of each check, the worst hold slack of
every clock and the worst setup path of every clock. The worst hold slack is 0.214 ns in clk_core (a LUT RAM
read into the extractor, with the LUT RAM clock-to-out assumed) and 0.314 to 0.488 ns in every other clock.

| Variant, RTL | seeds that meet every clock | worst clk_core | checks |
|---|---|---|---|
| A, core of a950c90 | 1, 2, 3 | 78.9 MHz on seed 4 | shell, hold, globals, crossings pass on all four |
| A, d00f5b9 | 1, 2, 3, 4 | 83.4 MHz on seed 3 | shell, hold, globals, crossings pass on all four |
| B, d00f5b9 | 1, 2, 3 | 78.0 MHz on seed 4 | shell (after the restore), hold, globals, crossings pass on all four |

Not run: variant B with the core of a950c90 (those runs stopped, see above), and the clk_core fixes named for
the two misses.
