// FE board receiver testbench
`timescale 1ns / 1ps

module tb_board_rx;
    parameter int TAP_COUNT = 128;
    parameter int LOCK_TIMEOUT_US = 1500;

    localparam logic [19:0] BASE = 20'h01000;
    localparam int          UI_PS = 2083;
    localparam int          SETUP_PS = 284;
    localparam int          HOLD_PS = 98;
    localparam int          TAP_PS = 25;

    // Clocks: the crossing clock feeds the PLL model for clk_core, and the FE
    // clock runs 160 ppm fast, so its phase drifts against clk_core.
    logic ref_clk = 1'b0;
    logic fe_clk = 1'b0;
    logic pll_op;
    logic clk_core;
    logic pll_lock;

    always #12.5 ref_clk = !ref_clk;
    always #(UI_PS / 1000.0) fe_clk = !fe_clk;

    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (6),
        .CLKOP_DIV    (2),
        .CLKOS_DIV    (6),
        .CLKOP_CPHASE (1),
        .CLKOS_CPHASE (5),
        .CLKOS_ENABLE ("ENABLED"),
        .FEEDBK_PATH  ("CLKOP")
    ) u_pll (
        .CLKI         (ref_clk),
        .CLKFB        (pll_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_op),
        .CLKOS        (clk_core),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Device under test
    logic             rx_rst = 1'b1;
    logic             core_rst = 1'b1;
    logic [3:0]       fe_lane;
    logic             clk_rx;
    logic [3:0]       lane_locked;
    logic [3:0]       lane_valid;
    logic [3:0][32:0] lane_data;
    logic [3:0]       lane_pop = '0;
    logic             reg_req = 1'b0;
    logic             reg_we = 1'b0;
    logic [19:0]      reg_addr = '0;
    logic [31:0]      reg_wdata = '0;
    logic             reg_ack;
    logic [31:0]      reg_rdata;

    board_rx #(
        .BASE      (BASE),
        .TAP_COUNT (TAP_COUNT)
    ) dut (
        .fe_clk      (fe_clk),
        .fe_lane     (fe_lane),
        .rx_rst      (rx_rst),
        .clk_request      (clk_core),
        .rx_reset_request (1'b0),
        .clk_rx      (clk_rx),
        .lane_locked (lane_locked),
        .clk_core    (clk_core),
        .core_rst_next  (core_rst),
        .core_rst_local (),
        .lane_valid  (lane_valid),
        .lane_data   (lane_data),
        .lane_pop    (lane_pop),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata)
    );

    // Lane agents
    int   skew_ps [4];
    int   word_percent [4];
    int   flip_total [4];
    int   slip_total [4];
    int   cut_total [4];
    int   marker_total [4];
    logic tolerant [4];
    int   settle_total [4];
    int   sent_words [4];
    int   sent_markers [4];
    int   received_words [4];
    int   received_markers [4];
    int   lost [4];
    int   corrupt [4];
    int   agent_errors [4];
    int   outstanding [4];

    for (genvar l = 0; l < 4; l++) begin : g_lane
        tb_lane_agent #(
            .LANE  (l),
            .UI_PS (UI_PS)
        ) u_agent (
            .fe_clk           (fe_clk),
            .lane             (fe_lane[l]),
            .skew_ps          (skew_ps[l]),
            .word_percent     (word_percent[l]),
            .flip_total       (flip_total[l]),
            .slip_total       (slip_total[l]),
            .cut_total        (cut_total[l]),
            .marker_total     (marker_total[l]),
            .tolerant         (tolerant[l]),
            .settle_total     (settle_total[l]),
            .clk_core         (clk_core),
            .valid            (lane_valid[l]),
            .data             (lane_data[l]),
            .pop              (lane_pop[l]),
            .sent_words       (sent_words[l]),
            .sent_markers     (sent_markers[l]),
            .received_words   (received_words[l]),
            .received_markers (received_markers[l]),
            .lost             (lost[l]),
            .corrupt          (corrupt[l]),
            .errors           (agent_errors[l]),
            .outstanding      (outstanding[l])
        );
    end

    // Results
    int passed = 0;
    int failed = 0;
    int errors = 0;

    task automatic error(input string text);
        errors++;
        if (errors <= 20)
            $display("  t=%0t ERROR %s", $time, text);
    endtask

    task automatic finish_test(input string name);
        if (errors == 0) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s (%0d errors)", name, errors);
        end
        errors = 0;
    endtask

    // Bus and port rules, checked on every clk_core edge
    always @(posedge clk_core) begin
        if (!reg_ack && reg_rdata != '0)
            error("reg_rdata not zero without reg_ack");
        if (reg_ack && !reg_req)
            error("reg_ack without reg_req");
        if (dut.core_rst && reg_ack)
            error("reg_ack during core reset");
        if (dut.core_rst && lane_valid != '0)
            error("lane_valid during core reset");
    end

    // Register master, 64-cycle time-out as in the host
    task automatic reg_access(input logic write, input logic [19:0] address,
                              input logic [31:0] value, output logic [31:0] result,
                              output logic acked);
        acked = 1'b0;
        result = '0;
        @(negedge clk_core);
        reg_req = 1'b1;
        reg_we = write;
        reg_addr = address;
        reg_wdata = value;
        for (int i = 0; i < 64 && !acked; i++) begin
            @(posedge clk_core);
            if (reg_ack) begin
                acked = 1'b1;
                result = reg_rdata;
            end
        end
        @(negedge clk_core);
        reg_req = 1'b0;
    endtask

    task automatic reg_read(input logic [19:0] address, output logic [31:0] result);
        logic acked;
        reg_access(1'b0, address, '0, result, acked);
        if (!acked)
            error($sformatf("no acknowledge for read of %05x", address));
    endtask

    task automatic reg_write(input logic [19:0] address, input logic [31:0] value);
        logic        acked;
        logic [31:0] unused;
        reg_access(1'b1, address, value, unused, acked);
        if (!acked)
            error($sformatf("no acknowledge for write of %05x", address));
    endtask

    function automatic logic [19:0] lane_reg(input int l, input int offset);
        return BASE + 20'(16 * l + offset);
    endfunction

    // Lane registers as read over the bus, indexed by offset
    localparam int R_STATUS = 0;
    localparam int R_INVALID = 2;
    localparam int R_FRAMING = 3;
    localparam int R_WORDS = 4;
    localparam int R_LOSSES = 5;
    localparam int R_OVERFLOWS = 6;
    localparam int R_MARKERS = 7;

    logic [31:0] first [4][8];
    logic [31:0] last [4][8];

    task automatic read_lane(input int l, input logic into_last);
        logic [31:0] value;
        for (int offset = 0; offset < 8; offset++) begin
            if (offset != 1) begin
                reg_read(lane_reg(l, offset), value);
                if (into_last)
                    last[l][offset] = value;
                else
                    first[l][offset] = value;
            end
        end
    endtask

    // Sampling margin of a tap: the data edge must clear hold after the
    // clock edge and setup before the next one
    function automatic int tap_margin(input int l, input int tap);
        int offset;
        offset = (UI_PS / 2 + skew_ps[l] + tap * TAP_PS) % UI_PS;
        if (offset < 0)
            offset += UI_PS;
        return (offset - HOLD_PS < UI_PS - offset - SETUP_PS) ? offset - HOLD_PS
                                                                : UI_PS - offset - SETUP_PS;
    endfunction

    // Wait until the lanes in the mask report lock over the bus
    task automatic wait_locked(input logic [3:0] mask, input int timeout_us,
                               output int elapsed_us);
        logic [31:0] status;
        logic [3:0]  done;
        elapsed_us = 0;
        done = '0;
        while ((done & mask) != mask && elapsed_us < timeout_us) begin
            #1000;
            elapsed_us++;
            for (int l = 0; l < 4; l++) begin
                if (mask[l] && !done[l]) begin
                    reg_read(lane_reg(l, 0), status);
                    done[l] = status[0] && !status[1];
                end
            end
        end
        if ((done & mask) != mask)
            error($sformatf("lanes %b not locked after %0d us", mask & ~done, timeout_us));
    endtask

    task automatic check_tap(input int l, input int min_margin_ps);
        logic [31:0] status;
        int          tap;
        reg_read(lane_reg(l, 0), status);
        tap = int'(status[8:2]);
        $display("  lane %0d: tap %0d, margin %0d ps", l, tap, tap_margin(l, tap));
        if (tap_margin(l, tap) < min_margin_ps)
            error($sformatf("lane %0d tap %0d leaves %0d ps", l, tap, tap_margin(l, tap)));
    endtask

    // Read a lane register and note the words received before the request and sent by the acknowledge
    task automatic read_between(input int l, input int offset, output logic [31:0] result,
                                output int received_before, output int sent_after);
        logic acked;
        acked = 1'b0;
        result = '0;
        @(negedge clk_core);
        received_before = received_words[l];
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = lane_reg(l, offset);
        for (int i = 0; i < 64 && !acked; i++) begin
            @(posedge clk_core);
            if (reg_ack) begin
                acked = 1'b1;
                result = reg_rdata;
                sent_after = sent_words[l];
            end
        end
        @(negedge clk_core);
        reg_req = 1'b0;
        if (!acked)
            error($sformatf("no acknowledge for read of lane %0d offset %0d", l, offset));
    endtask

    // Pick a tap a few steps from the trained one that still leaves 400 ps
    function automatic int tap_beside(input int l, input int trained, input int step);
        int tap;
        tap = (trained + step + TAP_COUNT) % TAP_COUNT;
        if (tap_margin(l, tap) < 400)
            tap = (trained - step + TAP_COUNT) % TAP_COUNT;
        return tap;
    endfunction

    // Stop traffic and let every lane FIFO run empty
    task automatic drain();
        for (int l = 0; l < 4; l++)
            word_percent[l] = 0;
        #20000;
    endtask

    // Corrupted entries are allowed only on lane 1, only in its bit error test
    int allowed_corrupt [4];

    task automatic check_clean(input int l);
        if (agent_errors[l] != 0)
            error($sformatf("lane %0d: %0d entries out of order", l, agent_errors[l]));
        if (corrupt[l] != allowed_corrupt[l])
            error($sformatf("lane %0d: %0d corrupted entries", l, corrupt[l] - allowed_corrupt[l]));
        if (outstanding[l] != 0)
            error($sformatf("lane %0d: %0d entries never arrived", l, outstanding[l]));
    endtask

    // Locked state watch: losses of lock on any lane while a test runs
    logic [3:0] lock_dropped = '0;
    logic       lock_watch = 1'b0;

    always @(posedge clk_rx)
        if (lock_watch)
            lock_dropped <= lock_dropped | ~lane_locked;

    // Settle lane 0 after a test of its own, check every lane and close the test
    task automatic finish_lane0(input string name);
        drain();
        settle_total[0]++;
        #100;
        tolerant[0] = 1'b0;
        for (int l = 1; l < 4; l++)
            check_clean(l);
        if ((lock_dropped & 4'b1110) != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test(name);
    endtask

    int         elapsed;
    int         base_lost [4];
    int         base_words [4];
    int         base_markers [4];
    int         base_corrupt [4];
    int         base_sent [4];
    logic [31:0] value;
    logic        acked;

    initial begin
        skew_ps[0] = 729;
        skew_ps[1] = -625;
        skew_ps[2] = 208;
        skew_ps[3] = -833;
        for (int l = 0; l < 4; l++) begin
            word_percent[l] = 0;
            flip_total[l] = 0;
            slip_total[l] = 0;
            cut_total[l] = 0;
            marker_total[l] = 0;
            tolerant[l] = 1'b0;
            settle_total[l] = 0;
            allowed_corrupt[l] = 0;
        end
        lane_pop = 4'b1111;

        $display("test: training and lock of all lanes");
        wait (pll_lock);
        repeat (20) @(negedge clk_core);
        core_rst = 1'b0;
        #500;
        rx_rst = 1'b0;
        wait_locked(4'b1111, LOCK_TIMEOUT_US, elapsed);
        $display("  all lanes locked after %0d us", elapsed);
        for (int l = 0; l < 4; l++)
            check_tap(l, 400);
        finish_test("training and lock of all lanes");

        $display("test: traffic on all lanes, light and full load, markers");
        lock_dropped = '0;
        lock_watch = 1'b1;
        for (int l = 0; l < 4; l++) begin
            word_percent[l] = 33;
            marker_total[l] = 3;
        end
        #60000;
        for (int l = 0; l < 4; l++) begin
            word_percent[l] = 100;
            marker_total[l] = 5;
        end
        #40000;
        drain();
        for (int l = 0; l < 4; l++) begin
            check_clean(l);
            $display("  lane %0d: %0d words, %0d markers", l, received_words[l], received_markers[l]);
            if (received_words[l] < 800)
                error($sformatf("lane %0d: only %0d words", l, received_words[l]));
        end
        if (lock_dropped != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test("traffic on all lanes, light and full load, markers");

        $display("test: lane counters");
        for (int l = 0; l < 4; l++) begin
            read_lane(l, 1'b1);
            if (last[l][R_WORDS] != 32'(sent_words[l]) || last[l][R_MARKERS] != 32'(sent_markers[l]))
                error($sformatf("lane %0d: counted %0d words %0d markers, sent %0d and %0d", l,
                                last[l][R_WORDS], last[l][R_MARKERS], sent_words[l], sent_markers[l]));
            if (last[l][R_INVALID] != 0 || last[l][R_FRAMING] != 0 || last[l][R_LOSSES] != 0 ||
                last[l][R_OVERFLOWS] != 0)
                error($sformatf("lane %0d: invalid %0d framing %0d losses %0d overflows %0d", l,
                                last[l][R_INVALID], last[l][R_FRAMING], last[l][R_LOSSES],
                                last[l][R_OVERFLOWS]));
            if (last[l][R_STATUS][0] != 1'b1 || last[l][R_STATUS][1] != 1'b0 ||
                last[l][R_STATUS][31:9] != '0)
                error($sformatf("lane %0d: status %08x", l, last[l][R_STATUS]));
        end
        finish_test("lane counters");

        $display("test: words cut short on lane 0");
        for (int l = 0; l < 4; l++) begin
            read_lane(l, 1'b0);
            base_words[l] = received_words[l];
            word_percent[l] = 50;
        end
        for (int i = 0; i < 10; i++) begin
            #3000;
            cut_total[0]++;
        end
        #3000;
        drain();
        for (int l = 0; l < 4; l++) begin
            read_lane(l, 1'b1);
            check_clean(l);
            if (last[l][R_FRAMING] - first[l][R_FRAMING] != ((l == 0) ? 10 : 0) ||
                last[l][R_INVALID] != first[l][R_INVALID])
                error($sformatf("lane %0d: %0d framing errors, %0d invalid characters", l,
                                last[l][R_FRAMING] - first[l][R_FRAMING],
                                last[l][R_INVALID] - first[l][R_INVALID]));
            if (last[l][R_WORDS] - first[l][R_WORDS] != 32'(received_words[l] - base_words[l]))
                error($sformatf("lane %0d: word count does not match", l));
        end
        finish_test("words cut short on lane 0");

        $display("test: isolated bit errors on lane 1");
        for (int l = 0; l < 4; l++)
            read_lane(l, 1'b0);
        base_lost[1] = lost[1];
        base_corrupt[1] = corrupt[1];
        lock_dropped = '0;
        tolerant[1] = 1'b1;
        for (int l = 0; l < 4; l++)
            word_percent[l] = (l == 1) ? 100 : 50;
        for (int i = 0; i < 20; i++) begin
            #2000;
            flip_total[1]++;
        end
        #5000;
        drain();
        settle_total[1]++;
        #100;
        tolerant[1] = 1'b0;
        for (int l = 0; l < 4; l++)
            read_lane(l, 1'b1);
        $display("  lane 1: %0d invalid, %0d framing errors, %0d entries lost, %0d corrupted",
                 last[1][R_INVALID] - first[1][R_INVALID], last[1][R_FRAMING] - first[1][R_FRAMING],
                 lost[1] - base_lost[1], corrupt[1] - base_corrupt[1]);
        allowed_corrupt[1] = corrupt[1];
        if (last[1][R_INVALID] - first[1][R_INVALID] < 20 || last[1][R_INVALID] - first[1][R_INVALID] > 40)
            error("lane 1: invalid character count outside 20 to 40");
        if (last[1][R_FRAMING] == first[1][R_FRAMING] ||
            last[1][R_FRAMING] - first[1][R_FRAMING] > 2 * (last[1][R_INVALID] - first[1][R_INVALID]))
            error("lane 1: framing error count implausible");
        if (last[1][R_LOSSES] != first[1][R_LOSSES] || lock_dropped[1])
            error("lane 1 lost alignment on isolated errors");
        // Back-to-back words: a word spoiled into another valid one passes, but
        // misaligned words after an invalid character must not
        if (lost[1] - base_lost[1] > 20 * 17 || corrupt[1] - base_corrupt[1] > 8)
            error("lane 1: too many lost or corrupted entries");
        for (int l = 0; l < 4; l++) begin
            if (l != 1) begin
                check_clean(l);
                if (last[l][R_INVALID] != first[l][R_INVALID] || last[l][R_FRAMING] != first[l][R_FRAMING])
                    error($sformatf("lane %0d counted errors", l));
            end
        end
        if ((lock_dropped & 4'b1101) != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test("isolated bit errors on lane 1");

        $display("test: lane 2 loses alignment on an error burst, lane 3 on a bit slip");
        for (int l = 0; l < 4; l++) begin
            read_lane(l, 1'b0);
            base_lost[l] = lost[l];
            word_percent[l] = 40;
        end
        lock_dropped = '0;
        tolerant[2] = 1'b1;
        tolerant[3] = 1'b1;
        flip_total[2] += 32;
        #30000;
        slip_total[3]++;
        #20000;
        reg_read(lane_reg(2, 0), value);
        if (value[0] || !value[1])
            error($sformatf("lane 2 status %08x: expected training", value));
        wait_locked(4'b1100, LOCK_TIMEOUT_US, elapsed);
        $display("  lanes 2 and 3 locked again after %0d us", elapsed + 50);
        drain();
        settle_total[2]++;
        settle_total[3]++;
        #100;
        tolerant[2] = 1'b0;
        tolerant[3] = 1'b0;
        for (int l = 0; l < 4; l++)
            read_lane(l, 1'b1);
        // A word or two can be spoiled before the score reaches 16
        for (int l = 2; l < 4; l++) begin
            if (last[l][R_LOSSES] - first[l][R_LOSSES] != 1)
                error($sformatf("lane %0d: %0d losses counted", l, last[l][R_LOSSES] - first[l][R_LOSSES]));
            $display("  lane %0d: %0d entries lost, %0d corrupted", l, lost[l] - base_lost[l],
                     corrupt[l] - allowed_corrupt[l]);
            if (corrupt[l] - allowed_corrupt[l] > 4)
                error($sformatf("lane %0d: corrupted entries", l));
            allowed_corrupt[l] = corrupt[l];
            check_tap(l, 400);
        end
        for (int l = 0; l < 2; l++) begin
            check_clean(l);
            if (last[l][R_LOSSES] != first[l][R_LOSSES] || last[l][R_INVALID] != first[l][R_INVALID])
                error($sformatf("lane %0d disturbed", l));
        end
        if ((lock_dropped & 4'b0011) != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test("lane 2 loses alignment on an error burst, lane 3 on a bit slip");

        $display("test: traffic after realignment");
        for (int l = 0; l < 4; l++)
            word_percent[l] = 60;
        lock_dropped = '0;
        #40000;
        drain();
        for (int l = 0; l < 4; l++)
            check_clean(l);
        if (lock_dropped != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test("traffic after realignment");

        $display("test: manual tap and realign request on lane 0");
        reg_read(lane_reg(0, 0), value);
        begin
            int manual;
            manual = (int'(value[8:2]) + 3) % TAP_COUNT;
            if (tap_margin(0, manual) < 400)
                manual = int'(value[8:2]);
            for (int l = 0; l < 4; l++)
                word_percent[l] = 30;
            lock_dropped = '0;
            reg_write(lane_reg(0, 1), {23'd0, 7'(manual), 1'b1, 1'b1});
            reg_read(lane_reg(0, 1), value);
            if (value != {23'd0, 7'(manual), 1'b1, 1'b0})
                error($sformatf("LANE_CONTROL reads %08x", value));
            tolerant[0] = 1'b1;
            wait_locked(4'b0001, 200, elapsed);
            reg_read(lane_reg(0, 0), value);
            $display("  lane 0 locked on manual tap %0d after %0d us", value[8:2], elapsed);
            if (int'(value[8:2]) != manual || value[1])
                error($sformatf("lane 0 status %08x, manual tap %0d", value, manual));
        end
        reg_write(lane_reg(0, 1), 32'h1);
        #20000;
        reg_read(lane_reg(0, 0), value);
        if (!value[1])
            error($sformatf("lane 0 status %08x: expected training", value));
        wait_locked(4'b0001, LOCK_TIMEOUT_US, elapsed);
        check_tap(0, 400);
        finish_lane0("manual tap and realign request on lane 0");

        $display("test: FIFO overflow on lane 1");
        read_lane(1, 1'b0);
        base_lost[1] = lost[1];
        tolerant[1] = 1'b1;
        lane_pop[1] = 1'b0;
        word_percent[1] = 100;
        #100000;
        word_percent[1] = 0;
        #2000;
        lane_pop[1] = 1'b1;
        drain();
        settle_total[1]++;
        #100;
        tolerant[1] = 1'b0;
        read_lane(1, 1'b1);
        $display("  lane 1: %0d overflows counted, %0d entries lost", last[1][R_OVERFLOWS] -
                 first[1][R_OVERFLOWS], lost[1] - base_lost[1]);
        if (last[1][R_OVERFLOWS] - first[1][R_OVERFLOWS] != 32'(lost[1] - base_lost[1]) ||
            lost[1] - base_lost[1] < 100)
            error("lane 1: overflow count does not match the lost entries");
        if (corrupt[1] != allowed_corrupt[1])
            error("lane 1: corrupted entries");
        finish_test("FIFO overflow on lane 1");

        $display("test: clk_core reset alone in mid-traffic");
        for (int l = 0; l < 4; l++) begin
            read_lane(l, 1'b0);
            base_lost[l] = lost[l];
            base_sent[l] = sent_words[l];
            word_percent[l] = 50;
            tolerant[l] = 1'b1;
        end
        reg_write(lane_reg(3, 1), {23'd0, 7'd5, 1'b1, 1'b0});
        lock_dropped = '0;
        #20000;
        @(negedge clk_core);
        core_rst = 1'b1;
        repeat (20) @(negedge clk_core);
        // First cycle after the reset: a register read and a pop on every lane
        core_rst = 1'b0;
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = lane_reg(0, 4);
        @(posedge clk_core);
        if (lane_valid != '0)
            error("lane_valid in the first cycle after the core reset");
        acked = reg_ack;
        for (int i = 0; i < 64 && !acked; i++) begin
            @(posedge clk_core);
            acked = reg_ack;
            value = reg_rdata;
        end
        @(negedge clk_core);
        reg_req = 1'b0;
        if (!acked)
            error("register read in the first cycle after the core reset not acknowledged");
        else if (value < first[0][R_WORDS])
            error($sformatf("lane 0 word count %0d fell below %0d", value, first[0][R_WORDS]));
        reg_read(lane_reg(3, 1), value);
        if (value != 0)
            error($sformatf("LANE_CONTROL of lane 3 reads %08x after the core reset", value));
        #20000;
        drain();
        for (int l = 0; l < 4; l++) begin
            settle_total[l]++;
            read_lane(l, 1'b1);
        end
        #100;
        for (int l = 0; l < 4; l++) begin
            tolerant[l] = 1'b0;
            $display("  lane %0d: %0d entries lost", l, lost[l] - base_lost[l]);
            if (corrupt[l] != allowed_corrupt[l] || agent_errors[l] != 0)
                error($sformatf("lane %0d: corrupted or repeated entries", l));
            if (lost[l] - base_lost[l] > 600)
                error($sformatf("lane %0d: %0d entries lost", l, lost[l] - base_lost[l]));
            if (last[l][R_WORDS] - first[l][R_WORDS] != 32'(sent_words[l] - base_sent[l]))
                error($sformatf("lane %0d: counted %0d words, sent %0d", l,
                                last[l][R_WORDS] - first[l][R_WORDS], sent_words[l] - base_sent[l]));
            if (last[l][R_LOSSES] != first[l][R_LOSSES] || last[l][R_OVERFLOWS] != first[l][R_OVERFLOWS])
                error($sformatf("lane %0d: losses or overflows counted", l));
        end
        if (lock_dropped != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test("clk_core reset alone in mid-traffic");

        $display("test: traffic after the core reset");
        for (int l = 0; l < 4; l++)
            word_percent[l] = 60;
        #30000;
        drain();
        for (int l = 0; l < 4; l++)
            check_clean(l);
        finish_test("traffic after the core reset");

        $display("test: clk_rx reset alone in mid-traffic");
        lock_watch = 1'b0;
        for (int l = 0; l < 4; l++) begin
            word_percent[l] = 50;
            tolerant[l] = 1'b1;
        end
        #20000;
        #3.3;
        rx_rst = 1'b1;
        #2000;
        reg_access(1'b0, lane_reg(2, 4), '0, value, acked);
        if (!acked || value != 0)
            error($sformatf("word count read during the rx reset: ack %0d value %0d", acked, value));
        if (lane_valid != '0)
            error("lane_valid during the rx reset");
        // Reads back to back across the end of the reset, so that one falls in
        // the first cycle after it in either domain
        @(negedge clk_core);
        rx_rst = 1'b0;
        for (int i = 0; i < 8; i++) begin
            reg_access(1'b0, lane_reg(1, 0), '0, value, acked);
            if (!acked)
                error("register read just after the rx reset not acknowledged");
        end
        #10000;
        for (int l = 0; l < 4; l++) begin
            settle_total[l]++;
            base_words[l] = received_words[l];
            base_markers[l] = received_markers[l];
        end
        wait_locked(4'b1111, LOCK_TIMEOUT_US, elapsed);
        $display("  all lanes locked again after %0d us", elapsed + 10);
        #20000;
        drain();
        for (int l = 0; l < 4; l++) begin
            settle_total[l]++;
            read_lane(l, 1'b1);
        end
        #100;
        for (int l = 0; l < 4; l++) begin
            tolerant[l] = 1'b0;
            if (corrupt[l] != allowed_corrupt[l] || agent_errors[l] != 0)
                error($sformatf("lane %0d: corrupted or repeated entries", l));
            if (last[l][R_WORDS] != 32'(received_words[l] - base_words[l]) ||
                last[l][R_MARKERS] != 32'(received_markers[l] - base_markers[l]))
                error($sformatf("lane %0d: counted %0d words, %0d arrived since the reset", l,
                                last[l][R_WORDS], received_words[l] - base_words[l]));
            if (last[l][R_INVALID] != 0 || last[l][R_FRAMING] != 0 || last[l][R_LOSSES] != 0 ||
                last[l][R_OVERFLOWS] != 0)
                error($sformatf("lane %0d: error counters not cleared", l));
            check_tap(l, 400);
        end
        finish_test("clk_rx reset alone in mid-traffic");

        $display("test: traffic after the rx reset");
        lock_dropped = '0;
        lock_watch = 1'b1;
        for (int l = 0; l < 4; l++) begin
            word_percent[l] = 60;
            marker_total[l]++;
        end
        #30000;
        drain();
        for (int l = 0; l < 4; l++)
            check_clean(l);
        if (lock_dropped != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test("traffic after the rx reset");

        $display("test: lane read pending when the rx reset starts");
        lock_watch = 1'b0;
        for (int l = 0; l < 4; l++) begin
            word_percent[l] = 50;
            tolerant[l] = 1'b1;
        end
        #10000;
        // Start a word count read and the reset together, so the read is taken
        // before the reset reaches clk_core and its snapshot never returns
        @(negedge clk_core);
        reg_req = 1'b1;
        reg_we = 1'b0;
        reg_addr = lane_reg(0, 4);
        rx_rst = 1'b1;
        begin
            logic taken;
            taken = 1'b0;
            acked = 1'b0;
            for (int i = 0; i < 64 && !acked; i++) begin
                @(posedge clk_core);
                if (dut.pending && !dut.rx_reset_core)
                    taken = 1'b1;
                if (reg_ack) begin
                    acked = 1'b1;
                    value = reg_rdata;
                end
            end
            @(negedge clk_core);
            reg_req = 1'b0;
            if (!taken)
                error("the read was not pending before the rx reset reached clk_core");
        end
        if (!acked)
            error("read pending at the rx reset not acknowledged");
        else if (value != 0)
            error($sformatf("read pending at the rx reset returned %08x", value));
        #2000;
        @(negedge clk_core);
        rx_rst = 1'b0;
        #10000;
        for (int l = 0; l < 4; l++)
            settle_total[l]++;
        wait_locked(4'b1111, LOCK_TIMEOUT_US, elapsed);
        $display("  all lanes locked again after %0d us", elapsed + 10);
        #20000;
        drain();
        for (int l = 0; l < 4; l++)
            settle_total[l]++;
        #100;
        for (int l = 0; l < 4; l++) begin
            tolerant[l] = 1'b0;
            if (corrupt[l] != allowed_corrupt[l] || agent_errors[l] != 0)
                error($sformatf("lane %0d: corrupted or repeated entries", l));
        end
        finish_test("lane read pending when the rx reset starts");

        $display("test: word counter of lane 0 read while words arrive");
        lock_dropped = '0;
        lock_watch = 1'b1;
        drain();
        reg_read(lane_reg(0, R_WORDS), first[0][R_WORDS]);
        base_words[0] = received_words[0];
        base_sent[0] = sent_words[0];
        if (outstanding[0] != 0)
            error($sformatf("testbench: lane 0 not drained, %0d entries outstanding", outstanding[0]));
        for (int l = 0; l < 4; l++)
            word_percent[l] = (l == 0) ? 100 : 50;
        begin
            int received_before;
            int sent_after;
            int low;
            int high;
            int window_total;
            window_total = 0;
            for (int i = 0; i < 40; i++) begin
                #(1000 + 50 * $urandom_range(0, 40));
                read_between(0, R_WORDS, value, received_before, sent_after);
                low = int'(first[0][R_WORDS]) + received_before - base_words[0];
                high = int'(first[0][R_WORDS]) + sent_after - base_sent[0];
                window_total += high - low;
                if (int'(value) < low || int'(value) > high)
                    error($sformatf("word count read while words arrive is %0d, outside %0d to %0d", value, low,
                                    high));
            end
            $display("  40 reads, %0d words between the received count at the request and the sent count at the acknowledge on average",
                     window_total / 40);
        end
        drain();
        reg_read(lane_reg(0, R_WORDS), value);
        if (value != first[0][R_WORDS] + 32'(received_words[0] - base_words[0]))
            error($sformatf("lane 0 word count %0d after the reads, %0d words received", value - first[0][R_WORDS],
                            received_words[0] - base_words[0]));
        check_clean(0);
        if (lock_dropped != '0)
            error($sformatf("lock dropped on lanes %b", lock_dropped));
        finish_test("word counter of lane 0 read while words arrive");

        $display("test: realign written while lane 0 trains");
        begin
            int full_us;
            int again_us;
            for (int l = 0; l < 4; l++)
                word_percent[l] = (l == 0) ? 0 : 30;
            tolerant[0] = 1'b1;
            reg_write(lane_reg(0, 1), 32'h1);
            wait_locked(4'b0001, LOCK_TIMEOUT_US, full_us);
            $display("  lane 0 locked %0d us after a realign alone", full_us);
            reg_write(lane_reg(0, 1), 32'h1);
            #(500 * full_us);
            reg_read(lane_reg(0, 0), value);
            if (value[0] || !value[1])
                error($sformatf("lane 0 status %08x halfway through training: expected training", value));
            reg_write(lane_reg(0, 1), 32'h1);
            wait_locked(4'b0001, LOCK_TIMEOUT_US, again_us);
            $display("  lane 0 locked %0d us after a realign written halfway through training", again_us);
            if (10 * again_us < 9 * full_us)
                error($sformatf("lane 0 locked %0d us after a realign during training, a whole alignment takes %0d us",
                                again_us, full_us));
            check_tap(0, 400);

            finish_test("realign written while lane 0 trains");

            $display("test: manual tap with realign written while lane 0 trains");
            reg_read(lane_reg(0, 0), value);
            begin
                int trained;
                int manual;
                int later;
                trained = int'(value[8:2]);
                manual = tap_beside(0, trained, 5);
                later = tap_beside(0, trained, -5);
                if (tap_margin(0, manual) < 400 || tap_margin(0, later) < 400 || manual == later)
                    error($sformatf("testbench: no two taps beside tap %0d leave 400 ps", trained));
                reg_write(lane_reg(0, 1), 32'h1);
                #(500 * full_us);
                reg_read(lane_reg(0, 0), value);
                if (value[0] || !value[1])
                    error($sformatf("lane 0 status %08x halfway through training: expected training", value));
                reg_write(lane_reg(0, 1), {23'd0, 7'(manual), 1'b1, 1'b1});
                wait_locked(4'b0001, LOCK_TIMEOUT_US, again_us);
                reg_read(lane_reg(0, 0), value);
                $display("  lane 0 locked on tap %0d %0d us after the write, manual tap %0d", value[8:2], again_us,
                         manual);
                if (int'(value[8:2]) != manual || value[1])
                    error($sformatf("lane 0 status %08x after a manual tap with realign during training, manual tap %0d",
                                    value, manual));
                if (4 * again_us > full_us)
                    error($sformatf("lane 0 locked %0d us after a manual tap with realign during training, not at once",
                                    again_us));
                finish_test("manual tap with realign written while lane 0 trains");

                $display("test: manual tap written without realign is used at the next alignment");
                read_lane(0, 1'b0);
                reg_write(lane_reg(0, 1), {23'd0, 7'(later), 1'b1, 1'b0});
                reg_read(lane_reg(0, 1), value);
                if (value != {23'd0, 7'(later), 1'b1, 1'b0})
                    error($sformatf("LANE_CONTROL reads %08x", value));
                #20000;
                reg_read(lane_reg(0, 0), value);
                if (int'(value[8:2]) != manual || !value[0])
                    error($sformatf("lane 0 status %08x after a manual tap without realign, still on tap %0d expected",
                                    value, manual));
                slip_total[0]++;
                #20000;
                wait_locked(4'b0001, LOCK_TIMEOUT_US, again_us);
                reg_read(lane_reg(0, 0), value);
                $display("  lane 0 locked on tap %0d after a bit slip, manual tap %0d", value[8:2], later);
                if (int'(value[8:2]) != later || value[1])
                    error($sformatf("lane 0 status %08x at the alignment after the bit slip, manual tap %0d", value, later));
                read_lane(0, 1'b1);
                if (last[0][R_LOSSES] - first[0][R_LOSSES] != 1)
                    error($sformatf("lane 0: %0d losses counted for the bit slip", last[0][R_LOSSES] - first[0][R_LOSSES]));
            end

            // Return lane 0 to a trained tap
            reg_write(lane_reg(0, 1), 32'h1);
            wait_locked(4'b0001, LOCK_TIMEOUT_US, again_us);
            check_tap(0, 400);
            finish_lane0("manual tap written without realign is used at the next alignment");
        end

        $display("test: register window and reserved offsets");
        reg_access(1'b0, BASE + 20'h040, '0, value, acked);
        if (acked)
            error("read above the window acknowledged");
        reg_access(1'b0, BASE + 20'h1000, '0, value, acked);
        if (acked)
            error("read of the next board acknowledged");
        reg_access(1'b0, BASE - 20'h1, '0, value, acked);
        if (acked)
            error("read below the window acknowledged");
        reg_read(lane_reg(2, 8), value);
        if (value != 0)
            error("reserved offset reads non-zero");
        // A master that gives up two cycles into a counter read, then reads
        // a status register: the answer must not be the abandoned counter
        for (int i = 0; i < 8; i++) begin
            @(negedge clk_core);
            reg_req = 1'b1;
            reg_we = 1'b0;
            reg_addr = lane_reg(i % 4, 4);
            repeat (2 + i) @(negedge clk_core);
            reg_req = 1'b0;
            @(negedge clk_core);
            reg_read(lane_reg(i % 4, 0), value);
            if (value[0] != 1'b1 || value[31:9] != '0)
                error($sformatf("status read after an abandoned read gives %08x", value));
        end
        reg_read(lane_reg(2, 0), first[2][R_STATUS]);
        reg_write(lane_reg(2, 0), 32'hFFFFFFFF);
        reg_write(lane_reg(2, 4), 32'hFFFFFFFF);
        reg_read(lane_reg(2, 0), value);
        if (value != first[2][R_STATUS])
            error("write to LANE_STATUS changed it");
        reg_read(lane_reg(2, 1), value);
        if (value != 0)
            error("write to a read-only register changed LANE_CONTROL");
        reg_read(lane_reg(2, 4), value);
        if (value == 32'hFFFFFFFF)
            error("write to the word counter took effect");
        finish_test("register window and reserved offsets");

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Whole-run time-out
    initial begin
        #20000000;
        $display("time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
