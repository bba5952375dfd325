// Top-level testbench data

package tb_top_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CROSSING_PS = 25000;

  // Run state
  int unsigned crossing;
  int          log_limit;
  bit          ready;
  int unsigned seed;
  int          end_crossing;
  int          passed;
  int          failed;
  int          file_errors;

  // FE lane words and markers, in file order
  int          n_send;
  int          send_lane[$];
  int          send_xing[$];
  bit          send_mark[$];
  logic [31:0] send_word[$];

  // FE lane errors
  int n_error;
  int error_lane[$];
  int error_xing[$];
  bit error_burst[$];

  // Resync and crossing clock
  int n_resync;
  int resync_xing[$];
  int n_clock;
  int clock_xing[$];
  bit clock_run[$];

  // Forwarded clocks of the FE boards
  int n_fe_clock;
  int fe_clock_xing[$];
  int fe_clock_board[$];
  bit fe_clock_run[$];

  // Side host frames and checks
  localparam int SIDE_PING = 0;
  localparam int SIDE_WRITE = 1;
  localparam int SIDE_QUIET = 2;

  int          n_side;
  int          side_kind[$];
  int          side_xing[$];
  logic [19:0] side_addr[$];
  logic [31:0] side_data[$];
  logic [31:0] side_ip[$];
  logic [15:0] side_port[$];
  bit          side_addressed[$];
  int          side_line[$];

  // Host commands
  localparam int HOST_WRITE = 0;
  localparam int HOST_READ = 1;
  localparam int HOST_POLL = 2;
  localparam int HOST_RESET = 3;
  localparam int HOST_STATUS = 4;
  localparam int HOST_BURST = 5;
  localparam int HOST_ARP = 6;
  localparam int HOST_PING = 7;
  localparam int HOST_BAD_FCS = 8;
  localparam int HOST_SPY_START = 9;
  localparam int HOST_SPY_STOP = 10;
  localparam int HOST_SPY_CHECK = 11;
  localparam int HOST_SPY_BUSY = 12;
  localparam int DOMAINS = 9;

  int          n_host;
  int          host_kind[$];
  int          host_xing[$];
  logic [19:0] host_addr[$];
  logic [31:0] host_data[$];
  logic [31:0] host_mask[$];
  int          host_timeout[$];
  int          host_line[$];
  int          host_first_word[$];
  logic [31:0] host_words[$];
  int          host_done;
  int          host_timeouts;

  // Expected frames, one entry per slot: 0 unchecked, 1 checked, 2 skipped
  int          n_slots;
  byte         slot_state[];
  logic [95:0] expect_frame[];
  int          first_checked;

  // Expected calibrated hits
  logic [31:0] expect_cal0[$];
  logic [31:0] expect_cal1[$];
  logic [31:0] expect_cal2[$];
  logic [31:0] expect_cal3[$];

  // Record one check
  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
      $display("[%0d] PASS %s", crossing, what);
    end else begin
      failed++;
      $display("[%0d] FAIL %s", crossing, what);
    end
  endfunction

  // Count a check without printing it
  function automatic void count(input bit ok);
    if (ok)
      passed++;
    else
      failed++;
  endfunction

  // Hash for per-case random figures
  function automatic int unsigned mix(input int unsigned a, input int unsigned b);
    int unsigned h;
    h = a * 32'h9E3779B1 + b * 32'h85EBCA77 + 32'h165667B1;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    h = h * 32'h297A2D39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  // Parse a decimal or hexadecimal field, -1 when it is not a number
  function automatic longint parse_number(input string text, input int base, input int max_digits);
    longint value;
    int     digit;
    int     c;
    if (text.len() == 0 || text.len() > max_digits)
      return -1;
    value = 0;
    for (int i = 0; i < text.len(); i++) begin
      c = int'(text[i]);
      if (c >= "0" && c <= "9")
        digit = c - "0";
      else if (base == 16 && c >= "a" && c <= "f")
        digit = c - "a" + 10;
      else if (base == 16 && c >= "A" && c <= "F")
        digit = c - "A" + 10;
      else
        return -1;
      value = value * base + longint'(digit);
    end
    return value;
  endfunction

  // Split a line into fields
  string fields[$];
  int    n_fields;

  // Keep the first fields as plain strings too, because Icarus 13 compares
  // neither a string array element nor a string function result
  string field0, field1, field2, field3, field4, field5, field6;

  function automatic void split(input string line);
    string word;
    byte   c;
    fields.delete();
    word = "";
    for (int i = 0; i <= line.len(); i++) begin
      c = (i < line.len()) ? line[i] : 8'h20;
      if (c == 8'h20 || c == 8'h09 || c == 8'h0A || c == 8'h0D) begin
        if (word.len() > 0) begin
          fields.push_back(word);
          word = "";
        end
      end else begin
        word = {word, string'(c)};
      end
    end
    n_fields = fields.size();
    field0 = "";
    field1 = "";
    field2 = "";
    field3 = "";
    field4 = "";
    field5 = "";
    field6 = "";
    if (n_fields > 0) field0 = fields[0];
    if (n_fields > 1) field1 = fields[1];
    if (n_fields > 2) field2 = fields[2];
    if (n_fields > 3) field3 = fields[3];
    if (n_fields > 4) field4 = fields[4];
    if (n_fields > 5) field5 = fields[5];
    if (n_fields > 6) field6 = fields[6];
  endfunction

  // Read up to the next line that holds a command
  int line_number;
  bit have_line;

  task automatic next_line(input int fd);
    string text;
    bit    done;
    have_line = 0;
    done = 0;
    while (!done) begin
      text = "";
      if ($fgets(text, fd) == 0) begin
        done = 1;
      end else begin
        line_number++;
        split(text);
        have_line = n_fields > 0 && field0[0] != "#";
        done = have_line;
      end
    end
  endtask

  function automatic void file_error(input string name, input int line, input string message);
    file_errors++;
    if (file_errors <= log_limit)
      $display("ERROR %s:%0d: %s", name, line, message);
  endfunction

  function automatic string domain_name(input int i);
    string name;
    case (i)
      0: name = "rx0";
      1: name = "rx1";
      2: name = "rx2";
      3: name = "rx3";
      4: name = "core";
      5: name = "out";
      6: name = "sdram";
      7: name = "eth";
      default: name = "eth_rx";
    endcase
    return name;
  endfunction

  // Read stimulus.txt
  task automatic read_stimulus(input string name);
    int     fd;
    int     line;
    int     last_xing;
    bit     seen_end;
    longint a, b, c, d, e;
    bit     ok;
    string  text;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      file_error(name, 0, "cannot open");
      return;
    end
    line_number = 0;
    last_xing = 0;
    seen_end = 0;
    next_line(fd);
    while (have_line) begin
      line = line_number;
      ok = 1;
      if (seen_end) begin
        file_error(name, line, "command after END");
      end else begin
        a = (n_fields > 1) ? parse_number(field1, 10, 9) : -1;
        // Compare strings in if statements, Icarus 13 sizes string case items as vectors
        if (field0 == "HIT" || field0 == "MARK" || field0 == "ERR") begin
          b = (n_fields > 2) ? parse_number(field2, 10, 9) : -1;
          ok = a >= 0 && a < 16 && b >= 0;
          if (field0 == "HIT") begin
            c = (n_fields == 4) ? parse_number(field3, 16, 8) : -1;
            ok = ok && c >= 0;
          end else if (field0 == "MARK") begin
            ok = ok && n_fields == 3;
          end else begin
            ok = ok && n_fields == 4 && (field3 == "flip" || field3 == "burst");
          end
          if (ok && b < longint'(last_xing)) begin
            file_error(name, line, "crossing out of time order");
          end else if (ok && field0 == "ERR") begin
            error_lane.push_back(int'(a));
            error_xing.push_back(int'(b));
            error_burst.push_back(field3 == "burst");
            last_xing = int'(b);
          end else if (ok) begin
            send_lane.push_back(int'(a));
            send_xing.push_back(int'(b));
            send_mark.push_back(field0 == "MARK");
            send_word.push_back((field0 == "HIT") ? c[31:0] : 32'h0);
            last_xing = int'(b);
          end
        end else if (field0 == "RESYNC" || field0 == "CLKSTOP" || field0 == "CLKSTART" || field0 == "END") begin
          ok = n_fields == 2 && a >= 0;
          if (ok && a < longint'(last_xing)) begin
            file_error(name, line, "crossing out of time order");
          end else if (ok) begin
            last_xing = int'(a);
            if (field0 == "RESYNC") begin
              ok = a >= 1;
              if (ok)
                resync_xing.push_back(int'(a));
            end else if (field0 == "END") begin
              end_crossing = int'(a);
              seen_end = 1;
            end else begin
              clock_xing.push_back(int'(a));
              clock_run.push_back(field0 == "CLKSTART");
            end
          end
        end else if (field0 == "FECLK") begin
          b = (n_fields == 4) ? parse_number(field2, 10, 1) : -1;
          ok = a >= 0 && b >= 0 && b < 4 && (field3 == "stop" || field3 == "start");
          if (ok && a < longint'(last_xing)) begin
            file_error(name, line, "crossing out of time order");
          end else if (ok) begin
            fe_clock_xing.push_back(int'(a));
            fe_clock_board.push_back(int'(b));
            fe_clock_run.push_back(field3 == "start");
            last_xing = int'(a);
          end
        end else if (field0 == "SIDE") begin
          c = 0;
          d = 0;
          if (field2 == "PING") begin
            c = (n_fields == 4) ? parse_number(field3, 10, 4) : -1;
            ok = a >= 0 && c >= 0 && c <= 1472;
          end else if (field2 == "W") begin
            c = (n_fields == 5 || n_fields == 7) ? parse_number(field3, 16, 5) : -1;
            d = (n_fields == 5 || n_fields == 7) ? parse_number(field4, 16, 8) : -1;
            e = (n_fields == 7) ? parse_number(field5, 16, 8) : 0;
            b = (n_fields == 7) ? parse_number(field6, 16, 4) : 0;
            ok = a >= 0 && c >= 0 && d >= 0 && e >= 0 && b >= 0;
          end else begin
            ok = n_fields == 3 && field2 == "QUIET" && a >= 0;
          end
          if (ok && a < longint'(last_xing)) begin
            file_error(name, line, "crossing out of time order");
          end else if (ok) begin
            side_kind.push_back((field2 == "PING") ? SIDE_PING : (field2 == "W") ? SIDE_WRITE : SIDE_QUIET);
            side_xing.push_back(int'(a));
            side_addr.push_back((field2 == "W") ? c[19:0] : 20'h0);
            side_data.push_back((field2 == "W") ? d[31:0] : c[31:0]);
            side_ip.push_back((field2 == "W") ? e[31:0] : 32'h0);
            side_port.push_back((field2 == "W") ? b[15:0] : 16'h0);
            side_addressed.push_back(field2 == "W" && n_fields == 7);
            side_line.push_back(line);
            last_xing = int'(a);
          end
        end else if (field0 == "RESET") begin
          b = -1;
          if (n_fields == 4) begin
            for (int i = 0; i < DOMAINS; i++) begin
              text = domain_name(i);
              if (field2 == text)
                b = longint'(i);
            end
          end
          c = (n_fields == 4) ? parse_number(field3, 10, 9) : -1;
          ok = a >= 0 && b >= 0 && c >= 0;
          if (ok && a < longint'(last_xing)) begin
            file_error(name, line, "crossing out of time order");
          end else if (ok) begin
            if (c != 256)
              $display("NOTE %s:%0d: RESET asks for %0d cycles, DOMAIN_RESET holds a domain for 256", name, line, c);
            host_kind.push_back(HOST_RESET);
            host_xing.push_back(int'(a));
            host_addr.push_back(20'h00008);
            host_data.push_back(32'h1 << b);
            host_mask.push_back(32'h0);
            host_timeout.push_back(0);
            host_line.push_back(line);
            host_first_word.push_back(host_words.size());
            last_xing = int'(a);
          end
        end else if (field0 == "REG") begin
          b = (n_fields > 2) ? parse_number(field2, 10, 9) : -1;
          c = (n_fields > 3) ? parse_number(field3, 16, 5) : -1;
          d = (n_fields > 4) ? parse_number(field4, 16, 8) : -1;
          ok = n_fields > 1 && b >= 0 && c >= 0 && d >= 0;
          if (ok && (field1 == "W" || field1 == "R" || field1 == "S")) begin
            ok = n_fields == 5;
            e = 0;
          end else if (ok && field1 == "B") begin
            ok = n_fields <= 260;
            for (int i = 5; ok && i < n_fields; i++) begin
              text = fields[i];
              ok = parse_number(text, 16, 8) >= 0;
            end
          end else if (ok && field1 == "P") begin
            e = (n_fields > 5) ? parse_number(field5, 16, 8) : -1;
            a = (n_fields == 7) ? parse_number(field6, 10, 9) : -1;
            ok = e >= 0 && a > 0;
          end else begin
            ok = 0;
          end
          if (ok && b < longint'(last_xing)) begin
            file_error(name, line, "crossing out of time order");
          end else if (ok) begin
            host_first_word.push_back(host_words.size());
            if (field1 == "B") begin
              for (int i = 4; i < n_fields; i++) begin
                text = fields[i];
                e = parse_number(text, 16, 8);
                host_words.push_back(e[31:0]);
              end
            end
            host_kind.push_back((field1 == "W") ? HOST_WRITE : (field1 == "R") ? HOST_READ :
                                (field1 == "S") ? HOST_STATUS : (field1 == "B") ? HOST_BURST : HOST_POLL);
            host_xing.push_back(int'(b));
            host_addr.push_back(c[19:0]);
            host_data.push_back((field1 == "P") ? e[31:0] : d[31:0]);
            host_mask.push_back((field1 == "P") ? d[31:0] : 32'hFFFFFFFF);
            host_timeout.push_back((field1 == "P") ? int'(a) : 0);
            host_line.push_back(line);
            last_xing = int'(b);
          end
        end else if (field0 == "ARP" || field0 == "PING" || field0 == "BADFCS" || field0 == "SPY") begin
          // Host link and spy commands: kind, then crossing, then numbers
          b = -1;
          c = 0;
          d = 0;
          if (field0 == "ARP" || field0 == "BADFCS") begin
            ok = n_fields == 2 && a >= 0;
            b = a;
          end else if (field0 == "PING") begin
            c = (n_fields == 3) ? parse_number(field2, 10, 4) : -1;
            ok = a >= 0 && c >= 0 && c <= 1472;
            b = a;
          end else begin
            b = (n_fields > 2) ? parse_number(field2, 10, 9) : -1;
            if (field1 == "START") begin
              c = (n_fields == 4) ? parse_number(field3, 10, 1) : -1;
              ok = c >= 0 && c < 4;
            end else if (field1 == "CHECK") begin
              c = (n_fields == 5) ? parse_number(field3, 10, 1) : -1;
              d = (n_fields == 5) ? parse_number(field4, 10, 6) : -1;
              ok = c >= 0 && c < 4 && d >= 0;
            end else begin
              ok = n_fields == 3 && (field1 == "STOP" || field1 == "BUSY");
            end
            ok = ok && b >= 0;
          end
          if (ok && b < longint'(last_xing)) begin
            file_error(name, line, "crossing out of time order");
          end else if (ok) begin
            if (field0 == "ARP")
              host_kind.push_back(HOST_ARP);
            else if (field0 == "PING")
              host_kind.push_back(HOST_PING);
            else if (field0 == "BADFCS")
              host_kind.push_back(HOST_BAD_FCS);
            else if (field1 == "START")
              host_kind.push_back(HOST_SPY_START);
            else if (field1 == "STOP")
              host_kind.push_back(HOST_SPY_STOP);
            else if (field1 == "CHECK")
              host_kind.push_back(HOST_SPY_CHECK);
            else
              host_kind.push_back(HOST_SPY_BUSY);
            host_xing.push_back(int'(b));
            host_addr.push_back(20'h0);
            host_data.push_back(c[31:0]);
            host_mask.push_back(d[31:0]);
            host_timeout.push_back(0);
            host_line.push_back(line);
            host_first_word.push_back(host_words.size());
            last_xing = int'(b);
          end
        end else begin
          ok = 0;
        end
        if (!ok)
          file_error(name, line, {"cannot parse: ", field0});
      end
      next_line(fd);
    end
    $fclose(fd);
    if (!seen_end)
      file_error(name, line, "no END command");
    n_send = send_lane.size();
    n_error = error_lane.size();
    n_resync = resync_xing.size();
    n_clock = clock_xing.size();
    n_fe_clock = fe_clock_xing.size();
    n_side = side_kind.size();
    n_host = host_kind.size();
  endtask

  // Read frames.txt
  int          range_first[$];
  int          range_last[$];
  int          skip_first[$];
  int          skip_last[$];
  int          frame_slot[$];
  logic [95:0] frame_words[$];
  int          frame_line[$];

  task automatic read_frames(input string name);
    int          fd;
    int          line;
    longint      a, b, r;
    string       text;
    bit          ok;
    logic [95:0] words;
    int          unchecked;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      file_error(name, 0, "cannot open");
      return;
    end
    line_number = 0;
    next_line(fd);
    while (have_line) begin
      line = line_number;
      a = (n_fields > 1) ? parse_number(field1, 10, 9) : -1;
      ok = a >= 0;
      if (field0 == "RANGE" || field0 == "SKIP") begin
        b = (n_fields == 3) ? parse_number(field2, 10, 9) : -1;
        ok = ok && b >= a;
        if (ok && field0 == "RANGE") begin
          range_first.push_back(int'(a));
          range_last.push_back(int'(b));
        end else if (ok) begin
          skip_first.push_back(int'(a));
          skip_last.push_back(int'(b));
        end
      end else if (field0 == "FRAME") begin
        ok = ok && n_fields >= 3 && n_fields <= 10;
        words = {8{12'hFE4}};
        for (int i = 2; ok && i < n_fields; i++) begin
          text = fields[i];
          r = parse_number(text, 16, 3);
          ok = r >= 0;
          words[12*(i-2) +: 12] = r[11:0];
        end
        if (ok) begin
          frame_slot.push_back(int'(a));
          frame_words.push_back(words);
          frame_line.push_back(line);
        end
      end else begin
        ok = 0;
      end
      if (!ok)
        file_error(name, line, {"cannot parse: ", field0});
      next_line(fd);
    end
    $fclose(fd);

    // Build the slot table
    n_slots = 0;
    for (int i = 0; i < range_last.size(); i++)
      if (range_last[i] + 1 > n_slots)
        n_slots = range_last[i] + 1;
    slot_state = new[n_slots];
    expect_frame = new[n_slots];
    for (int k = 0; k < n_slots; k++) begin
      slot_state[k] = 0;
      expect_frame[k] = {8{12'hFE4}};
    end
    for (int i = 0; i < range_first.size(); i++)
      for (int k = range_first[i]; k <= range_last[i]; k++)
        slot_state[k] = 1;
    for (int i = 0; i < skip_first.size(); i++)
      for (int k = skip_first[i]; k <= skip_last[i] && k < n_slots; k++)
        slot_state[k] = 2;
    first_checked = -1;
    for (int k = n_slots - 1; k >= 0; k--)
      if (slot_state[k] == 1)
        first_checked = k;

    // Place the FRAME records
    unchecked = 0;
    for (int i = 0; i < frame_slot.size(); i++) begin
      if (frame_slot[i] >= n_slots || slot_state[frame_slot[i]] != 1) begin
        unchecked++;
      end else if (expect_frame[frame_slot[i]] != {8{12'hFE4}}) begin
        file_error(name, frame_line[i], "second FRAME for one slot");
      end else begin
        expect_frame[frame_slot[i]] = frame_words[i];
      end
    end
    if (unchecked > 0)
      $display("NOTE %s: %0d FRAME lines lie outside the checked slots", name, unchecked);
  endtask

  // Read calhits.txt
  task automatic read_calhits(input string name);
    int     fd;
    int     line;
    longint a, b;
    fd = $fopen(name, "r");
    if (fd == 0) begin
      file_error(name, 0, "cannot open");
      return;
    end
    line_number = 0;
    next_line(fd);
    while (have_line) begin
      line = line_number;
      a = (n_fields == 3) ? parse_number(field1, 10, 1) : -1;
      b = (n_fields == 3) ? parse_number(field2, 16, 8) : -1;
      if (field0 != "CAL" || a < 0 || a > 3 || b < 0)
        file_error(name, line, {"cannot parse: ", field0});
      else if (a == 0)
        expect_cal0.push_back(b[31:0]);
      else if (a == 1)
        expect_cal1.push_back(b[31:0]);
      else if (a == 2)
        expect_cal2.push_back(b[31:0]);
      else
        expect_cal3.push_back(b[31:0]);
      next_line(fd);
    end
    $fclose(fd);
  endtask

  // Sort the sort_list list in place (heap sort)
  logic [31:0] sort_list[$];

  function automatic void sift(input int root, input int size);
    int          child;
    logic [31:0] value;
    bit          settled;
    value = sort_list[root];
    settled = 0;
    while (!settled && 2 * root + 1 < size) begin
      child = 2 * root + 1;
      if (child + 1 < size && sort_list[child + 1] > sort_list[child])
        child++;
      if (sort_list[child] <= value) begin
        settled = 1;
      end else begin
        sort_list[root] = sort_list[child];
        root = child;
      end
    end
    sort_list[root] = value;
  endfunction

  function automatic void sort_work();
    logic [31:0] value;
    for (int i = sort_list.size() / 2 - 1; i >= 0; i--)
      sift(i, sort_list.size());
    for (int i = sort_list.size() - 1; i > 0; i--) begin
      value = sort_list[0];
      sort_list[0] = sort_list[i];
      sort_list[i] = value;
      sift(0, i);
    end
  endfunction
endpackage
