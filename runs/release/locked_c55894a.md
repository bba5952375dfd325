# Locked runs of the S = 3 core, c55894a

The second timing attempt on the S = 3 core, run as `locked_0eda2fe.md` was: `make pnr-all` on a copy of
the tree at c55894a, four seeds a variant locked to the release map of c350dc5, `flow/checks.sh` on every
run and `scripts/pnr_report.py --sign-off 1` over all eight.

## Change against 0eda2fe

The record queue registers the start of a resync step from the core timebase's next values, so that the far
timebase no longer drives its decision, and it compares each record's budget with the waiting count in the
cycle in which the record enters its input register, for six offsets, so that the decision cycle only
selects. Nothing else changed.

## Result

The sign-off rule is still missed for both variants. clk_core reaches 80.3 MHz on variant A seed 4 and 72.0
to 76.8 MHz on the other three, and 71.8 to 78.0 MHz on variant B. Every other clock is met and every check
passes on all eight runs, with the shell unchanged.

| Run | clk_core at 0eda2fe | clk_core at c55894a | Limiting path at c55894a | Logic, routing |
|---|---|---|---|---|
| A seed 1 | 81.2 MHz | 72.0 MHz | a splitter's `s2_part` into the queue's `take_fits` | 3.22, 10.67 ns |
| A seed 2 | 78.2 MHz | 73.5 MHz | a splitter's `s2_part` into `take_fits` | 3.31, 10.30 ns |
| A seed 3 | 74.7 MHz | 76.8 MHz | a splitter's `s2_part` into `take_fits` | 2.88, 10.15 ns |
| A seed 4 | 79.8 MHz | 80.3 MHz | strip 98's newest end time into its link register | 3.05, 9.39 ns |
| B seed 1 | 67.7 MHz | 73.8 MHz | strip 5's `held_valid` into `in_oldest` | 3.01, 10.54 ns |
| B seed 2 | 72.4 MHz | 73.5 MHz | strip 54's `held_valid` into `in_oldest` | 2.94, 10.67 ns |
| B seed 3 | 75.8 MHz | 71.8 MHz | strip 43's held time into `unpaired` | 2.81, 11.12 ns |
| B seed 4 | 71.5 MHz | 78.0 MHz | strip 46's `held_valid` into `in_oldest` | 2.87, 9.95 ns |

The resync mute left the limiting paths. The budget compare moved the queue's limit into the cycle of the
route from the six splitters, which it now lengthens: the splitter's output selection, the merge of the
six splitters, the route across the core and a 9-bit compare do not fit in 12.5 ns. The compare belongs in
the splitter's own second stage, against the waiting count of the cycle before, as the variant with
L = 8 did (`runs/units/out_of_context.md`), where the route then carries only selected bits. Variant B is
limited by its strip cells on every seed, as at 0eda2fe.

## Utilization

| Resource | Available | A seed1 | A seed2 | A seed3 | A seed4 | B seed1 | B seed2 | B seed3 | B seed4 |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| LUT4 | 83640 | 51950 (62%) | 51950 (62%) | 51950 (62%) | 51950 (62%) | 45226 (54%) | 45226 (54%) | 45226 (54%) | 45226 (54%) |
| TRELLIS_FF | 83640 | 33380 (40%) | 33380 (40%) | 33380 (40%) | 33380 (40%) | 32841 (39%) | 32841 (39%) | 32841 (39%) | 32841 (39%) |
| CCU2C | 41820 | 4919 (12%) | 4919 (12%) | 4919 (12%) | 4919 (12%) | 6135 (15%) | 6135 (15%) | 6135 (15%) | 6135 (15%) |
| DP16KD | 208 | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) | 113 (54%) |
| EHXPLLL | 4 | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) | 3 (75%) |
| CLKDIVF | 4 | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) | 4 (100%) |
| ECLKSYNCB | 10 | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) | 5 (50%) |
| DCSC | 2 | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) | 2 (100%) |
| TRELLIS_IO | 365 | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) | 91 (25%) |

## Clocks

