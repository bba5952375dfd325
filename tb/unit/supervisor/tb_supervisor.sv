// Crossing clock supervisor testbench
`timescale 1ns / 1ps

module tb_supervisor;
    // Edges of clk_sdram, counting the edge that samples the first change of clk_bx as edge 1
    localparam int RISE_EDGE       = 1028;
    localparam int FALL_EDGE       = 20;
    localparam int RESET_RISE_EDGE = 1025;
    localparam int LONGEST_GAP     = 16;

    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("tb_supervisor: pass %s", what);
        end else begin
            failed++;
            $display("FAIL: %s", what);
        end
    endtask

    // Clocks
    logic clk_sdram = 1'b0;
    logic clk_core  = 1'b0;
    logic clk_gear  = 1'b0;
    logic clk_bx    = 1'b0;
    logic rst_sdram = 1'b1;

    always #5 clk_sdram = !clk_sdram;
    always #6.25 clk_core = !clk_core;
    always #2.0833 clk_gear = !clk_gear;

    // Device under test
    logic       bx_present;
    logic [3:0] led;
    logic [8:0] domain_reset;
    logic       clock_local, clock_force, core_ready, core_hold, out_hold, gear_idle, base_hold;
    logic       domain_ack, pll_a_locked;
    logic       domain_req;
    logic [8:0] domain_bits;

    clock_supervisor u_supervisor (
        .clk_sdram    (clk_sdram),
        .rst_sdram    (rst_sdram),
        .clk_bx       (clk_bx),
        .clk_core     (clk_core),
        .clk_gear     (clk_gear),
        .pll_a_lock   (1'b1),
        .pll_c_lock   (1'b1),
        .clock_local  (clock_local),
        .clock_force  (clock_force),
        .core_ready   (core_ready),
        .core_hold    (core_hold),
        .out_hold     (out_hold),
        .gear_idle    (gear_idle),
        .base_hold    (base_hold),
        .domain_req   (domain_req),
        .domain_bits  (domain_bits),
        .domain_ack   (domain_ack),
        .domain_reset (domain_reset),
        .lane_locked  (16'hFFFF),
        .spy_running  (1'b0),
        .bx_present   (bx_present),
        .pll_a_locked (pll_a_locked),
        .led          (led)
    );

    // Count clk_sdram edges
    int edges = 0;

    always @(posedge clk_sdram)
        edges++;

    // Record the edge of every change of the present flag and of led[1]
    // Sample in the middle of the cycle, so the edge count already holds the edge that made the change.
    logic present_seen = 1'b0;
    logic led_seen     = 1'b0;
    int   present_rise, present_fall, led_rise, led_fall;
    int   present_changes = 0;
    int   led_changes     = 0;

    always @(negedge clk_sdram) begin
        if (bx_present !== present_seen) begin
            if (bx_present)
                present_rise = edges;
            else
                present_fall = edges;
            present_changes++;
            present_seen = bx_present;
        end
        if (led[1] !== led_seen) begin
            if (led[1])
                led_rise = edges;
            else
                led_fall = edges;
            led_changes++;
            led_seen = led[1];
        end
    end

    // Edges at which each DOMAIN_RESET bit last rose and fell
    int domain_rise [9];
    int domain_fall [9];
    int domain_changes [9];
    logic [8:0] domain_seen_level = '0;

    always @(negedge clk_sdram)
        for (int d = 0; d < 9; d++)
            if (domain_reset[d] !== domain_seen_level[d]) begin
                if (domain_reset[d])
                    domain_rise[d] = edges;
                else
                    domain_fall[d] = edges;
                domain_changes[d]++;
                domain_seen_level[d] = domain_reset[d];
            end

    // Board control registers, which hand DOMAIN_RESET writes to the supervisor
    // STATUS takes the supervisor's flags and the end of DOMAIN_RESET[4] as the top level does. Bit 3 is
    // toggled by the testbench at random phases, because no clock of this bench moves the outputs.
    logic        held_bit = 1'b0;
    wire  [4:0]  status_async = {!domain_reset[4], held_bit, clock_local, bx_present, pll_a_locked};
    wire         clk = clk_core;
    logic        rst_core  = 1'b1;
    logic        reg_req   = 1'b0;
    logic        reg_we    = 1'b0;
    logic [19:0] reg_addr  = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    board_ctrl u_board_ctrl (
        .clk          (clk_core),
        .rst          (rst_core),
        .reg_req      (reg_req),
        .reg_we       (reg_we),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .status_async (status_async),
        .bx           (12'd0),
        .resync       (1'b0),
        .step_first   (1'b0),
        .bus_timeouts (32'd0),
        .variant_id   (8'h41),
        .domain_req   (domain_req),
        .domain_bits  (domain_bits),
        .domain_ack   (domain_ack)
    );

    `include "reg_bus_task.svh"

    // Write DOMAIN_RESET and check the acknowledge
    task automatic domain_write(input logic [8:0] bits);
        logic [31:0] unused;
        logic        acked;
        bus(1'b1, 'h008, {23'd0, bits}, unused, acked);
        check(acked, $sformatf("DOMAIN_RESET write of %03h acknowledged", bits));
    endtask

    // Record every change of the STATUS inputs
    realtime    status_time [$];
    logic [4:0] status_value [$];

    always @(status_async) begin
        status_time.push_back($realtime);
        status_value.push_back(status_async);
    end

    // Tell whether the STATUS inputs held a value at some time from first to last
    function automatic bit status_held(input logic [4:0] value, input realtime first, input realtime last);
        logic [4:0] level = status_value.size() > 0 ? status_value[0] : 5'd0;
        foreach (status_time[i]) begin
            if (status_time[i] > last)
                break;
            if (status_time[i] <= first)
                level = status_value[i];
            else if (status_value[i] === value)
                return 1'b1;
        end
        return level === value;
    endfunction

    function automatic logic [4:0] status_at(input realtime moment);
        logic [4:0] level = status_value.size() > 0 ? status_value[0] : 5'd0;
        foreach (status_time[i]) begin
            if (status_time[i] > moment)
                break;
            level = status_value[i];
        end
        return level;
    endfunction

    // Compare each STATUS reply with the inputs two to three cycles of clk_core before it
    // The reply is registered at the edge before this negative edge, so its cycle starts at that edge.
    localparam realtime CORE_PERIOD = 12.5;

    logic status_watch = 1'b0;
    int   status_replies = 0;
    int   status_late = 0;
    int   status_lower_decided = 0;
    int   status_upper_decided = 0;
    int   status_bits_seen [5];

    always @(negedge clk_core) begin
        realtime reply_edge;
        logic [4:0] reply;
        if (status_watch && reg_ack && !reg_we && reg_addr == 20'h003) begin
            reply_edge = $realtime - CORE_PERIOD / 2;
            reply = reg_rdata[4:0];
            status_replies++;
            if (!status_held(reply, reply_edge - 3 * CORE_PERIOD, reply_edge - 2 * CORE_PERIOD) ||
                reg_rdata[31:5] != '0) begin
                status_late++;
                if (status_late <= 8)
                    $display("FAIL: STATUS reply %08h at %.2f ns is not the state 2 to 3 clk_core cycles earlier",
                             reg_rdata, reply_edge);
            end
            if (status_at(reply_edge - CORE_PERIOD) !== reply)
                status_lower_decided++;
            if (status_at(reply_edge - 4 * CORE_PERIOD) !== reply)
                status_upper_decided++;
        end
    end

    // Drive the crossing clock
    // No clk_bx change ever falls on a clk_sdram edge, so the edge that samples a change is the next one.
    int sample_edge;

    task automatic change_crossing_clock();
        clk_bx = !clk_bx;
        sample_edge = edges + 1;
    endtask

    task automatic run_crossing_clock(input int changes);
        for (int i = 0; i < changes; i++) begin
            if (i > 0)
                #12.5;
            change_crossing_clock();
        end
    endtask

    task automatic wait_for_edge(input int edge_number);
        while (edges < edge_number)
            @(posedge clk_sdram);
        @(negedge clk_sdram);
    endtask

    // Check one change of the flag and of led[1] since the counts given
    task automatic check_change(input string what, input bit rising, input int present_before,
                                input int led_before, input int first_edge, input int expected);
        int present_edge = rising ? present_rise : present_fall;
        int led_edge     = rising ? led_rise : led_fall;

        check(present_changes == present_before + 1 && present_edge - first_edge + 1 == expected,
              $sformatf("%s: bx_present %s at edge %0d (expected %0d, %0d changes)", what,
                        rising ? "rises" : "falls", present_edge - first_edge + 1, expected,
                        present_changes - present_before));
        check(led_changes == led_before + 1 && led_edge - first_edge + 1 == expected + 1,
              $sformatf("%s: led[1] %s at edge %0d (expected %0d, %0d changes)", what,
                        rising ? "rises" : "falls", led_edge - first_edge + 1, expected + 1,
                        led_changes - led_before));
    endtask

    string level_name [2] = '{"low", "high"};

    // Stop the crossing clock at one level and start it again at a given phase
    task automatic stop_and_restart(input bit stop_level, input realtime phase);
        int    present_before = present_changes;
        int    led_before     = led_changes;
        int    first_edge;
        string what;

        what = $sformatf("stop %s, restart %.1f ns after a clk_sdram edge", level_name[stop_level], phase);
        $display("tb_supervisor: %s", what);

        #12.5;
        if (clk_bx != stop_level)
            change_crossing_clock();
        first_edge = sample_edge;
        wait_for_edge(first_edge + 60);
        check_change({what, ", stop"}, 1'b0, present_before, led_before, first_edge, FALL_EDGE);

        present_before = present_changes;
        led_before     = led_changes;
        @(posedge clk_sdram);
        #(phase);
        first_edge = edges + 1;
        run_crossing_clock(900);
        wait_for_edge(first_edge + RISE_EDGE + 10);
        check_change({what, ", restart"}, 1'b1, present_before, led_before, first_edge, RISE_EDGE);
    endtask

    // Run the cases
    initial begin
        int present_before;
        int led_before;
        int first_edge;

        // Release the reset with the crossing clock running
        $display("tb_supervisor: reset release with the crossing clock running");
        #1.3;
        rst_core = 1'b0;
        fork
            run_crossing_clock(900);
            begin
                repeat (8) @(posedge clk_sdram);
                @(negedge clk_sdram);
                rst_sdram = 1'b0;
            end
        join
        first_edge = 9;
        wait_for_edge(first_edge + RESET_RISE_EDGE + 10);
        check(present_changes == 1 && present_rise - first_edge + 1 == RESET_RISE_EDGE,
              $sformatf("reset release: bx_present rises at edge %0d (expected %0d)",
                        present_rise - first_edge + 1, RESET_RISE_EDGE));
        check(led_changes == 1 && led_rise - first_edge + 1 == RESET_RISE_EDGE + 1,
              $sformatf("reset release: led[1] rises at edge %0d (expected %0d)",
                        led_rise - first_edge + 1, RESET_RISE_EDGE + 1));

        // Stop and restart at several phases and both levels
        for (int i = 0; i < 5; i++) begin
            stop_and_restart(1'b0, 0.7 + 2.1 * i);
            stop_and_restart(1'b1, 1.1 + 2.1 * i);
        end

        // Hold one level for the longest gap that is not a loss
        $display("tb_supervisor: clk_bx held for %0d clk_sdram cycles", LONGEST_GAP);
        present_before = present_changes;
        led_before     = led_changes;
        #12.5;
        change_crossing_clock();
        #(LONGEST_GAP * 10.0);
        run_crossing_clock(40);
        check(present_changes == present_before && led_changes == led_before && bx_present && led[1],
              $sformatf("gap of %0d cycles: bx_present and led[1] stay high", LONGEST_GAP));

        // Hold it one cycle longer, which is a loss
        $display("tb_supervisor: clk_bx held for %0d clk_sdram cycles", LONGEST_GAP + 1);
        present_before = present_changes;
        led_before     = led_changes;
        #12.5;
        change_crossing_clock();
        first_edge = sample_edge;
        #((LONGEST_GAP + 1) * 10.0);
        fork
            run_crossing_clock(900);
            begin
                wait_for_edge(first_edge + FALL_EDGE + 5);
                check_change($sformatf("gap of %0d cycles", LONGEST_GAP + 1), 1'b0, present_before,
                             led_before, first_edge, FALL_EDGE);
                present_before = present_changes;
                led_before     = led_changes;
                first_edge     = first_edge + LONGEST_GAP + 1;
                wait_for_edge(first_edge + RISE_EDGE + 10);
                check_change($sformatf("gap of %0d cycles", LONGEST_GAP + 1), 1'b1, present_before,
                             led_before, first_edge, RISE_EDGE);
            end
        join

        // Reset in mid-traffic
        $display("tb_supervisor: clk_sdram reset for 3 cycles with the crossing clock running");
        present_before = present_changes;
        led_before     = led_changes;
        fork
            run_crossing_clock(900);
            begin
                @(negedge clk_sdram);
                first_edge = edges + 1;
                rst_sdram = 1'b1;
                repeat (3) @(negedge clk_sdram);
                rst_sdram = 1'b0;
                wait_for_edge(first_edge + 10);
                check_change("reset in mid-traffic", 1'b0, present_before, led_before, first_edge, 1);
                present_before = present_changes;
                led_before     = led_changes;
                first_edge     = first_edge + 3;
                wait_for_edge(first_edge + RESET_RISE_EDGE + 10);
                check_change("reset in mid-traffic, release", 1'b1, present_before, led_before, first_edge,
                             RESET_RISE_EDGE);
            end
        join

        // One DOMAIN_RESET write, and a read of the register
        $display("tb_supervisor: DOMAIN_RESET requests");
        for (int d = 0; d < 9; d++)
            domain_changes[d] = 0;
        domain_write(9'h010);
        begin
            logic [31:0] data;
            logic        acked;
            bus(1'b0, 'h008, 32'd0, data, acked);
            check(acked && data == 32'd0, $sformatf("DOMAIN_RESET reads %08h", data));
        end
        wait_for_edge(edges + 300);
        check(domain_changes[4] == 2 && domain_fall[4] - domain_rise[4] == 256,
              $sformatf("DOMAIN_RESET[4] alone lasts %0d clk_sdram cycles (expected 256, %0d changes)",
                        domain_fall[4] - domain_rise[4], domain_changes[4]));

        // Two writes while an earlier one is on its way
        domain_write(9'h010);
        domain_write(9'h020);
        domain_write(9'h080);
        wait_for_edge(edges + 300);
        check(domain_changes[4] == 4 && domain_changes[5] == 2 && domain_changes[7] == 2 &&
              domain_rise[5] == domain_rise[7] && domain_rise[5] > domain_rise[4],
              $sformatf("DOMAIN_RESET writes behind a request in flight are merged: bits 5 and 7 rise at edges %0d and %0d, bit 4 at %0d",
                        domain_rise[5], domain_rise[7], domain_rise[4]));

        // A second request while the first reset runs
        domain_write(9'h010);
        wait_for_edge(domain_rise[4] + 100);
        domain_write(9'h050);
        wait_for_edge(edges + 300);
        check(domain_changes[4] == 6 && domain_changes[6] == 2 && domain_fall[6] - domain_rise[6] == 256 &&
              domain_fall[4] == domain_fall[6],
              $sformatf("second request during DOMAIN_RESET[4]: it ends at edge %0d with the new DOMAIN_RESET[6], which lasts %0d cycles and ends at edge %0d (%0d and %0d changes)",
                        domain_fall[4], domain_fall[6] - domain_rise[6], domain_fall[6], domain_changes[4],
                        domain_changes[6]));

        // STATUS read back to back while the crossing clock stops and restarts and DOMAIN_RESET[4] ends
        $display("tb_supervisor: STATUS reads while the crossing clock stops and restarts and a reset ends");
        begin
            logic       reading;
            int         unacked;
            realtime    watch_start;
            watch_start = $realtime;
            reading = 1'b1;
            unacked = 0;
            status_watch = 1'b1;
            fork
                begin
                    for (int i = 0; reading; i++) begin
                        logic [31:0] data;
                        logic        acked;
                        if (i == 40)
                            bus(1'b1, 'h008, 32'h010, data, acked);
                        else
                            bus(1'b0, 'h003, 32'd0, data, acked);
                        if (!acked)
                            unacked++;
                    end
                end
                while (reading) begin
                    realtime wait_time;
                    wait_time = 20.0 + 0.01 * $urandom_range(0, 6000);
                    #(wait_time);
                    held_bit = !held_bit;
                end
                begin
                    @(posedge clk_sdram);
                    #(3.7);
                    run_crossing_clock(900);
                    wait_for_edge(sample_edge + 60);
                    reading = 1'b0;
                end
            join
            repeat (4) @(negedge clk_core);
            status_watch = 1'b0;
            foreach (status_value[i])
                for (int b = 0; b < 5; b++)
                    if (i > 0 && status_time[i] > watch_start && status_value[i][b] != status_value[i - 1][b])
                        status_bits_seen[b]++;
            $display("tb_supervisor: %0d STATUS replies, %0d decide the lower lag bound and %0d the upper, changes of bits 4 to 0: %0d %0d %0d %0d %0d",
                     status_replies, status_lower_decided, status_upper_decided, status_bits_seen[4],
                     status_bits_seen[3], status_bits_seen[2], status_bits_seen[1], status_bits_seen[0]);
            check(unacked == 0 && status_replies > 200, $sformatf("STATUS read back to back: %0d replies, %0d accesses unanswered",
                                                              status_replies, unacked));
            check(status_late == 0, $sformatf("STATUS read while the clock stops and restarts and a reset ends: %0d of %0d replies outside 2 to 3 cycles of clk_core",
                                              status_late, status_replies));
            check(status_lower_decided >= 10 && status_upper_decided >= 10 && status_bits_seen[1] == 2 &&
                  status_bits_seen[4] == 2 && status_bits_seen[3] >= 100,
                  $sformatf("testbench: STATUS replies decide both lag bounds (%0d and %0d), crossing clock flag changed %0d times, reset end %0d",
                            status_lower_decided, status_upper_decided, status_bits_seen[1], status_bits_seen[4]));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #1ms;
        $display("tb_supervisor: time limit reached");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end
endmodule
