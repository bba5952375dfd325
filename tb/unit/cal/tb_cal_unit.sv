// Calibration unit testbench

`timescale 1ns / 1ps

module tb_cal_unit;

  localparam int BASE = 'h01000;
  localparam int CAL = BASE + 'h100;
  localparam int OFFSET = BASE + 'h200;
  localparam int TABLE = 'h10000;
  localparam int HIST = 'h20000;
  localparam int D = 44;

  localparam int REG_CONTROL = CAL + 'h0;
  localparam int REG_ENABLE = CAL + 'h1;
  localparam int REG_TIMEOUT = CAL + 'h2;
  localparam int REG_STATUS = CAL + 'h3;
  localparam int REG_FROZEN = CAL + 'h4;
  localparam int REG_STALE = CAL + 'h5;
  localparam int REG_BANK = CAL + 'h6;
  localparam int REG_SWAP_XING = CAL + 'h7;
  localparam int REG_REFUSED = CAL + 'h8;
  localparam int REG_EMPTY_HITS = CAL + 'h9;
  localparam int REG_SWAPS = CAL + 'hA;
  localparam int REG_HITS_IN = CAL + 'hB;
  localparam int REG_TEST_PULSES = CAL + 'hC;

  localparam int ST_IDLE = 0;
  localparam int ST_CLEAR = 1;
  localparam int ST_ACCUM = 2;
  localparam int ST_BUILD = 3;
  localparam int ST_SWAP = 4;

  string data_dir;

  // Clock and reset
  logic clk = 1'b0;
  always #6.25 clk = ~clk;
  logic rst = 1'b1;

  // Core timebase
  logic        step_first = 1'b1;
  logic [11:0] bx = 12'd0;
  logic        resync = 1'b0;
  logic        resync_request = 1'b0;
  longint      cycle = 0;

  // Lane FIFO model
  logic [3:0]       lane_valid = '0;
  logic [3:0][32:0] lane_data = '0;
  logic [3:0]       lane_pop;
  logic [32:0]      lane_queue[4][$];

  // Register bus
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [19:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // Outputs
  logic        wb_valid;
  logic [31:0] wb_word;
  logic        wb_marker;
  logic [1:0]  wb_lane;
  logic        spy_valid;
  logic [31:0] spy_word;

  cal_unit #(.BASE(BASE), .BOARD(0)) dut (
    .clk(clk), .rst(rst),
    .lane_valid(lane_valid), .lane_data(lane_data), .lane_pop(lane_pop),
    .step_first(step_first), .bx(bx), .resync(resync), .close_delay(6'(D)),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .wb_valid(wb_valid), .wb_word(wb_word), .wb_marker(wb_marker), .wb_lane(wb_lane),
    .spy_valid(spy_valid), .spy_word(spy_word)
  );

  // Reference state of the unit
  logic [13:0] table_ref[2][32][256];
  logic [13:0] offset_ref[32];
  logic [31:0] bank_ref = '0;
  logic [31:0] enable_ref = '1;
  int          hist_ref[32][256];
  int          count_ref[32];
  logic [31:0] frozen_ref = '0;
  logic        accumulating = 1'b0;
  logic        hist_physics_ref = 1'b0;
  int          exponent_ref = 17;
  logic        swap_pending = 1'b0;
  logic [31:0] swap_set = '0;
  logic [11:0] swap_m = '0;
  int          refused_ref = 0;
  int          empty_hits_ref = 0;
  int          swaps_ref = 0;
  int          hits_in_ref = 0;
  int          pulses_ref = 0;

  // Expected outputs per lane, bit 32 marks a resync marker
  logic [32:0] expect_wb[4][$];
  logic [31:0] expect_spy[4][$];

  // Results
  string case_name = "reset";
  int    errors = 0;
  int    checks = 0;
  int    passed = 0;
  int    failed = 0;
  string failed_cases[$];
  int    pops_lane[4] = '{0, 0, 0, 0};
  longint pop_cycles = 0;
  logic  in_reset_check = 1'b0;

  // Report a failed check
  function automatic void fail(string text);
    errors++;
    if (errors <= 12) $display("  FAIL [%s] cycle %0d: %s", case_name, cycle, text);
    else if (errors == 13) $display("  FAIL [%s] further errors not shown", case_name);
  endfunction

  function automatic void check_equal(string what, longint got, longint want);
    checks++;
    if (got != want) fail($sformatf("%s is 0x%0h, expected 0x%0h", what, got, want));
  endfunction

  // Calibrate one FE word from the specification's 26-bit sum
  function automatic logic [31:0] calibrated(logic [31:0] hit, logic [12:0] entry,
                                             logic [13:0] offset);
    logic [25:0] base;
    logic [25:0] sum;
    base = {hit[22:8], 11'b0};
    sum = base + 26'(entry >> 1) + {{12{offset[13]}}, offset};
    return {hit[31:26], sum};
  endfunction

  function automatic int bank_of(int channel, logic [11:0] crossing);
    logic [11:0] distance;
    distance = crossing - swap_m;
    if (swap_pending && swap_set[channel]) return (distance < 12'd2048) ? int'(!bank_ref[channel]) : int'(bank_ref[channel]);
    return int'(bank_ref[channel]);
  endfunction

  // Turn a popped lane entry into expected outputs
  function automatic void popped(int lane, logic [32:0] entry);
    int channel;
    int code;
    int bank;
    logic [13:0] word;
    logic [31:0] result;
    if (entry[32]) begin
      expect_wb[lane].push_back(entry);
      return;
    end
    channel = int'(entry[31:27]);
    code = int'(entry[7:0]);
    if (channel % 4 != lane) $display("  testbench error: channel %0d on lane %0d", channel, lane);
    bank = bank_of(channel, entry[22:11]);
    word = table_ref[bank][channel][code];
    result = calibrated(entry[31:0], word[12:0], offset_ref[channel]);
    hits_in_ref++;
    if (entry[26]) pulses_ref++;
    if (word[13]) empty_hits_ref++;
    if (!entry[26]) expect_wb[lane].push_back({1'b0, result});
    expect_spy[lane].push_back(result);

    // Histogram the first 2^n hits of each enabled channel
    if (accumulating && (entry[26] || hist_physics_ref) && enable_ref[channel] && !frozen_ref[channel]) begin
      hist_ref[channel][code]++;
      count_ref[channel]++;
      if (count_ref[channel] == (1 << exponent_ref)) frozen_ref[channel] = 1'b1;
    end
  endfunction

  // Timebase, two cycles a step
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (step_first) begin
      step_first <= 1'b0;
    end else begin
      step_first <= 1'b1;
      if (resync_request) begin
        bx <= 12'd0;
        resync <= 1'b1;
        resync_request <= 1'b0;
      end else begin
        bx <= bx + 12'd1;
        resync <= 1'b0;
      end
    end
  end

  // Flip the reference banks at step M + D
  always @(posedge clk) begin
    if (step_first && swap_pending && bx == swap_m + 12'(D)) begin
      bank_ref = bank_ref ^ swap_set;
      swap_pending = 1'b0;
      swaps_ref++;
    end
  end

  // Lane FIFOs, first-word fall-through
  // Host table and offset writes enter the reference in the cycle in which the unit performs them, so hits
  // popped before it take the old entry and later hits the new one. They are applied here, ahead of the
  // pops of the same edge, to avoid a race between two always blocks.
  int resync_swap_writes = 0;
  logic [11:0] swap_ahead_seen = '0;

  // Reference counts at the request, the free slot and the acknowledge of each access
  // Each is taken ahead of the pops of its edge, so it holds the hits taken before that cycle. A host slot
  // is the one cycle of the access in which waiting lane entries are not taken.
  logic access_open = 1'b0;
  int   hits_at_request = 0;
  int   pulses_at_request = 0;
  int   hits_at_ack = 0;
  int   pulses_at_ack = 0;
  int   free_slots = 0;
  int   watch_channel = 0;
  int   watch_code = 0;
  int   watch_at_slot = 0;

  // Build writes and host table reads seen at the table
  longint      build_write_cycle[logic [13:0]];
  logic [12:0] last_build_entry = '0;
  longint      last_build_cycle = -1;
  longint      table_read_cycle = -1;
  logic [13:0] table_read_address = '0;

  always @(posedge clk) begin
    if (!rst && dut.b5_write) begin
      build_write_cycle[dut.b5_addr] = cycle;
      last_build_entry = dut.b5_addr[12:0];
      last_build_cycle = cycle;
    end
    if (!rst && dut.s1_host && dut.s1_slot == 2'd0) begin
      table_read_cycle = cycle;
      table_read_address = dut.table_read_addr;
    end
  end

  always @(posedge clk) begin
    if (!rst && dut.write_offset) offset_ref[dut.host_addr[4:0]] = dut.host_wdata[13:0];
    if (!rst && dut.host_table_write)
      table_ref[dut.host_addr[13]][dut.host_addr[12:8]][dut.host_addr[7:0]] = dut.host_wdata[13:0];
    if (!rst && dut.swap_request && dut.resync_now) resync_swap_writes++;
    if (!rst && dut.swap_request) swap_ahead_seen = dut.swap_ahead;
    if (access_open && reg_ack) begin
      access_open = 1'b0;
      hits_at_ack = hits_in_ref;
      pulses_at_ack = pulses_ref;
    end else if (access_open && !reg_req) begin
      access_open = 1'b0;
    end else if (!access_open && !rst && reg_req && !reg_ack) begin
      access_open = 1'b1;
      hits_at_request = hits_in_ref;
      pulses_at_request = pulses_ref;
      free_slots = 0;
    end
    if (access_open && lane_valid != '0 && (lane_valid & lane_pop) == '0) begin
      free_slots++;
      watch_at_slot = hist_ref[watch_channel][watch_code];
    end
    for (int l = 0; l < 4; l++) begin
      if (lane_valid[l] && lane_pop[l]) begin
        if (rst) fail($sformatf("lane %0d popped during reset", l));
        popped(l, lane_queue[l].pop_front());
        pops_lane[l]++;
      end
    end
    for (int l = 0; l < 4; l++) begin
      lane_valid[l] <= lane_queue[l].size() > 0;
      lane_data[l] <= (lane_queue[l].size() > 0) ? lane_queue[l][0] : 33'd0;
    end
  end

  // Compare outputs with the expected words of each lane
  int reset_age = 0;
  always @(posedge clk) begin
    logic [32:0] want_wb;
    logic [31:0] want_spy;
    reset_age <= rst ? reset_age + 1 : 0;
    if (rst) begin

      // Drop what was in flight, and allow registered outputs one cycle
      if (reset_age == 0) reference_reset();
      if (reset_age > 0 && (wb_valid || spy_valid)) fail("output valid during reset");
      if (reset_age > 0 && reg_ack) fail("register acknowledge during reset");
    end else begin
      if (wb_valid) begin
        checks++;
        if (expect_wb[wb_lane].size() == 0) begin
          fail($sformatf("unexpected window builder output marker %0d lane %0d word %08h",
                         wb_marker, wb_lane, wb_word));
        end else begin
          want_wb = expect_wb[wb_lane].pop_front();
          if (want_wb[32] != wb_marker || (!wb_marker && want_wb[31:0] != wb_word))
            fail($sformatf("window builder lane %0d gave marker %0d word %08h, expected marker %0d word %08h",
                           wb_lane, wb_marker, wb_word, want_wb[32], want_wb[31:0]));
          if (!wb_marker && wb_word[26]) fail("flagged hit reached the window builder");
        end
      end
      if (spy_valid) begin
        checks++;
        if (expect_spy[spy_word[28:27]].size() == 0) begin
          fail($sformatf("unexpected spy word %08h", spy_word));
        end else begin
          want_spy = expect_spy[spy_word[28:27]].pop_front();
          if (want_spy != spy_word)
            fail($sformatf("spy lane %0d gave %08h, expected %08h", spy_word[28:27], spy_word, want_spy));
        end
      end
    end
  end

  `include "reg_bus_task.svh"

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] unused;
    logic acked;
    bus(1'b1, address, data, unused, acked);
    checks++;
    if (!acked) fail($sformatf("no acknowledge for write of %05h", address));
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    logic acked;
    bus(1'b0, address, 32'd0, data, acked);
    checks++;
    if (!acked) fail($sformatf("no acknowledge for read of %05h", address));
  endtask

  task automatic reg_expect(input int address, input logic [31:0] mask, input logic [31:0] want,
                            input string name);
    logic [31:0] data;
    reg_read(address, data);
    check_equal(name, data & mask, want & mask);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_step(input logic [11:0] k);
    do @(posedge clk); while (!(step_first && bx == k));
  endtask

  task automatic wait_state(input int state, input int limit, input string what);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while (data[2:0] != 3'(state) && tries < limit);
    checks++;
    if (data[2:0] != 3'(state)) fail($sformatf("%s: CAL_STATUS stays %0d, expected %0d", what, data[2:0], state));
  endtask

  // Wait for every queue to empty, then for the pipeline
  task automatic drain();
    int waited;
    waited = 0;
    while ((lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size()) > 0
           && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    wait_cycles(40);
    for (int l = 0; l < 4; l++) begin
      checks++;
      if (lane_queue[l].size() != 0) fail($sformatf("lane %0d never drained, %0d entries left", l, lane_queue[l].size()));
      if (expect_wb[l].size() != 0) fail($sformatf("%0d window builder words of lane %0d never came", expect_wb[l].size(), l));
      if (expect_spy[l].size() != 0) fail($sformatf("%0d spy words of lane %0d never came", expect_spy[l].size(), l));
      expect_wb[l].delete();
      expect_spy[l].delete();
    end
  endtask

  task automatic begin_case(input string name);
    case_name = name;
    errors = 0;
    checks = 0;
    $display("case %s: running", name);
  endtask

  task automatic end_case();
    drain();
    if (errors == 0) begin
      passed++;
      $display("case %s: PASS (%0d checks)", case_name, checks);
    end else begin
      failed++;
      failed_cases.push_back(case_name);
      $display("case %s: FAIL (%0d of %0d checks failed)", case_name, errors, checks);
    end
  endtask

  // Stimulus words
  function automatic logic [32:0] hit_word(int channel, logic flag, logic [11:0] crossing, int tick, int code);
    return {1'b0, 5'(channel), flag, 3'($urandom_range(0, 7)), crossing, 3'(tick), 8'(code)};
  endfunction

  function automatic logic [32:0] random_hit(int channel, logic flag);
    return {1'b0, 5'(channel), flag, 18'($urandom), 8'($urandom)};
  endfunction

  task automatic push(input logic [32:0] entry);
    int lane;
    lane = entry[32] ? 0 : int'(entry[28:27]);
    lane_queue[lane].push_back(entry);
  endtask

  task automatic push_marker(input int lane);
    lane_queue[lane].push_back({1'b1, 32'd0});
  endtask

  // Keep a lane topped up from a generated file
  task automatic stream_file(input int lane, input string path);
    int fd;
    int got;
    logic [32:0] value;
    int sent;
    int next_report;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    sent = 0;
    next_report = 262144;
    while (!$feof(fd)) begin
      while (lane_queue[lane].size() < 8 && !$feof(fd)) begin
        got = $fscanf(fd, "%h\n", value);
        if (got == 1) begin
          lane_queue[lane].push_back(value);
          sent++;
        end
      end
      @(posedge clk);
      if (sent >= next_report) begin
        $display("  lane %0d: %0d hits sent", lane, sent);
        next_report += 262144;
      end
    end
    $fclose(fd);
  endtask

  // Compare a whole bank, or the histogram, with the reference
  task automatic check_bank(input int bank, input logic [31:0] channels, input string what);
    logic [31:0] data;
    int bad;
    bad = 0;
    for (int c = 0; c < 32; c++) begin
      if (!channels[c]) continue;
      for (int k = 0; k < 256; k++) begin
        reg_read(TABLE + (bank << 13) + (c << 8) + k, data);
        checks++;
        if (data[13:0] != table_ref[bank][c][k]) begin
          bad++;
          if (bad <= 8) fail($sformatf("%s bank %0d channel %0d code %0d reads %04h, expected %04h",
                                       what, bank, c, k, data[13:0], table_ref[bank][c][k]));
        end
      end
    end
    if (bad > 8) fail($sformatf("%s: %0d table words differ in all", what, bad));
  endtask

  task automatic check_hist(input logic [31:0] channels, input string what);
    logic [31:0] data;
    int bad;
    bad = 0;
    for (int c = 0; c < 32; c++) begin
      if (!channels[c]) continue;
      for (int k = 0; k < 256; k++) begin
        reg_read(HIST + (c << 8) + k, data);
        checks++;
        if (int'(data[17:0]) != hist_ref[c][k]) begin
          bad++;
          if (bad <= 8) fail($sformatf("%s channel %0d code %0d counts %0d, expected %0d",
                                       what, c, k, data[17:0], hist_ref[c][k]));
        end
      end
    end
    if (bad > 8) fail($sformatf("%s: %0d counts differ in all", what, bad));
  endtask

  // Check the counters against the reference
  task automatic check_counters();
    reg_expect(REG_REFUSED, '1, refused_ref, "CAL_REFUSED");
    reg_expect(REG_EMPTY_HITS, '1, empty_hits_ref, "EMPTY_CODE_HITS");
    reg_expect(REG_SWAPS, '1, swaps_ref, "CAL_SWAPS");
    reg_expect(REG_HITS_IN, '1, hits_in_ref, "HITS_IN");
    reg_expect(REG_TEST_PULSES, '1, pulses_ref, "TEST_PULSES");
    reg_expect(REG_BANK, '1, bank_ref, "CAL_BANK");
  endtask

  // Start a run and wait for accumulation
  task automatic start_run(input int exponent, input logic auto_swap, input logic [31:0] enable,
                           input int during_clear = 0);
    reg_write(REG_ENABLE, enable);
    reg_write(REG_CONTROL, {19'd0, 5'(exponent), 6'd0, auto_swap, 1'b0});
    reg_write(REG_CONTROL, {19'd0, 5'(exponent), 6'd0, auto_swap, 1'b1});

    // Hits read during the clear are not histogrammed
    for (int i = 0; i < during_clear; i++) push(hit_word(13, 1, 12'(i), 0, 77));
    if (during_clear > 0) begin
      drain();
      reg_expect(REG_STATUS, 32'h7, ST_CLEAR, "CAL_STATUS after hits during the clear");
    end
    wait_state(ST_ACCUM, 10000, "clear");
    reference_start(exponent, enable);
  endtask

  // Clear the reference histogram at the start of accumulation
  task automatic reference_start(input int exponent, input logic [31:0] enable);
    enable_ref = enable;
    exponent_ref = exponent;
    frozen_ref = '0;
    for (int c = 0; c < 32; c++) begin
      count_ref[c] = 0;
      for (int k = 0; k < 256; k++) hist_ref[c][k] = 0;
    end
    accumulating = 1'b1;
  endtask

  // Build the expected idle bank of every frozen channel
  task automatic build_reference();
    int below;
    int idle;
    accumulating = 1'b0;
    swap_set = frozen_ref;
    for (int c = 0; c < 32; c++) begin
      if (!frozen_ref[c]) continue;
      idle = int'(!bank_ref[c]);
      below = 0;
      for (int k = 0; k < 256; k++) begin
        table_ref[idle][c][k][12:0] = 13'(((2 * below) + hist_ref[c][k]) >> (exponent_ref - 11));
        table_ref[idle][c][k][13] = (hist_ref[c][k] == 0);
        below += hist_ref[c][k];
      end
    end
  endtask

  // Arm the swap at bx + distance
  task automatic arm_swap(input int distance);
    logic [11:0] m;
    m = bx + 12'(distance);
    reg_write(REG_SWAP_XING, {20'd0, m});
    swap_m = m;
    swap_pending = 1'b1;
    reg_expect(REG_SWAP_XING, 32'hFFF, m, "CAL_SWAP_XING after arming");
    $display("  swap armed at M = %0d, bx = %0d", m, bx);
  endtask

  task automatic write_refused(input int address, input logic [31:0] data, input string what);
    reg_write(address, data);
    refused_ref++;
    reg_expect(REG_REFUSED, '1, refused_ref, {"CAL_REFUSED after ", what});
  endtask

  // Reset the reference after a clk_core reset
  function automatic void reference_reset();
    hits_in_ref = 0;
    pulses_ref = 0;
    refused_ref = 0;
    empty_hits_ref = 0;
    swaps_ref = 0;
    accumulating = 1'b0;
    hist_physics_ref = 1'b0;
    enable_ref = '1;
    exponent_ref = 17;
    for (int l = 0; l < 4; l++) begin
      expect_wb[l].delete();
      expect_spy[l].delete();
    end
  endfunction

  // Cases
  task automatic case_defaults();
    logic [31:0] data;
    logic acked;
    int foreign[6] = '{'h02100, 'h01400, 'h01000, 'h14000, 'h22000, 'h00200};
    begin_case("power-up registers and tables");
    reg_expect(REG_CONTROL, '1, 32'h00001100, "CAL_CONTROL");
    reg_expect(REG_ENABLE, '1, 32'hFFFFFFFF, "CAL_ENABLE");
    reg_expect(REG_TIMEOUT, '1, 0, "CAL_TIMEOUT");
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS");
    reg_expect(REG_FROZEN, '1, 0, "CAL_FROZEN");
    reg_expect(REG_STALE, '1, 0, "CAL_STALE");
    reg_expect(REG_SWAP_XING, '1, 0, "CAL_SWAP_XING");
    check_counters();
    for (int c = 0; c < 32; c++) reg_expect(OFFSET + c, 32'h3FFF, 0, $sformatf("OFFSET %0d", c));
    check_bank(0, '1, "power-up");
    check_bank(1, '1, "power-up");

    // Exponent outside 11 to 17 reads back as 17
    reg_write(REG_CONTROL, 32'h00000500);
    reg_expect(REG_CONTROL, '1, 32'h00001100, "CAL_CONTROL after exponent 5");
    reg_write(REG_CONTROL, 32'h00001200);
    reg_expect(REG_CONTROL, '1, 32'h00001100, "CAL_CONTROL after exponent 18");
    reg_write(REG_CONTROL, 32'h00000C00);
    reg_expect(REG_CONTROL, '1, 32'h00000C00, "CAL_CONTROL after exponent 12");
    reg_write(REG_CONTROL, 32'h00001100);

    // Other boards' windows are not acknowledged
    foreach (foreign[i]) begin
      int address;
      address = foreign[i];
      bus(1'b0, address, 0, data, acked);
      checks++;
      if (acked) fail($sformatf("read of %05h outside the window was acknowledged", address));
    end
    end_case();
  endtask

  task automatic case_arithmetic();
    int offsets[8] = '{5, -3, 8191, -8192, 0, 1234, -1, 77};
    int entries[7] = '{4096, 0, 4095, 1, 2048, 4097, 8191};
    begin_case("calibrated word sum, carry and borrow");

    // Write offsets and a few table entries of bank 0
    for (int c = 0; c < 32; c++) begin
      offset_ref[c] = 14'(offsets[c % 8] + ((c / 8) * 3));
      reg_write(OFFSET + c, {18'd0, offset_ref[c]});
    end
    for (int c = 0; c < 32; c++) reg_expect(OFFSET + c, 32'h3FFF, offset_ref[c], $sformatf("OFFSET %0d", c));
    foreach (entries[i]) begin
      for (int c = 0; c < 4; c++) begin
        table_ref[0][c][249 + i] = 14'(entries[i]);
        reg_write(TABLE + (c << 8) + 249 + i, entries[i]);
      end
    end
    table_ref[0][6][9] = 14'h2000 | 14'd100;
    reg_write(TABLE + (6 << 8) + 9, 32'h2000 | 100);
    reg_expect(TABLE + (6 << 8) + 9, 32'h3FFF, 32'h2064, "table word with its empty flag");
    check_bank(0, 32'h0000_004F, "host-written");

    // Carry into the next crossing, wrap of the crossing count, borrow
    push(hit_word(0, 0, 12'd100, 7, 249));
    push(hit_word(0, 0, 12'd4095, 7, 249));
    push(hit_word(3, 0, 12'd0, 0, 250));
    push(hit_word(3, 0, 12'd17, 3, 250));
    push(hit_word(1, 0, 12'd4095, 7, 250));
    push(hit_word(2, 0, 12'd4095, 7, 251));
    push(hit_word(2, 0, 12'd9, 7, 255));
    push(hit_word(6, 0, 12'd20, 2, 9));
    push(hit_word(6, 1, 12'd20, 2, 9));
    for (int l = 0; l < 4; l++) push_marker(l);

    // Random hits on every channel and code
    for (int i = 0; i < 4000; i++) push(random_hit($urandom_range(0, 31), 1'b0));
    for (int l = 0; l < 4; l++) push_marker(l);
    for (int i = 0; i < 400; i++) push(random_hit($urandom_range(0, 31), 1'b0));
    drain();
    check_counters();
    end_case();
  endtask

  task automatic case_test_pulses();
    begin_case("test pulses reach the spy path only (R9)");
    for (int i = 0; i < 3000; i++) begin
      push(random_hit($urandom_range(0, 31), 1'($urandom_range(0, 2) == 0)));
      if (i % 500 == 0) push_marker($urandom_range(0, 3));
    end
    drain();
    check_counters();
    end_case();
  endtask

  task automatic case_forwarding();
    longint first_cycle;
    int first_pops;
    int rate_pops;
    begin_case("histogram forwarding, one hit per cycle");
    start_run(17, 1'b0, '1, 200);

    // Back-to-back hits of lane 0 on one code, then distances of 2, 3 and 4
    wait_cycles(4);
    for (int i = 0; i < 400; i++) push(hit_word(0, 1, 12'(i), i % 8, 10));
    first_pops = pops_lane[0];
    first_cycle = cycle;
    wait_cycles(200);
    rate_pops = pops_lane[0] - first_pops;
    $display("  lane 0 alone: %0d pops in 200 cycles", rate_pops);
    checks++;
    if (rate_pops < 195) fail($sformatf("one busy lane is read at %0d entries per 200 cycles, not one per cycle", rate_pops));
    drain();
    for (int i = 0; i < 300; i++) push(hit_word(4, 1, 12'(i), 0, 20 + (i % 2)));
    for (int i = 0; i < 300; i++) push(hit_word(8, 1, 12'(i), 0, 30 + (i % 3)));
    for (int i = 0; i < 300; i++) push(hit_word(12, 1, 12'(i), 0, 40 + (i % 4)));
    for (int i = 0; i < 300; i++) push(hit_word(16, 1, 12'(i), 0, (i % 5 == 0) ? 60 : 61));
    for (int i = 0; i < 2000; i++) push(hit_word(20, 1, 12'(i), 0, $urandom_range(0, 3)));
    drain();

    // Four busy lanes give one entry per cycle in all
    for (int i = 0; i < 400; i++) begin
      push(hit_word(1, 1, 12'(i), 0, 5));
      push(hit_word(2, 1, 12'(i), 0, 5));
      push(hit_word(3, 1, 12'(i), 0, 5));
      push(hit_word(24, 1, 12'(i), 0, 5 + (i % 2)));
    end
    wait_cycles(4);
    first_pops = pops_lane[0] + pops_lane[1] + pops_lane[2] + pops_lane[3];
    wait_cycles(400);
    rate_pops = pops_lane[0] + pops_lane[1] + pops_lane[2] + pops_lane[3] - first_pops;
    $display("  four lanes: %0d pops in 400 cycles", rate_pops);
    checks++;
    if (rate_pops < 396) fail($sformatf("four busy lanes are read at %0d entries per 400 cycles", rate_pops));

    // Physics hits are not histogrammed unless HIST_PHYSICS is set
    for (int i = 0; i < 500; i++) push(hit_word(5, 0, 12'(i), 0, 70));
    drain();
    reg_write(REG_CONTROL, 32'h00001104);
    hist_physics_ref = 1'b1;
    for (int i = 0; i < 333; i++) push(hit_word(7, 0, 12'(i), 0, 71));
    drain();
    reg_write(REG_CONTROL, 32'h00001100);
    hist_physics_ref = 1'b0;
    for (int i = 0; i < 100; i++) push(hit_word(7, 0, 12'(i), 0, 72));
    drain();
    wait_cycles(10);
    check_hist('1, "forwarding");
    reg_expect(REG_FROZEN, '1, 0, "CAL_FROZEN");
    reg_expect(REG_STATUS, 32'h7, ST_ACCUM, "CAL_STATUS");
    check_counters();
    end_case();
  endtask

  task automatic case_full_build();
    int fd;
    int got;
    logic [31:0] value;
    int bad;
    begin_case("full 2^17-hit build of every channel");
    start_run(17, 1'b0, '1);
    fork
      stream_file(0, {data_dir, "/lane0.hex"});
      stream_file(1, {data_dir, "/lane1.hex"});
      stream_file(2, {data_dir, "/lane2.hex"});
      stream_file(3, {data_dir, "/lane3.hex"});
    join
    $display("  stream sent at cycle %0d", cycle);
    drain();
    wait_state(ST_SWAP, 20000, "build");
    $display("  build done at cycle %0d", cycle);
    reg_expect(REG_FROZEN, '1, '1, "CAL_FROZEN");
    reg_expect(REG_STALE, '1, 0, "CAL_STALE");

    // Compare the testbench's own counts with the generated ones
    bad = 0;
    fd = $fopen({data_dir, "/hist.hex"}, "r");
    for (int c = 0; c < 32; c++)
      for (int k = 0; k < 256; k++) begin
        got = $fscanf(fd, "%h\n", value);
        if (got != 1 || int'(value) != hist_ref[c][k]) bad++;
      end
    $fclose(fd);
    checks++;
    if (bad != 0) fail($sformatf("testbench histogram differs from the generated one in %0d codes", bad));
    build_reference();
    bad = 0;
    fd = $fopen({data_dir, "/table.hex"}, "r");
    for (int c = 0; c < 32; c++)
      for (int k = 0; k < 256; k++) begin
        got = $fscanf(fd, "%h\n", value);
        if (got != 1 || value[13:0] != table_ref[1][c][k]) bad++;
      end
    $fclose(fd);
    checks++;
    if (bad != 0) fail($sformatf("testbench table differs from the generated one in %0d codes", bad));

    check_hist('1, "full build");
    check_bank(1, '1, "built");
    check_bank(0, '1, "untouched");
    check_counters();
    end_case();
  endtask

  task automatic case_swap();
    logic [11:0] m;
    logic [11:0] crossings[6];
    int order[4][$];
    begin_case("swap by crossing number against M (R4)");
    write_refused(TABLE + (1 << 13) + (3 << 8) + 3, 32'h0000_0123, "table write to the idle bank while the swap waits");
    write_refused(TABLE + (3 << 8) + 3, 32'h0000_0123, "table write to the used bank while the swap waits");
    write_refused(REG_CONTROL, 32'h00001101, "START while the swap waits");
    write_refused(REG_SWAP_XING, {20'd0, bx + 12'(D)}, "M at bx + D");
    write_refused(REG_SWAP_XING, {20'd0, bx + 12'd2100}, "M at bx + 2100");
    write_refused(REG_SWAP_XING, {20'd0, bx - 12'd5}, "M behind bx");
    reg_expect(REG_STATUS, 32'h7, ST_SWAP, "CAL_STATUS");
    check_bank(1, 32'h0000_0008, "after refused writes");
    check_bank(0, 32'h0000_0008, "after refused writes");

    // Hits of M - 1 and M in mixed order on four lanes, lanes 2 and 3 late
    arm_swap(D + 40);
    m = swap_m;
    crossings = '{m - 12'd1, m, m - 12'd2, m + 12'd1, m + 12'd2047, m - 12'd2047};
    for (int i = 0; i < 24; i++) begin
      push(hit_word(8 + (i % 2), 0, crossings[(i * 5) % 6], i % 8, 10 + i * 9));
      push(hit_word(17 + 4 * (i % 3), 0, crossings[(i * 7 + 1) % 6], 7 - (i % 8), 200 + i));
    end
    for (int i = 0; i < 24; i++) push(hit_word(0, 1, crossings[i % 2], 3, 120 + i));
    wait_step(m - 12'd30);
    for (int i = 0; i < 24; i++) begin
      push(hit_word(10, 0, crossings[(i + 1) % 2], i % 8, 10 + i * 9));
      push(hit_word(11, 0, crossings[i % 2], i % 8, 10 + i * 9));
      push(hit_word(27, 0, crossings[i % 6], 7, 180 + i * 3));
    end
    wait_step(m + 12'(D) - 12'd8);
    reg_expect(REG_STATUS, 32'h7, ST_SWAP, "CAL_STATUS before step M + D");
    reg_expect(REG_BANK, '1, 0, "CAL_BANK before step M + D");
    for (int i = 0; i < 8; i++) begin
      push(hit_word(14, 0, m - 12'd1, i % 8, 50 + i));
      push(hit_word(15, 0, m, i % 8, 50 + i));
    end
    drain();

    // After step M + D every hit takes the new bank
    wait_step(m + 12'(D) + 12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after step M + D");
    for (int i = 0; i < 16; i++) begin
      push(hit_word(i, 0, m - 12'd1, i % 8, 40 + i));
      push(hit_word(16 + i, 0, m, i % 8, 40 + i));
    end
    drain();
    check_counters();
    end_case();
  endtask

  task automatic case_empty_codes();
    int channel;
    int last;
    begin_case("empty top codes carry into the next tick (R10)");
    for (int c = 0; c < 32; c++) begin
      last = -1;
      for (int k = 0; k < 256; k++) if (!table_ref[1][c][k][13]) last = k;
      for (int k = last + 1; k < 256; k += 7) begin
        checks++;
        if (table_ref[1][c][k][12:0] != 13'd4096) fail("testbench: top code entry is not 4096");
        push(hit_word(c, 0, 12'd4095, 7, k));
        push(hit_word(c, 0, 12'(c * 100), 7, k));
        push(hit_word(c, 0, 12'(c * 100), 2, k));
        push(hit_word(c, 1, 12'(c * 100), 2, k));
      end
      for (int k = 0; k < last; k++) if (table_ref[1][c][k][13]) push(hit_word(c, 0, 12'(k), 5, k));
    end
    drain();
    check_counters();
    end_case();
  endtask

  // Send 2^n flagged hits to the enabled channels of a mask, with a shape
  task automatic send_run(input int exponent, input logic [31:0] channels, input int short_channel,
                          input int short_count);
    int todo[32];
    int left;
    int channel;
    int code;
    for (int c = 0; c < 32; c++) todo[c] = channels[c] ? ((c == short_channel) ? short_count : (1 << exponent) + 40 * (c % 2)) : 0;
    left = 0;
    for (int c = 0; c < 32; c++) left += todo[c];
    while (left > 0) begin
      channel = $urandom_range(0, 31);
      if (todo[channel] == 0) continue;
      case (channel % 4)
        0: code = $urandom_range(0, 99);
        1: code = ($urandom_range(0, 3) == 0) ? 255 : $urandom_range(0, 127) * 2;
        2: code = $urandom_range(20, 230);
        default: code = $urandom_range(0, 255);
      endcase
      if (channel == 7) code = 128;
      while ((lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size()) > 24)
        @(posedge clk);
      push(hit_word(channel, 1, 12'($urandom), $urandom_range(0, 7), code));
      todo[channel]--;
      left--;
    end
  endtask

  // Accumulate and build exponent 11 on every channel, and wait for the swap
  task automatic short_build(input string what);
    start_run(11, 1'b0, '1);
    send_run(11, '1, -1, 0);
    wait_state(ST_SWAP, 20000, what);
    build_reference();
  endtask

  task automatic case_refused_during_build();
    logic [31:0] data;
    int tries;
    begin_case("host table write during a build is refused");
    start_run(11, 1'b0, '1);
    send_run(11, '1, -1, 0);

    // Catch the build and write into it
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while (data[2:0] != 3'(ST_BUILD) && tries < 20000);
    checks++;
    if (data[2:0] != 3'(ST_BUILD)) fail("build state never seen");
    write_refused(TABLE + (31 << 8) + 200, 32'h0000_0555, "table write to the idle bank during the build");
    write_refused(TABLE + (1 << 13) + (0 << 8) + 1, 32'h0000_0555, "table write to the used bank during the build");
    write_refused(REG_CONTROL, 32'h00000B01, "START during the build");

    // Write a channel that the build has already passed
    wait_cycles(6000);
    reg_read(REG_STATUS, data);
    $display("  CAL_STATUS %0d when channel 0 is written late in the build", data[2:0]);
    write_refused(TABLE + (0 << 8) + 5, 32'h0000_0777, "table write to a built channel");
    wait_state(ST_SWAP, 20000, "build");
    build_reference();
    reg_expect(REG_FROZEN, '1, '1, "CAL_FROZEN");
    reg_expect(REG_STALE, '1, 0, "CAL_STALE");
    check_hist('1, "n = 11");
    check_bank(0, '1, "built with n = 11");
    check_bank(1, '1, "in use");

    // A resync completes the armed swap at once
    arm_swap(D + 200);
    resync_request = 1'b1;
    wait_step(12'd0);
    bank_ref = bank_ref ^ swap_set;
    swap_pending = 1'b0;
    swaps_ref++;
    wait_step(12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after the resync");
    for (int i = 0; i < 400; i++) push(random_hit($urandom_range(0, 31), 1'($urandom_range(0, 1))));
    drain();
    check_counters();
    end_case();
  endtask

  task automatic case_dead_channel();
    logic [31:0] enable;
    logic [31:0] data;
    longint start_cycle;
    int timeout;
    begin_case("dead and short channels at timeout (R5)");
    timeout = 60000;
    enable = ~(32'd1 << 9);
    reg_write(REG_TIMEOUT, timeout);
    reg_expect(REG_TIMEOUT, '1, timeout, "CAL_TIMEOUT");
    start_run(11, 1'b0, enable);
    start_cycle = cycle;

    // Channel 17 is dead, channel 5 stops short, channel 9 is disabled
    send_run(11, ~(32'd1 << 17), 5, 1000);
    drain();
    reg_expect(REG_FROZEN, '1, ~((32'd1 << 5) | (32'd1 << 9) | (32'd1 << 17)), "CAL_FROZEN before the timeout");
    $display("  hits sent after %0d steps", (cycle - start_cycle) / 2);
    checks++;
    if (cycle - start_cycle > 2 * (timeout - 4000)) fail("testbench: hits took too long for the timeout check");
    while (cycle - start_cycle < 2 * (timeout - 2000)) @(posedge clk);
    reg_expect(REG_STATUS, 32'h7, ST_ACCUM, "CAL_STATUS 2000 steps before the timeout");
    for (int i = 0; i < 20; i++) push(hit_word(5, 1, 12'(i), 0, 3));
    drain();

    // Write the stale channels all through the build
    while (cycle - start_cycle < 2 * (timeout + 500)) begin
      reg_read(REG_STATUS, data);
      if (data[2:0] != 3'(ST_ACCUM)) break;
    end
    for (int i = 0; i < 4000; i++) begin
      reg_read(REG_STATUS, data);
      if (data[2:0] != 3'(ST_BUILD)) break;
      reg_write(TABLE + (1 << 13) + ((i % 2 ? 17 : 5) << 8) + (i % 256), 32'h0000_0999);
      refused_ref++;
    end
    wait_state(ST_SWAP, 20000, "build after the timeout");
    build_reference();
    reg_expect(REG_STALE, '1, (32'd1 << 5) | (32'd1 << 17), "CAL_STALE");
    reg_expect(REG_FROZEN, '1, frozen_ref, "CAL_FROZEN");
    check_hist('1, "timeout run");
    check_bank(0, '1, "after the timeout build");
    check_bank(1, '1, "after the timeout build");

    // Stale and disabled channels keep their bank through the swap
    arm_swap(D + 10);
    for (int i = 0; i < 16; i++) begin
      push(hit_word(5, 0, swap_m + 12'(i), 1, 40 + i));
      push(hit_word(17, 0, swap_m + 12'(i), 1, 40 + i));
      push(hit_word(9, 0, swap_m + 12'(i), 1, 40 + i));
      push(hit_word(4, 0, swap_m + 12'(i), 1, 40 + i));
      push(hit_word(6, 0, swap_m - 12'(i) - 12'd1, 1, 40 + i));
    end
    drain();
    wait_step(swap_m + 12'(D) + 12'd2);
    reg_expect(REG_BANK, '1, ~((32'd1 << 5) | (32'd1 << 9) | (32'd1 << 17)), "CAL_BANK after the swap");
    for (int i = 0; i < 16; i++) begin
      push(hit_word(5, 0, 12'(i), 1, 40 + i));
      push(hit_word(0, 0, 12'(i), 7, 100 + i));
    end
    reg_write(REG_TIMEOUT, 0);
    drain();
    check_counters();
    end_case();
  endtask

  task automatic case_auto_swap();
    logic [31:0] data;
    logic [11:0] seen;
    begin_case("automatic swap at bx + D");
    start_run(11, 1'b1, 32'h0000_00FF);
    send_run(11, 32'h0000_00FF, -1, 0);
    wait_state(ST_SWAP, 20000, "build");
    seen = bx;
    build_reference();
    reg_read(REG_SWAP_XING, data);
    swap_m = data[11:0];
    swap_pending = 1'b1;
    checks++;
    if (12'(swap_m - seen) > 12'(D) || 12'(swap_m - seen) < 12'(D - 20))
      fail($sformatf("automatic M = %0d with bx %0d when the build was seen done", swap_m, seen));
    for (int i = 0; i < 16; i++) push(hit_word(i % 8, 0, swap_m - 12'(i % 2), 0, 17 * i));
    wait_step(swap_m + 12'(D) - 12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_SWAP, "CAL_STATUS just before M + D");
    wait_step(swap_m + 12'(D) + 12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS just after M + D");
    check_bank(0, 32'h0000_00FF, "automatic swap");
    check_bank(1, 32'h0000_00FF, "automatic swap");
    drain();
    check_counters();
    end_case();
  endtask

  task automatic case_reset();
    logic [31:0] data;
    logic acked;
    begin_case("clk_core reset in mid-traffic");

    // Keep the lanes busy through the reset
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          while ((lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size()) > 12)
            @(posedge clk);
          push(random_hit($urandom_range(0, 31), 1'($urandom_range(0, 3) == 0)));
        end
      end
      begin
        wait_cycles(500);
        rst <= 1'b1;
        wait_cycles(20);
        rst <= 1'b0;

        // Read in the first cycle after the reset
        bus(1'b0, REG_BANK, 0, data, acked);
        checks++;
        if (!acked) fail("no acknowledge for a read in the first cycle after reset");
        check_equal("CAL_BANK read in the first cycle after reset", data, bank_ref);
        wait_cycles(300);

        // Write in the first cycle after a second reset
        rst <= 1'b1;
        wait_cycles(20);
        rst <= 1'b0;
        offset_ref[2] = 14'h2ABC;
        bus(1'b1, OFFSET + 2, 32'h2ABC, data, acked);
        checks++;
        if (!acked) fail("no acknowledge for a write in the first cycle after reset");
      end
    join
    drain();
    reg_expect(REG_CONTROL, '1, 32'h00001100, "CAL_CONTROL after reset");
    reg_expect(REG_ENABLE, '1, '1, "CAL_ENABLE after reset");
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after reset");
    for (int c = 0; c < 32; c++) reg_expect(OFFSET + c, 32'h3FFF, offset_ref[c], $sformatf("OFFSET %0d after reset", c));
    check_bank(0, '1, "after reset");
    check_bank(1, '1, "after reset");
    check_counters();
    end_case();
  endtask

  // Catch the build state by polling
  task automatic catch_build();
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_read(REG_STATUS, data);
      tries++;
    end while (data[2:0] != 3'(ST_BUILD) && tries < 20000);
    checks++;
    if (data[2:0] != 3'(ST_BUILD)) fail("build state never seen");
  endtask

  // Write M so that the unit takes it exactly ahead crossings ahead of BX
  task automatic write_m_ahead(input int ahead, output logic [11:0] m);
    logic [31:0] unused;
    logic acked;
    do @(posedge clk); while (step_first);
    m = bx + 12'd1 + 12'(ahead);
    bus(1'b1, REG_SWAP_XING, {20'd0, m}, unused, acked);
    checks++;
    if (!acked || swap_ahead_seen != 12'(ahead))
      fail($sformatf("testbench: M was taken %0d crossings ahead, not %0d", swap_ahead_seen, ahead));
  endtask

  task automatic case_meetings();
    int read_only[11] = '{REG_STATUS, REG_FROZEN, REG_STALE, REG_BANK, REG_REFUSED, REG_EMPTY_HITS, REG_SWAPS,
                          REG_HITS_IN, REG_TEST_PULSES, CAL + 'hD, CAL + 'hFF};
    logic [31:0] data;
    logic [31:0] frozen_before;
    logic [31:0] stale_before;
    logic [31:0] hist_before;
    longint      restart_cycle;
    int          probe_channel;
    int          probe_code;
    int          seen_old;
    int          seen_new;
    int          seen_both;
    int          read_channel[$];
    int          read_code[$];
    logic [13:0] read_value[$];
    logic [13:0] read_old[$];
    logic [11:0] first_m;
    logic        acked;
    int          lead;
    int          aim_offset;
    logic [12:0] aim_entry;
    logic [13:0] aim_address[$];
    logic [13:0] aim_value[$];
    logic [13:0] aim_old[$];
    longint      aim_cycle[$];
    int          aimed_same;
    int          aimed_apart;
    int          aimed_before;
    int          aimed_after;
    begin_case("requests that meet a run or a resync");

    // Write read-only and unlisted registers and a histogram word
    reg_read(REG_FROZEN, frozen_before);
    reg_read(REG_STALE, stale_before);
    reg_read(HIST + (2 << 8) + 9, hist_before);
    foreach (read_only[i]) reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_write(HIST + (2 << 8) + 9, 32'h0001_2345);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after writes to read-only registers");
    reg_expect(REG_FROZEN, '1, frozen_before, "CAL_FROZEN after a write");
    reg_expect(REG_STALE, '1, stale_before, "CAL_STALE after a write");
    reg_expect(HIST + (2 << 8) + 9, '1, hist_before, "histogram word after a write");
    check_counters();

    // START again in the middle of the clear, with a resync and histogram reads in it
    probe_channel = 3;
    probe_code = 0;
    for (int k = 0; k < 256; k++) if (hist_ref[probe_channel][k] != 0) probe_code = k;
    checks++;
    if (hist_ref[probe_channel][probe_code] == 0) fail("testbench: no counted code to read during the clear");
    reg_write(REG_ENABLE, '1);
    reg_write(REG_CONTROL, 32'h00000B00);

    // M while no build waits, with AUTO_SWAP clear
    write_refused(REG_SWAP_XING, {20'd0, bx + 12'd100}, "M while idle");
    reg_expect(REG_SWAP_XING, 32'hFFF, swap_m, "CAL_SWAP_XING after a refused M");
    reg_write(REG_CONTROL, 32'h00000B01);
    for (int i = 0; i < 6; i++) begin
      wait_cycles(500);
      reg_read(HIST + (probe_channel << 8) + probe_code, data);
      checks++;
      if (data[17:0] != 0 && int'(data[17:0]) != hist_ref[probe_channel][probe_code])
        fail($sformatf("histogram read during the clear gives %0d, neither 0 nor the old %0d", data[17:0],
                       hist_ref[probe_channel][probe_code]));
    end
    reg_write(TABLE + (int'(bank_ref[5]) << 13) + (5 << 8) + 77, 32'h0000_2123);
    reg_expect(REG_STATUS, 32'h7, ST_CLEAR, "CAL_STATUS 3000 cycles into the clear");
    reg_expect(TABLE + (int'(bank_ref[5]) << 13) + (5 << 8) + 77, 32'h3FFF, 32'h2123, "table word written during the clear");
    reg_write(REG_CONTROL, 32'h00000B01);
    restart_cycle = cycle;
    resync_request = 1'b1;
    wait_step(12'd0);
    reg_expect(REG_STATUS, 32'h7, ST_CLEAR, "CAL_STATUS after a resync in the clear");
    wait_state(ST_ACCUM, 10000, "clear after a second START");
    $display("  accumulation began %0d cycles after the second START", cycle - restart_cycle);
    checks++;
    if (cycle - restart_cycle < 8000)
      fail($sformatf("accumulation began %0d cycles after the second START, before a whole clear", cycle - restart_cycle));
    reference_start(11, '1);

    // Table and offset writes while hits of the same entry flow
    fork
      for (int i = 0; i < 300; i++) begin
        push(hit_word(2, 0, 12'(i), i % 8, 9));
        push(hit_word(6, 0, 12'(i), i % 8, 30));
        wait_cycles(2);
      end
      begin
        wait_cycles(150);
        reg_write(TABLE + (int'(bank_ref[2]) << 13) + (2 << 8) + 9, 32'h0000_0ABC);
        wait_cycles(100);
        reg_write(OFFSET + 6, 32'h0000_3F00);
      end
    join
    drain();
    reg_expect(TABLE + (int'(bank_ref[2]) << 13) + (2 << 8) + 9, 32'h3FFF, 32'h0ABC, "table word written while accumulating");
    reg_expect(OFFSET + 6, 32'h3FFF, 32'h3F00, "OFFSET written while hits flow");

    // Enable, timeout and a resync during the accumulation
    for (int i = 0; i < 50; i++) push(hit_word(20, 1, 12'(i), 0, 44));
    drain();
    reg_write(REG_ENABLE, ~(32'd1 << 20));
    enable_ref = ~(32'd1 << 20);
    for (int i = 0; i < 50; i++) push(hit_word(20, 1, 12'(i), 0, 45));
    drain();
    wait_cycles(400);
    reg_write(REG_TIMEOUT, 32'd20);
    resync_request = 1'b1;
    wait_step(12'd0);
    wait_cycles(2000);
    reg_expect(REG_STATUS, 32'h7, ST_ACCUM, "CAL_STATUS with CAL_TIMEOUT below the steps counted and a resync");
    reg_write(REG_TIMEOUT, 32'd0);
    check_hist('1, "settings changed during the accumulation");

    // Resync and table reads during the build
    build_write_cycle.delete();
    send_run(11, ~(32'd1 << 20), -1, 0);
    catch_build();
    resync_request = 1'b1;
    for (int i = 0; i < 400; i++) begin
      int c;
      int k;
      c = i % 8;
      k = (i * 37) % 256;
      reg_read(TABLE + (int'(!bank_ref[c]) << 13) + (c << 8) + k, data);
      read_channel.push_back(c);
      read_code.push_back(k);
      read_value.push_back(data[13:0]);
      read_old.push_back(table_ref[!bank_ref[c]][c][k]);
    end

    // Aim table reads at the cycle in which the build writes their entry
    // The sweep writes one entry a cycle, so the entry that it writes when the read reaches the table is
    // the last one seen plus the lead. The lead is corrected from the probe after every read, and every
    // second read is aimed one cycle early or late to cover both neighbours.
    lead = 4;
    for (int i = 0; i < 320; i++) begin
      aim_offset = (i % 4 == 1) ? -1 : (i % 4 == 3) ? 1 : 0;
      @(posedge clk);
      aim_entry = last_build_entry + 13'(cycle - last_build_cycle) + 13'(lead + aim_offset);
      if (aim_entry < last_build_entry || last_build_cycle < 0) break;
      aim_address.push_back({!bank_ref[aim_entry[12:8]], aim_entry});
      aim_old.push_back(table_ref[!bank_ref[aim_entry[12:8]]][aim_entry[12:8]][aim_entry[7:0]]);
      reg_read(TABLE + int'(aim_address[$]), data);
      aim_value.push_back(data[13:0]);
      aim_cycle.push_back(table_read_cycle);
      checks++;
      if (table_read_address != aim_address[$])
        fail($sformatf("testbench: the table read %04h, not the aimed entry %04h", table_read_address, aim_address[$]));
      if (aim_offset == 0 && build_write_cycle.exists(aim_address[$]))
        lead += int'(table_read_cycle - build_write_cycle[aim_address[$]]);
    end
    wait_state(ST_SWAP, 20000, "build with a resync in it");
    build_reference();
    reg_expect(REG_STALE, '1, 32'd0, "CAL_STALE");
    check_bank(0, '1, "built with a resync in the build");
    check_bank(1, '1, "built with a resync in the build");
    seen_old = 0;
    seen_new = 0;
    seen_both = 0;
    foreach (read_value[i]) begin
      logic [13:0] built;
      built = table_ref[!bank_ref[read_channel[i]]][read_channel[i]][read_code[i]];
      checks++;
      if (read_value[i] == read_old[i] && read_value[i] == built)
        seen_both++;
      else if (read_value[i] == read_old[i])
        seen_old++;
      else if (read_value[i] == built)
        seen_new++;
      else
        fail($sformatf("table read during the build gives %04h for channel %0d code %0d, neither the old %04h nor the built %04h",
                       read_value[i], read_channel[i], read_code[i], read_old[i], built));
    end
    $display("  table reads during the build: %0d old, %0d built, %0d where both agree", seen_old, seen_new, seen_both);

    // Compare each aimed read with the entry as stored in its cycle
    aimed_same = 0;
    aimed_apart = 0;
    aimed_before = 0;
    aimed_after = 0;
    foreach (aim_address[i]) begin
      logic [13:0] built;
      longint      written;
      built = table_ref[aim_address[i][13]][aim_address[i][12:8]][aim_address[i][7:0]];
      written = build_write_cycle.exists(aim_address[i]) ? build_write_cycle[aim_address[i]] : -1;
      checks++;
      if (written == aim_cycle[i]) begin
        aimed_same++;
        if (built != aim_old[i]) aimed_apart++;
        if (aim_value[i] != built)
          fail($sformatf("table read in the cycle of the build write of channel %0d code %0d gives %04h, expected the built %04h (old %04h)",
                         aim_address[i][12:8], aim_address[i][7:0], aim_value[i], built, aim_old[i]));
      end else if (written > aim_cycle[i]) begin
        aimed_before++;
        if (aim_value[i] != aim_old[i])
          fail($sformatf("table read %0d cycles before the build write of channel %0d code %0d gives %04h, expected the old %04h",
                         written - aim_cycle[i], aim_address[i][12:8], aim_address[i][7:0], aim_value[i], aim_old[i]));
      end else if (written >= 0) begin
        aimed_after++;
        if (aim_value[i] != built)
          fail($sformatf("table read %0d cycles after the build write of channel %0d code %0d gives %04h, expected the built %04h",
                         aim_cycle[i] - written, aim_address[i][12:8], aim_address[i][7:0], aim_value[i], built));
      end else if (aim_value[i] != aim_old[i]) begin
        fail($sformatf("table read of channel %0d code %0d, which the build never wrote, gives %04h, expected %04h",
                       aim_address[i][12:8], aim_address[i][7:0], aim_value[i], aim_old[i]));
      end
    end
    $display("  table reads aimed at the build write: %0d in its cycle (%0d with old and built entries apart), %0d before it, %0d after it, lead %0d cycles",
             aimed_same, aimed_apart, aimed_before, aimed_after, lead);
    checks++;
    if (aimed_apart < 80 || aimed_before < 40 || aimed_after < 40)
      fail("testbench: too few table reads met the build write of their entry");

    // A refused START keeps every CAL_CONTROL field
    write_refused(REG_CONTROL, 32'h00000D07, "START with new settings while the swap waits");
    reg_expect(REG_CONTROL, '1, 32'h00000B00, "CAL_CONTROL after a refused START");

    // M in the first cycle of a resync step, then the resync swaps at once
    // The write is timed to reach the unit in the cycle that begins the resync step, and the probe of the
    // unit confirms that it did.
    do @(posedge clk); while (step_first);
    resync_request = 1'b1;
    bus(1'b1, REG_SWAP_XING, {20'd0, bx + 12'd200}, data, acked);
    checks++;
    if (!acked) fail("no acknowledge for M in the first cycle of a resync step");
    checks++;
    if (resync_swap_writes != 1)
      fail($sformatf("testbench: %0d M writes met the first cycle of a resync step, not 1", resync_swap_writes));
    refused_ref++;
    wait_step(12'd0);
    bank_ref = bank_ref ^ swap_set;
    swaps_ref++;
    wait_step(12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after a resync with the swap waiting for M");
    check_counters();

    // A second M is refused and the first one stands
    short_build("second build");

    // M exactly D and 2048 crossings ahead is refused, D + 1 ahead accepted
    write_m_ahead(D, first_m);
    refused_ref++;
    reg_expect(REG_REFUSED, '1, refused_ref, "CAL_REFUSED after M at D ahead");
    write_m_ahead(2048, first_m);
    refused_ref++;
    reg_expect(REG_REFUSED, '1, refused_ref, "CAL_REFUSED after M at 2048 ahead");
    write_m_ahead(D + 1, first_m);
    reg_expect(REG_REFUSED, '1, refused_ref, "CAL_REFUSED after M at D + 1 ahead");
    swap_m = first_m;
    swap_pending = 1'b1;
    reg_write(REG_SWAP_XING, {20'd0, bx + 12'd500});
    refused_ref++;
    reg_expect(REG_REFUSED, '1, refused_ref, "CAL_REFUSED after a second M");
    reg_expect(REG_SWAP_XING, 32'hFFF, first_m, "CAL_SWAP_XING keeps the first M");
    wait_step(first_m + 12'(D) + 12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after step M + D of the first M");
    check_counters();

    // AUTO_SWAP set while the build waits for its M
    short_build("third build");
    reg_write(REG_CONTROL, 32'h00000B02);
    write_refused(REG_SWAP_XING, {20'd0, bx + 12'(D) + 12'd100}, "M with AUTO_SWAP set");
    wait_cycles(1000);
    reg_expect(REG_STATUS, 32'h7, ST_SWAP, "CAL_STATUS 500 steps after AUTO_SWAP was set");
    resync_request = 1'b1;
    wait_step(12'd0);
    bank_ref = bank_ref ^ swap_set;
    swaps_ref++;
    wait_step(12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after the resync with AUTO_SWAP set");
    reg_write(REG_CONTROL, 32'h00000B00);

    // M exactly 2047 crossings ahead is accepted
    short_build("fourth build");
    write_m_ahead(2047, first_m);
    reg_expect(REG_REFUSED, '1, refused_ref, "CAL_REFUSED after M at 2047 ahead");
    reg_expect(REG_SWAP_XING, 32'hFFF, first_m, "CAL_SWAP_XING after M at 2047 ahead");
    swap_m = first_m;
    swap_pending = 1'b1;
    wait_step(first_m + 12'(D) + 12'd2);
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after step M + D of M at 2047 ahead");
    reg_write(REG_CONTROL, 32'h00001100);
    for (int i = 0; i < 400; i++) push(random_hit($urandom_range(0, 31), 1'($urandom_range(0, 1))));
    drain();
    check_bank(0, '1, "after the swaps");
    check_bank(1, '1, "after the swaps");
    check_counters();
    end_case();
  endtask

  // Hold the unit in reset for 20 cycles
  task automatic pulse_reset();
    rst <= 1'b1;
    wait_cycles(20);
    rst <= 1'b0;
    wait_cycles(2);
  endtask

  task automatic case_reset_in_run();
    logic [31:0] bank_before;
    begin_case("clk_core reset during a run and a pending swap");

    // Reset in the accumulation, with settings written
    start_run(11, 1'b0, 32'hFFFF_0FFF);
    reg_write(REG_TIMEOUT, 32'd123456);
    reg_write(REG_CONTROL, 32'h00000B04);
    hist_physics_ref = 1'b1;
    for (int i = 0; i < 600; i++) push(random_hit($urandom_range(0, 31), 1'($urandom_range(0, 1))));
    drain();
    reg_expect(REG_STATUS, 32'h7, ST_ACCUM, "CAL_STATUS before the reset");
    pulse_reset();
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after a reset in the accumulation");
    reg_expect(REG_CONTROL, '1, 32'h00001100, "CAL_CONTROL after a reset in the accumulation");
    reg_expect(REG_ENABLE, '1, '1, "CAL_ENABLE after a reset in the accumulation");
    reg_expect(REG_TIMEOUT, '1, 0, "CAL_TIMEOUT after a reset in the accumulation");
    reg_expect(REG_FROZEN, '1, 0, "CAL_FROZEN after a reset in the accumulation");
    for (int i = 0; i < 200; i++) push(random_hit($urandom_range(0, 31), 1'b1));
    drain();
    check_hist('1, "after a reset in the accumulation");
    check_bank(0, '1, "after a reset in the accumulation");
    check_bank(1, '1, "after a reset in the accumulation");

    // Reset while the built bank waits for its swap at M + D
    short_build("build before the reset");
    arm_swap(D + 600);
    bank_before = bank_ref;
    pulse_reset();
    swap_pending = 1'b0;
    reg_expect(REG_STATUS, 32'h7, ST_IDLE, "CAL_STATUS after a reset with the swap pending");
    wait_step(swap_m + 12'(D) + 12'd4);
    reg_expect(REG_BANK, '1, bank_before, "CAL_BANK after step M + D of the abandoned swap");
    for (int i = 0; i < 400; i++) push(random_hit($urandom_range(0, 31), 1'($urandom_range(0, 1))));
    drain();
    check_bank(0, '1, "after a reset with the swap pending");
    check_bank(1, '1, "after a reset with the swap pending");
    check_counters();
    end_case();
  endtask

  task automatic case_reads_while_counting();
    logic [31:0] data;
    logic        feeding;
    int          hist_reads;
    int          counter_reads;
    int          moving_reads;
    int          spread;
    begin_case("histogram and counters read while hits are counted");
    start_run(17, 1'b0, '1);
    watch_channel = 0;
    watch_code = 60;
    hist_reads = 0;
    counter_reads = 0;
    moving_reads = 0;
    spread = 0;
    feeding = 1'b1;
    fork

      // Keep lane 0 full of hits on the watched word, the other lanes busy in the second half
      while (feeding) begin
        while (lane_queue[0].size() < 6) begin
          case ($urandom_range(0, 7))
            0: push(hit_word(4, 1, 12'($urandom), 0, watch_code));
            1: push(hit_word(0, 1, 12'($urandom), 1, watch_code + 1));
            2: push(hit_word(0, 0, 12'($urandom), 2, watch_code));
            default: push(hit_word(0, 1, 12'($urandom), 3, watch_code));
          endcase
        end
        if (hist_reads + counter_reads >= 80)
          for (int l = 1; l < 4; l++)
            if (lane_queue[l].size() < 3) push(hit_word(l + 4 * $urandom_range(0, 7), 1'($urandom_range(0, 1)),
                                                        12'($urandom), 0, watch_code));
        @(posedge clk);
      end

      // Read the watched word and the hit counters at varying phases
      begin
        wait_cycles(20);
        for (int i = 0; i < 160; i++) begin
          wait_cycles($urandom_range(0, 5));
          if (i % 4 == 3) begin
            reg_read((i % 8 == 3) ? REG_HITS_IN : REG_TEST_PULSES, data);
            if (i % 8 == 3) begin
              checks++;
              if (int'(data) < hits_at_request || int'(data) > hits_at_ack)
                fail($sformatf("HITS_IN read while hits flow is %0d, outside %0d to %0d", data, hits_at_request,
                               hits_at_ack));
              if (hits_at_ack > hits_at_request) moving_reads++;
              spread += hits_at_ack - hits_at_request;
            end else begin
              checks++;
              if (int'(data) < pulses_at_request || int'(data) > pulses_at_ack)
                fail($sformatf("TEST_PULSES read while hits flow is %0d, outside %0d to %0d", data,
                               pulses_at_request, pulses_at_ack));
            end
            counter_reads++;
          end else begin
            reg_read(HIST + (watch_channel << 8) + watch_code, data);
            checks++;
            if (free_slots != 1)
              fail($sformatf("testbench: %0d free slots in a histogram read, not 1", free_slots));
            else if (int'(data[17:0]) != watch_at_slot)
              fail($sformatf("histogram read while hits are counted gives %0d, expected %0d from the hits taken before its slot",
                             data[17:0], watch_at_slot));
            hist_reads++;
          end
        end
        feeding = 1'b0;
      end
    join
    $display("  %0d histogram reads, %0d counter reads, HITS_IN moved during %0d of %0d reads by %0d hits in all",
             hist_reads, counter_reads, moving_reads, counter_reads / 2, spread);
    checks++;
    if (moving_reads < counter_reads / 4) fail("testbench: HITS_IN seldom moved during its reads");
    drain();
    check_hist('1, "after reads while hits are counted");
    check_counters();
    end_case();
  endtask

  // Run the cases
  initial begin
    string only;
    if (!$value$plusargs("data=%s", data_dir)) data_dir = "build/unit/cal/data";
    if (!$value$plusargs("only=%s", only)) only = "";
    for (int b = 0; b < 2; b++)
      for (int c = 0; c < 32; c++)
        for (int k = 0; k < 256; k++) table_ref[b][c][k] = 14'(16 * k + 8);
    for (int c = 0; c < 32; c++) offset_ref[c] = '0;
    wait_cycles(10);
    rst <= 1'b0;
    wait_cycles(4);

    case_defaults();
    case_arithmetic();
    case_test_pulses();
    case_forwarding();
    if (only != "short") case_full_build();
    else begin
      short_build("short build");
    end
    case_swap();
    case_empty_codes();
    case_refused_during_build();
    case_dead_channel();
    case_auto_swap();
    case_meetings();
    case_reset_in_run();
    case_reset();
    case_reads_while_counting();

    foreach (failed_cases[i]) $display("failed: %s", failed_cases[i]);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #200ms;
    $display("testbench time limit reached in case %s", case_name);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
