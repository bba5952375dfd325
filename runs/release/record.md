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
