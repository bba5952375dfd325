// Spy capture testbench
`timescale 1ns / 1ps

module tb_spy #(
    parameter bit FULL = 1'b0,
    parameter int STORE_BITS = 20
);
    localparam int MEMORY_WORDS = 32'h800000;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string name);
        if (condition) begin
            passed++;
            $display("tb: PASS %s", name);
        end else begin
            failed++;
            $display("tb: FAIL %s", name);
        end
    endtask

    // Clocks
    logic clk_core = 1'b0;
    logic clk_sdram = 1'b0;
    logic clk_eth = 1'b0;

    bit   core_clock_stopped = 1'b0;

    always #6.25 if (!core_clock_stopped) clk_core = !clk_core;
    always #5.0 clk_sdram = !clk_sdram;
    always #4.0 clk_eth = !clk_eth;

    logic rst_core = 1'b1;
    logic rst_spy = 1'b1;
    logic rst_eth = 1'b1;

    // Hit sources, one tagged sequence per board
    logic [3:0]       board_spy_valid = '0;
    logic [3:0][31:0] board_spy_word = '0;
    int unsigned      sequence_number [0:3] = '{0, 0, 0, 0};
    int               hit_percent = 20;
    bit               hits_on = 1'b0;
    int               burst_left = 0;
    int               burst_every = 4000;
    int               cycle_core = 0;
    int               logged_board = -1;
    int               hit_cycle [int];

    function automatic logic [31:0] hit_word(input int board, input int unsigned number);
        return {2'(board), 30'(number * 32'h9E3779B1)};
    endfunction

    // Every board sends at the rated rate, and a whole board's burst of 32
    // hits arrives in back-to-back cycles once every burst_every cycles.
    always @(posedge clk_core) begin
        cycle_core++;
        if (hits_on && burst_every != 0 && cycle_core % burst_every == 0)
            burst_left = 32;
        for (int b = 0; b < 4; b++) begin
            bit fire;
            fire = hits_on && burst_left > 0;
            fire = fire || (hits_on && int'($urandom_range(99)) < hit_percent);
            board_spy_valid[b] <= fire;
            if (fire) begin
                if (b == logged_board)
                    hit_cycle[sequence_number[b]] = cycle_core;
                board_spy_word[b] <= hit_word(b, sequence_number[b]);
                sequence_number[b]++;
            end
        end
        if (burst_left > 0)
            burst_left--;
    end

    // Device under test and the SDRAM
    logic        spy_in_reset;
    logic        capture_running;
    logic        spy_reg_req = 1'b0;
    logic        spy_reg_we = 1'b0;
    logic [7:0]  spy_reg_addr = '0;
    logic [31:0] spy_reg_wdata = '0;
    logic        spy_reg_ack;
    logic [31:0] spy_reg_rdata;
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
    wire         model_clk;
    logic        spy_read_req = 1'b0;
    logic [22:0] spy_read_addr = '0;
    logic [8:0]  spy_read_count = '0;
    logic        spy_read_ack;
    logic        spy_read_busy;
    logic        spy_word_valid;
    logic [31:0] spy_word;
    logic        spy_word_ready = 1'b0;

    spy_capture u_dut (
        .clk_core        (clk_core),
        .rst_core        (rst_core),
        .board_spy_valid (board_spy_valid),
        .board_spy_word  (board_spy_word),
        .clk_sdram       (clk_sdram),
        .rst_spy         (rst_spy),
        .spy_in_reset    (spy_in_reset),
        .capture_running (capture_running),
        .spy_reg_req     (spy_reg_req),
        .spy_reg_we      (spy_reg_we),
        .spy_reg_addr    (spy_reg_addr),
        .spy_reg_wdata   (spy_reg_wdata),
        .spy_reg_ack     (spy_reg_ack),
        .spy_reg_rdata   (spy_reg_rdata),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq),
        .clk_eth         (clk_eth),
        .rst_eth         (rst_eth),
        .spy_read_req    (spy_read_req),
        .spy_read_addr   (spy_read_addr),
        .spy_read_count  (spy_read_count),
        .spy_read_ack    (spy_read_ack),
        .spy_read_busy   (spy_read_busy),
        .spy_word_valid  (spy_word_valid),
        .spy_word        (spy_word),
        .spy_word_ready  (spy_word_ready)
    );

    // Delay the clock at the device by the round trip of the board and pads
    // (4 ns, the low end of the budget), because the model has no pin delays.
    assign #4 model_clk = sdram_clk;

    sdram_model #(.STORE_BITS(STORE_BITS)) u_model (
        .clk   (model_clk),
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

    // Register access on clk_sdram, held until the acknowledge or 64 cycles
    task automatic reg_access(input bit write, input int address, input logic [31:0] data,
                              output logic [31:0] result, output bit acked);
        int waited;
        spy_reg_req <= 1'b1;
        spy_reg_we <= write;
        spy_reg_addr <= 8'(address);
        spy_reg_wdata <= data;
        acked = 1'b0;
        result = 32'hDEADBEEF;
        waited = 0;
        while (!acked && waited < 64) begin
            @(posedge clk_sdram);
            if (spy_reg_ack) begin
                acked = 1'b1;
                result = spy_reg_rdata;
            end
            waited++;
        end
        spy_reg_req <= 1'b0;
        spy_reg_we <= 1'b0;
        @(posedge clk_sdram);
    endtask

    function automatic string reg_name(input int address);
        case (address)
            0: return "SPY_CONTROL";
            1: return "SPY_STATUS";
            2: return "SPY_LIMIT";
            3: return "SPY_COUNT";
            4: return "SPY_LOST";
            5: return "SPY_REFUSED";
            6: return "SPY_FIFO_PEAK";
            7: return "SDRAM_REFRESHES";
            default: return "unknown";
        endcase
    endfunction

    task automatic write_reg(input int address, input logic [31:0] data);
        logic [31:0] result;
        bit acked;
        reg_access(1'b1, address, data, result, acked);
        if (!acked) begin
            failed++;
            $display("tb: FAIL write of %s not acknowledged", reg_name(address));
        end
    endtask

    task automatic read_reg(input int address, output logic [31:0] value);
        bit acked;
        reg_access(1'b0, address, 32'd0, value, acked);
        if (!acked) begin
            failed++;
            $display("tb: FAIL read of %s not acknowledged", reg_name(address));
        end
    endtask

    always @(posedge clk_eth)
        if (spy_read_ack)
            last_ack_time = $realtime;

    // Spy read on clk_eth, words taken with random stalls
    logic [31:0] read_words [$];

    task automatic spy_read(input int address, input int count, output bit busy, output bit acked);
        int waited;
        int taken;
        spy_read_req <= 1'b1;
        spy_read_addr <= 23'(address);
        spy_read_count <= 9'(count);
        acked = 1'b0;
        busy = 1'b0;
        waited = 0;
        while (!acked && waited < 4096) begin
            @(posedge clk_eth);
            if (spy_read_ack) begin
                acked = 1'b1;
                busy = spy_read_busy;
            end
            waited++;
        end
        spy_read_req <= 1'b0;
        if (!acked || busy)
            return;
        taken = 0;
        waited = 0;
        while (taken < count && waited < 100000) begin
            spy_word_ready <= $urandom_range(3) != 0;
            @(posedge clk_eth);
            if (spy_word_valid && spy_word_ready) begin
                read_words.push_back(spy_word);
                taken++;
            end
            waited++;
        end
        spy_word_ready <= 1'b0;
        if (taken < count)
            $display("tb: spy read of %0d words at %0d ended after %0d words", count, address, taken);
    endtask

    // Read a capture back and compare it with the board's sequence
    task automatic read_back(input int count, output int words, output int mismatches);
        bit busy;
        bit acked;
        words = 0;
        mismatches = 0;
        read_words.delete();
        for (int address = 0; address < count; address += 256) begin
            int chunk;
            chunk = count - address < 256 ? count - address : 256;
            spy_read(address, chunk, busy, acked);
            if (!acked || busy) begin
                $display("tb: spy read at %0d refused (acked %0d, busy %0d)", address, acked, busy);
                mismatches++;
                return;
            end
            if (FULL && address % (1 << 20) == 0) begin
                $display("tb: read back %0d of %0d words at %0t", address, count, $realtime);
                $fflush();
            end
        end
        words = read_words.size();
    endtask

    // Compare the words with an unbroken run of the board's sequence
    int unsigned first_number;

    function automatic int compare_run(input int board, input int count, input int unsigned first_guess);
        int unsigned first;
        int errors;
        bit found;
        found = 1'b0;
        first = 0;
        if (read_words.size() < count)
            return count;
        for (int unsigned n = first_guess; n < first_guess + 64; n++)
            if (hit_word(board, n) == read_words[0]) begin
                first = n;
                found = 1'b1;
                break;
            end
        if (!found) begin
            $display("tb: first word %h is not near hit %0d of board %0d", read_words[0], first_guess, board);
            return count;
        end
        first_number = first;
        errors = 0;
        for (int k = 0; k < count; k++)
            if (read_words[k] != hit_word(board, first + k)) begin
                if (errors < 5)
                    $display("tb: word %0d is %h, expected %h", k, read_words[k], hit_word(board, first + k));
                errors++;
            end
        return errors;
    endfunction

    task automatic wait_capture_end(input int limit_us);
        logic [31:0] status;
        logic [31:0] stored;
        int waited;
        waited = 0;
        do begin
            #1000;
            read_reg(1, status);
            waited++;
            if (FULL && waited % 50000 == 0) begin
                read_reg(3, stored);
                $display("tb: %0d words stored at %0t", stored, $realtime);
                $fflush();
            end
        end while (status[0] && waited < limit_us);
    endtask

    task automatic wait_ready();
        logic [31:0] status;
        int waited;
        waited = 0;
        do begin
            #1000;
            read_reg(1, status);
            waited++;
        end while (!status[4] && waited < 400);
        check(status[4] == 1'b1, $sformatf("SDRAM ready after %0d us", waited));
    endtask

    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] count_words;
    logic [31:0] lost;
    logic [31:0] peak;
    int          words;
    int          mismatches;
    int unsigned first_guess;
    bit          busy;
    bit          acked;
    realtime     started;
    realtime     release_time;
    realtime     last_ack_time;
    int          start_cycle;
    logic [31:0] saved_words [$];
    logic [31:0] refused_before;
    logic [31:0] refused_after;
    bit          run_seen;

    // Start a capture of one board's hits up to limit words
    task automatic start_capture(input int board, input int limit);
        first_guess = sequence_number[board];
        write_reg(2, limit);
        write_reg(0, 32'h01 | 32'(board) << 4);
    endtask

    // Check a read back against the board's sequence
    task automatic check_read_back(input int board, input int count, input string what);
        read_back(count, words, mismatches);
        mismatches += compare_run(board, count, first_guess);
        check(words == count && mismatches == 0,
              $sformatf("%s read back and compared (%0d words, %0d mismatches)", what, words, mismatches));
    endtask

    initial begin
        $display("tb: start, %s run", FULL ? "full-length" : "unit");
        #100;
        rst_core = 1'b0;
        rst_spy = 1'b0;
        rst_eth = 1'b0;

        // Power-up sequence
        wait_ready();
        read_reg(7, value);
        check(value == 8, $sformatf("power-up refreshes counted (%0d)", value));
        hits_on = 1'b1;

        if (FULL) begin
            // Whole memory at the rated rate
            write_reg(2, 32'(MEMORY_WORDS));
            first_guess = sequence_number[2];
            started = $realtime;
            write_reg(0, 32'h21);
            $display("tb: capture of board 2 started at %0t", $realtime);
            $fflush();
            wait_capture_end(700000);
            $display("tb: capture ended at %0t after %0.3f ms", $realtime, ($realtime - started) / 1.0e6);
            read_reg(1, status);
            read_reg(3, count_words);
            read_reg(4, lost);
            read_reg(6, peak);
            read_reg(7, value);
            $display("tb: SPY_STATUS %h, SPY_COUNT %0d, SPY_LOST %0d, SPY_FIFO_PEAK %0d, SDRAM_REFRESHES %0d",
                     status, count_words, lost, peak, value);
            check(count_words == MEMORY_WORDS && status[1] && !status[2] && lost == 0,
                  "8 Mi words stored at the rated rate, none lost");
            hits_on = 1'b0;
            read_back(MEMORY_WORDS, words, mismatches);
            mismatches += compare_run(2, MEMORY_WORDS, first_guess);
            check(words == MEMORY_WORDS && mismatches == 0,
                  $sformatf("8 Mi words read back and compared (%0d words, %0d mismatches)", words, mismatches));
        end else begin
            // Rated rate across refreshes, stop at a short limit
            write_reg(2, 30000);
            read_reg(2, value);
            check(value == 30000, "SPY_LIMIT written");
            first_guess = sequence_number[2];
            logged_board = 2;
            write_reg(0, 32'h21);
            start_cycle = cycle_core;
            read_reg(1, status);
            check(status[0] == 1'b1, "capture running after START");
            spy_read(0, 4, busy, acked);
            check(acked && busy, "spy read during a capture answered busy");
            write_reg(0, 32'h11);
            read_reg(5, value);
            check(value == 1, "START during a capture refused and counted");
            wait_capture_end(5000);
            read_reg(0, value);
            check(value[5:4] == 2'd2, "SPY_CONTROL keeps the board of the capture");
            read_reg(1, status);
            read_reg(3, count_words);
            read_reg(4, lost);
            read_reg(6, peak);
            $display("tb: SPY_STATUS %h, SPY_COUNT %0d, SPY_LOST %0d, SPY_FIFO_PEAK %0d", status, count_words, lost,
                     peak);
            check(!status[0] && status[1] && !status[2], "capture stopped at SPY_LIMIT, complete");
            check(count_words == 30000 && lost == 0, "30000 words stored, none lost");
            check(peak > 0 && peak < 128, $sformatf("spy FIFO peak %0d words", peak));
            read_reg(7, value);
            check(value > 8 + 200, $sformatf("refreshes during the capture (%0d in all)", value));
            check_read_back(2, 30000, "capture");
            logged_board = -1;
            begin
                int first_cycle;
                int skipped_cycle;
                first_cycle = hit_cycle.exists(first_number) ? hit_cycle[first_number] : -1;
                skipped_cycle = hit_cycle.exists(first_number - 1) ? hit_cycle[first_number - 1] : -1;
                $display("tb: START acknowledged in clk_core cycle %0d, last hit skipped %0d, first stored %0d",
                         start_cycle, skipped_cycle, first_cycle);
                check(first_cycle >= start_cycle - 2 && skipped_cycle <= start_cycle + 8,
                      "first stored hit is the first within 8 clk_core cycles of START");
            end

            // Read a short run across a page and a bank
            saved_words = read_words;
            read_words.delete();
            spy_read(255, 3, busy, acked);
            check(acked && !busy && read_words.size() == 3 && read_words[0] == saved_words[255]
                  && read_words[1] == saved_words[256] && read_words[2] == saved_words[257],
                  "short read across a page and bank boundary");

            // STOP mid-capture
            write_reg(2, 32'(MEMORY_WORDS));
            first_guess = sequence_number[1];
            write_reg(0, 32'h11);
            #200000;
            write_reg(0, 32'h02);
            wait_capture_end(100);
            read_reg(1, status);
            read_reg(3, count_words);
            check(!status[0] && !status[1] && !status[2] && count_words > 2000 && count_words < 5000,
                  $sformatf("STOP ends the capture (%0d words)", count_words));
            check_read_back(1, count_words, "stopped capture");
            write_reg(0, 32'h02);
            read_reg(1, status);
            check(!status[0], "STOP while no capture runs has no effect");

            // Overflow: board 3 at 80 Mword/s for 40 us
            start_capture(3, 20000);
            hit_percent = 100;
            #40000;
            hit_percent = 20;
            wait_capture_end(5000);
            read_reg(1, status);
            read_reg(3, count_words);
            read_reg(4, lost);
            read_reg(6, peak);
            $display("tb: overflow SPY_STATUS %h, SPY_COUNT %0d, SPY_LOST %0d, SPY_FIFO_PEAK %0d", status,
                     count_words, lost, peak);
            check(status[2] && lost > 0 && count_words == 20000, "a full spy FIFO counts lost words, incomplete");
            check(peak >= 500, "spy FIFO filled");
            read_back(count_words, words, mismatches);
            begin
                int unsigned previous;
                int order_errors;
                int unsigned span;
                int unsigned first_stored;
                order_errors = 0;
                first_stored = 0;
                previous = 0;
                for (int k = 0; k < words; k++) begin
                    int unsigned number;
                    number = 0;
                    for (int unsigned n = (k == 0 ? first_guess : previous + 1); n < first_guess + 32'd10000000; n++)
                        if (hit_word(3, n) == read_words[k]) begin
                            number = n;
                            break;
                        end
                    if (k == 0) first_stored = number;
                    if (k > 0 && number <= previous) order_errors++;
                    previous = number;
                    if (order_errors > 0) break;
                end
                span = previous - first_stored + 1;
                check(order_errors == 0 && words == 20000 && count_words + lost >= span,
                      $sformatf("stored words in order, stored plus lost covers the %0d hits", span));
            end

            // Reset of clk_sdram in mid-capture
            write_reg(2, 32'h700000);
            read_reg(5, refused_before);
            first_guess = sequence_number[0];
            write_reg(0, 32'h01);
            #50000;
            @(posedge clk_sdram);
            rst_spy <= 1'b1;
            repeat (4) @(posedge clk_sdram);
            check(spy_in_reset == 1'b1, "spy_in_reset high during the reset");
            begin
                bit reset_acked;
                reg_access(1'b0, 1, 32'd0, value, reset_acked);
                check(!reset_acked, "no register acknowledge in reset");
            end
            read_words.delete();
            fork
                spy_read(0, 4, busy, acked);
                begin
                    repeat (190) @(posedge clk_sdram);
                    rst_spy <= 1'b0;
                    release_time = $realtime;
                end
            join_any
            wait (rst_spy == 1'b0);
            reg_access(1'b0, 3, 32'd0, value, acked);
            check(acked && value == 0, "SPY_COUNT read in the first cycle after the reset");
            read_reg(1, status);
            check(!status[0], "no capture after the reset");
            read_reg(2, value);
            read_reg(5, refused_after);
            check(value == MEMORY_WORDS && refused_after == 0 && refused_before != 0,
                  $sformatf("SPY_LIMIT and SPY_REFUSED at their reset values after the reset (%h, %0d, %0d before)", value,
                            refused_after, refused_before));
            wait fork;
            check(acked && !busy && last_ack_time > release_time,
                  "spy read issued in the clk_sdram reset acknowledged only after it");
            check(compare_run(0, 4, first_guess) == 0, "words stored before the clk_sdram reset read back after it");
            wait_ready();
            start_capture(0, 8000);
            wait_capture_end(2000);
            read_reg(3, count_words);
            read_reg(4, lost);
            check(count_words == 8000 && lost == 0, "capture after the clk_sdram reset");
            check_read_back(0, 8000, "capture after the clk_sdram reset");
            saved_words = read_words;

            // Reset of clk_eth in mid-read
            fork
                spy_read(0, 256, busy, acked);
                begin
                    #300;
                    @(posedge clk_eth);
                    rst_eth <= 1'b1;
                    repeat (20) @(posedge clk_eth);
                    rst_eth <= 1'b0;
                end
            join
            @(posedge clk_eth);
            spy_read_req <= 1'b0;
            spy_word_ready <= 1'b0;
            repeat (2) @(posedge clk_eth);
            read_words.delete();
            spy_read(100, 16, busy, acked);
            mismatches = 0;
            for (int k = 0; k < 16; k++)
                if (k >= read_words.size() || read_words[k] != saved_words[100 + k])
                    mismatches++;
            check(acked && !busy && read_words.size() == 16 && mismatches == 0,
                  "spy read after the clk_eth reset, no stale word");

            // Reset of the clk_core side in mid-capture
            write_reg(2, 32'(MEMORY_WORDS));
            write_reg(0, 32'h01);
            #20000;
            @(posedge clk_core);
            rst_core <= 1'b1;
            repeat (20) @(posedge clk_core);
            rst_core <= 1'b0;
            wait_capture_end(100);
            read_reg(1, status);
            check(!status[0] && status[2], "clk_core reset ends the capture, marked incomplete");

            // Leave the writer running in a stopped clk_core across a spy path reset
            write_reg(2, 32'(MEMORY_WORDS));
            write_reg(0, 32'h01);
            #20000;
            @(negedge clk_core);
            core_clock_stopped = 1'b1;
            @(posedge clk_sdram);
            rst_spy <= 1'b1;
            repeat (190) @(posedge clk_sdram);
            rst_spy <= 1'b0;
            wait_ready();

            // Arm a capture that cannot start, then stop it
            read_reg(5, refused_before);
            write_reg(0, 32'h01);
            #5000;
            read_reg(1, status);
            read_reg(3, count_words);
            check(status[0] && count_words == 0 && !u_dut.capture_run && u_dut.core_running,
                  $sformatf("START waits to arm while the stopped writer still runs (status %h, count %0d)", status,
                            count_words));
            write_reg(0, 32'h02);
            read_reg(1, status);
            read_reg(3, count_words);
            read_reg(5, value);
            check(!status[0] && !status[1] && !status[2] && count_words == 0 && value == refused_before,
                  $sformatf("STOP while the capture waits to arm ends it (status %h, count %0d, refused %0d more)",
                            status, count_words, value - refused_before));
            read_words.delete();
            spy_read(100, 4, busy, acked);
            check(acked && !busy && read_words.size() == 4, "spy read after the stopped arm is not busy");

            // Restart clk_core and watch for a late run level
            run_seen = 1'b0;
            core_clock_stopped = 1'b0;
            repeat (2000) begin
                @(posedge clk_sdram);
                if (u_dut.capture_run)
                    run_seen = 1'b1;
            end
            read_reg(1, status);
            read_reg(3, count_words);
            check(!status[0] && count_words == 0 && !run_seen && !u_dut.core_running,
                  $sformatf("no capture once clk_core returns (status %h, count %0d, run level %0d)", status,
                            count_words, run_seen));

            // Capture as usual after it
            start_capture(0, 2000);
            wait_capture_end(1000);
            read_reg(1, status);
            read_reg(3, count_words);
            read_reg(4, lost);
            check(!status[0] && status[1] && !status[2] && count_words == 2000 && lost == 0,
                  $sformatf("capture after the stopped arm (status %h, count %0d, lost %0d)", status, count_words,
                            lost));
            check_read_back(0, 2000, "capture after the stopped arm");

            // START and STOP in one write, first with no capture running
            first_guess = sequence_number[1];
            write_reg(2, 32'(MEMORY_WORDS));
            read_reg(5, refused_before);
            write_reg(0, 32'h13);
            #20000;
            read_reg(1, status);
            read_reg(3, count_words);
            check(status[0] && count_words > 0,
                  $sformatf("START with STOP starts a capture when none runs (status %h, count %0d)", status,
                            count_words));

            // Then while the capture runs
            write_reg(0, 32'h33);
            wait_capture_end(100);
            read_reg(1, status);
            read_reg(0, value);
            read_reg(5, refused_after);
            check(!status[0] && !status[1] && value[5:4] == 2'd1 && refused_after == refused_before + 1,
                  $sformatf("START with STOP during a capture is refused and stops it (status %h, board %0d, refused %0d more)",
                            status, value[5:4], refused_after - refused_before));
            read_reg(3, count_words);
            check_read_back(1, count_words, "capture ended by START with STOP");

            // STOP after that capture, with its count and status still held
            begin
                logic [31:0] first_values [7];
                logic [31:0] second_values [7];
                int          changed;
                for (int r = 0; r < 7; r++)
                    read_reg(r, first_values[r]);
                write_reg(0, 32'h02);
                for (int r = 0; r < 7; r++)
                    read_reg(r, second_values[r]);
                changed = 0;
                for (int r = 0; r < 7; r++)
                    if (second_values[r] != first_values[r])
                        changed++;
                check(changed == 0 && first_values[3] != 0,
                      $sformatf("STOP while no capture runs leaves every spy register (%0d changed, SPY_COUNT %0d)",
                                changed, first_values[3]));
            end

            // SPY_LIMIT of 0 and then 1 while a capture runs
            start_capture(2, MEMORY_WORDS);
            #20000;
            write_reg(2, 0);
            read_reg(2, value);
            read_reg(1, status);
            check(value == MEMORY_WORDS && status[0],
                  $sformatf("SPY_LIMIT of 0 during a capture acts as 0x800000 (limit %h, status %h)", value, status));
            write_reg(2, 1);
            wait_capture_end(100);
            read_reg(1, status);
            read_reg(3, count_words);
            check(!status[0] && status[1] && !status[2] && count_words > 1,
                  $sformatf("SPY_LIMIT below SPY_COUNT stops the capture at once (status %h, count %0d)", status,
                            count_words));
            check_read_back(2, count_words, "capture stopped by a lower SPY_LIMIT");

            // Another board without START while a capture runs
            start_capture(0, MEMORY_WORDS);
            #10000;
            write_reg(0, 32'h30);
            read_reg(0, value);
            read_reg(1, status);
            check(value[5:4] == 2'd0 && status[0],
                  $sformatf("SPY_CONTROL write of board 3 during a capture keeps board 0 (board %0d, status %h)",
                            value[5:4], status));
            #10000;
            write_reg(0, 32'h02);
            wait_capture_end(100);
            read_reg(3, count_words);
            check_read_back(0, count_words, "capture after the board write");

            // START while a spy read runs
            read_reg(5, refused_before);
            fork
                spy_read(0, 256, busy, acked);
                begin
                    wait (spy_read_ack);
                    @(posedge clk_sdram);
                    read_reg(1, status);
                    write_reg(0, 32'h01);
                end
            join
            read_reg(1, value);
            read_reg(5, refused_after);
            check(status[3] && !value[0] && refused_after == refused_before + 1 && acked && !busy,
                  $sformatf("START during a spy read is refused and counted (status before %h, after %h, refused %0d more)",
                            status, value, refused_after - refused_before));

            // STOP before the clk_core writer has started
            @(negedge clk_core);
            core_clock_stopped = 1'b1;
            start_capture(0, MEMORY_WORDS);
            #5000;
            write_reg(0, 32'h02);
            #5000;
            read_reg(1, status);
            check(status[0] && !u_dut.core_running,
                  $sformatf("STOP before the writer has started holds the capture (status %h)", status));
            core_clock_stopped = 1'b0;
            wait_capture_end(100);
            read_reg(1, status);
            read_reg(3, count_words);
            check(!status[0] && !status[1] && !status[2] && count_words < 200,
                  $sformatf("held STOP ends the capture once the writer runs (status %h, count %0d)", status,
                            count_words));

            // START while the clk_core side is in reset
            @(posedge clk_core);
            rst_core <= 1'b1;
            repeat (4) @(posedge clk_core);
            read_reg(5, refused_before);
            write_reg(2, 32'(MEMORY_WORDS));
            write_reg(0, 32'h11);
            repeat (100) @(posedge clk_core);
            read_reg(1, status);
            read_reg(3, count_words);
            read_reg(5, value);
            check(status[0] && count_words == 0 && value == refused_before,
                  $sformatf("START during the clk_core reset is accepted (status %h, count %0d, refused %0d more)",
                            status, count_words, value - refused_before));
            first_guess = sequence_number[1];
            rst_core <= 1'b0;
            #20000;
            write_reg(0, 32'h02);
            wait_capture_end(100);
            read_reg(1, status);
            read_reg(3, count_words);
            read_reg(4, lost);
            check(!status[0] && count_words > 0,
                  $sformatf("capture begins when the clk_core reset ends (status %h, count %0d)", status,
                            count_words));

            // Allow lost hits here, because the FIFO port opens some cycles after the writer starts
            check(status[2] == (lost != 0),
                  $sformatf("hits lost at the start of the capture counted (SPY_LOST %0d, SPY_STATUS %h)",
                            lost, status));
            check_read_back(1, count_words, "capture started in the clk_core reset");

            // START while the SDRAM is not ready
            @(posedge clk_sdram);
            rst_spy <= 1'b1;
            repeat (20) @(posedge clk_sdram);
            rst_spy <= 1'b0;
            repeat (2) @(posedge clk_sdram);
            read_reg(1, status);
            write_reg(0, 32'h01);
            read_reg(1, value);
            read_reg(5, refused_after);
            check(!status[4] && !value[0] && refused_after == 1,
                  $sformatf("START before the SDRAM is ready is refused (status before %h, after %h, refused %0d)",
                            status, value, refused_after));
            wait_ready();

            // Writes to the read-only registers and to unlisted addresses
            begin
                logic [31:0] first_values [8];
                logic [31:0] second_values [8];
                int          changed;
                for (int r = 1; r < 8; r++)
                    read_reg(r, first_values[r]);
                for (int r = 1; r < 8; r++)
                    if (r != 2)
                        write_reg(r, 32'hFFFF_FFFF);
                write_reg(8, 32'hFFFF_FFFF);
                write_reg(8'hFF, 32'hFFFF_FFFF);
                for (int r = 1; r < 8; r++)
                    read_reg(r, second_values[r]);
                changed = 0;
                for (int r = 1; r < 7; r++)
                    if (second_values[r] != first_values[r])
                        changed++;
                check(changed == 0 && second_values[7] - first_values[7] <= 2,
                      $sformatf("writes to read-only and unlisted spy registers have no effect (%0d changed, %0d refreshes)",
                                changed, second_values[7] - first_values[7]));
            end
        end

        // Model timing checks
        check(u_model.errors == 0, $sformatf("SDRAM model: %0d timing or protocol errors, %0d refreshes",
                                             u_model.errors, u_model.refreshes));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end
endmodule
