# Locked runs of the S = 3 core, 0eda2fe

`make pnr-all` on a copy of the tree at 0eda2fe (RTL, constraints and flow as committed there), four seeds
of each variant side by side with the shell locked to the release map of c350dc5, then `flow/checks.sh` on
every run and `scripts/pnr_report.py --sign-off 1` over all eight. nextpnr-ecp5 0.11.1, `--placer static`.
The tables below are the report of `scripts/pnr_report.py` for these runs.

## Result

The sign-off rule is missed for both variants. clk_core reaches 81.2 MHz on variant A seed 1 only and
74.7 to 79.8 MHz on the other three; variant B reaches 67.7 to 75.8 MHz. Every other clock is met on all
eight runs, and the shell, hold, global-clock and crossing checks pass on all eight: the S = 3 core placed
around the release map without moving a shell cell or pin, and the shell's netlist digest matched.

| Run | clk_core | Limiting path | Logic, routing |
|---|---|---|---|
| A seed 1 | 81.2 MHz | record queue input register (`take_budget`) into a bank of its LUT RAM | 2.92, 9.40 ns |
| A seed 2 | 78.2 MHz | core timebase `resync` through the queue's `muted` into its LUT RAM | 2.19, 10.59 ns |
| A seed 3 | 74.7 MHz | strip 11's newest end time into the link register of strip 10 | 2.63, 10.75 ns |
| A seed 4 | 79.8 MHz | strip 30's `held_valid` into its own link register | 2.74, 9.79 ns |
| B seed 1 | 67.7 MHz | strip 54's `held_valid` into its `unpaired` count | 2.92, 11.86 ns |
| B seed 2 | 72.4 MHz | strip 41's newest end time through the pair difference into `in_oldest` | 2.75, 11.05 ns |
| B seed 3 | 75.8 MHz | strip 58's newest end time into `in_oldest` | 2.81, 10.38 ns |
| B seed 4 | 71.5 MHz | core timebase `resync` through the queue's `muted` into its LUT RAM | 2.19, 11.80 ns |

Two structures limit every run, and both are routing, not logic:

- The record queue decides on up to three records a cycle. Its input register took the splitters' route
  out of the cycle (the variant A core alone went from 60 to 68 MHz to 86 MHz, `runs/units/out_of_context.md`),
  but the decision still subtracts the waiting count from each budget, chains the three records, and
  steers the data into four LUT RAM banks, and the resync mute comes straight from the core timebase.
  The next attempt registers the mute from `resync_next` and compares the budgets with the waiting count
  in the input register's cycle, six offsets at a time, so that the decision only selects.
- The strip cell at S = 3 picks the earliest of three bins before its link compare, and in variant B
  before the pair adder and the pair window as well. With 14-bit relative times, the cells' compare cycle
  spreads over 10 to 12 ns of routing. In release 1.0 (S = 2) these cell paths limited the variant B array
  timed alone (110.2 to 119.8 MHz), not the full device. No attempt on them has been made yet.

The core region holds 39,672 LUT and carry halves of 77,736 (51.0 %), 15,846 flip-flops (20.4 %) and 842
LUT RAM write ports (8.7 %) in variant A seed 1, and 35,180 (45.3 %), 15,309 (19.7 %) and 650 (6.7 %) in
variant B seed 2 (`scripts/region_report.py`), so the region is not full. Placement pictures of seed 1:
`placement_a_seed1_locked_0eda2fe.png`, `placement_b_seed1_locked_0eda2fe.png`.

## Utilization

