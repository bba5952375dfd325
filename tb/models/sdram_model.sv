// SDR SDRAM behavioural model, 256 Mbit x16
`timescale 1ns / 1ps

// The timing figures are assumed figures of a typical -75 speed grade part at
// 100 MHz, not those of a named device. Times are in ns.
//
// The refresh rule is checked per row: auto refresh walks the 8192 rows in
// order, and a row whose last refresh is older than T_RETENTION is flagged.
// Because a short simulation never reaches 64 ms, the gap between two refresh
// commands is also limited to T_REFRESH_GAP_MAX, nine intervals of 7.8125 us
// (eight postponed refreshes), once the part has been initialized.
module sdram_model #(
    parameter real T_CK_MIN_CL2      = 10.0,
    parameter real T_CK_MIN_CL3      = 7.5,
    parameter real T_AC_CL2          = 6.0,
    parameter real T_AC_CL3          = 5.4,
    parameter real T_OH              = 2.7,
    parameter real T_RCD             = 20.0,
    parameter real T_RP              = 20.0,
    parameter real T_RAS_MIN         = 44.0,
    parameter real T_RAS_MAX         = 120000.0,
    parameter real T_RC              = 66.0,
    parameter real T_RRD             = 15.0,
    parameter real T_WR              = 15.0,
    parameter real T_RFC             = 66.0,
    parameter int  T_MRD_CYCLES      = 2,
    parameter real T_INIT            = 100000.0,
    parameter real T_RETENTION       = 64000000.0,
    parameter real T_REFRESH_GAP_MAX = 70312.5,
    parameter int  STORE_BITS        = 20,
    parameter bit  VERBOSE           = 0
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [1:0]  dqm,
    inout  wire  [15:0] dq
);

    localparam int ROWS = 8192;
    localparam int STORE_SIZE = 1 << STORE_BITS;
    localparam real SLACK = 0.001;

    // Check results, read by the testbench
    int errors = 0;
    int refreshes = 0;
    int activates = 0;
    int reads = 0;
    int writes = 0;
    bit initialized = 0;

    // Sparse storage: open addressing on {bank, row, column}
    logic [24:0] store_key [0:STORE_SIZE-1];
    logic [15:0] store_data [0:STORE_SIZE-1];
    int          store_used = 0;

    // Bank and device state
    bit          bank_active [0:3];
    logic [12:0] bank_row [0:3];
    real         last_active [0:3];
    real         last_precharge [0:3];
    real         last_write_data [0:3];
    bit          auto_precharge_pending [0:3];
    real         auto_precharge_at [0:3];
    real         last_active_any;
    real         last_refresh;
    real         refresh_gap_start;
    real         last_edge;
    real         period;
    longint      cycle = 0;
    longint      mode_cycle = -100;

    // Mode register
    int          cas_latency = 0;
    int          burst_length = 0;
    bit          burst_interleaved = 0;
    bit          single_write = 0;

    // Power-up sequence: 0 wait, 1 precharge all, 2 refreshes, 3 mode register, 4 ready
    int          init_step = 0;
    int          init_refreshes = 0;

    // Refresh rows
    real         row_refreshed [0:ROWS-1];
    int          refresh_row = 0;
    bit          retention_flagged = 0;
    bit          gap_flagged = 0;
    bit          ras_flagged [0:3];

    // Burst in progress
    bit          burst_on = 0;
    bit          burst_write = 0;
    logic [1:0]  burst_bank;
    logic [12:0] burst_row;
    logic [8:0]  burst_start;
    int          burst_beat;
    int          burst_beats;
    bit          burst_auto_precharge;

    // Read data pipeline, slot per clock edge
    localparam int PIPE = 8;
    bit          pipe_valid [0:PIPE-1];
    logic [15:0] pipe_data [0:PIPE-1];
    logic [1:0]  pipe_mask [0:PIPE-1];

    // Output driver
    logic [15:0] dq_out = '0;
    logic [1:0]  dq_driving = 2'b00;
    bit          hold_valid;
    bit          next_valid;
    logic [15:0] next_data;
    logic [1:0]  next_mask;
    event        drive_event;
    assign dq[7:0] = dq_driving[0] ? dq_out[7:0] : 8'hzz;
    assign dq[15:8] = dq_driving[1] ? dq_out[15:8] : 8'hzz;

    bit          cke_last = 1;

    initial begin
        for (int i = 0; i < STORE_SIZE; i++) store_key[i] = '0;
        for (int b = 0; b < 4; b++) begin
            bank_active[b] = 0;
            last_active[b] = -1.0e12;
            last_precharge[b] = -1.0e12;
            last_write_data[b] = -1.0e12;
            auto_precharge_pending[b] = 0;
            ras_flagged[b] = 0;
        end
        for (int r = 0; r < ROWS; r++) row_refreshed[r] = 0.0;
        for (int s = 0; s < PIPE; s++) begin
            pipe_valid[s] = 0;
            pipe_mask[s] = 2'b00;
        end
        last_active_any = -1.0e12;
        last_refresh = -1.0e12;
        refresh_gap_start = 0.0;
        last_edge = -1.0e12;
        period = 0.0;
    end

    function automatic void fail(input string message);
        errors++;
        $display("sdram: ERROR at %0t ns: %s", $realtime, message);
    endfunction

    // Storage access
    function automatic int store_slot(input logic [23:0] key, input bit insert);
        int slot;
        slot = int'({8'd0, key ^ (key >> 7) ^ (key >> 15)}) & (STORE_SIZE - 1);
        for (int probe = 0; probe < STORE_SIZE; probe++) begin
            if (store_key[slot][24] && store_key[slot][23:0] == key) return slot;
            if (!store_key[slot][24]) begin
                if (!insert) return -1;
                store_key[slot] = {1'b1, key};
                store_data[slot] = 'x;
                store_used++;
                return slot;
            end
            slot = (slot + 1) & (STORE_SIZE - 1);
        end
        return -2;
    endfunction

    function automatic logic [15:0] peek(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column);
        int slot;
        slot = store_slot({bank, row, column}, 0);
        if (slot < 0) return 'x;
        return store_data[slot];
    endfunction

    function automatic void store_write(input logic [1:0] bank, input logic [12:0] row, input logic [8:0] column,
                                        input logic [15:0] data, input logic [1:0] mask);
        int slot;
        slot = store_slot({bank, row, column}, 1);
        if (slot < 0) begin
            fail($sformatf("storage of %0d words is full", STORE_SIZE));
            return;
        end
        if (!mask[0]) store_data[slot][7:0] = data[7:0];
        if (!mask[1]) store_data[slot][15:8] = data[15:8];
    endfunction

    // Column of one beat of the burst
    function automatic logic [8:0] beat_column(input logic [8:0] start, input int beat, input int beats,
                                               input bit interleaved);
        logic [8:0] offset;
        logic [8:0] mask;
        if (beats >= 512) return start + beat[8:0];
        mask = beats[8:0] - 9'd1;
        offset = interleaved ? ((start & mask) ^ beat[8:0]) : ((start + beat[8:0]) & mask);
        return (start & ~mask) | offset;
    endfunction

    function automatic string command_name(input logic [2:0] command);
        return command == 3'b101 ? "READ" : "WRITE";
    endfunction

    function automatic void check_since(input real since, input real limit, input string rule);
        if ($realtime - since < limit - SLACK)
            fail($sformatf("%s violated: %0.2f ns, needs %0.2f ns", rule, $realtime - since, limit));
    endfunction

    function automatic bit all_idle();
        for (int b = 0; b < 4; b++) if (bank_active[b]) return 0;
        return 1;
    endfunction

    function automatic real latest_precharge();
        real latest;
        latest = last_precharge[0];
        for (int b = 1; b < 4; b++) if (last_precharge[b] > latest) latest = last_precharge[b];
        return latest;
    endfunction

    function automatic void close_bank(input int b, input real at);
        bank_active[b] = 0;
        last_precharge[b] = at;
        auto_precharge_pending[b] = 0;
        ras_flagged[b] = 0;
    endfunction

    // Commands that need every bank idle
    function automatic void check_all_idle(input string command);
        if (!all_idle()) fail($sformatf("%s with a bank active", command));
        check_since(latest_precharge(), T_RP, $sformatf("tRP before %s", command));
        check_since(last_refresh, T_RFC, $sformatf("tRFC before %s", command));
        if (cycle - mode_cycle < longint'(T_MRD_CYCLES)) fail($sformatf("tMRD before %s", command));
    endfunction

    function automatic void stop_burst();
        burst_on = 0;
    endfunction

    function automatic void start_burst(input bit write, input logic [1:0] bank, input logic [8:0] column,
                                        input bit auto_precharge);
        burst_on = 1;
        burst_write = write;
        burst_bank = bank;
        burst_row = bank_row[bank];
        burst_start = column;
        burst_beat = 0;
        burst_beats = (write && single_write) ? 1 : burst_length;
        burst_auto_precharge = auto_precharge;
    endfunction

    // One beat of the running burst at this edge
    function automatic void run_burst();
        logic [8:0] column;
        if (!burst_on) return;
        column = beat_column(burst_start, burst_beat, burst_beats, burst_interleaved);
        if (burst_write) begin
            if (!dqm[0] || !dqm[1]) begin
                if ($isunknown(dqm)) fail("DQM unknown during a write");
                store_write(burst_bank, burst_row, column, dq, dqm);
                last_write_data[burst_bank] = $realtime;
                if ($isunknown(dq)) fail($sformatf("write data unknown (%h) at bank %0d row %0d column %0d",
                                                   dq, burst_bank, burst_row, column));
            end
        end else begin
            pipe_valid[cas_latency] = 1;
            pipe_data[cas_latency] = peek(burst_bank, burst_row, column);
            pipe_mask[cas_latency] = 2'b00;
        end
        burst_beat++;
        if (burst_beat == burst_beats) begin
            burst_on = 0;
            if (burst_auto_precharge) begin
                auto_precharge_pending[burst_bank] = 1;
                if (burst_write)
                    auto_precharge_at[burst_bank] = $realtime + T_WR;
                else
                    auto_precharge_at[burst_bank] = $realtime;
            end
        end
    endfunction

    // Command decode and checks
    always @(posedge clk) begin
        logic [2:0] command;
        int b;
        bit cke_now;

        if (last_edge > 0.0) period = $realtime - last_edge;
        last_edge = $realtime;
        cycle++;
        cke_now = cke_last;
        cke_last = cke;

        // Catch a second driver on the bus
        if ((dq_driving[0] && dq[7:0] !== dq_out[7:0]) || (dq_driving[1] && dq[15:8] !== dq_out[15:8]))
            fail($sformatf("contention on DQ: driving %h, bus %h", dq_out, dq));

        // Retire auto precharges
        for (b = 0; b < 4; b++)
            if (auto_precharge_pending[b] && $realtime >= auto_precharge_at[b] - SLACK) begin
                if ($realtime - last_active[b] < T_RAS_MIN - SLACK)
                    auto_precharge_at[b] = last_active[b] + T_RAS_MIN;
                else
                    close_bank(b, auto_precharge_at[b]);
            end

        // Row open too long
        for (b = 0; b < 4; b++)
            if (bank_active[b] && !ras_flagged[b] && $realtime - last_active[b] > T_RAS_MAX + SLACK) begin
                ras_flagged[b] = 1;
                fail($sformatf("tRAS max violated on bank %0d", b));
            end

        // Refresh rules
        if (initialized && !gap_flagged && $realtime - refresh_gap_start > T_REFRESH_GAP_MAX + SLACK) begin
            gap_flagged = 1;
            fail($sformatf("no auto refresh for %0.1f ns, limit %0.1f ns", $realtime - refresh_gap_start,
                           T_REFRESH_GAP_MAX));
        end
        if (initialized && !retention_flagged && $realtime - row_refreshed[refresh_row] > T_RETENTION + SLACK) begin
            retention_flagged = 1;
            fail($sformatf("row %0d not refreshed within %0.0f ns", refresh_row, T_RETENTION));
        end

        // Advance the read pipeline and the read DQM delay
        for (int s = 0; s < PIPE - 1; s++) begin
            pipe_valid[s] = pipe_valid[s + 1];
            pipe_data[s] = pipe_data[s + 1];
            pipe_mask[s] = pipe_mask[s + 1];
        end
        pipe_valid[PIPE - 1] = 0;

        if ($isunknown(cke) && initialized) fail("CKE unknown");
        if (cke_now !== 1'b1) begin
            // Clock suspend or power down: the edge is ignored
            if (!cs_n && !ras_n && !cas_n && we_n && !cke) fail("self refresh is not modelled");
        end else begin
            command = cs_n ? 3'b111 : {ras_n, cas_n, we_n};
            if ($isunknown(command) || (!cs_n && $isunknown({ras_n, cas_n, we_n})) || $isunknown(cs_n))
                fail("command lines unknown");
            else if (init_step == 0 && command != 3'b111) begin
                if ($realtime < T_INIT - SLACK)
                    fail($sformatf("command %b before the %0.0f ns power-up wait", command, T_INIT));
                init_step = 1;
            end
            if (!$isunknown(command)) begin
                case (command)
                    // ACTIVE
                    3'b011: begin
                        b = int'(ba);
                        activates++;
                        if (init_step != 4) fail("ACTIVE before the power-up sequence ended");
                        if (bank_active[b]) fail($sformatf("ACTIVE to bank %0d, which is active", b));
                        check_since(last_precharge[b], T_RP, $sformatf("tRP of bank %0d", b));
                        check_since(last_active[b], T_RC, $sformatf("tRC of bank %0d", b));
                        check_since(last_active_any, T_RRD, "tRRD");
                        check_since(last_refresh, T_RFC, "tRFC before ACTIVE");
                        if (cycle - mode_cycle < longint'(T_MRD_CYCLES)) fail("tMRD before ACTIVE");
                        bank_active[b] = 1;
                        bank_row[b] = a;
                        last_active[b] = $realtime;
                        last_active_any = $realtime;
                        if (VERBOSE) $display("sdram: %0t ACTIVE bank %0d row %0d", $realtime, b, a);
                    end

                    // READ and WRITE
                    3'b101, 3'b100: begin
                        b = int'(ba);
                        if (command == 3'b101) reads++; else writes++;
                        if (!bank_active[b] || auto_precharge_pending[b])
                            fail($sformatf("%s to bank %0d, which is idle", command_name(command), b));
                        else begin
                            check_since(last_active[b], T_RCD, $sformatf("tRCD of bank %0d", b));
                            if (burst_on && !burst_write && burst_auto_precharge)
                                fail("burst with auto precharge interrupted");
                            start_burst(command == 3'b100, ba, a[8:0], a[10]);
                        end
                        if (VERBOSE) $display("sdram: %0t %s bank %0d column %0d", $realtime,
                                              command_name(command), b, a[8:0]);
                    end

                    // PRECHARGE, one bank or all
                    3'b010: begin
                        if (init_step == 1) begin
                            if (!a[10]) fail("first command after power-up is not PRECHARGE ALL");
                            init_step = 2;
                        end
                        for (b = 0; b < 4; b++)
                            if ((a[10] || int'(ba) == b) && bank_active[b]) begin
                                check_since(last_active[b], T_RAS_MIN, $sformatf("tRAS min of bank %0d", b));
                                check_since(last_write_data[b], T_WR, $sformatf("tWR of bank %0d", b));
                                if (burst_on && int'(burst_bank) == b) stop_burst();
                                close_bank(b, $realtime);
                            end
                    end

                    // AUTO REFRESH
                    3'b001: begin
                        if (!cke) fail("self refresh is not modelled");
                        if (init_step == 1) fail("AUTO REFRESH before PRECHARGE ALL at power-up");
                        check_all_idle("AUTO REFRESH");
                        if (initialized && $realtime - row_refreshed[refresh_row] > T_RETENTION + SLACK
                            && !retention_flagged)
                            fail($sformatf("row %0d refreshed late", refresh_row));
                        row_refreshed[refresh_row] = $realtime;
                        refresh_row = (refresh_row + 1) % ROWS;
                        last_refresh = $realtime;
                        refresh_gap_start = $realtime;
                        refreshes++;
                        gap_flagged = 0;
                        if (init_step == 2) begin
                            init_refreshes++;
                            if (init_refreshes == 2) init_step = 3;
                        end
                    end

                    // LOAD MODE REGISTER
                    3'b000: begin
                        check_all_idle("LOAD MODE REGISTER");
                        if (init_step == 1 || init_step == 2)
                            fail("LOAD MODE REGISTER before PRECHARGE ALL and two AUTO REFRESH at power-up");
                        case (a[6:4])
                            3'd2: cas_latency = 2;
                            3'd3: cas_latency = 3;
                            default: begin
                                cas_latency = 3;
                                fail($sformatf("reserved CAS latency code %0d", a[6:4]));
                            end
                        endcase
                        case (a[2:0])
                            3'd0: burst_length = 1;
                            3'd1: burst_length = 2;
                            3'd2: burst_length = 4;
                            3'd3: burst_length = 8;
                            3'd7: burst_length = 512;
                            default: begin
                                burst_length = 1;
                                fail($sformatf("reserved burst length code %0d", a[2:0]));
                            end
                        endcase
                        burst_interleaved = a[3];
                        if (a[3] && a[2:0] == 3'd7) fail("full page burst must be sequential");
                        if (a[8:7] != 2'b00 || a[12:10] != 3'b000 || ba != 2'b00)
                            fail($sformatf("reserved mode register bits set (%h)", {ba, a}));
                        single_write = a[9];
                        mode_cycle = cycle;
                        if (init_step == 3) begin
                            init_step = 4;
                            initialized = 1;
                            refresh_gap_start = $realtime;
                            for (int r = 0; r < ROWS; r++) row_refreshed[r] = $realtime;
                        end
                        if (VERBOSE) $display("sdram: %0t LOAD MODE CL %0d BL %0d", $realtime, cas_latency, burst_length);
                    end

                    // BURST TERMINATE
                    3'b110: stop_burst();

                    default: ;
                endcase
            end

            // Clock period against the CAS latency in use
            if (cas_latency != 0 && period > 0.0) begin
                if (cas_latency == 2 && period < T_CK_MIN_CL2 - SLACK)
                    fail($sformatf("CAS latency 2 at a clock period of %0.2f ns, needs %0.2f ns", period, T_CK_MIN_CL2));
                if (cas_latency == 3 && period < T_CK_MIN_CL3 - SLACK)
                    fail($sformatf("CAS latency 3 at a clock period of %0.2f ns, needs %0.2f ns", period, T_CK_MIN_CL3));
            end

            // Beat of the running burst, a new READ or WRITE included
            run_burst();
        end

        // Read DQM masks the data two edges later, byte by byte
        if (pipe_valid[2] && $isunknown(dqm)) fail("DQM unknown during a read");
        else if (pipe_valid[2]) pipe_mask[2] = pipe_mask[2] | dqm;
        if (pipe_valid[2] && pipe_mask[2] == 2'b11) pipe_valid[2] = 0;

        hold_valid = pipe_valid[0];
        next_valid = pipe_valid[1];
        next_data = pipe_data[1];
        next_mask = pipe_mask[1];
        -> drive_event;
    end

    // Output timing: the word of this edge holds for tOH, the next one is valid after tAC
    always @(drive_event) begin
        real access;
        bit valid;
        logic [15:0] data;
        logic [1:0] mask;
        valid = next_valid;
        data = next_data;
        mask = next_mask;
        access = cas_latency == 2 ? T_AC_CL2 : T_AC_CL3;
        if (hold_valid) begin
            #(T_OH);
            dq_out = 'x;
            dq_driving = valid ? 2'b11 : 2'b00;
            #(access - T_OH);
        end else
            #(access);
        if (valid) begin
            dq_out = data;
            dq_driving = ~mask;
        end
    end

endmodule
