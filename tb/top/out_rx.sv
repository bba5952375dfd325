// Output lane receiver and frame check

module out_rx (
  input logic       out_clk,
  input logic [7:0] out_lane
);
  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  localparam longint SLOT_PS = longint'(CROSSING_PS);
  localparam longint QUARTER_PS = 1042;
  localparam longint TOLERANCE_PS = 10;
  localparam int LOCK_WORDS = 3;
  localparam logic [11:0] IDLE = 12'hFE4;

  // Forwarded clock at 240 MHz. A DCSC move stretches one low phase by up to
  // one period and a word realignment by up to five, and each loss and each
  // return of the crossing clock makes at most three such stretches.
  localparam longint HALF_PS = 2083;
  localparam longint PERIOD_PS = 4167;
  localparam longint CLOCK_TOLERANCE_PS = 20;
  localparam longint LONGEST_LOW_PS = HALF_PS + 5 * PERIOD_PS + CLOCK_TOLERANCE_PS;
  localparam int STRETCHES_PER_CHANGE = 3;

  // Received words of the checked slots
  logic [95:0] got_frame[];
  logic [7:0]  got_mask[];
  logic [7:0]  extra_mask[];
  bit          stepped[];
  int          evaluated;

  // Bit sampling and word boundary
  longint      edge_time[12];
  longint      bit_count;
  logic [11:0] window[8];
  int          lock_phase[8];
  int          candidate_phase[8];
  int          candidate_count[8];
  longint      last_detect[8];
  int          realigns;

  // Output delay
  bit     tout_known;
  longint tout;
  int     tout_words;
  int     tout_bad;
  int     late_words;
  longint tout_worst;

  // Word phase steps
  bit     deviation_known;
  longint last_deviation;
  int     phase_steps;
  int     idle_off_tout;
  int     doubled_words;
  int     skipped_words;

  // Forwarded clock
  longint clock_edge_ps;
  int     clock_edges;
  int     clock_short;
  int     clock_long;
  int     stretches;
  longint longest_low;

  // Frame results
  int slots_passed;
  int slots_failed;
  int logged;

  initial begin
    bit_count = 0;
    realigns = 0;
    tout_known = 0;
    tout = 0;
    tout_words = 0;
    tout_bad = 0;
    late_words = 0;
    tout_worst = 0;
    slots_passed = 0;
    slots_failed = 0;
    logged = 0;
    evaluated = 0;
    deviation_known = 0;
    last_deviation = 0;
    phase_steps = 0;
    idle_off_tout = 0;
    doubled_words = 0;
    skipped_words = 0;
    clock_edge_ps = -1;
    clock_edges = 0;
    clock_short = 0;
    clock_long = 0;
    stretches = 0;
    longest_low = 0;
    for (int l = 0; l < 8; l++) begin
      window[l] = 12'h000;
      lock_phase[l] = -1;
      candidate_phase[l] = -1;
      candidate_count[l] = 0;
      last_detect[l] = -100;
    end
    wait (ready);
    got_frame = new[n_slots];
    got_mask = new[n_slots];
    extra_mask = new[n_slots];
    stepped = new[n_slots];
    for (int k = 0; k < n_slots; k++) begin
      got_frame[k] = {8{IDLE}};
      got_mask[k] = 8'h00;
      extra_mask[k] = 8'h00;
      stepped[k] = 0;
    end
  end

  function automatic void log_line(input string text);
    logged++;
    if (logged <= log_limit)
      $display("[%0d] %s", crossing, text);
    else if (logged == log_limit + 1)
      $display("[%0d] further output lane messages suppressed", crossing);
  endfunction

  // Crossing clock state at a slot
  function automatic bit clock_stopped_at(input longint slot);
    bit running;
    running = 1;
    for (int i = 0; i < clock_xing.size(); i++)
      if (longint'(clock_xing[i]) <= slot)
        running = clock_run[i];
    return !running;
  endfunction

  // True once the crossing clock has stopped at or before a slot
  function automatic bit after_first_stop(input longint slot);
    for (int i = 0; i < clock_xing.size(); i++)
      if (!clock_run[i] && longint'(clock_xing[i]) <= slot)
        return 1;
    return 0;
  endfunction

  // Words may leave T_OUT only while the gearing runs apart from the
  // crossing clock, which is after a loss and only in idle frames
  function automatic bit idle_expected(input longint slot);
    return slot >= 0 && slot < longint'(n_slots) && expect_frame[slot] === {8{IDLE}};
  endfunction

  // Store one word at its slot
  function automatic void word_done(input int lane, input longint start, input logic [11:0] word);
    longint offset;
    longint slot;
    longint      deviation;
    logic [95:0] frame;
    logic [7:0]  mask;
    if (!tout_known) begin
      if (first_checked < 0 || start < longint'(first_checked) * SLOT_PS - SLOT_PS / 2)
        return;
      tout = start % SLOT_PS;
      tout_known = 1;
      $display("[%0d] output delay T_OUT = %0d ps, from lane %0d at %0d ps", crossing, tout, lane, start);
    end

    // Take the nearest slot, so a word a few ps early still lands in its own slot
    offset = start - tout;
    slot = (offset + SLOT_PS / 2 + SLOT_PS) / SLOT_PS - 1;
    deviation = offset - slot * SLOT_PS;
    if (slot < 0 || slot >= longint'(n_slots) || slot_state[slot] != 1)
      return;

    // Note where the word phase steps, from the words of lane 0
    if (lane == 0) begin
      if (deviation_known && (deviation - last_deviation > TOLERANCE_PS ||
                              last_deviation - deviation > TOLERANCE_PS)) begin
        phase_steps++;
        for (longint k = slot - 1; k <= slot + 1; k++)
          if (k >= 0 && k < longint'(n_slots))
            stepped[k] = 1;
        log_line($sformatf("output word phase steps by %0d ps at slot %0d", deviation - last_deviation, slot));
      end
      deviation_known = 1;
      last_deviation = deviation;
    end

    // T_OUT is measured from the crossing clock edge, so it has no meaning while
    // that clock is stopped, nor while the gearing runs from PLL C after a loss;
    // the words there are still checked as idle
    if (deviation > TOLERANCE_PS || -deviation > TOLERANCE_PS) begin
      if (after_first_stop(slot) && idle_expected(slot) && word === IDLE) begin
        idle_off_tout++;
      end else if (!clock_stopped_at(slot)) begin
        tout_bad++;
        log_line($sformatf("lane %0d word 0x%03h of slot %0d starts %0d ps from T_OUT", lane, word, slot, deviation));
      end
    end else if (!clock_stopped_at(slot)) begin
      tout_words++;
      if (deviation > tout_worst || -deviation > tout_worst)
        tout_worst = (deviation < 0) ? -deviation : deviation;
    end
    if (slot < longint'(evaluated)) begin
      late_words++;
      log_line($sformatf("lane %0d word 0x%03h of slot %0d came after the slot was checked", lane, word, slot));
    end else begin
      // Update through copies, because Verilator 5.046 emits bad C++ for a part-select
      // write into a wide array element and Icarus 13 takes no bit-select of one
      mask = got_mask[slot];
      frame = got_frame[slot];
      if (mask[lane] && stepped[slot] && idle_expected(slot) && word === IDLE) begin
        doubled_words++;
      end else if (mask[lane]) begin
        mask = extra_mask[slot];
        mask[lane] = 1'b1;
        extra_mask[slot] = mask;
      end else begin
        mask[lane] = 1'b1;
        got_mask[slot] = mask;
        frame[12*lane +: 12] = word;
        got_frame[slot] = frame;
      end
    end
  endfunction

  // Track idle words and the word boundary of a lane
  function automatic void detect(input int lane);
    int phase;
    phase = int'(bit_count % 12);
    if (phase == candidate_phase[lane] && bit_count - last_detect[lane] == 12) begin
      candidate_count[lane]++;
    end else begin
      candidate_phase[lane] = phase;
      candidate_count[lane] = 1;
    end
    last_detect[lane] = bit_count;
    if (candidate_count[lane] >= LOCK_WORDS && lock_phase[lane] != phase) begin
      if (lock_phase[lane] < 0) begin
        $display("[%0d] output lane %0d aligned, word phase %0d ps", crossing, lane,
                 edge_time[int'((bit_count + 1) % 12)] % SLOT_PS);
      end else begin
        realigns++;
        log_line($sformatf("output lane %0d realigned, word phase %0d ps", lane,
                           edge_time[int'((bit_count + 1) % 12)] % SLOT_PS));
      end
      lock_phase[lane] = phase;
    end
  endfunction

  // Check the length of every phase of the forwarded clock
  initial begin
    longint now;
    longint width;
    wait (ready);
    forever begin
      @(out_clk);
      now = $time;
      if (clock_edge_ps >= 0) begin
        width = now - clock_edge_ps;
        clock_edges++;
        if (width < HALF_PS - CLOCK_TOLERANCE_PS) begin
          clock_short++;
          log_line($sformatf("output clock %s phase of %0d ps", out_clk ? "low" : "high", width));
        end else if (!out_clk && width > HALF_PS + CLOCK_TOLERANCE_PS) begin
          clock_long++;
          log_line($sformatf("output clock high phase of %0d ps", width));
        end else if (out_clk && width > HALF_PS + CLOCK_TOLERANCE_PS) begin
          stretches++;
          if (width > longest_low)
            longest_low = width;
          if (width > LONGEST_LOW_PS) begin
            clock_long++;
            log_line($sformatf("output clock low for %0d ps", width));
          end else begin
            log_line($sformatf("output clock low phase stretched to %0d ps", width));
          end
        end
      end
      clock_edge_ps = now;
    end
  end

  // Flag a forwarded clock that stops
  initial begin
    wait (ready);
    forever begin
      #(LONGEST_LOW_PS);
      if (clock_edge_ps >= 0 && longint'($time) - clock_edge_ps > LONGEST_LOW_PS && crossing < end_crossing) begin
        clock_long++;
        log_line($sformatf("output clock has no edge for %0d ps", longint'($time) - clock_edge_ps));
        @(out_clk);
      end
    end
  end

  // Sample a quarter period after each clock edge
  initial begin
    longint t;
    wait (ready);
    forever begin
      @(out_clk);
      t = $time;
      #(QUARTER_PS);
      edge_time[int'(bit_count % 12)] = t;
      for (int l = 0; l < 8; l++) begin
        window[l] = {window[l][10:0], out_lane[l]};
        if (window[l] === IDLE)
          detect(l);
        if (lock_phase[l] >= 0 && int'(bit_count % 12) == lock_phase[l] && bit_count >= 11)
          word_done(l, edge_time[int'((bit_count + 1) % 12)], window[l]);
      end
      bit_count++;
    end
  end

  function automatic string lane_list(input logic [7:0] mask);
    string text;
    text = "";
    for (int l = 0; l < 8; l++)
      if (mask[l])
        text = {text, $sformatf(" %0d", l)};
    return text;
  endfunction

  // Check every checked slot up to last
  function automatic void evaluate(input int last);
    logic [7:0]  differ;
    logic [7:0]  missing;
    logic [7:0]  extra;
    logic [95:0] got;
    logic [95:0] expected;
    string       text;
    if (last >= n_slots)
      last = n_slots - 1;
    for (int k = evaluated; k <= last; k++) begin
      if (slot_state[k] == 1) begin
        got = got_frame[k];
        expected = expect_frame[k];
        extra = extra_mask[k];
        missing = ~got_mask[k];
        if (missing != 0 && stepped[k] && idle_expected(longint'(k))) begin
          skipped_words += $countones(missing);
          missing = 8'h00;
        end
        differ = 8'h00;
        for (int l = 0; l < 8; l++)
          if (!missing[l] && got[12*l +: 12] !== expected[12*l +: 12])
            differ[l] = 1'b1;
        if (missing == 0 && differ == 0 && extra == 0) begin
          slots_passed++;
          count(1);
        end else begin
          slots_failed++;
          count(0);
          text = $sformatf("FAIL frame slot %0d:", k);
          if (differ != 0) begin
            text = {text, " lanes", lane_list(differ), " differ, got"};
            for (int l = 0; l < 8; l++)
              text = {text, $sformatf(" %03h", got[12*l +: 12])};
            text = {text, ", expected"};
            for (int l = 0; l < 8; l++)
              text = {text, $sformatf(" %03h", expected[12*l +: 12])};
          end
          if (missing != 0)
            text = {text, " no word on lanes", lane_list(missing)};
          if (extra != 0)
            text = {text, " second word on lanes", lane_list(extra)};
          log_line(text);
        end
      end
    end
    if (last + 1 > evaluated)
      evaluated = last + 1;
  endfunction

  // Close the frame and T_OUT checks
  function automatic void finish();
    int changes;
    evaluate(n_slots - 1);
    changes = 1;
    for (int i = 0; i < clock_xing.size(); i++)
      changes++;
    check(realigns == 0, $sformatf("output word lock kept, %0d realignments", realigns));
    check(clock_edges > 0 && clock_short == 0 && clock_long == 0,
          $sformatf("output clock: %0d edges, %0d short and %0d long phases, longest low phase %0d ps",
                    clock_edges, clock_short, clock_long, longest_low));
    check(stretches <= STRETCHES_PER_CHANGE * changes && phase_steps <= STRETCHES_PER_CHANGE * changes,
          $sformatf("output clock: %0d stretched low phases and %0d word phase steps, at most %0d allowed",
                    stretches, phase_steps, STRETCHES_PER_CHANGE * changes));
    $display("[%0d] output words: %0d idle words off T_OUT while apart from the crossing clock, %0d doubled and %0d skipped idle words at phase steps",
             crossing, idle_off_tout, doubled_words, skipped_words);
    $display("[%0d] frames: %0d slots passed, %0d failed, %0d output lane realignments",
             crossing, slots_passed, slots_failed, realigns);
    if (first_checked < 0) begin
      $display("[%0d] NOTE no checked slots, T_OUT not measured", crossing);
    end else if (!tout_known) begin
      check(0, "T_OUT never measured, no aligned output word reached the checked slots");
    end else begin
      check(tout_bad == 0 && late_words == 0,
            $sformatf("T_OUT %0d ps constant over %0d words, worst deviation %0d ps, %0d off, %0d late",
                      tout, tout_words, tout_worst, tout_bad, late_words));
    end
  endfunction
endmodule
