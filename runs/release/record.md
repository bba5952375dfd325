# Full-device runs with the fixed-shell flow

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