| Clock | Target MHz | A seed1 Fmax | A seed2 Fmax | A seed3 Fmax | A seed4 Fmax | B seed1 Fmax | B seed2 Fmax | B seed3 Fmax | B seed4 Fmax |
|---|---:|---:|---:|---:|---:|---:|---:|---:|---:|
| clk_core | 80.0 | 72.0 not met | 73.5 not met | 76.8 not met | 80.3 met | 73.8 not met | 73.5 not met | 71.8 not met | 78.0 not met |
| clk_out | 120.0 | 133.3 met | 136.6 met | 133.5 met | 133.3 met | 136.6 met | 133.0 met | 133.4 met | 133.9 met |
| clk_rx[0] | 120.0 | 175.2 met | 179.6 met | 179.1 met | 172.5 met | 178.9 met | 174.6 met | 179.2 met | 179.2 met |
| clk_rx[1] | 120.0 | 154.0 met | 160.0 met | 160.0 met | 158.9 met | 154.6 met | 159.9 met | 154.9 met | 154.6 met |
| clk_rx[2] | 120.0 | 175.4 met | 175.0 met | 173.0 met | 165.5 met | 172.1 met | 167.4 met | 169.8 met | 172.1 met |
| clk_rx[3] | 120.0 | 159.6 met | 166.3 met | 164.3 met | 172.5 met | 161.9 met | 162.2 met | 168.6 met | 165.5 met |
| clk_gear | 240.0 | 253.8 met | 253.9 met | 243.8 met | 249.4 met | 249.4 met | 251.5 met | 251.5 met | 257.6 met |
| clk_eth | 125.0 | 166.8 met | 172.0 met | 171.6 met | 172.1 met | 174.9 met | 171.6 met | 171.5 met | 171.6 met |
| clk_eth_rx | 125.0 | 215.0 met | 215.1 met | 214.9 met | 214.6 met | 214.9 met | 214.9 met | 214.9 met | 214.9 met |
| clk_sdram | 100.0 | 139.9 met | 136.3 met | 140.4 met | 134.5 met | 134.8 met | 140.6 met | 141.0 met | 136.7 met |

* clk_core: met on A seed4; not met on A seed1 (nextpnr reports FAIL after routing), A seed2 (nextpnr reports FAIL after routing), A seed3 (nextpnr reports FAIL after routing), B seed1 (nextpnr reports FAIL after routing), B seed2 (nextpnr reports FAIL after routing), B seed3 (nextpnr reports FAIL after routing), B seed4 (nextpnr reports FAIL after routing)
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
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.u_hist.h2_read_addr_TRELLIS_FF_Q_2.Q` X12/Y68/SLICEA.FF0 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_2.M` X12/Y68/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_handler.head_TRELLIS_FF_Q_113.Q` X55/Y8/SLICEA.FF1 | `u_host.u_handler.head_TRELLIS_FF_Q_121.M` X55/Y8/SLICEC.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.096 | 0.300 | `u_lanes.g_lane[8].toggle_gear_TRELLIS_FF_Q.Q` X119/Y86/SLICEC.FF0 | `u_lanes.g_lane[8].toggle_last_TRELLIS_FF_Q.M` X119/Y86/SLICEA.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_12.Q` X10/Y67/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_4.M` X10/Y67/SLICED.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_3.Q` X120/Y24/SLICEA.FF0 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_27.M` X120/Y24/SLICEB.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.Q` X108/Y65/SLICEA.FF0 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_25.M` X108/Y65/SLICEB.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_5.Q` X104/Y21/SLICEA.FF0 | `u_spy.u_spy_fifo.memory.0.0.ADB11` X102/Y22/EBR3 |

### A seed2: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q.Q` X4/Y66/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_12.M` X4/Y66/SLICED.FF1 |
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

### A seed3: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q.Q` X4/Y66/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_12.M` X4/Y66/SLICED.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.094 | 0.300 | `u_lanes.g_lane[0].toggle_gear_TRELLIS_FF_Q.Q` X119/Y79/SLICEA.FF1 | `u_lanes.g_lane[0].toggle_last_TRELLIS_FF_Q.M` X119/Y79/SLICEB.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.peer_req_sync_TRELLIS_FF_Q.Q` X7/Y74/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.ack_TRELLIS_FF_Q.M` X7/Y74/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X115/Y25/SLICEA.FF1 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.M` X115/Y25/SLICED.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.resync_rd_TRELLIS_FF_Q.Q` X120/Y63/SLICEB.FF0 | `g_board[3].u_rx.g_lane[0].u_lane.char_rd_TRELLIS_FF_Q.M` X120/Y63/SLICEA.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_6.Q` X104/Y21/SLICEA.FF1 | `u_spy.u_spy_fifo.memory.0.0.ADB12` X102/Y22/EBR3 |

