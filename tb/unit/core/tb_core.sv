// Core testbench

`timescale 1ns / 1ps

module tb_core;

  parameter int VARIANT = 0;

  localparam int MAX_EVENTS = 4096;

  // Clock and reset
  logic clk = 1'b0;
  always #6.25 clk = ~clk;
  logic start_reset = 1'b1;
  logic case_reset = 1'b0;
  logic rst;
  assign rst = start_reset || case_reset;

  // Timebase and boundary signals
  logic             step_first = 1'b0;
  logic [11:0]      bx = '0;
  logic             resync = 1'b0;
  logic             step_first_next = 1'b0;
  logic [11:0]      bx_next = '0;
  logic             resync_next = 1'b0;
  logic [3:0]       wb_valid = '0;
  logic [3:0][31:0] wb_word = '0;
  logic [3:0]       wb_marker = '0;
  logic [3:0][1:0]  wb_lane = '0;

  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [19:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        rec_valid;
  logic [11:0] rec_data;
  logic [11:0] rec_xing;
  logic [5:0]  close_delay;

  core_top #(.VARIANT(VARIANT), .BINS(3)) dut (
    .clk(clk), .rst(rst),
    .wb_valid(wb_valid), .wb_word(wb_word), .wb_marker(wb_marker), .wb_lane(wb_lane),
    .step_first(step_first), .bx(bx), .resync(resync),
    .step_first_next(step_first_next), .bx_next(bx_next), .resync_next(resync_next),
    .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata),
    .rec_valid(rec_valid), .rec_data(rec_data), .rec_xing(rec_xing),
    .close_delay(close_delay)
  );

  // Stimulus
  longint      resync_steps[$];
  longint      reset_first[$];
  longint      reset_last[$];
  longint      hold_first[$];
  longint      hold_last[$];
  longint      event_cycle[MAX_EVENTS];
  int          event_board[MAX_EVENTS];
  logic        event_marker[MAX_EVENTS];
  logic [31:0] event_word[MAX_EVENTS];
  int          event_lane[MAX_EVENTS];
  int          events = 0;
  int          next_event = 0;
  int          write_address[$];
  logic [31:0] write_data[$];
  longint      timed_cycle[$];
  int          timed_address[$];
  logic [31:0] timed_data[$];
  longint      end_cycle = 0;

  // Expected records by write cycle, and register values
  logic [23:0] expect_record[longint];
  int          read_address[$];
  logic [31:0] read_value[$];
  string       read_name[$];
  longint      timed_read_cycle[$];
  int          timed_read_address[$];
  logic [31:0] timed_read_value[$];
  string       timed_read_name[$];
  int          timed_reads_done = 0;
  longint      close_first[$];
  longint      close_last[$];
  int          close_value[$];
  int          close_checks = 0;

  string  case_dir;
  string  case_name;
  longint cycle = -16;
  int     errors = 0;
  int     records_seen = 0;
  int     records_matched = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("  FAIL [%s] cycle %0d: %s", case_name, cycle, text);
  endfunction

  // Read the case files
  task automatic load();
    int fd;
    int got;
    string kind;
    string line;
    longint a;
    longint b;
    longint c;
    logic [31:0] word;
    fd = $fopen({case_dir, "/stimulus.txt"}, "r");
    if (fd == 0) begin
      fail("no stimulus.txt");
      return;
    end
    while ($fgets(line, fd)) begin
      if (line.len() < 2 || line[0] == "#") continue;
      got = $sscanf(line, "%s", kind);
      if (kind == "RESYNC") begin
        got = $sscanf(line, "%s %d", kind, a);
        resync_steps.push_back(a);
      end else if (kind == "RESET" || kind == "HOLD") begin
        got = $sscanf(line, "%s %d %d", kind, a, b);
        if (kind == "RESET") begin
          reset_first.push_back(a);
          reset_last.push_back(b);
        end else if (a % 2 != 0 || b % 2 != 1) begin
          fail($sformatf("timebase hold from cycle %0d to %0d does not cover whole steps", a, b));
        end else begin
          hold_first.push_back(a);
          hold_last.push_back(b);
        end
      end else if (kind == "HIT") begin
        got = $sscanf(line, "%s %d %d %h", kind, a, b, word);
        event_cycle[events] = a;
        event_board[events] = int'(b);
        event_marker[events] = 1'b0;
        event_word[events] = word;
        event_lane[events] = int'(word[28:27]);
        events++;
      end else if (kind == "MARK") begin
        got = $sscanf(line, "%s %d %d %d", kind, a, b, c);
        event_cycle[events] = a;
        event_board[events] = int'(b);
        event_marker[events] = 1'b1;
        event_word[events] = 32'd0;
        event_lane[events] = int'(c);
        events++;
      end else if (kind == "WRITE") begin
        got = $sscanf(line, "%s %h %h", kind, a, word);
        write_address.push_back(int'(a));
        write_data.push_back(word);
      end else if (kind == "WRITE_AT") begin
        got = $sscanf(line, "%s %d %h %h", kind, a, b, word);
        timed_cycle.push_back(a);
        timed_address.push_back(int'(b));
        timed_data.push_back(word);
      end else if (kind == "END") begin
        got = $sscanf(line, "%s %d", kind, a);
        end_cycle = a;
      end else begin
        fail($sformatf("unparsed stimulus line: %s", line));
      end
    end
    $fclose(fd);

    fd = $fopen({case_dir, "/expected.txt"}, "r");
    if (fd == 0) begin
      fail("no expected.txt");
      return;
    end
    while ($fgets(line, fd)) begin
      string name;
      if (line.len() < 2 || line[0] == "#") continue;
      got = $sscanf(line, "%s", kind);
      if (kind == "REC") begin
        got = $sscanf(line, "%s %d %d %h", kind, a, b, word);
        expect_record[a] = {12'(b), word[11:0]};
      end else if (kind == "REG") begin
        got = $sscanf(line, "%s %h %h %s", kind, a, word, name);
        read_address.push_back(int'(a));
        read_value.push_back(word);
        read_name.push_back(name);
      end else if (kind == "REG_AT") begin
        got = $sscanf(line, "%s %d %h %h %s", kind, c, a, word, name);
        timed_read_cycle.push_back(c);
        timed_read_address.push_back(int'(a));
        timed_read_value.push_back(word);
        timed_read_name.push_back(name);
      end else if (kind == "CLOSE") begin
        got = $sscanf(line, "%s %d %d %d", kind, a, b, c);
        close_first.push_back(a);
        close_last.push_back(b);
        close_value.push_back(int'(c));
      end else begin
        fail($sformatf("unparsed expected line: %s", line));
      end
    end
    $fclose(fd);
    $display("case %s: %0d events, %0d records expected, ends at cycle %0d", case_name, events,
             expect_record.num(), end_cycle);
  endtask

  // Bus reset, which stops the timebase, and data path reset by cycle
  function automatic logic held(longint at);
    foreach (hold_first[i]) if (at >= hold_first[i] && at <= hold_last[i]) return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic in_reset(longint at);
    foreach (reset_first[i]) if (at >= reset_first[i] && at <= reset_last[i]) return 1'b1;
    return held(at);
  endfunction

  // Crossing count of a step from the resyncs and the restarts after a bus reset
  function automatic logic [11:0] count_of(longint step);
    longint base;
    longint restart;
    base = 0;
    foreach (resync_steps[i]) if (resync_steps[i] <= step && resync_steps[i] > base) base = resync_steps[i];
    foreach (hold_last[i]) begin
      restart = (hold_last[i] + 1) / 2;
      if (restart <= step && restart > base) base = restart;
    end
    if (held(2 * step)) return 12'd0;
    return 12'(step - base);
  endfunction

  function automatic logic resync_at(longint step);
    if (held(2 * step)) return 1'b0;
    foreach (resync_steps[i]) if (resync_steps[i] == step) return 1'b1;
    return 1'b0;
  endfunction

  // Compare the timebase copy of each window builder with the timebase
  int copy_checks = 0;

  for (genvar b = 0; b < 4; b++) begin : g_copy
    always @(posedge clk) begin
      if (running) begin
        copy_checks++;
        if (dut.g_board[b].u_builder.step_first !== step_first || dut.g_board[b].u_builder.bx !== bx ||
            dut.g_board[b].u_builder.resync !== resync || dut.g_board[b].u_builder.close_delay !== close_delay)
          fail($sformatf("timebase or close delay copy of board %0d differs at cycle %0d: bx %0d against %0d, close delay %0d against %0d",
                         b, cycle, dut.g_board[b].u_builder.bx, bx, dut.g_board[b].u_builder.close_delay, close_delay));
      end
    end
  end

  // Drive cycle c + 1 and compare the records of cycle c
  logic running = 1'b0;
  always @(posedge clk) begin
    longint next;
    logic [23:0] want;
    next = cycle + 1;

    if (running && cycle >= 0) begin
      foreach (close_value[i])
        if (cycle >= close_first[i] && cycle <= close_last[i]) begin
          close_checks++;
          if (close_delay != 6'(close_value[i]))
            fail($sformatf("close delay in use is %0d, expected %0d", close_delay, close_value[i]));
        end
      if (rec_valid) begin
        records_seen++;
        if (!expect_record.exists(cycle)) begin
          fail($sformatf("unexpected record %03h for crossing %0d (step bx %0d)", rec_data, rec_xing, bx));
        end else begin
          want = expect_record[cycle];
          if (want != {rec_xing, rec_data})
            fail($sformatf("record %03h for crossing %0d, expected %03h for crossing %0d",
                           rec_data, rec_xing, want[11:0], want[23:12]));
          else records_matched++;
          expect_record.delete(cycle);
        end
      end else if (expect_record.exists(cycle)) begin
        want = expect_record[cycle];
        fail($sformatf("missing record %03h for crossing %0d", want[11:0], want[23:12]));
        expect_record.delete(cycle);
      end
    end

    cycle <= next;
    if (running && next + 1 >= 0) begin
      step_first_next <= ((next + 1) % 2) == 0 && !held(next + 1);
      bx_next <= count_of((next + 1) / 2);
      resync_next <= resync_at((next + 1) / 2);
    end
    if (running && next >= 0) begin
      step_first <= (next % 2) == 0 && !held(next);
      bx <= count_of(next / 2);
      resync <= resync_at(next / 2);
      case_reset <= in_reset(next);
      if (in_reset(next) && !in_reset(cycle) && held(next))
        $display("case %s: bus reset from cycle %0d, timebase stopped", case_name, next);
      else if (in_reset(next) && !in_reset(cycle))
        $display("case %s: data path reset from cycle %0d", case_name, next);
      if (!in_reset(next) && in_reset(cycle))
        $display("case %s: reset ends before cycle %0d", case_name, next);
      wb_valid <= '0;
      wb_marker <= '0;
      while (next_event < events && event_cycle[next_event] == next) begin
        if (in_reset(next)) fail($sformatf("stimulus delivered in reset cycle %0d", next));
        wb_valid[event_board[next_event]] <= 1'b1;
        wb_word[event_board[next_event]] <= event_word[next_event];
        wb_marker[event_board[next_event]] <= event_marker[next_event];
        wb_lane[event_board[next_event]] <= 2'(event_lane[next_event]);
        next_event++;
      end
      if (next_event < events && event_cycle[next_event] < next) begin
        fail("stimulus out of order");
        next_event++;
      end
    end
  end

  `include "reg_bus_task.svh"

  initial begin
    logic [31:0] data;
    logic acked;
    int final_close;
    if (!$value$plusargs("case=%s", case_dir)) case_dir = "build/unit/core/cases/single";
    case_name = case_dir.substr(case_dir.len() - 1, case_dir.len() - 1);
    for (int i = case_dir.len() - 1; i >= 0; i--)
      if (case_dir[i] == "/") begin
        case_name = case_dir.substr(i + 1, case_dir.len() - 1);
        break;
      end
    load();
    repeat (8) @(posedge clk);
    start_reset <= 1'b0;
    repeat (2) @(posedge clk);

    // Settings written before the first resync
    foreach (write_address[i]) begin
      bus(1'b1, write_address[i], write_data[i], data, acked);
      if (!acked) fail($sformatf("no acknowledge for write of %05h", write_address[i]));
    end
    @(posedge clk);
    cycle <= -1;
    running <= 1'b1;
    step_first_next <= 1'b1;
    bx_next <= count_of(0);
    resync_next <= resync_at(0);

    // Settings written and counters read while the case runs, each list in its own order
    // Both share the one bus, so the earlier of the next write and the next read goes first.
    fork
      begin
        int w;
        int r;
        logic [31:0] got;
        logic answered;
        w = 0;
        r = 0;
        while (w < timed_cycle.size() || r < timed_read_cycle.size()) begin
          if (r >= timed_read_cycle.size() || (w < timed_cycle.size() && timed_cycle[w] <= timed_read_cycle[r])) begin
            wait (cycle >= timed_cycle[w]);
            bus(1'b1, timed_address[w], timed_data[w], got, answered);
            if (!answered) fail($sformatf("no acknowledge for write of %05h at cycle %0d", timed_address[w], cycle));
            w++;
          end else begin
            wait (cycle >= timed_read_cycle[r]);
            bus(1'b0, timed_read_address[r], 0, got, answered);
            if (!answered)
              fail($sformatf("no acknowledge for read of %s at %05h", timed_read_name[r], timed_read_address[r]));
            else if (got != timed_read_value[r])
              fail($sformatf("%s reads %0d at cycle %0d, expected %0d", timed_read_name[r], got,
                             timed_read_cycle[r], timed_read_value[r]));
            else
              $display("case %s: %s reads %0d at cycle %0d", case_name, timed_read_name[r], got,
                       timed_read_cycle[r]);
            timed_reads_done++;
            r++;
          end
        end
      end
    join_none
    wait (cycle >= end_cycle);
    if (timed_reads_done != timed_read_cycle.size())
      fail($sformatf("%0d of %0d timed reads made before the end", timed_reads_done, timed_read_cycle.size()));

    // Counters and settings at the end
    foreach (read_address[i]) begin
      bus(1'b0, read_address[i], 0, data, acked);
      if (!acked) fail($sformatf("no acknowledge for read of %s at %05h", read_name[i], read_address[i]));
      else if (data != read_value[i])
        fail($sformatf("%s reads %0d, expected %0d", read_name[i], data, read_value[i]));
    end
    final_close = (close_value.size() > 0) ? close_value[close_value.size() - 1] : 44;
    if (close_delay != 6'(final_close))
      fail($sformatf("close_delay output is %0d, expected %0d", close_delay, final_close));
    if (close_value.size() > 0) $display("case %s: close delay compared in %0d cycles", case_name, close_checks);
    foreach (expect_record[c]) fail($sformatf("record for cycle %0d never checked", c));

    if (copy_checks == 0) fail("timebase copies never compared");
    $display("case %s: %0d records seen, %0d matched, timebase copies compared %0d times", case_name,
             records_seen, records_matched, copy_checks);
    if (errors == 0) $display("case %s: PASS", case_name);
    else $display("case %s: FAIL (%0d errors)", case_name, errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("case %s: FAIL (time limit)", case_name);
    $finish;
  end

endmodule
