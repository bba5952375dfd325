# Variant A on the full device

Note added after these runs: the global check written later (`scripts/check_globals.py`) found that in the
second run of variant A, seed 1, the nets clk_core (the DCSC output) and board 0's clk_rx have no clock
routing at all, because nextpnr 0.11.1 had handed out globals 0 to 7 to other nets first and then skipped
them without an error. The bitstreams of these runs would not have clocked those flops, and the Fmax
figures below for clk_core and board 0's clk_rx describe nets that nextpnr timed as if they were routed.
The cause and the fix are in `runs/clocking/globals.md`. The later runs are in `runs/shell/record.md` and
`runs/release/record.md`.

## First placed and routed run

The netlist was synthesized by `flow/synth.sh A` (yosys `read_slang` and `synth_ecp5 -nowidelut`) from the RTL
of 94cb86b, which is unchanged in the tree up to 7d86331, and placed and routed by `flow/pnr.sh` with
nextpnr-ecp5 0.11.1 on the LFE5U-85F, grade 8, CABGA554, with every pin constrained by
`constraints/rpc_link.lpf`, `constraints/clocks.lpf`, `--placer static`, and seeds 1 and 2 side by side.
Synthesis took 906 s and each place and route about 19 minutes.

| Resource | Used | Of |
|---|---|---|
| LUT4 | 42,509 | 83,640 |
| CCU2C | 3,536 | 41,820 |
| LUT RAM (DPR16X4) | 842 | |
| TRELLIS_FF | 25,637 | 83,640 |
| logic cells after packing (TRELLIS_COMB) | 57,088 (68 %) | 83,640 |
| DP16KD | 124 | 208 |
| EHXPLLL | 3 | 4 |
| CLKDIVF | 4 | 4 |
| ECLKSYNCB | 5 | 10 |
| ECLKBRIDGECS | 1 | 2 |
| DCSC | 1 | 2 |
| I/O | 91 | 365 |

| Clock | Target | Seed 1 | Seed 2 | Met |
|---|---|---|---|---|
| clk_core | 80 MHz | 54.5 MHz | 64.5 MHz | no |
| clk_rx[0] | 120 MHz | 108.5 MHz | 113.6 MHz | no |
| clk_rx[1] | 120 MHz | 105.8 MHz | 110.4 MHz | no |
| clk_rx[2] | 120 MHz | 111.7 MHz | 109.8 MHz | no |
| clk_rx[3] | 120 MHz | 111.2 MHz | 112.9 MHz | no |
| clk_out | 120 MHz | 179.6 MHz | 155.0 MHz | yes |
| clk_sdram | 100 MHz | 145.4 MHz | 158.1 MHz | yes |

nextpnr then stopped with a non-zero exit, because timing failed and no allow-fail option is given, so the
flow did not run ecppack. Run by hand on the configuration of seed 1, ecppack packed the bitstream (1.4 MB,
not committed). nextpnr 0.11.1 reports no hold analysis, so hold is not checked.

![placement, seed 1](placement_seed1.png)

### Causes

The worst clk_core path of both seeds starts at the resync pin sample in the core timebase:

    clk-to-q  0.40  u_timebase_core.resync_sample (seed 2) or .second (seed 1)
    routing   3.78  resync_last_LUT4_B_Z (106,69) -> (35,76)
    routing   2.60  u_core.g_board[1].u_builder.accept_next (40,69) -> (25,35)
    2.19 ns logic, 13.31 ns routing (seed 2); 2.19 ns logic, 16.16 ns routing (seed 1)

The timebase drove `bx`, `resync` and `step_first` combinationally from that sample, so the sample reached
every window builder, calibration unit and the packet builder across the die through logic, and yosys shared
part of the age arithmetic of the builders, so one path visits two builders on opposite sides. The placement
picture shows the logic spread over the whole die by the static placer.

The worst clk_rx paths are the 8b/10b decoder of a lane: 13 LUT4 levels from `char_code` to `ch_marker`,
2.56 ns of logic and 6.90 ns of routing at 9.46 ns. The receiver met 160 MHz out of context when it was
synthesized without `-nowidelut`, which lets a PFUMX pair take five- and six-input functions in one slice.

### Fixes for the next run

| Cause | Fix |
|---|---|
| resync sample reaching the consumers through logic | timebase outputs registered, so every consumer sees the step one cycle after the crossing edge |
| decoder depth without wide functions | synthesis without `-nowidelut` |

### Clock crossings of seed 1

`scripts/check_crossings.py` on the routed netlist found 1,518 capture pins reached from another domain. With
the list of this commit, every crossing is listed and within its budget except one: the resync hold into
clk_out (`u_timebase_out.resync_sample`), finding R20. A first pass also found `u_host.result_timeout`
crossing to the JTAG clock without a line; the line for the read result now covers every result register.
The report is `crossings_seed1.txt`.

### What this run confirms