### A seed4: pass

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

### B seed1: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q_11.Q` X7/Y63/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_10.M` X7/Y63/SLICEC.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.137 | 0.300 | `u_lanes.g_lane[7].toggle_gear_TRELLIS_FF_Q.Q` X117/Y88/SLICEB.FF1 | `u_lanes.g_lane[7].toggle_last_TRELLIS_FF_Q.M` X117/Y88/SLICEC.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.peer_req_sync_TRELLIS_FF_Q.Q` X7/Y74/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.ack_TRELLIS_FF_Q.M` X7/Y74/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_fifo.u_rd_gray_sync.sync_meta_TRELLIS_FF_Q_3.Q` X121/Y17/SLICEB.FF0 | `g_board[2].u_rx.g_lane[0].u_fifo.u_rd_gray_sync.sync_hold_TRELLIS_FF_Q_2.M` X121/Y17/SLICEC.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_6.Q` X104/Y21/SLICEA.FF1 | `u_spy.u_spy_fifo.memory.0.0.ADB12` X102/Y22/EBR3 |

### B seed2: pass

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
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_fifo.u_rd_gray_sync.sync_meta_TRELLIS_FF_Q_3.Q` X121/Y17/SLICEB.FF0 | `g_board[2].u_rx.g_lane[0].u_fifo.u_rd_gray_sync.sync_hold_TRELLIS_FF_Q_2.M` X121/Y17/SLICEC.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.Q` X108/Y65/SLICEA.FF0 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_25.M` X108/Y65/SLICEB.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_5.Q` X104/Y21/SLICEA.FF0 | `u_spy.u_spy_fifo.memory.0.0.ADB11` X102/Y22/EBR3 |

### B seed3: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q.Q` X4/Y66/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_12.M` X4/Y66/SLICED.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.094 | 0.300 | `u_lanes.g_lane[0].toggle_gear_TRELLIS_FF_Q.Q` X119/Y79/SLICEA.FF1 | `u_lanes.g_lane[0].toggle_last_TRELLIS_FF_Q.M` X119/Y79/SLICEB.FF1 |
| clk_out | 0.098 | 0.300 | `u_rst_out_base.u_chain.rst_next_TRELLIS_FF_Q.Q` X73/Y54/SLICEB.FF1 | `rst_out_base_TRELLIS_FF_Q.M` X73/Y54/SLICEC.FF0 |
| clk_phase | 0.488 | 0.000 | `phase_marker_TRELLIS_FF_Q.Q` X73/Y52/SLICEA.FF0 | `phase_marker_TRELLIS_FF_Q.DI` X73/Y52/SLICEA.FF0 |
| clk_rx[0] | 0.094 | 0.300 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.peer_req_sync_TRELLIS_FF_Q.Q` X7/Y74/SLICEA.FF0 | `g_board[0].u_rx.g_lane[0].u_fifo.u_wr_handshake.ack_TRELLIS_FF_Q.M` X7/Y74/SLICEB.FF1 |
| clk_rx[1] | 0.094 | 0.300 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_21.Q` X11/Y21/SLICEB.FF1 | `g_board[1].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_13.M` X11/Y21/SLICEC.FF1 |
| clk_rx[2] | 0.094 | 0.300 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_9.Q` X115/Y25/SLICEA.FF1 | `g_board[2].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_1.M` X115/Y25/SLICED.FF1 |
| clk_rx[3] | 0.094 | 0.300 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_7.Q` X110/Y67/SLICEA.FF1 | `g_board[3].u_rx.g_lane[0].u_lane.word_TRELLIS_FF_Q_31.M` X110/Y67/SLICEC.FF1 |
| clk_sdram | 0.017 | 0.300 | `u_spy.u_spy_fifo.rd_bin_TRELLIS_FF_Q_5.Q` X104/Y21/SLICEA.FF0 | `u_spy.u_spy_fifo.memory.0.0.ADB11` X102/Y22/EBR3 |

### B seed4: pass

