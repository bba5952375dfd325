// Top-level testbench of rpc_link_top

module tb_top #(
  parameter int VARIANT = 0,
  // Address bits that the SDRAM model stores; 24 holds the whole 256 Mbit part,
  // which the full-length run fills beyond the default's 1 Mi words
  parameter int SDRAM_STORE_BITS = 20
);
  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  localparam int RESYNC_DELAY_PS = 1500;
  localparam int DRAIN_CROSSINGS = 3;
  localparam int SLOT_CHECK_LAG = 3;

  // Pins
  wire  [3:0]  fe_clk_p;
  wire  [15:0] fe_lane_p;
  logic        bx_clk_p;
  logic        resync_p;
  wire  [7:0]  out_lane_p;
  wire         out_clk_p;
  wire         rgmii_rxc;
  wire  [3:0]  rgmii_rxd;
  wire         rgmii_rx_ctl;
  wire         phy_rst_n;
  wire         mdc;
  wire         mdio;
  wire         rgmii_txc;
  wire  [3:0]  rgmii_txd;
  wire         rgmii_tx_ctl;
  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire  [1:0]  sdram_ba;
  wire  [12:0] sdram_a;
  wire  [1:0]  sdram_dqm;
  wire  [15:0] sdram_dq;
  logic        osc_25m;
  logic        board_rst_n;
  wire  [3:0]  led;

  // Board pull resistors
  pullup (mdio);
  for (genvar i = 0; i < 16; i++) begin : g_dq_pull
    pulldown (sdram_dq[i]);
  end

  rpc_link_top #(
    .VARIANT (VARIANT)
  ) dut (
    .fe_clk_p     (fe_clk_p),
    .fe_lane_p    (fe_lane_p),
    .bx_clk_p     (bx_clk_p),
    .resync_p     (resync_p),
    .out_lane_p   (out_lane_p),
    .out_clk_p    (out_clk_p),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rxd    (rgmii_rxd),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .phy_rst_n    (phy_rst_n),
    .mdc          (mdc),
    .mdio         (mdio),
    .rgmii_txc    (rgmii_txc),
    .rgmii_txd    (rgmii_txd),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .sdram_clk    (sdram_clk),
    .sdram_cke    (sdram_cke),
    .sdram_cs_n   (sdram_cs_n),
    .sdram_ras_n  (sdram_ras_n),
    .sdram_cas_n  (sdram_cas_n),
    .sdram_we_n   (sdram_we_n),
    .sdram_ba     (sdram_ba),
    .sdram_a      (sdram_a),
    .sdram_dqm    (sdram_dqm),
    .sdram_dq     (sdram_dq),
    .osc_25m      (osc_25m),
    .board_rst_n  (board_rst_n),
    .led          (led)
  );

  // FE boards
  for (genvar b = 0; b < 4; b++) begin : g_fe
    fe_board #(.BOARD(b)) u_fe (
      .fe_clk  (fe_clk_p[b]),
      .fe_lane (fe_lane_p[4*b +: 4])
    );
  end

  out_rx u_out (
    .out_clk  (out_clk_p),
    .out_lane (out_lane_p)
  );

  // Wait until an absolute time in ps
  task automatic wait_until(input longint target);
    if (target > $time)
      #(target - $time);
  endtask

  // Oscillator and PHY receive clock
  initial begin
    osc_25m = 1'b0;
    #3000;
    forever #20000 osc_25m = !osc_25m;
  end

  // Ethernet PHY and the host behind it
  rgmii_phy u_phy (
    .phy_rst_n (phy_rst_n),
    .rxc       (rgmii_rxc),
    .rxd       (rgmii_rxd),
    .rx_ctl    (rgmii_rx_ctl),
    .txc       (rgmii_txc),
    .txd       (rgmii_txd),
    .tx_ctl    (rgmii_tx_ctl)
  );

  host_driver u_host (
    .clk_core (dut.clk_core),
    .reg_req  (dut.reg_req)
  );

  // Side host
  // A second sender on the PHY model puts frames between those of the host commands, so that they
  // wait in the board's receive buffer together. It takes frames from the board only for its own
  // echo requests, so a case gives it lines only while no host command waits for a reply.
  localparam logic [15:0] SIDE_IDENTIFIER = 16'h5349;

  int          frame_starts = 0;
  logic [15:0] side_serial[$];
  int          side_length[$];
  int          side_echo_line[$];

  always @(posedge u_phy.in_frame)
    frame_starts++;

  initial begin
    bit          got;
    int          starts;
    longint      limit;
    logic [31:0] board_ip;
    logic [15:0] board_port;
    wait (ready);
    for (int k = 0; k < n_side && file_errors == 0; k++) begin
      if (side_kind[k] != SIDE_QUIET)
        wait (crossing >= side_xing[k]);
      case (side_kind[k])
        SIDE_PING: begin
          side_serial.push_back(16'(k));
          side_length.push_back(int'(side_data[k]));
          side_echo_line.push_back(side_line[k]);
          u_phy.echo_request(SIDE_IDENTIFIER, 16'(k), int'(side_data[k]));
          u_phy.send(0, -1);
        end

        // Address the write to the MAC address in use, and to the given IP address and UDP port if any
        SIDE_WRITE: begin
          board_ip = u_phy.board_ip;
          board_port = u_phy.board_port;
          if (side_addressed[k]) begin
            u_phy.board_ip = side_ip[k];
            u_phy.board_port = side_port[k];
          end
          u_phy.udp_request(8'h02, 8'h00, 16'hE000 + 16'(k), 32'(side_addr[k]), side_data[k]);
          u_phy.board_ip = board_ip;
          u_phy.board_port = board_port;
          u_phy.send(0, -1);
          $display("[%0d] side host: write %08h to %05h sent to %08h port %0d", crossing, side_data[k], side_addr[k],
                   side_addressed[k] ? side_ip[k] : board_ip, side_addressed[k] ? side_port[k] : board_port);
        end

        default: begin
          // Take the echo replies, then watch for any frame up to the crossing of the line
          while (side_serial.size() > 0) begin
            limit = longint'(side_xing[k]) * CROSSING_PS;
            u_phy.receive((limit > $time) ? limit - $time : 0, got);
            check(got && u_phy.check_echo_reply($sformatf("side line %0d", side_echo_line[0]), SIDE_IDENTIFIER,
                                                side_serial[0], side_length[0]),
                  $sformatf("side line %0d: echo reply with %0d data bytes before crossing %0d", side_echo_line[0],
                            side_length[0], side_xing[k]));
            void'(side_serial.pop_front());
            void'(side_length.pop_front());
            void'(side_echo_line.pop_front());
          end
          starts = frame_starts;
          $display("[%0d] side host: the board must start no frame until crossing %0d", crossing, side_xing[k]);
          wait (crossing >= side_xing[k]);
          check(frame_starts == starts, $sformatf("side line %0d: the board started %0d frames before crossing %0d",
                                                  side_line[k], frame_starts - starts, side_xing[k]));
        end
      endcase
    end
  end

  // SDRAM behind the board delays of the budget: clock-to-pad 4.0 ns and
  // 0.5 ns of trace on the clock, so read data is captured as on the board
  localparam int SDRAM_CLOCK_DELAY_PS = 4500;
  wire sdram_clk_at_part;

  assign #(SDRAM_CLOCK_DELAY_PS) sdram_clk_at_part = sdram_clk;

  sdram_model #(
    .STORE_BITS (SDRAM_STORE_BITS)
  ) u_sdram (
    .clk   (sdram_clk_at_part),
    .cke   (sdram_cke),
    .cs_n  (sdram_cs_n),
    .ras_n (sdram_ras_n),
    .cas_n (sdram_cas_n),
    .we_n  (sdram_we_n),
    .ba    (sdram_ba),
    .a     (sdram_a),
    .dqm   (sdram_dqm),
    .dq    (sdram_dq)
  );

  initial begin
    board_rst_n = 1'b0;
    #200000;
    board_rst_n = 1'b1;
  end

  // Count unknown control outputs from 50 us after the release of the board reset
  // Only a four-state simulator (Icarus) can see them; the first 50 us let the PLL models lock.
  localparam time UNKNOWN_CHECK_DELAY = 50_000_000;  // 50 us in the bench's 1 ps unit
  time         board_rst_release = 0;
  int unsigned checked_samples = 0;
  int unsigned unknown_samples = 0;
  string       first_unknown = "";
  // The plusarg +plant=unknown adds an unknown bit, to show that the check catches it
  logic        planted_unknown = 1'b0;

  initial
    if ($test$plusargs("plant=unknown"))
      planted_unknown = 1'bx;

  always @(posedge board_rst_n)
    board_rst_release = $time;

  always @(posedge osc_25m)
    if (board_rst_n === 1'b1 && $time >= board_rst_release + UNKNOWN_CHECK_DELAY) begin
      checked_samples++;
      // A reduction XOR is used because Icarus 13 gives $isunknown of a concatenation as 1
      if ((^{out_lane_p, out_clk_p, rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, phy_rst_n, sdram_clk, sdram_cke, sdram_cs_n,
             sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, led, planted_unknown}) === 1'bx) begin
        if (unknown_samples == 0)
          first_unknown = $sformatf({"at %0t: lanes %b clock %b txc %b txd %b tx_ctl %b mdc %b phy_rst_n %b sdram clock %b",
                                     " cke %b cs %b ras %b cas %b we %b ba %b a %b dqm %b led %b"},
                                    $time, out_lane_p, out_clk_p, rgmii_txc, rgmii_txd, rgmii_tx_ctl, mdc, phy_rst_n,
                                    sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba,
                                    sdram_a, sdram_dqm, led);
        unknown_samples++;
      end
    end

`ifndef NETLIST
  // Register copies and their originals
  // They are compared at the falling edge, away from the loads, with four-state identity, so a copy
  // that is unknown while its original is known differs. A cycle counts as compared only once the
  // original is known, which under Icarus leaves out the gearing capture until clk_out values arrive.
  wire [3:0][13:0] builder_timebase;
  wire [13:0]      core_timebase;
  wire [3:0][17:0] builder_close;
  wire [17:0]      core_close;
  wire [3:0]       bridge_rx_reset;
  wire [3:0]       board_rx_reset;
  wire [3:0]       board_core_reset;
  wire [19:0]      bridge_address;
  wire [3:0][19:0] board_address;
  wire             core_reset;
  wire [8:0][7:0]  lane_gearing;

  assign core_timebase = {dut.u_timebase_core.step_first, dut.u_timebase_core.bx, dut.u_timebase_core.resync};
  assign core_close = {dut.u_core.u_regs.close_delay, dut.u_core.u_regs.close_delay - 6'd1,
                       dut.u_core.u_regs.close_delay - 6'd2};
  assign bridge_rx_reset = dut.u_host.rx_in_reset;
  assign bridge_address = dut.u_host.u_core_bridge.bus_addr;
  assign core_reset = dut.rst_core_data;

  for (genvar b = 0; b < 4; b++) begin : g_copy_board
    assign builder_timebase[b] = {dut.u_core.g_board[b].u_builder.step_first, dut.u_core.g_board[b].u_builder.bx,
                                  dut.u_core.g_board[b].u_builder.resync};
    assign builder_close[b] = {dut.u_core.g_board[b].u_builder.close_delay, dut.u_core.g_board[b].u_builder.delay_less1,
                               dut.u_core.g_board[b].u_builder.delay_less2};
    assign board_rx_reset[b] = dut.g_board[b].u_rx.rx_reset_core;
    assign board_core_reset[b] = dut.g_board[b].u_rx.core_rst;
    assign board_address[b] = dut.g_board[b].reg_addr_board;
  end

  for (genvar l = 0; l < 9; l++) begin : g_copy_lane
    assign lane_gearing[l] = {dut.u_lanes.g_lane[l].phase_gear, dut.u_lanes.g_lane[l].toggle_gear,
                              dut.u_lanes.g_lane[l].toggle_last, dut.u_lanes.g_lane[l].position,
                              dut.u_lanes.g_lane[l].follow};
  end

  int unsigned core_samples = 0;
  int unsigned timebase_compared[4];
  int unsigned timebase_errors[4];
  int unsigned close_compared[4];
  int unsigned close_errors[4];
  int unsigned reset_compared[4];
  int unsigned reset_errors[4];
  int unsigned data_reset_compared[4];
  int unsigned data_reset_late[4];
  int unsigned data_reset_errors[4];
  int unsigned address_compared[4];
  int unsigned address_errors[4];
  logic        core_reset_last = 1'b1;
  int unsigned gear_samples = 0;
  int unsigned count_compared[9];
  int unsigned capture_compared[9];
  int unsigned capture_first[9];
  int unsigned lane_errors[9];

  function automatic string timebase_text(input logic [13:0] value);
    return $sformatf("step_first %b bx %0d resync %b", value[13], value[12:1], value[0]);
  endfunction

  function automatic string close_text(input logic [17:0] value);
    return $sformatf("close_delay %0d delay_less1 %0d delay_less2 %0d", value[17:12], value[11:6], value[5:0]);
  endfunction

  function automatic string gearing_text(input logic [7:0] value);
    return $sformatf("phase_gear %0d toggle_gear %b toggle_last %b position %0d follow %b", value[7:6], value[5],
                     value[4], value[3:1], value[0]);
  endfunction

  // Compare the clk_core copies
  always @(negedge dut.clk_core) begin
    core_samples++;
    for (int b = 0; b < 4; b++) begin
      if (builder_timebase[b] !== core_timebase) begin
        timebase_errors[b]++;
        if (timebase_errors[b] <= log_limit)
          $display("[%0d] FAIL copy u_core.g_board[%0d].u_builder differs from u_timebase_core %s: %s, original %s",
                   crossing, b, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                   timebase_text(builder_timebase[b]), timebase_text(core_timebase));
      end
      if ((^core_timebase) !== 1'bx)
        timebase_compared[b]++;

      if (builder_close[b] !== core_close) begin
        close_errors[b]++;
        if (close_errors[b] <= log_limit)
          $display("[%0d] FAIL copy u_core.g_board[%0d].u_builder differs from u_core.u_regs %s: %s, original %s",
                   crossing, b, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                   close_text(builder_close[b]), close_text(core_close));
      end
      if ((^core_close) !== 1'bx)
        close_compared[b]++;

      if (bridge_rx_reset[b] !== board_rx_reset[b]) begin
        reset_errors[b]++;
        if (reset_errors[b] <= log_limit)
          $display("[%0d] FAIL copy u_host.rx_in_reset[%0d] differs from g_board[%0d].u_rx.rx_reset_core %s: %b, original %b",
                   crossing, b, b, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                   bridge_rx_reset[b], board_rx_reset[b]);
      end
      if (board_rx_reset[b] !== 1'bx)
        reset_compared[b]++;

      // Allow the data path reset copy to assert one edge late, never to release apart
      if (board_core_reset[b] === 1'b0 && core_reset === 1'b1 && core_reset_last === 1'b0)
        data_reset_late[b]++;
      else if (board_core_reset[b] !== core_reset) begin
        data_reset_errors[b]++;
        if (data_reset_errors[b] <= log_limit)
          $display("[%0d] FAIL copy g_board[%0d].u_rx.core_rst differs from rst_core_data %s: %b, original %b, %b before",
                   crossing, b, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                   board_core_reset[b], core_reset, core_reset_last);
      end
      if (core_reset !== 1'bx)
        data_reset_compared[b]++;

      if (board_address[b] !== bridge_address) begin
        address_errors[b]++;
        if (address_errors[b] <= log_limit)
          $display("[%0d] FAIL copy g_board[%0d].reg_addr_board differs from u_host.u_core_bridge.bus_addr %s: %05h, original %05h",
                   crossing, b, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                   board_address[b], bridge_address);
      end
      if ((^bridge_address) !== 1'bx)
        address_compared[b]++;
    end
    core_reset_last = core_reset;
  end

  // Compare every gearing copy with lane 0
  always @(negedge dut.clk_gear) begin
    gear_samples++;
    for (int l = 1; l < 9; l++) begin
      if (lane_gearing[l] !== lane_gearing[0]) begin
        lane_errors[l]++;
        if (lane_errors[l] <= log_limit)
          $display("[%0d] FAIL copy u_lanes.g_lane[%0d] differs from u_lanes.g_lane[0] %s: %s, lane 0 %s",
                   crossing, l, $sformatf("in clk_gear cycle %0d at %0t", gear_samples, $time),
                   gearing_text(lane_gearing[l]), gearing_text(lane_gearing[0]));
      end
      if ((^lane_gearing[0][3:0]) !== 1'bx)
        count_compared[l]++;
      if ((^lane_gearing[0][7:4]) !== 1'bx) begin
        if (capture_compared[l] == 0)
          capture_first[l] = gear_samples;
        capture_compared[l]++;
      end
    end
  end

  // Core pick and first-strip copies
  // Every strip group holds a copy of the extractor's current pick, compared in every clk_core cycle,
  // and its own copies of the link window, pair window and plane write slot, compared with group 0.
  // The first-strip offset, registered once for all splitters from the array's flag OR, matters
  // only while a splitter takes a cluster, so each splitter's view of it is compared then, against
  // the offset of that OR sampled here at the rising edge.
  localparam int LANES = (VARIANT == 0) ? 8 : 4;
  localparam int OFFSET_BITS = $clog2(LANES);

  wire  [15:0][12:0]           group_pick;
  wire  [12:0]                 extractor_pick;
  wire  [15:0][19:0]           group_settings;
  wire  [5:0][OFFSET_BITS-1:0] splitter_first;
  wire  [5:0]                  splitter_take;
  logic [OFFSET_BITS-1:0]      array_first;

  assign extractor_pick = {dut.u_core.u_extractor.cur_valid, dut.u_core.u_extractor.cur_slot,
                           dut.u_core.u_extractor.cur_group, dut.u_core.u_extractor.cur_type,
                           dut.u_core.u_extractor.cur_rank};

  for (genvar g = 0; g < 16; g++) begin : g_copy_group
    assign group_pick[g] = {dut.u_core.u_array.g_copy[g].cur_valid, dut.u_core.u_array.g_copy[g].cur_slot,
                            dut.u_core.u_array.g_copy[g].cur_group, dut.u_core.u_array.g_copy[g].cur_type,
                            dut.u_core.u_array.g_copy[g].cur_rank};
    assign group_settings[g] = {dut.u_core.u_array.g_copy[g].link_window_copy,
                                dut.u_core.u_array.g_copy[g].pair_window_copy,
                                dut.u_core.u_array.g_copy[g].write_slot_copy};
  end

  // The lane positions and the strip order of each lane pair, which the offset register holds
  // decoded, are compared with the values that the array's offset gives.
  localparam int ORDER_BITS = LANES * OFFSET_BITS + LANES * (LANES - 1) / 2;

  wire [5:0][ORDER_BITS-1:0] splitter_order;

  for (genvar u = 0; u < 6; u++) begin : g_copy_splitter
    assign splitter_first[u] = dut.u_core.g_splitter[u].u_splitter.first_offset;
    assign splitter_take[u]  = dut.u_core.g_splitter[u].u_splitter.take;
    for (genvar m = 0; m < LANES; m++) begin : g_pos
      assign splitter_order[u][m * OFFSET_BITS +: OFFSET_BITS] = dut.u_core.g_splitter[u].u_splitter.pos[m];
    end
    for (genvar a = 0; a < LANES; a++) begin : g_row
      for (genvar b = a + 1; b < LANES; b++) begin : g_col
        assign splitter_order[u][LANES * OFFSET_BITS + a * LANES - a * (a + 1) / 2 + b - a - 1] =
          dut.u_core.g_splitter[u].u_splitter.ahead_up[a][b];
      end
    end
  end

  // Positions and pair order for one offset, packed as splitter_order is
  function automatic logic [ORDER_BITS-1:0] lane_order(input logic [OFFSET_BITS-1:0] offset);
    int k;
    lane_order = '0;
    for (int m = 0; m < LANES; m++)
      lane_order[m * OFFSET_BITS +: OFFSET_BITS] = OFFSET_BITS'(m - int'(offset));
    k = LANES * OFFSET_BITS;
    for (int a = 0; a < LANES; a++)
      for (int b = a + 1; b < LANES; b++) begin
        lane_order[k] = int'(offset) >= a + 1 && int'(offset) <= b;
        k++;
      end
  endfunction

  // Take the highest flagged lane, as the splitters do
  function automatic logic [OFFSET_BITS-1:0] first_lane(input logic [LANES-1:0] flags);
    first_lane = '0;
    for (int m = 0; m < LANES; m++)
      if (flags[m])
        first_lane = OFFSET_BITS'(m);
  endfunction

  always @(posedge dut.clk_core)
    array_first <= first_lane(dut.u_core.u_array.cluster_first_next);

  int unsigned pick_compared[16];
  int unsigned pick_errors[16];
  int unsigned settings_errors[16];
  int unsigned first_compared[6];
  int unsigned first_errors[6];
  int unsigned order_errors[6];

  function automatic string pick_text(input logic [12:0] value);
    return $sformatf("cur_valid %b cur_slot %0d cur_group %0d cur_type %b cur_rank %0d", value[12], value[11:8],
                     value[7:4], value[3], value[2:0]);
  endfunction

  // Compare the core copies
  always @(negedge dut.clk_core) begin
    for (int g = 0; g < 16; g++) begin
      if (group_pick[g] !== extractor_pick) begin
        pick_errors[g]++;
        if (pick_errors[g] <= log_limit)
          $display("[%0d] FAIL copy u_core.u_array.g_copy[%0d] differs from u_core.u_extractor %s: %s, original %s",
                   crossing, g, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                   pick_text(group_pick[g]), pick_text(extractor_pick));
      end
      if (extractor_pick[12] !== 1'bx)
        pick_compared[g]++;

      if (group_settings[g] !== group_settings[0]) begin
        settings_errors[g]++;
        if (settings_errors[g] <= log_limit)
          $display("[%0d] FAIL copy u_core.u_array.g_copy[%0d] settings differ from g_copy[0] %s: %h, group 0 %h",
                   crossing, g, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                   group_settings[g], group_settings[0]);
      end
    end
    for (int u = 0; u < 6; u++)
      if (splitter_take[u] === 1'b1) begin
        first_compared[u]++;
        if (splitter_first[u] !== array_first) begin
          first_errors[u]++;
          if (first_errors[u] <= log_limit)
            $display("[%0d] FAIL copy u_core.first_offset taken by splitter %0d differs from the array's flags %s: %0d, original %0d",
                     crossing, u, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                     splitter_first[u], array_first);
        end
        if (splitter_order[u] !== lane_order(array_first)) begin
          order_errors[u]++;
          if (order_errors[u] <= log_limit)
            $display("[%0d] FAIL copy lane positions and strip order taken by splitter %0d differ from the array's flags %s: %h, original %h",
                     crossing, u, $sformatf("in clk_core cycle %0d at %0t", core_samples, $time),
                     splitter_order[u], lane_order(array_first));
        end
      end
  end

  // Planted copy faults
  // The full-length bench leaves these blocks out (NO_COPY_PLANTS). With their force statements
  // the simulator evaluates the forced nets and every reader of them in each time step, which
  // costs that bench about a quarter of its speed. A run that asks for them there fails.
`ifndef NO_COPY_PLANTS
  // Force one copy of each kind for one cycle
  // The plusarg +plant=copy holds each planted value from just after a rising edge to just after the
  // next falling edge, so exactly one sample sees it. The close delay copy loads only at a resync, so
  // it is forced back to its saved value for one more cycle. The design uses the planted values as
  // well, which can cost a hit, a register access or a gearing word, and a gearing copy then slips
  // its word position for a few cycles.
  logic [11:0] planted_bx;
  logic [5:0]  planted_close;
  logic [5:0]  kept_close;
  logic [3:0]  planted_reset;
  logic        planted_data_reset;
  logic [19:0] planted_address;
  logic        planted_toggle_gear;
  logic        planted_toggle_last;

  initial
    if ($test$plusargs("plant=copy")) begin
      wait (ready);
      wait (crossing >= end_crossing / 2);

      @(posedge dut.clk_core);
      #1;
      planted_bx = dut.u_core.g_board[2].u_builder.bx ^ 12'h800;
      kept_close = dut.u_core.g_board[1].u_builder.close_delay;
      planted_close = kept_close ^ 6'h20;
      planted_reset = dut.u_host.rx_in_reset ^ 4'b0010;
      planted_data_reset = !dut.g_board[3].u_rx.core_rst;
      planted_address = dut.g_board[0].reg_addr_board ^ 20'h00100;
      $display("[%0d] plant: u_core.g_board[2].u_builder.bx %0d, u_core.g_board[1].u_builder.close_delay %0d for one cycle",
               crossing, planted_bx, planted_close);
      $display("[%0d] plant: u_host.rx_in_reset %b, g_board[3].u_rx.core_rst %b for one cycle",
               crossing, planted_reset, planted_data_reset);
      force dut.u_core.g_board[2].u_builder.bx = planted_bx;
      force dut.u_core.g_board[1].u_builder.close_delay = planted_close;
      force dut.u_host.rx_in_reset = planted_reset;
      force dut.g_board[3].u_rx.core_rst = planted_data_reset;
      $display("[%0d] plant: g_board[0].reg_addr_board %05h for one cycle", crossing, planted_address);
      force dut.g_board[0].reg_addr_board = planted_address;
      @(negedge dut.clk_core);
      #1;
      release dut.u_core.g_board[2].u_builder.bx;
      force dut.u_core.g_board[1].u_builder.close_delay = kept_close;
      release dut.u_host.rx_in_reset;
      release dut.g_board[3].u_rx.core_rst;
      release dut.g_board[0].reg_addr_board;
      @(posedge dut.clk_core);
      #1;
      release dut.u_core.g_board[1].u_builder.close_delay;

      @(posedge dut.clk_gear);
      #1;
      planted_toggle_gear = !dut.u_lanes.g_lane[3].toggle_gear;
      planted_toggle_last = !dut.u_lanes.g_lane[3].toggle_last;
      $display("[%0d] plant: u_lanes.g_lane[3].toggle_gear and toggle_last inverted for one cycle", crossing);
      force dut.u_lanes.g_lane[3].toggle_gear = planted_toggle_gear;
      force dut.u_lanes.g_lane[3].toggle_last = planted_toggle_last;
      @(negedge dut.clk_gear);
      #1;
      release dut.u_lanes.g_lane[3].toggle_gear;
      release dut.u_lanes.g_lane[3].toggle_last;
    end

  // Force one core copy of each kind for one cycle
  // The first-strip offset is planted in a cycle in which splitter 2 takes a cluster, since only
  // those cycles are compared. A case without clusters never plants it.
  logic [3:0]             planted_slot;
  logic [3:0]             planted_write_slot;
  logic [OFFSET_BITS-1:0] planted_first;
  logic [LANES*LANES-1:0] planted_order;

  initial
    if ($test$plusargs("plant=copy")) begin
      wait (ready);
      wait (crossing >= end_crossing / 2);

      @(posedge dut.clk_core);
      #1;
      planted_slot = dut.u_core.u_array.g_copy[5].cur_slot ^ 4'h8;
      planted_write_slot = dut.u_core.u_array.g_copy[9].write_slot_copy ^ 4'h4;
      $display("[%0d] plant: u_core.u_array.g_copy[5].cur_slot %0d, g_copy[9].write_slot_copy %0d for one cycle",
               crossing, planted_slot, planted_write_slot);
      force dut.u_core.u_array.g_copy[5].cur_slot = planted_slot;
      force dut.u_core.u_array.g_copy[9].write_slot_copy = planted_write_slot;
      @(negedge dut.clk_core);
      #1;
      release dut.u_core.u_array.g_copy[5].cur_slot;
      release dut.u_core.u_array.g_copy[9].write_slot_copy;

      do begin
        @(posedge dut.clk_core);
        #1;
      end while (dut.u_core.g_splitter[2].u_splitter.take !== 1'b1);
      planted_first = ~dut.u_core.first_offset;
      planted_order = dut.u_core.first_order ^ (LANES * LANES)'(2);
      $display("[%0d] plant: u_core.first_offset %0d and the strip order of lanes 0 and 1 %b for one cycle, taken by splitter 2",
               crossing, planted_first, planted_order[1]);
      force dut.u_core.first_offset = planted_first;
      force dut.u_core.first_order = planted_order;
      @(negedge dut.clk_core);
      #1;
      release dut.u_core.first_offset;
      release dut.u_core.first_order;
    end

`else
  initial
    if ($test$plusargs("plant=copy"))
      check(0, "plant=copy: the copy plants are not built into this bench (NO_COPY_PLANTS)");

`endif

  // Close the copy comparisons
  function automatic void finish_copies();
    for (int b = 0; b < 4; b++) begin
      check(timebase_compared[b] > 0 && timebase_errors[b] == 0,
            $sformatf("copy u_core.g_board[%0d].u_builder step_first, bx, resync: %0d clk_core cycles compared, %0d differ",
                      b, timebase_compared[b], timebase_errors[b]));
      check(close_compared[b] > 0 && close_errors[b] == 0,
            $sformatf("copy u_core.g_board[%0d].u_builder close delay: %0d clk_core cycles compared, %0d differ",
                      b, close_compared[b], close_errors[b]));
      check(reset_compared[b] > 0 && reset_errors[b] == 0,
            $sformatf("copy u_host.rx_in_reset[%0d]: %0d clk_core cycles compared, %0d differ",
                      b, reset_compared[b], reset_errors[b]));
      check(data_reset_compared[b] > 0 && data_reset_errors[b] == 0,
            $sformatf("copy g_board[%0d].u_rx.core_rst: %0d clk_core cycles compared, %0d asserted one edge late, %0d differ",
                      b, data_reset_compared[b], data_reset_late[b], data_reset_errors[b]));
      check(address_compared[b] > 0 && address_errors[b] == 0,
            $sformatf("copy g_board[%0d].reg_addr_board: %0d clk_core cycles compared, %0d differ",
                      b, address_compared[b], address_errors[b]));
    end
    for (int l = 1; l < 9; l++)
      check(count_compared[l] > 0 && capture_compared[l] > 0 && lane_errors[l] == 0,
            $sformatf("copy u_lanes.g_lane[%0d]: %0d clk_gear cycles compared, the capture in %0d from cycle %0d, %0d differ",
                      l, count_compared[l], capture_compared[l], capture_first[l], lane_errors[l]));
    check_core_copies();
  endfunction

  // Close the core copy comparisons
  // A splitter may go without a cluster only in a case with fewer clusters than splitters.
  function automatic void check_core_copies();
    int unsigned takes;
    takes = 0;
    for (int u = 0; u < 6; u++)
      takes += first_compared[u];
    for (int g = 0; g < 16; g++)
      check(pick_compared[g] > 0 && pick_errors[g] == 0 && settings_errors[g] == 0,
            $sformatf("copy u_core.u_array.g_copy[%0d] pick: %0d clk_core cycles compared, %0d differ, settings %0d differ",
                      g, pick_compared[g], pick_errors[g], settings_errors[g]));
    for (int u = 0; u < 6; u++)
      check((first_compared[u] > 0 || takes < 6) && first_errors[u] == 0 && order_errors[u] == 0,
            $sformatf("copy u_core.g_splitter[%0d] first-strip offset: %0d takes compared of %0d, %0d differ, lane positions and strip order %0d differ",
                      u, first_compared[u], takes, first_errors[u], order_errors[u]));
  endfunction

`else
  // Skip the copy comparisons on the netlist, where synthesis renames or inverts the copies
  function automatic void finish_copies();
    $display("copies: not compared on the netlist");
  endfunction
`endif

`ifndef NETLIST
  // FRAMES_SENT reads against the count
  // The bus and the count in clk_out are sampled at the falling edge of clk_core, away from the edges of
  // both clocks. The read returns the Gray-coded copy, so its value must lie between the count three
  // cycles before the request and the count in the cycle of the acknowledge. A read path reset in that
  // span returns the count to 0, so the bounds are the lowest and highest count seen in it.
  localparam logic [19:0] FRAMES_SENT = 20'h00103;

  logic [31:0] frames_history[4];
  bit          frames_read_open = 0;
  logic [31:0] frames_low;
  logic [31:0] frames_high;
  int unsigned frames_reads = 0;
  int unsigned frames_moving = 0;
  int unsigned frames_outside = 0;

  always @(negedge dut.clk_core) begin
    for (int k = 3; k > 0; k--)
      frames_history[k] = frames_history[k - 1];
    frames_history[0] = dut.u_pkt.frames_sent;

    // Open the span at the first cycle of a read
    if (!frames_read_open && dut.reg_req === 1'b1 && dut.reg_we === 1'b0 && dut.reg_addr === FRAMES_SENT &&
        dut.reg_ack !== 1'b1) begin
      frames_read_open = 1;
      frames_low = frames_history[0];
      frames_high = frames_history[0];
      for (int k = 1; k < 4; k++) begin
        if (frames_history[k] < frames_low)
          frames_low = frames_history[k];
        if (frames_history[k] > frames_high)
          frames_high = frames_history[k];
      end
    end else if (frames_read_open) begin
      if (frames_history[0] < frames_low)
        frames_low = frames_history[0];
      if (frames_history[0] > frames_high)
        frames_high = frames_history[0];
    end

    // Compare the value at the acknowledge
    if (frames_read_open && dut.reg_ack === 1'b1) begin
      frames_read_open = 0;
      frames_reads++;
      if (frames_high != frames_low)
        frames_moving++;
      if (!(dut.reg_rdata >= frames_low && dut.reg_rdata <= frames_high)) begin
        frames_outside++;
        if (frames_outside <= log_limit)
          $display("[%0d] FRAMES_SENT read gives %0d, outside the count of %0d to %0d from three clk_core cycles before the request to the acknowledge",
                   crossing, dut.reg_rdata, frames_low, frames_high);
      end
    end else if (frames_read_open && dut.reg_req !== 1'b1) begin
      frames_read_open = 0;
    end
  end

  function automatic void finish_frames_sent();
    if (frames_reads > 0)
      check(frames_outside == 0,
            $sformatf("FRAMES_SENT reads against the count: %0d read, %0d while the count moved, %0d outside its span",
                      frames_reads, frames_moving, frames_outside));
  endfunction

`else
  function automatic void finish_frames_sent();
    $display("FRAMES_SENT reads: not compared on the netlist");
  endfunction
`endif

  // Calibrated hits at the spy outputs
  logic [31:0] got_cal0[$];
  logic [31:0] got_cal1[$];
  logic [31:0] got_cal2[$];
  logic [31:0] got_cal3[$];

  always @(posedge dut.g_board[0].u_cal.clk)
    if (dut.g_board[0].u_cal.spy_valid === 1'b1)
      got_cal0.push_back(dut.g_board[0].u_cal.spy_word);
  always @(posedge dut.g_board[1].u_cal.clk)
    if (dut.g_board[1].u_cal.spy_valid === 1'b1)
      got_cal1.push_back(dut.g_board[1].u_cal.spy_word);
  always @(posedge dut.g_board[2].u_cal.clk)
    if (dut.g_board[2].u_cal.spy_valid === 1'b1)
      got_cal2.push_back(dut.g_board[2].u_cal.spy_word);
  always @(posedge dut.g_board[3].u_cal.clk)
    if (dut.g_board[3].u_cal.spy_valid === 1'b1)
      got_cal3.push_back(dut.g_board[3].u_cal.spy_word);

  // Compare one board's hits as multisets, both lists sorted
  logic [31:0] sorted_expect[$];

  function automatic void compare_hits(input int board);
    int missing;
    int extra;
    int shown;
    int i;
    int j;
    sort_list.delete();
    case (board)
      0: foreach (expect_cal0[k]) sort_list.push_back(expect_cal0[k]);
      1: foreach (expect_cal1[k]) sort_list.push_back(expect_cal1[k]);
      2: foreach (expect_cal2[k]) sort_list.push_back(expect_cal2[k]);
      default: foreach (expect_cal3[k]) sort_list.push_back(expect_cal3[k]);
    endcase
    sort_work();
    sorted_expect.delete();
    foreach (sort_list[k]) sorted_expect.push_back(sort_list[k]);
    sort_list.delete();
    case (board)
      0: foreach (got_cal0[k]) sort_list.push_back(got_cal0[k]);
      1: foreach (got_cal1[k]) sort_list.push_back(got_cal1[k]);
      2: foreach (got_cal2[k]) sort_list.push_back(got_cal2[k]);
      default: foreach (got_cal3[k]) sort_list.push_back(got_cal3[k]);
    endcase
    sort_work();

    // Walk both sorted lists
    missing = 0;
    extra = 0;
    shown = 0;
    i = 0;
    j = 0;
    while (i < sorted_expect.size() || j < sort_list.size()) begin
      if (j >= sort_list.size() || (i < sorted_expect.size() && sorted_expect[i] < sort_list[j])) begin
        missing++;
        if (shown++ < log_limit)
          $display("[%0d] board %0d calibrated hit %08h expected, not seen", crossing, board, sorted_expect[i]);
        i++;
      end else if (i >= sorted_expect.size() || sort_list[j] < sorted_expect[i]) begin
        extra++;
        if (shown++ < log_limit)
          $display("[%0d] board %0d calibrated hit %08h seen, not expected", crossing, board, sort_list[j]);
        j++;
      end else begin
        i++;
        j++;
      end
    end
    check(missing == 0 && extra == 0,
          $sformatf("board %0d calibrated hits: %0d expected, %0d seen, %0d missing, %0d unexpected",
                    board, sorted_expect.size(), sort_list.size(), missing, extra));
  endfunction

  function automatic void progress();
    $display("[%0d] frames %0d passed %0d failed, host %0d of %0d commands, %0d time-outs, spy hits %0d %0d %0d %0d",
             crossing, u_out.slots_passed, u_out.slots_failed, host_done, n_host, host_timeouts,
             got_cal0.size(), got_cal1.size(), got_cal2.size(), got_cal3.size());
  endfunction

  // Close every check and exit
  task automatic finish_run();
    int reads;
    if (file_errors == 0) begin
      u_out.finish();
      for (int b = 0; b < 4; b++)
        compare_hits(b);
      if (host_done < n_host)
        check(0, $sformatf("host ran %0d of %0d commands by END", host_done, n_host));
      $display("[%0d] host: %0d commands, %0d bus time-outs", crossing, host_done, host_timeouts);
      u_host.finish();
      check(u_sdram.errors == 0, $sformatf("SDRAM model: %0d rule violations, %0d refreshes, %0d activates, %0d reads, %0d writes",
                                           u_sdram.errors, u_sdram.refreshes, u_sdram.activates, u_sdram.reads,
                                           u_sdram.writes));
    end else begin
      failed += file_errors;
      $display("%0d errors in the case files", file_errors);
    end
    check(checked_samples != 0 && unknown_samples == 0,
          $sformatf("control outputs known from 50 us after reset, %0d samples, %0d unknown %s",
                    checked_samples, unknown_samples, first_unknown));
    finish_copies();
    finish_frames_sent();
    // An empty spy comparison alone does not count as a checked case
    reads = 0;
    for (int i = 0; i < n_host; i++)
      if (host_kind[i] == HOST_READ || host_kind[i] == HOST_POLL || host_kind[i] == HOST_BURST ||
          host_kind[i] == HOST_STATUS || host_kind[i] == HOST_SPY_CHECK)
        reads++;
    if (passed + failed == 0 || (u_out.slots_passed + u_out.slots_failed + reads + expect_cal0.size() +
                                 expect_cal1.size() + expect_cal2.size() + expect_cal3.size() == 0)) begin
      $display("nothing was checked");
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "testbench failed");
    $finish;
  endtask

  // Read the case
  string case_dir;

  initial begin
    bx_clk_p = 1'b0;
    resync_p = 1'b0;
    crossing = 0;
    passed = 0;
    failed = 0;
    file_errors = 0;
    host_done = 0;
    host_timeouts = 0;
    end_crossing = 0;
    if (!$value$plusargs("log_limit=%d", log_limit))
      log_limit = 20;
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case=<folder>");
      file_errors++;
    end else begin
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      $display("case %s, seed %0d", case_dir, seed);
      read_stimulus({case_dir, "/stimulus.txt"});
      read_frames({case_dir, "/frames.txt"});
      read_calhits({case_dir, "/calhits.txt"});
      $display("stimulus: %0d lane words and markers, %0d lane errors, %0d resyncs, %0d clock changes, %0d host commands, END %0d",
               n_send, n_error, n_resync, n_clock, n_host, end_crossing);
      $display("frames: %0d slots, first checked %0d; calibrated hits: %0d %0d %0d %0d",
               n_slots, first_checked, expect_cal0.size(), expect_cal1.size(), expect_cal2.size(),
               expect_cal3.size());
    end
    if (file_errors > 0)
      finish_run();
    ready = 1;
  end

  // Supervisor steps, in the order of its state encoding
  function automatic string step_name(input int step);
    case (step)
      0: return "wait";
      1: return "local";
      2: return "back";
      3: return "switch";
      4: return "run";
      5: return "leave";
      6: return "left";
      default: return "unknown";
    endcase
  endfunction

  // Report the supervisor step, which the netlist does not keep in this encoding
  function automatic int supervisor_step();
`ifdef NETLIST
    return -1;
`else
    return int'(dut.u_supervisor.state);
`endif
  endfunction

`ifndef NETLIST
  always @(dut.u_supervisor.state)
    $display("[%0d] supervisor enters step %s", crossing, step_name(supervisor_step()));
`endif

  // Read the intended step of each clock stop, the stop level of PLL A and the slots of an early resync,
  // if the case gives them
  int    step_xing[$];
  string step_want[$];
  bit    step_met[$];

  task automatic read_steps(input string name);
    int    fd;
    int    line;
    int    a;
    int    first;
    int    last;
    int    fields;
    string text;
    string word;
    string step;
    string level;
    bit    known;
    fd = $fopen(name, "r");
    if (fd == 0)
      return;
    line = 0;
    while ($fgets(text, fd) > 0) begin
      line++;
      if (text.len() < 2 || text[0] == "#")
        continue;
      word = "";
      step = "";
      level = "";
      fields = $sscanf(text, "%s %d %s", word, a, step);

      // Make the outputs of PLL A stop with its reference
      if (word == "PLLSTOP") begin
        fields = $sscanf(text, "%s %s", word, level);
        if (fields != 2 || (level != "high" && level != "low"))
          check(0, $sformatf("%s line %0d is not PLLSTOP high or PLLSTOP low", name, line));
        else begin
`ifdef NETLIST
          check(0, $sformatf("%s line %0d: PLLSTOP needs the PLL model, which the netlist hides", name, line));
`else
          dut.u_clocks.u_pll_a.stop_mode = (level == "high") ? 2 : 1;
`endif
          u_out.pll_stops = 1;
          $display("steps: the outputs of PLL A stop %s with their reference", level);
        end
        continue;
      end

      // Take the slots that show whether an early resync was taken
      if (word == "TAKEN_OR_IDLE") begin
        fields = $sscanf(text, "%s %d %d", word, first, last);
        if (fields != 3 || first > last)
          check(0, $sformatf("%s line %0d is not TAKEN_OR_IDLE <first> <last>", name, line));
        else begin
          u_out.either_first = first;
          u_out.either_last = last;
          $display("steps: slots %0d to %0d carry the expected frames or idle words only", first, last);
        end
        continue;
      end

      known = 0;
      for (int k = 0; k < 7; k++)
        if (step == step_name(k))
          known = 1;
      if (fields != 3 || word != "STOP" || !known)
        check(0, $sformatf("%s line %0d is not STOP <crossing> <step>", name, line));
      else begin
        step_xing.push_back(a);
        step_want.push_back(step);
        step_met.push_back(0);
      end
    end
    $fclose(fd);
    $display("steps: %0d clock stops with an intended supervisor step", step_xing.size());
  endtask

  // Check the step of the supervisor at a clock stop
  function automatic void check_stop(input int a);
    string now;
    now = step_name(supervisor_step());
    foreach (step_xing[i])
      if (step_xing[i] == a) begin
        step_met[i] = 1;
        check(now == step_want[i], $sformatf("clock stop at %0d lands in step %s, intended %s",
                                             a, now, step_want[i]));
      end
  endfunction

  // Crossing clock, resync and the crossing count
  initial begin
    int  next_clock;
    int  next_resync;
    bit  running;
    wait (ready);
    if (file_errors == 0)
      read_steps({case_dir, "/steps.txt"});
    next_clock = 0;
    next_resync = 0;
    running = 1;
    for (int a = 0; a <= end_crossing + DRAIN_CROSSINGS; a++) begin
      wait_until(longint'(a) * CROSSING_PS);
      crossing = a;
      while (next_clock < n_clock && clock_xing[next_clock] <= a) begin
        running = clock_run[next_clock];
        if (running)
          $display("[%0d] crossing clock starts, supervisor in step %s", a,
                   step_name(supervisor_step()));
        else begin
          $display("[%0d] crossing clock stops, supervisor in step %s", a,
                   step_name(supervisor_step()));
          check_stop(a);
        end
        next_clock++;
      end
      if (running)
        bx_clk_p = 1'b1;
      if (a % 1000 == 0)
        progress();
      if (a == end_crossing)
        $display("[%0d] END", a);
      u_out.evaluate(a - SLOT_CHECK_LAG);

      // Hold resync high from just after the edge before crossing A to just after the edge of A
      #(RESYNC_DELAY_PS);
      while (next_resync < n_resync && resync_xing[next_resync] < a + 1)
        next_resync++;
      resync_p = next_resync < n_resync && resync_xing[next_resync] == a + 1;

      wait_until(longint'(a) * CROSSING_PS + longint'(CROSSING_PS) / 2);
      bx_clk_p = 1'b0;
    end
    foreach (step_xing[i])
      if (!step_met[i])
        check(0, $sformatf("no clock stop at %0d, intended for step %s", step_xing[i], step_want[i]));
    progress();
    finish_run();
  end
endmodule