* R1: the ODDRX2F lanes with SCLK from PLL A CLKOS2 and ECLK from CLKOP through ECLKSYNCB placed and routed,
  and the transfer condition 0 < 0.26 + d_out - d_edge < 4.17 ns holds with the routed clock delays.
* R13: every LVDS input on a C/D pair and every LVDS output on an A/B pair placed, and the bitstream packed.
* R19: the LUT-selected reference of PLL A and the DCSC on clk_core placed and routed.

## Second run: registered timebase, wide functions

The netlists were synthesized from 2566ad7 (registered timebase outputs, `synth_ecp5` without
`-nowidelut`), variant A in 895 s and variant B in 691 s, and placed and routed as before, variant A on
seeds 1 and 2 and variant B on seed 1, side by side.

| Resource | Variant A | Variant B |
|---|---|---|
| LUT4 | 43,110 | 37,827 |
| CCU2C | 3,539 | 4,354 |
| LUT RAM (DPR16X4) | 842 | 778 |
| TRELLIS_FF | 25,651 | 24,597 |
| logic cells after packing | 57,699 (68 %) | 54,186 (64 %) |
| DP16KD | 124 | 124 |

| Clock | Target | A, first run seed 1 | A, second run seed 1 | A, second run seed 2 | B, second run seed 1 |
|---|---|---|---|---|---|
| clk_core | 80 MHz | 54.5 MHz | 67.0 MHz | 64.3 MHz | 56.1 MHz |
| clk_rx[0] | 120 MHz | 108.5 MHz | 114.0 MHz | 120.2 MHz | 155.4 MHz |
| clk_rx[1] | 120 MHz | 105.8 MHz | 112.2 MHz | 129.5 MHz | 118.2 MHz |
| clk_rx[2] | 120 MHz | 111.7 MHz | 139.3 MHz | 134.7 MHz | 140.4 MHz |
| clk_rx[3] | 120 MHz | 111.2 MHz | 115.9 MHz | 126.2 MHz | 165.1 MHz |
| clk_out | 120 MHz | 179.6 MHz | 179.1 MHz | 180.9 MHz | 182.1 MHz |
| clk_sdram | 100 MHz | 145.4 MHz | 165.1 MHz | 176.3 MHz | 157.1 MHz |

Seed 2 of variant A took 50 minutes to route, against about 20 for the others, and it is the only run in
which every clk_rx meets 120 MHz.

![placement, variant A, second run, seed 1](placement_run2_seed1.png)
![placement, variant B, seed 1](placement_b_seed1.png)

The registered timebase removed the pin sample from the paths, and clk_core rose from 54.5 to 67.0 MHz on
seed 1, but neither clock closes. The worst clk_core paths now run through logic that synthesis shares
between window builders and calibration units of boards on opposite sides of the die:

    clk-to-q  0.40  u_timebase_core.bx (variant B)
    routing   3.85  bx[0] (107,79) -> (31,72)             builder of board 0
    routing   2.53  ... -> (77,69)                       logic shared with the board 0 calibration unit
    routing   2.24  ... -> (100,52)                      builder of board 2
    routing   3.11  ... -> (43,66)
    1.84 ns logic, 15.98 ns routing

    clk-to-q  0.40  g_board[3].u_cal.out_word (variant A)
    routing   2.33  (49,77) -> (87,77)
    routing   4.61  u_core.g_board[3].u_builder.accept_next (66,74) -> (19,23)
    2.46 ns logic, 12.45 ns routing

The worst clk_rx path of variant A is a lane reset fanning out to a FIFO memory address, 1.32 ns of logic and
7.59 ns of routing, so the receivers are now limited by placement, not by logic depth.

The crossing check passed on variant A seed 1 (`crossings_run2_a_seed1.txt`), where the resync hold of R20
happens to hold, and on variant B seed 1 it finds R20 alone (`crossings_run2_b_seed1.txt`). The check first
stopped on variant B with a false combinational loop through a wide-function cell, because it let the F1 input
of a logic cell reach its LUT output. It now lets only A to D reach F, and the mux inputs reach only OFX.

### Fix for the next run

A `keep_hierarchy` attribute on the window builder and the calibration unit was tried first, so that
synthesis could not share logic between boards. It had no effect: the netlist came out identical (43,110
LUT4), because read_slang elaborates the design into one flat module before synth_ecp5 sees any attribute,
and the attribute was taken out again. read_slang keeps the module boundaries with
`--best-effort-hierarchy`. A synthesis run outside the flow, with that option and the attribute on both
modules, kept the four window builders and the four calibration units as separate modules through
synth_ecp5 (44,028 LUT4, 3,594 CCU2C, 25,673 FF, 758 s), so sharing between boards is gone at a cost of
about 900 LUT4. That netlist has not been placed. Together with a floorplan with a region per board and the
array in the middle band, as the plan asks, it is the next step: the static placer spreads every unit over
the whole die (see the pictures).