| Clock | Slack ns | Skew ns | From | To |
|---|---:|---:|---|---|
| clk_core | 0.094 | 0.300 | `g_board[0].u_cal.b3_addr_TRELLIS_FF_Q.Q` X4/Y66/SLICEB.FF1 | `g_board[0].u_cal.b4_addr_TRELLIS_FF_Q_12.M` X4/Y66/SLICED.FF1 |
| clk_eth | 0.094 | 0.300 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_11.Q` X57/Y9/SLICEB.FF0 | `u_host.u_mdio.read_data_TRELLIS_FF_Q_12.M` X57/Y9/SLICED.FF1 |
| clk_eth_rx | 0.096 | 0.300 | `u_host.u_eth_rx_reset.u_chain.rst_next_TRELLIS_FF_Q.Q` X48/Y5/SLICEC.FF0 | `u_host.eth_rx_fifo_rst_TRELLIS_FF_Q.M` X48/Y5/SLICEA.FF0 |
| clk_gear | 0.101 | 0.300 | `u_lanes.g_lane[7].toggle_gear_TRELLIS_FF_Q.Q` X117/Y88/SLICEB.FF1 | `u_lanes.g_lane[7].toggle_last_TRELLIS_FF_Q.M` X117/Y88/SLICEC.FF1 |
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
| clk_core | `u_core.g_splitter[0].u_splitter.s2_part[1]_TRELLIS_FF_Q_4.Q` | `u_core.u_queue.take_fits[0]_TRELLIS_FF_Q_3.DI` | 13.89 | 12.50 | -1.39 | 3.22 | 10.67 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.51 | 8.33 | 0.82 | 1.12 | 6.39 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.71 | 8.33 | 2.62 | 1.76 | 3.95 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.49 | 8.33 | 1.84 | 1.76 | 4.73 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_5.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q.DI` | 5.71 | 8.33 | 2.62 | 1.48 | 4.23 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_7.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.27 | 8.33 | 2.06 | 1.48 | 4.79 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.95 | 4.17 | 0.22 | 1.12 | 2.83 |
| clk_eth | `u_host.u_registers.select_TRELLIS_FF_Q_2.Q` | `u_host.u_handler.access_rdata_TRELLIS_FF_Q_16.DI` | 5.99 | 8.00 | 2.01 | 1.29 | 4.70 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q_1.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.15 | 10.00 | 2.85 | 1.94 | 5.21 |

### A seed2

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.g_splitter[3].u_splitter.s2_part[0]_TRELLIS_FF_Q.Q` | `u_core.u_queue.take_fits[0]_TRELLIS_FF_Q_3.DI` | 13.61 | 12.50 | -1.11 | 3.31 | 10.30 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.32 | 8.33 | 1.01 | 1.12 | 6.20 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.57 | 8.33 | 2.76 | 1.76 | 3.81 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.25 | 8.33 | 2.08 | 1.76 | 4.49 |
| clk_rx[2] | `g_board[2].u_rx.u_counters.visit_TRELLIS_FF_Q_3.Q` | `g_board[2].u_rx.u_counters.stage_pending_TRELLIS_FF_Q.DI` | 5.71 | 8.33 | 2.62 | 1.29 | 4.42 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_6.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.02 | 8.33 | 2.31 | 1.48 | 4.54 |
| clk_gear | `u_lanes.g_lane[0].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[0].follow_TRELLIS_FF_Q.CE` | 3.94 | 4.17 | 0.23 | 1.12 | 2.82 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.81 | 8.00 | 2.19 | 1.90 | 3.91 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.64 | 8.00 | 3.36 | 1.29 | 3.35 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q_8.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.34 | 10.00 | 2.66 | 1.94 | 5.40 |

### A seed3

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.g_splitter[1].u_splitter.s2_part[1]_TRELLIS_FF_Q_4.Q` | `u_core.u_queue.take_fits[0]_TRELLIS_FF_Q_3.DI` | 13.03 | 12.50 | -0.53 | 2.88 | 10.15 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.50 | 8.33 | 0.83 | 1.12 | 6.38 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.58 | 8.33 | 2.75 | 1.76 | 3.82 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.25 | 8.33 | 2.08 | 1.76 | 4.49 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[3].u_lane.char_code_TRELLIS_FF_Q_5.Q` | `g_board[2].u_rx.g_lane[3].u_lane.classes_TRELLIS_FF_Q_14.DI` | 5.78 | 8.33 | 2.55 | 1.48 | 4.30 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.09 | 8.33 | 2.24 | 1.48 | 4.61 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 4.11 | 4.17 | 0.06 | 1.12 | 2.99 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.83 | 8.00 | 2.17 | 1.90 | 3.93 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_host.u_spy_bridge.bus_addr_TRELLIS_FF_Q_3.Q` | `u_spy.u_control.spy_reg_rdata_TRELLIS_FF_Q_4.DI` | 7.13 | 10.00 | 2.87 | 1.48 | 5.65 |

