// Full-length run monitors and spy readback

module full_length;
  timeunit 1ps;
  timeprecision 1ps;

  import tb_top_pkg::*;

  localparam int    PROGRESS_CROSSINGS = 40000;
  localparam real   UNIT_INTERVAL_PS = 25000.0 / 12.0;
  localparam real   RECEIVE_BUDGET_PS = 195833.0;
  localparam real   HOST_SLOT_PS = 12500.0;
  localparam int    FIFO_DEPTH = 16;
  localparam int    BIN_DEPTH = 8;
  localparam int    FRAME_DEPTH = 8;
  localparam int    QUEUE_DEPTH = 32;
  localparam int    SPY_READ_WORDS = 256;
  localparam logic [7:0]  READ = 8'h01;
  localparam logic [7:0]  SPY_READ = 8'h04;
  localparam logic [19:0] SPY_STATUS = 20'h00401;
  localparam logic [19:0] SPY_COUNT = 20'h00403;
  localparam logic [19:0] SPY_LOST = 20'h00404;
  localparam logic [11:0] IDLE = 12'hFE4;

  // START reaches clk_core at most 8 cycles after the spy block takes it
  localparam longint START_SLACK_PS = 8 * 12500 + 12500;

  // Receive path: end of the last bit of each physics word at the FE pins
  // A word is loaded one unit interval before its first bit goes out, so its
  // last bit ends 41 unit intervals after the load.
  // A host access to a calibration unit takes the pop slot of one cycle, so a word that waits through
  // one is timed against the budget plus that cycle. The host accesses of each board are counted, and a
  // word whose count moved between its last bit and its write counts as delayed.
  longint      word_end[16][$];
  logic [4:0]  word_channel[16][$];
  longint      word_host[16][$];
  longint      host_slots[4];
  longint      timed_words;
  longint      delayed_words;
  int          unmatched_words;
  real         receive_worst;
  int          receive_worst_lane;
  int          receive_worst_at;
  real         delayed_worst;
  int          delayed_worst_lane;
  int          delayed_worst_at;

  // The plusarg +plant=receive dates one word of lane 5 200 ns early after a quarter of the run, and
  // adds 200 ns to the first word behind a host access, so that both receive checks fail
  bit planted_receive;
  bit planted_delayed;

  initial begin
    planted_receive = $test$plusargs("plant=receive");
    planted_delayed = planted_receive;
  end

  for (genvar b = 0; b < 4; b++) begin : g_board
    for (genvar l = 0; l < 4; l++) begin : g_lane
      always @(tb_top.g_fe[b].u_fe.g_lane[l].bytes_left)
        if (tb_top.g_fe[b].u_fe.g_lane[l].bytes_left == 3 && tb_top.g_fe[b].u_fe.g_lane[l].word[26] == 1'b0) begin
          longint last_bit_end;
          last_bit_end = tb_top.g_fe[b].u_fe.g_lane[l].load_time + longint'(41.0 * UNIT_INTERVAL_PS);
          if (planted_receive && 4 * b + l == 5 && crossing >= end_crossing / 4) begin
            planted_receive = 0;
            last_bit_end -= 200000;
            $display("[%0d] plant: one word of lane 5 dated 200 ns early", crossing);
          end
          word_end[4 * b + l].push_back(last_bit_end);
          word_channel[4 * b + l].push_back(tb_top.g_fe[b].u_fe.g_lane[l].word[31:27]);
          word_host[4 * b + l].push_back(host_slots[b]);
        end
    end

    // Count the pop slots that host accesses take
    always @(posedge tb_top.dut.clk_core)
      if (tb_top.dut.g_board[b].u_cal.host_issue === 1'b1)
        host_slots[b]++;

    // Time each physics hit at the clk_core edge that writes it into the window builder
    always @(posedge tb_top.dut.clk_core)
      if (tb_top.dut.u_core.g_board[b].u_builder.wb_valid === 1'b1 &&
          tb_top.dut.u_core.g_board[b].u_builder.wb_marker === 1'b0)
        take_word(4 * b + int'(tb_top.dut.u_core.g_board[b].u_builder.wb_lane),
                  tb_top.dut.u_core.g_board[b].u_builder.wb_word[31:27]);
  end

  function automatic void take_word(input int lane, input logic [4:0] channel);
    real latency;
    if (word_end[lane].size() == 0 || word_channel[lane][0] != channel) begin
      unmatched_words++;
      if (unmatched_words <= log_limit)
        $display("[%0d] full-length: window builder takes channel %0d on lane %0d, the FE sent %s", crossing,
                 channel, lane, (word_end[lane].size() == 0) ? "nothing" :
                 $sformatf("channel %0d first", word_channel[lane][0]));
      if (word_end[lane].size() > 0) begin
        void'(word_end[lane].pop_front());
        void'(word_channel[lane].pop_front());
        void'(word_host[lane].pop_front());
      end
      return;
    end
    latency = real'($time - word_end[lane].pop_front());
    void'(word_channel[lane].pop_front());
    timed_words++;
    if (word_host[lane].pop_front() != host_slots[lane / 4]) begin
      if (planted_delayed) begin
        planted_delayed = 0;
        latency += 200000.0;
        $display("[%0d] plant: one word behind a host access on lane %0d dated 200 ns early", crossing, lane);
      end
      delayed_words++;
      if (latency > delayed_worst) begin
        delayed_worst = latency;
        delayed_worst_lane = lane;
        delayed_worst_at = crossing;
      end
    end else if (latency > receive_worst) begin
      receive_worst = latency;
      receive_worst_lane = lane;
      receive_worst_at = crossing;
    end
  endfunction

  // Lane FIFO fill and window bin fill, sampled at every clk_core edge
  int     fifo_peak[16];
  longint fifo_samples;
  int     bin_peak[4];
  longint bins_full[4];
  longint bin_stores[4];

  always @(posedge tb_top.dut.clk_core)
    fifo_samples++;

  for (genvar b = 0; b < 4; b++) begin : g_fill
    for (genvar l = 0; l < 4; l++) begin : g_lane
      wire [4:0] fill = tb_top.dut.g_board[b].u_rx.g_lane[l].u_fifo.wr_bin - tb_top.dut.g_board[b].u_rx.g_lane[l].u_fifo.rd_bin;

      always @(posedge tb_top.dut.clk_core)
        if (int'(fill) > fifo_peak[4 * b + l])
          fifo_peak[4 * b + l] = int'(fill);
    end

    always @(posedge tb_top.dut.clk_core)
      if (tb_top.dut.u_core.g_board[b].u_builder.accept === 1'b1) begin
        bin_stores[b]++;
        if (int'(tb_top.dut.u_core.g_board[b].u_builder.bin_count) + 1 == BIN_DEPTH)
          bins_full[b]++;
        if (int'(tb_top.dut.u_core.g_board[b].u_builder.bin_count) + 1 > bin_peak[b])
          bin_peak[b] = int'(tb_top.dut.u_core.g_board[b].u_builder.bin_count) + 1;
      end
  end

  // Peaks over every lane and board
  int     fifo_top;
  int     fifo_top_lane;
  int     bin_top;
  longint bins_full_all;
  longint bin_stores_all;

  function automatic void gather_peaks();
    fifo_top = 0;
    fifo_top_lane = 0;
    for (int lane = 0; lane < 16; lane++)
      if (fifo_peak[lane] > fifo_top) begin
        fifo_top = fifo_peak[lane];
        fifo_top_lane = lane;
      end
    bin_top = 0;
    bins_full_all = 0;
    bin_stores_all = 0;
    for (int board = 0; board < 4; board++) begin
      if (bin_peak[board] > bin_top)
        bin_top = bin_peak[board];
      bins_full_all += bins_full[board];
      bin_stores_all += bin_stores[board];
    end
  endfunction

  // Output frames received and records compared, counted up to the evaluated slot
  int     scanned;
  longint records_compared;
  int     frame_peak;
  longint frames_full;

  function automatic void scan_frames();
    int words;
    for (int k = scanned; k < tb_top.u_out.evaluated && k < n_slots; k++) begin
      words = 0;
      for (int lane = 0; lane < 8; lane++)
        if (tb_top.u_out.got_frame[k][12*lane +: 12] != IDLE)
          words++;
      if (words > frame_peak)
        frame_peak = words;
      if (words == FRAME_DEPTH)
        frames_full++;
      if (slot_state[k] == 1)
        for (int lane = 0; lane < 8; lane++)
          if (expect_frame[k][12*lane +: 12] != IDLE)
            records_compared++;
    end
    if (tb_top.u_out.evaluated > scanned)
      scanned = tb_top.u_out.evaluated;
  endfunction

  // Record queue fill, sampled at every clk_core edge
  int queue_peak;
  int queue_peak_at;

  always @(posedge tb_top.dut.clk_core)
    if (int'(tb_top.dut.u_core.u_queue.waiting) > queue_peak) begin
      queue_peak = int'(tb_top.dut.u_core.u_queue.waiting);
      queue_peak_at = crossing;
    end

  function automatic void progress();
    scan_frames();
    gather_peaks();
    $display("[%0d] full-length: %0.3f ms simulated, %0d slots passed, %0d failed, %0d records compared, calibrated hits %0d %0d %0d %0d, receive path worst %0.1f ns over %0d words and %0.1f ns over %0d behind a host access, peaks: lane FIFO %0d of %0d, bin %0d of %0d, frame %0d of %0d, record queue %0d of %0d",
             crossing, crossing * 25.0e-6, tb_top.u_out.slots_passed, tb_top.u_out.slots_failed, records_compared,
             tb_top.got_cal0.size(), tb_top.got_cal1.size(), tb_top.got_cal2.size(), tb_top.got_cal3.size(),
             receive_worst / 1000.0, timed_words - delayed_words, delayed_worst / 1000.0, delayed_words, fifo_top, FIFO_DEPTH, bin_top, BIN_DEPTH, frame_peak,
             FRAME_DEPTH, queue_peak, QUEUE_DEPTH);
    $fflush();
  endfunction

  // Spy figures of the case
  int spy_board;
  int spy_words;
  int readback_words;
  bit spy_known;
  bit spy_done;

  task automatic read_spy_file(input string name);
    int    fd;
    string text;
    string word;
    int    board;
    int    words;
    int    readback;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      check(0, $sformatf("full-length: cannot open %s", name));
      return;
    end
    while ($fgets(text, fd) > 0) begin
      if (text.len() < 2 || text[0] == "#")
        continue;
      word = "";
      if ($sscanf(text, "%s %d %d %d", word, board, words, readback) == 4 && word == "SPY" && board >= 0 &&
          board < 4 && readback > 0 && readback <= words) begin
        spy_board = board;
        spy_words = words;
        readback_words = readback;
        spy_known = 1;
      end else
        check(0, $sformatf("full-length: %s: '%s' is not SPY <board> <words> <readback>", name, text));
    end
    $fclose(fd);
    if (!spy_known)
      check(0, $sformatf("full-length: %s holds no SPY line", name));
  endtask

  // Read one run of spy words
  logic [31:0] captured[$];

  task automatic read_words(input int command, input int first, input int count, output bit ok);
    bit got;
    int k;
    ok = 1;
    k = first;
    while (ok && k < first + count) begin
      tb_top.u_host.single(command, SPY_READ, 0, k, (first + count - k > SPY_READ_WORDS) ? SPY_READ_WORDS :
                                                    first + count - k, got);
      if (!got || tb_top.u_host.reply_status != 8'h00 || tb_top.u_phy.reply_words.size() == 0) begin
        check(0, $sformatf("full-length: spy read at word %0d, status %02h, %0d words", k,
                           tb_top.u_host.reply_status, tb_top.u_phy.reply_words.size()));
        ok = 0;
      end else begin
        for (int w = 0; w < tb_top.u_phy.reply_words.size(); w++)
          captured.push_back(tb_top.u_phy.reply_words[w]);
        k += tb_top.u_phy.reply_words.size();
      end
    end
  endtask

  // Ask whether the capture has stopped
  task automatic check_capture(input int command, output bit ended);
    bit got;
    tb_top.u_host.single(command, READ, 0, 32'(SPY_STATUS), 0, got);
    ended = got && tb_top.u_host.reply_data[0] == 1'b0;
  endtask

  // Read back the head and tail of the capture and compare them with the calibration unit
  task automatic spy_readback();
    int          command;
    bit          got;
    bit          ok;
    logic [31:0] status;
    logic [31:0] words;
    logic [31:0] lost;
    int          first;
    int          tail;
    int          wrong;
    int          hit;

    // Speak for the SPY STOP command in the host link messages
    command = n_host - 1;
    for (int i = 0; i < n_host; i++)
      if (host_kind[i] == HOST_SPY_STOP)
        command = i;

    tb_top.u_host.single(command, READ, 0, 32'(SPY_STATUS), 0, got);
    status = tb_top.u_host.reply_data;
    if (got)
      tb_top.u_host.single(command, READ, 0, 32'(SPY_COUNT), 0, got);
    words = tb_top.u_host.reply_data;
    if (got)
      tb_top.u_host.single(command, READ, 0, 32'(SPY_LOST), 0, got);
    lost = tb_top.u_host.reply_data;
    if (!got) begin
      check(0, "full-length: spy registers not read");
      return;
    end
    check(status[0] == 1'b0 && status[2] == 1'b0 && lost == 0 && words == 32'(spy_words),
          $sformatf("full-length: spy board %0d status %08h, %0d words stored, %0d expected, %0d lost", spy_board,
                    status, words, spy_words, lost));

    // Read the head, then the tail where it does not overlap the head
    captured.delete();
    tail = (int'(words) - readback_words > readback_words) ? int'(words) - readback_words : readback_words;
    read_words(command, 0, (int'(words) < readback_words) ? int'(words) : readback_words, ok);
    if (ok && tail < int'(words))
      read_words(command, tail, int'(words) - tail, ok);
    if (!ok)
      return;
    if ($test$plusargs("plant=spy"))
      captured[captured.size() - 1] = captured[captured.size() - 1] ^ 32'h0000_0100;

    // Find the first captured word among the hits after START, as the spy check does
    first = 0;
    while (first < tb_top.u_host.seen_count(spy_board) && tb_top.u_host.seen_time(spy_board, first) < tb_top.u_host.start_sent)
      first++;
    while (first < tb_top.u_host.seen_count(spy_board) && tb_top.u_host.seen_word(spy_board, first) !== captured[0] &&
           tb_top.u_host.seen_time(spy_board, first) <= tb_top.u_host.start_replied + START_SLACK_PS)
      first++;

    // Compare every word read with the hit that the calibration unit gave at its place
    wrong = 0;
    for (int k = 0; k < captured.size(); k++) begin
      hit = first + ((k < readback_words || tail >= int'(words)) ? k : tail + k - readback_words);
      if (hit >= tb_top.u_host.seen_count(spy_board) || captured[k] !== tb_top.u_host.seen_word(spy_board, hit)) begin
        if (wrong < log_limit)
          $display("[%0d] full-length: spy word %0d is %08h, the calibration unit gave %08h", crossing,
                   (k < readback_words) ? k : tail + k - readback_words, captured[k],
                   (hit < tb_top.u_host.seen_count(spy_board)) ? tb_top.u_host.seen_word(spy_board, hit) : 32'hx);
        wrong++;
      end
    end
    check(wrong == 0, $sformatf("full-length: spy board %0d, %0d words read back of %0d (head and tail), from hit %0d of the calibration unit, %0d differ",
                                spy_board, captured.size(), words, first, wrong));
  endtask

  // Loss counters of the core and the packet builder, read again once every host command is done
  localparam int LOSSES = 7;
  localparam logic [19:0] LOSS_ADDRESS[LOSSES] = '{20'h00100, 20'h00101, 20'h00211, 20'h00212, 20'h00215, 20'h00216,
                                                   20'h00217};
  localparam string LOSS_NAME[LOSSES] = '{"LATE_RECORDS", "FRAME_FULL", "EXTRACT_OVERRUN", "RECORD_QUEUE_FULL", "SPLITS",
                                          "LATE_DROPPED", "EXTRACT_LATE"};
  bit losses_done;

  task automatic read_losses();
    bit          got;
    int          command;
    int          wrong;
    string       text;
    logic [31:0] value;
    wrong = 0;
    text = "";
    for (int k = 0; k < LOSSES; k++) begin
      // Take the model's value from the last read of the counter in the case
      command = -1;
      for (int i = 0; i < n_host; i++)
        if (host_kind[i] == HOST_READ && host_addr[i] == LOSS_ADDRESS[k])
          command = i;
      if (command < 0) begin
        check(0, $sformatf("full-length: the case reads no %s", LOSS_NAME[k]));
        wrong++;
        continue;
      end
      tb_top.u_host.single(command, READ, 0, 32'(LOSS_ADDRESS[k]), 0, got);
      value = tb_top.u_host.reply_data;
      if (!got || tb_top.u_host.reply_status != 8'h00 || value !== host_data[command])
        wrong++;
      if (k > 0)
        text = {text, ", "};
      text = {text, $sformatf("%s %0d (model %0d)", LOSS_NAME[k], got ? value : 32'hx, host_data[command])};
    end
    check(wrong == 0, $sformatf("full-length: loss counters read at the end, %s, %0d differ; record queue peak %0d waiting at crossing %0d",
                                text, wrong, queue_peak, queue_peak_at));
    losses_done = 1;
  endtask

  // Read the spy back and report before the run closes
  initial begin
    wait (ready);
    if (file_errors == 0) begin
      string case_dir;
      void'($value$plusargs("case=%s", case_dir));
      read_spy_file({case_dir, "/spy.txt"});
    end
    fork
      forever begin
        @(crossing);
        if (crossing % PROGRESS_CROSSINGS == 0)
          progress();
      end
      begin
        int stop;
        int saved;
        bit ended;
        stop = -1;
        for (int i = 0; i < n_host; i++)
          if (host_kind[i] == HOST_SPY_STOP)
            stop = i;

        // Read back while the host waits for SPY STOP, if the capture has ended by itself.
        // SPY STOP and the commands after it are held back until the readback is done.
        if (spy_known && stop > 0) begin
          wait (host_done >= stop);
          if (longint'(crossing) + 10 < longint'(host_xing[stop])) begin
            saved = host_xing[stop];
            host_xing[stop] = 32'h7FFFFFFF;

            // Give a capture that fills late until shortly before SPY STOP is due
            check_capture(stop, ended);
            while (!ended && longint'(crossing) + 2000 < longint'(saved)) begin
              repeat (1000) @(crossing);
              check_capture(stop, ended);
            end
            if (ended) begin
              $display("[%0d] full-length: spy readback starts, SPY STOP held", crossing);
              spy_readback();
              $display("[%0d] full-length: spy readback done", crossing);
              spy_done = 1;
            end
            host_xing[stop] = saved;
          end
        end

        // Otherwise read back after every host command
        if (!spy_done) begin
          wait (host_done >= n_host && n_host > 0);
          if (spy_known) begin
            $display("[%0d] full-length: spy readback starts", crossing);
            spy_readback();
            $display("[%0d] full-length: spy readback done", crossing);
          end
          spy_done = 1;
        end

        wait (host_done >= n_host && n_host > 0);
        read_losses();
      end
    join_none
    wait (end_crossing > 0 && crossing >= end_crossing);
    progress();
    check(spy_done, "full-length: spy readback finished by END");
    check(losses_done, "full-length: loss counters read by END");
    check(timed_words > 0 && unmatched_words == 0 && receive_worst <= RECEIVE_BUDGET_PS,
          $sformatf("full-length: receive path, %0d physics words timed from the end of their last bit to the window builder write, worst %0.1f ns (%0.2f crossings) on lane %0d at crossing %0d, budget %0.1f ns, %0d unmatched",
                    timed_words - delayed_words, receive_worst / 1000.0, receive_worst / 25000.0, receive_worst_lane,
                    receive_worst_at, RECEIVE_BUDGET_PS / 1000.0, unmatched_words));
    check(delayed_worst <= RECEIVE_BUDGET_PS + HOST_SLOT_PS,
          $sformatf("full-length: receive path with a host access to the calibration unit on the way, %0d words, worst %0.1f ns (%0.2f crossings) on lane %0d at crossing %0d, budget %0.1f ns",
                    delayed_words, delayed_worst / 1000.0, delayed_worst / 25000.0, delayed_worst_lane,
                    delayed_worst_at, (RECEIVE_BUDGET_PS + HOST_SLOT_PS) / 1000.0));
    check(fifo_samples > 0, $sformatf("full-length: lane FIFO peak fill %0d of %0d on lane %0d over %0d clk_core cycles",
                                      fifo_top, FIFO_DEPTH, fifo_top_lane, fifo_samples));
    check(bin_stores_all > 0, $sformatf("full-length: window bin peak fill %0d of %0d, %0d hits stored, %0d of them filled a bin",
                                        bin_top, BIN_DEPTH, bin_stores_all, bins_full_all));
    check(scanned > 0, $sformatf("full-length: output frame peak fill %0d of %0d records over %0d slots, %0d frames full",
                                 frame_peak, FRAME_DEPTH, scanned, frames_full));
  end
endmodule