| Resource | Available | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| LUT4 | 83640 | 51794 (62%) | 51794 (62%) | 51794 (62%) | 51794 (62%) | 45227 (54%) | 45227 (54%) | 45227 (54%) | 45227 (54%) |
| TRELLIS_FF | 83640 | 33386 (40%) | 33386 (40%) | 33386 (40%) | 33386 (40%) | 32847 (39%) | 32847 (39%) | 32847 (39%) | 32847 (39%) |
| CCU2C | 41820 | 4875 (12%) | 4875 (12%) | 4875 (12%) | 4875 (12%) | 6091 (15%) | 6091 (15%) | 6091 (15%) | 6091 (15%) |
| DP16KD | 208 | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) |
| EHXPLLL | 4 | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) |
| CLKDIVF | 4 | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) |
| ECLKSYNCB | 10 | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) |
| DCSC | 2 | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) |
| TRELLIS_IO | 365 | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) |

## Clocks

| Clock | Target MHz | A seed1 Fmax | A seed2 Fmax | A seed3 Fmax | A seed4 Fmax | B seed1 Fmax | B seed2 Fmax | B seed3 Fmax | B seed4 Fmax |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 81.2 met | 78.2 not met | 74.7 not met | 79.8 not met | 67.7 not met | 72.4 not met | 75.8 not met | 71.5 not met |
| clk_out | 120.0 | 131.3 met | 131.6 met | 137.7 met | 131.6 met | 133.0 met | 133.6 met | 136.6 met | 136.3 met |
| clk_rx[0] | 120.0 | 175.2 met | 179.6 met | 178.7 met | 175.6 met | 175.2 met | 179.2 met | 174.0 met | 179.3 met |
| clk_rx[1] | 120.0 | 153.7 met | 158.9 met | 154.0 met | 160.0 met | 159.3 met | 157.2 met | 162.9 met | 160.0 met |
| clk_rx[2] | 120.0 | 165.4 met | 173.3 met | 173.8 met | 177.3 met | 169.2 met | 168.9 met | 173.3 met | 171.2 met |
| clk_rx[3] | 120.0 | 169.5 met | 160.2 met | 166.3 met | 166.6 met | 166.6 met | 168.7 met | 169.1 met | 162.2 met |
| clk_gear | 240.0 | 243.8 met | 257.5 met | 255.0 met | 251.5 met | 257.5 met | 243.8 met | 251.5 met | 257.8 met |
| clk_eth | 125.0 | 171.9 met | 170.6 met | 171.6 met | 172.2 met | 161.6 met | 171.5 met | 176.5 met | 170.4 met |
| clk_eth_rx | 125.0 | 214.9 met | 214.9 met | 214.9 met | 214.9 met | 214.9 met | 214.9 met | 214.9 met | 214.9 met |
| clk_sdram | 100.0 | 143.1 met | 138.7 met | 134.9 met | 136.7 met | 140.6 met | 132.2 met | 135.1 met | 134.6 met |

* clk_core: met on A seed1; not met on A seed2 (nextpnr reports FAIL after routing), A seed3 (nextpnr reports FAIL after routing), A seed4 (nextpnr reports FAIL after routing), B seed1 (nextpnr reports FAIL after routing), B seed2 (nextpnr reports FAIL after routing), B seed3 (nextpnr reports FAIL after routing), B seed4 (nextpnr reports FAIL after routing)
* clk_out: met on every run
* clk_rx[0]: met on every run
* clk_rx[1]: met on every run
* clk_rx[2]: met on every run
* clk_rx[3]: met on every run
* clk_gear: met on every run
* clk_eth: met on every run
* clk_eth_rx: met on every run
* clk_sdram: met on every run

## Checks

| Check | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---|---|---|---|---|---|---|---|
| scripts/check_hold.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_globals.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_crossings.py | pass | pass | pass | pass | pass | pass | pass | pass |
| scripts/check_shell.py | pass | pass | pass | pass | pass | pass | pass | pass |

## Hold

Worst hold slack of every clock after the clock skew is taken off, from the hold.txt of each run.