### A seed4

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[98].u_cell.u_end_a.newest_time_TRELLIS_FF_Q_4.Q` | `u_core.u_array.g_strip[98].u_cell.link_TRELLIS_FF_Q.DI` | 12.44 | 12.50 | 0.06 | 3.05 | 9.39 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.51 | 8.33 | 0.82 | 1.12 | 6.39 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_5.Q` | `g_board[0].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q_4.DI` | 5.80 | 8.33 | 2.53 | 1.48 | 4.32 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.29 | 8.33 | 2.04 | 1.76 | 4.53 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q.DI` | 6.05 | 8.33 | 2.28 | 1.48 | 4.57 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 5.80 | 8.33 | 2.53 | 1.48 | 4.32 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 4.01 | 4.17 | 0.16 | 1.12 | 2.89 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.81 | 8.00 | 2.19 | 1.90 | 3.91 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q_8.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.43 | 10.00 | 2.57 | 1.94 | 5.49 |

### B seed1

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[5].u_cell.u_end_a.held_valid_TRELLIS_FF_Q.Q` | `u_core.u_array.g_strip[5].u_cell.in_oldest_TRELLIS_FF_Q.DI` | 13.55 | 12.50 | -1.05 | 3.01 | 10.54 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.33 | 8.33 | 1.00 | 1.12 | 6.21 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[1].u_lane.tap_TRELLIS_FF_Q_5.Q` | `g_board[0].u_rx.g_lane[1].u_lane.count_TRELLIS_FF_Q_7.LSR` | 5.59 | 8.33 | 2.74 | 1.76 | 3.83 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q_4.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.47 | 8.33 | 1.86 | 1.76 | 4.71 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_3.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q_17.DI` | 5.82 | 8.33 | 2.51 | 1.48 | 4.34 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_6.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.18 | 8.33 | 2.15 | 1.48 | 4.70 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 4.01 | 4.17 | 0.16 | 1.12 | 2.89 |
| clk_eth | `u_host.u_mac_rx.stage_valid_TRELLIS_FF_Q.Q` | `u_host.u_mac_rx.own_left_TRELLIS_FF_Q_44.LSR` | 5.72 | 8.00 | 2.28 | 1.58 | 4.14 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.41 | 10.00 | 2.59 | 1.94 | 5.47 |

### B seed2

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[54].u_cell.u_end_a.held_valid_TRELLIS_FF_Q.Q` | `u_core.u_array.g_strip[54].u_cell.in_oldest_TRELLIS_FF_Q.DI` | 13.61 | 12.50 | -1.11 | 2.94 | 10.67 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.53 | 8.33 | 0.80 | 1.12 | 6.41 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.72 | 8.33 | 2.61 | 1.76 | 3.96 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.25 | 8.33 | 2.08 | 1.76 | 4.49 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_3.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q.DI` | 5.98 | 8.33 | 2.35 | 1.48 | 4.50 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_5.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q_8.DI` | 6.17 | 8.33 | 2.16 | 1.48 | 4.69 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.98 | 4.17 | 0.19 | 1.12 | 2.86 |
| clk_eth | `u_host.u_tx_buffer.rd_data_TRELLIS_FF_Q.Q` | `u_host.u_mac_tx.crc_TRELLIS_FF_Q_20.DI` | 5.82 | 8.00 | 2.18 | 1.29 | 4.53 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.11 | 10.00 | 2.89 | 1.94 | 5.17 |

### B seed3

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[43].u_cell.u_end_a.held_time[0]_TRELLIS_FF_Q_17.Q` | `u_core.u_array.g_strip[43].u_cell.unpaired_TRELLIS_FF_Q_1.DI` | 13.93 | 12.50 | -1.43 | 2.81 | 11.12 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.50 | 8.33 | 0.83 | 1.12 | 6.38 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.58 | 8.33 | 2.75 | 1.76 | 3.82 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q_4.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.46 | 8.33 | 1.87 | 1.76 | 4.70 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_7.Q` | `g_board[2].u_rx.g_lane[3].u_lane.tap_bad_TRELLIS_FF_Q.LSR` | 5.89 | 8.33 | 2.44 | 1.76 | 4.13 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_4.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 5.94 | 8.33 | 2.39 | 1.48 | 4.46 |
| clk_gear | `u_lanes.g_lane[3].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[3].follow_TRELLIS_FF_Q.CE` | 3.98 | 4.17 | 0.19 | 1.12 | 2.86 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.83 | 8.00 | 2.17 | 1.90 | 3.93 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_host.u_spy_bridge.bus_addr_TRELLIS_FF_Q_3.Q` | `u_spy.u_control.spy_reg_rdata_TRELLIS_FF_Q_4.DI` | 7.09 | 10.00 | 2.91 | 1.48 | 5.61 |