### A seed1: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.094 | 0.300 | `u_lanes.g_lane[0].toggle_gear_TRELLIS_FF_Q.Q` X119/Y79/SLICEA.FF1 | `u_lanes.g_lane[0].toggle_last_TRELLIS_FF_Q.M` X119/Y79/SLICEB.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_lane.history_TRELLIS_FF_Q_1.Q` X4/Y80/SLICEA.FF1 | `g_board[0].u_rx.g_lane[0].u_lane.history_TRELLIS_FF_Q_6.M` X4/Y80/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X115/Y25/SLICEA.FF1 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.M` X115/Y25/SLICED.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[1].u_lane.word_TRELLIS_FF_Q_4.Q` X104/Y71/SLICEA.FF1 | `g_board[3].u_rx.g_lane[1].u_lane.word_TRELLIS_FF_Q_18.M` X104/Y71/SLICEB.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_6.Q` X104/Y21/SLICEA.FF1 | `u_spy.u_spy_fifo.memory.0.0.ADB12` X102/Y22/EBR3 |

### A seed2: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.096 | 0.300 | `u_lanes.g_lane[8].toggle_gear_TRELLIS_FF_Q.Q` X119/Y86/SLICEC.FF0 | `u_lanes.g_lane[8].toggle_last_TRELLIS_FF_Q.M` X119/Y86/SLICEA.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.peer_req_sync_TRELLIS_FF_Q.Q` X7/Y74/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.ack_TRELLIS_FF_Q.M` X7/Y74/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X115/Y25/SLICEA.FF1 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.M` X115/Y25/SLICED.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.Q` X108/Y65/SLICEA.FF0 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_25.M` X108/Y65/SLICEB.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_5.Q` X104/Y21/SLICEA.FF0 | `u_spy.u_spy_fifo.memory.0.0.ADB11` X102/Y22/EBR3 |

### A seed3: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.101 | 0.300 | `u_lanes.g_lane[7].toggle_gear_TRELLIS_FF_Q.Q` X117/Y88/SLICEB.FF1 | `u_lanes.g_lane[7].toggle_last_TRELLIS_FF_Q.M` X117/Y88/SLICEC.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_lane.history_TRELLIS_FF_Q_1.Q` X4/Y80/SLICEA.FF1 | `g_board[0].u_rx.g_lane[0].u_lane.history_TRELLIS_FF_Q_6.M` X4/Y80/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X115/Y25/SLICEA.FF1 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.M` X115/Y25/SLICED.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_6.Q` X104/Y21/SLICEA.FF1 | `u_spy.u_spy_fifo.memory.0.0.ADB12` X102/Y22/EBR3 |

### A seed4: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.094 | 0.300 | `u_lanes.g_lane[0].toggle_gear_TRELLIS_FF_Q.Q` X119/Y79/SLICEA.FF1 | `u_lanes.g_lane[0].toggle_last_TRELLIS_FF_Q.M` X119/Y79/SLICEB.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.peer_req_sync_TRELLIS_FF_Q.Q` X7/Y74/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.ack_TRELLIS_FF_Q.M` X7/Y74/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X15/Y21/SLICEA.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q.M` X15/Y21/SLICED.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_3.Q` X120/Y24/SLICEA.FF0 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_27.M` X120/Y24/SLICEB.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_5.Q` X104/Y21/SLICEA.FF0 | `u_spy.u_spy_fifo.memory.0.0.ADB11` X102/Y22/EBR3 |

### B seed1: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.u_hist.h2_read_addr_TRELLIS_FF_Q_11.Q` X7/Y65/SLICEB.FF1 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_12.M` X7/Y65/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.096 | 0.300 | `u_lanes.g_lane[8].toggle_gear_TRELLIS_FF_Q.Q` X119/Y86/SLICEC.FF0 | `u_lanes.g_lane[8].toggle_last_TRELLIS_FF_Q.M` X119/Y86/SLICEA.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.peer_req_sync_TRELLIS_FF_Q.Q` X7/Y74/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.ack_TRELLIS_FF_Q.M` X7/Y74/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X115/Y25/SLICEA.FF1 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.M` X115/Y25/SLICED.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_6.Q` X104/Y21/SLICEA.FF1 | `u_spy.u_spy_fifo.memory.0.0.ADB12` X102/Y22/EBR3 |

### B seed2: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_handler.head_TRELLIS_FF_Q_127.Q` X53/Y8/SLICEA.FF0 | `u_host.u_handler.head_TRELLIS_FF_Q_135.M` X53/Y8/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.094 | 0.300 | `u_lanes.g_lane[0].toggle_gear_TRELLIS_FF_Q.Q` X119/Y79/SLICEA.FF1 | `u_lanes.g_lane[0].toggle_last_TRELLIS_FF_Q.M` X119/Y79/SLICEB.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_12.Q` X10/Y67/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_4.M` X10/Y67/SLICED.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_3.Q` X120/Y24/SLICEA.FF0 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_27.M` X120/Y24/SLICEB.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_6.Q` X104/Y21/SLICEA.FF1 | `u_spy.u_spy_fifo.memory.0.0.ADB12` X102/Y22/EBR3 |

### B seed3: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_9.Q` X57/Y9/SLICEB.FF1 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_10.M` X57/Y9/SLICEA.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.096 | 0.300 | `u_lanes.g_lane[8].toggle_gear_TRELLIS_FF_Q.Q` X119/Y86/SLICEC.FF0 | `u_lanes.g_lane[8].toggle_last_TRELLIS_FF_Q.M` X119/Y86/SLICEA.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_12.Q` X10/Y67/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_4.M` X10/Y67/SLICED.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_12.Q` X13/Y20/SLICEA.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_3.M` X13/Y20/SLICEB.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_fifo.u_rd_gray_sync.sync_meta_TRELLIS_FF_Q_3.Q` X121/Y17/SLICEB.FF0 | `g_board[2].u_rx.g_lane[0].u_fifo.u_rd_gray_sync.sync_hold_TRELLIS_FF_Q_2.M` X121/Y17/SLICEC.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_5.Q` X104/Y21/SLICEA.FF0 | `u_spy.u_spy_fifo.memory.0.0.ADB11` X102/Y22/EBR3 |

### B seed4: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.094 | 0.300 | `u_lanes.g_lane[0].toggle_gear_TRELLIS_FF_Q.Q` X119/Y79/SLICEA.FF1 | `u_lanes.g_lane[0].toggle_last_TRELLIS_FF_Q.M` X119/Y79/SLICEB.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_12.Q` X10/Y67/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_4.M` X10/Y67/SLICED.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X115/Y25/SLICEA.FF1 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.M` X115/Y25/SLICED.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_5.Q` X104/Y21/SLICEA.FF0 | `u_spy.u_spy_fifo.memory.0.0.ADB11` X102/Y22/EBR3 |


## Worst setup paths

### A seed1

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_queue.take_budget_TRELLIS_FF_Q_19.Q` | `u_core.u_queue.g_bank[1].mem.0.1$DPRAM_COMB1.WD` | 12.32 | 12.50 | 0.18 | 2.92 | 9.40 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.62 | 8.33 | 0.71 | 1.12 | 6.50 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.71 | 8.33 | 2.62 | 1.76 | 3.95 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q_4.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.51 | 8.33 | 1.82 | 1.76 | 4.75 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[3].u_lane.char_code_TRELLIS_FF_Q_5.Q` | `g_board[2].u_rx.g_lane[3].u_lane.classes_TRELLIS_FF_Q_4.DI` | 6.05 | 8.33 | 2.28 | 1.48 | 4.57 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_6.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 5.91 | 8.33 | 2.42 | 1.48 | 4.43 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 4.11 | 4.17 | 0.06 | 1.12 | 2.99 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.82 | 8.00 | 2.18 | 1.90 | 3.92 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.act_wait_TRELLIS_FF_Q_3.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 6.99 | 10.00 | 3.01 | 1.94 | 5.05 |