### B seed4

| Clock | From | To | Delay ns | Target period ns | Slack ns | Logic ns | Routing ns |
|---|---|---|---:|---:|---:|---:|---:|
| clk_core | `u_core.u_array.g_strip[46].u_cell.u_end_a.held_valid_TRELLIS_FF_Q_1.Q` | `u_core.u_array.g_strip[46].u_cell.in_oldest_TRELLIS_FF_Q.DI` | 12.82 | 12.50 | -0.32 | 2.87 | 9.95 |
| clk_out | `u_timebase_out.phase_TRELLIS_FF_Q_1.Q` | `u_pkt.frames_sent_TRELLIS_FF_Q.CE` | 7.47 | 8.33 | 0.86 | 1.12 | 6.35 |
| clk_rx[0] | `g_board[0].u_rx.g_lane[3].u_lane.target_TRELLIS_FF_Q_6.Q` | `g_board[0].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_6.LSR` | 5.58 | 8.33 | 2.75 | 1.76 | 3.82 |
| clk_rx[1] | `g_board[1].u_rx.g_lane[3].u_lane.tap_TRELLIS_FF_Q_4.Q` | `g_board[1].u_rx.g_lane[3].u_lane.count_TRELLIS_FF_Q_4.LSR` | 6.46 | 8.33 | 1.87 | 1.76 | 4.70 |
| clk_rx[2] | `g_board[2].u_rx.g_lane[0].u_lane.char_code_TRELLIS_FF_Q_3.Q` | `g_board[2].u_rx.g_lane[0].u_lane.classes_TRELLIS_FF_Q.DI` | 5.81 | 8.33 | 2.52 | 1.48 | 4.33 |
| clk_rx[3] | `g_board[3].u_rx.g_lane[1].u_lane.char_code_TRELLIS_FF_Q_7.Q` | `g_board[3].u_rx.g_lane[1].u_lane.classes_TRELLIS_FF_Q.DI` | 6.05 | 8.33 | 2.28 | 1.48 | 4.57 |
| clk_gear | `u_lanes.g_lane[0].phase_gear_TRELLIS_FF_Q_1.Q` | `u_lanes.g_lane[0].follow_TRELLIS_FF_Q.CE` | 3.89 | 4.17 | 0.28 | 1.12 | 2.77 |
| clk_eth | `u_host.u_mac_rx.position_TRELLIS_FF_Q_12.Q` | `u_host.u_mac_rx.buffer_addr_TRELLIS_FF_Q_4.CE` | 5.83 | 8.00 | 2.17 | 1.90 | 3.93 |
| clk_eth_rx | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_1.Q` | `u_host.u_rx_fifo.wr_gray_TRELLIS_FF_Q_3.CE` | 4.65 | 8.00 | 3.35 | 1.29 | 3.36 |
| clk_sdram | `u_spy.u_sdram.rw_wait_TRELLIS_FF_Q_8.Q` | `u_spy.u_sdram.read_quiet_TRELLIS_FF_Q_2.LSR` | 7.31 | 10.00 | 2.69 | 1.94 | 5.37 |