### A seed2

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_timebase_core.resync_TRELLIS_FF_Q.Q` | `u_core.u_queue.g_bank[3].mem.0.2$DPRAM_COMB1.WD` | 12.78 | 12.50 | -0.28 | 2.19 | 10.59 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.60 | 8.33 | 0.73 | 1.12 | 6.48 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.57 | 8.33 | 2.76 | 1.76 | 3.81 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q_4.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.29 | 8.33 | 2.04 | 1.76 | 4.53 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[3].u_lane.char_code_TRELLIS_FF_Q_3.Q` | `g_board[2].u_rx.g_lane[3].u_lane.classes_TRELLIS_FF_Q_4.DI` | 5.78 | 8.33 | 2.55 | 1.48 | 4.30 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_9.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.25 | 8.33 | 2.08 | 1.48 | 4.77 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.89 | 4.17 | 0.28 | 1.12 | 2.77 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.86 | 8.00 | 2.14 | 1.90 | 3.96 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q_8.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.21 | 10.00 | 2.79 | 1.94 | 5.27 |

### A seed3

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[11].u_cell.u_end_a.newest_time_TRELLIS_FF_Q_8.Q` | `u_core.u_array.g_strip[10].u_cell.link_TRELLIS_FF_Q.DI` | 13.38 | 12.50 | -0.88 | 2.63 | 10.75 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.g_lane[0].ram.0.0.ADB8` | 7.26 | 8.33 | 1.07 | 1.85 | 5.41 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[1].u_lane.tap_TRELLIS_FF_Q_1.Q` | `g_board[0].u_rx.g_lane[1].u_lane.state_TRELLIS_FF_Q_7.DI` | 5.60 | 8.33 | 2.73 | 1.48 | 4.12 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.49 | 8.33 | 1.84 | 1.76 | 4.73 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q.DI` | 5.76 | 8.33 | 2.57 | 1.48 | 4.28 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_5.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.02 | 8.33 | 2.31 | 1.48 | 4.54 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.93 | 4.17 | 0.24 | 1.12 | 2.81 |
| clk_eth | `u_host.u_registers.select_TRELLIS_FF_Q_2.Q` | `u_host.u_handler.access_rdata_TRELLIS_FF_Q_16.DI` | 5.82 | 8.00 | 2.18 | 1.29 | 4.53 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.41 | 10.00 | 2.59 | 1.94 | 5.47 |

### A seed4

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[30].u_cell.u_end_a.held_valid_TRELLIS_FF_Q_1.Q` | `u_core.u_array.g_strip[30].u_cell.link_TRELLIS_FF_Q.DI` | 12.53 | 12.50 | -0.03 | 2.74 | 9.79 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.60 | 8.33 | 0.73 | 1.12 | 6.48 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[0].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q_4.DI` | 5.70 | 8.33 | 2.63 | 1.48 | 4.22 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.25 | 8.33 | 2.08 | 1.76 | 4.49 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[2].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[2].u_rx.g_lane[2].u_lane.count_TRELLIS_FF_Q_5.LSR` | 5.64 | 8.33 | 2.69 | 1.76 | 3.88 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_6.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.01 | 8.33 | 2.32 | 1.48 | 4.53 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.98 | 4.17 | 0.19 | 1.12 | 2.86 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.81 | 8.00 | 2.19 | 1.90 | 3.91 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.31 | 10.00 | 2.69 | 1.94 | 5.37 |

### B seed1

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[54].u_cell.u_end_a.held_valid_TRELLIS_FF_Q.Q` | `u_core.u_array.g_strip[54].u_cell.unpaired_TRELLIS_FF_Q.DI` | 14.78 | 12.50 | -2.28 | 2.92 | 11.86 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.52 | 8.33 | 0.81 | 1.12 | 6.40 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.71 | 8.33 | 2.62 | 1.76 | 3.95 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q_4.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.28 | 8.33 | 2.05 | 1.76 | 4.52 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_7.Q` | `g_board[2].u_rx.g_lane[3].u_lane.tap_bad_TRELLIS_FF_Q.LSR` | 5.91 | 8.33 | 2.42 | 1.76 | 4.15 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.01 | 8.33 | 2.32 | 1.48 | 4.53 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.89 | 4.17 | 0.28 | 1.12 | 2.77 |
| clk_eth | `u_host.u_core_bridge.wait_count_TRELLIS_FF_Q.Q` | `u_host.u_core_bridge.rdata_TRELLIS_FF_Q_6.CE` | 6.18 | 8.00 | 1.82 | 1.29 | 4.89 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q_1.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.11 | 10.00 | 2.89 | 1.94 | 5.17 |

### B seed2

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[41].u_cell.u_end_a.newest_time_TRELLIS_FF_Q_10.Q` | `u_core.u_array.g_strip[41].u_cell.in_oldest_TRELLIS_FF_Q.DI` | 13.80 | 12.50 | -1.30 | 2.75 | 11.05 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.49 | 8.33 | 0.84 | 1.12 | 6.37 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.58 | 8.33 | 2.75 | 1.76 | 3.82 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q_4.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.36 | 8.33 | 1.97 | 1.76 | 4.60 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_6.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q.DI` | 5.93 | 8.33 | 2.40 | 1.48 | 4.45 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_7.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q_8.DI` | 5.93 | 8.33 | 2.40 | 1.48 | 4.45 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 4.11 | 4.17 | 0.06 | 1.12 | 2.99 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.83 | 8.00 | 2.17 | 1.90 | 3.93 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.56 | 10.00 | 2.44 | 1.94 | 5.62 |

### B seed3

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[58].u_cell.u_end_a.newest_time_TRELLIS_FF_Q_9.Q` | `u_core.u_array.g_strip[58].u_cell.in_oldest_TRELLIS_FF_Q.DI` | 13.19 | 12.50 | -0.69 | 2.81 | 10.38 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.33 | 8.33 | 1.00 | 1.12 | 6.21 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.75 | 8.33 | 2.58 | 1.76 | 3.99 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[0].u_lane.tap_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[0].u_lane.count_TRELLIS_FF_Q_7.LSR` | 6.14 | 8.33 | 2.19 | 1.94 | 4.20 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q.DI` | 5.78 | 8.33 | 2.55 | 1.48 | 4.30 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_6.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 5.92 | 8.33 | 2.41 | 1.48 | 4.44 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.98 | 4.17 | 0.19 | 1.12 | 2.86 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.67 | 8.00 | 2.33 | 1.90 | 3.77 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.40 | 10.00 | 2.60 | 1.94 | 5.46 |

### B seed4

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_timebase_core.resync_TRELLIS_FF_Q.Q` | `u_core.u_queue.g_bank[1].mem.0.4$DPRAM_COMB0.WD` | 13.99 | 12.50 | -1.49 | 2.19 | 11.80 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.34 | 8.33 | 0.99 | 1.12 | 6.22 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.57 | 8.33 | 2.76 | 1.76 | 3.81 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.25 | 8.33 | 2.08 | 1.76 | 4.49 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[2].u_lane.target_TRELLIS_FF_Q_4.Q` | `g_board[2].u_rx.g_lane[2].u_lane.count_TRELLIS_FF_Q_5.LSR` | 5.84 | 8.33 | 2.49 | 1.76 | 4.08 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_6.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.17 | 8.33 | 2.16 | 1.48 | 4.69 |
| clk_gear | `u_lanes.g_lane[0].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[0].follow_TRELLIS_FF_Q.CE` | 3.88 | 4.17 | 0.29 | 1.12 | 2.76 |
| clk_eth | `u_host.u_registers.select_TRELLIS_FF_Q_2.Q` | `u_host.u_handler.access_rdata_TRELLIS_FF_Q_16.DI` | 5.86 | 8.00 | 2.14 | 1.29 | 4.57 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q_1.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.43 | 10.00 | 2.57 | 1.94 | 5.49 |
