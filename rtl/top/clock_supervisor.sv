// Crossing clock supervisor

module clock_supervisor #(
    parameter int LOSS_CYCLES    = 16,
    parameter int PRESENT_CYCLES = 1024,
    parameter int RESET_CYCLES   = 1024,
    parameter int SETTLE_CYCLES  = 1024,
    parameter int TIMEOUT_CYCLES = 2097152,
    parameter int STEP_CYCLES    = 32,
    parameter int DOMAIN_CYCLES  = 256
) (
    input  logic        clk_sdram,
    input  logic        rst_sdram,

    input  logic        clk_bx,
    input  logic        clk_core,
    input  logic        pll_a_lock,
    input  logic        pll_c_lock,

    output logic        ref_local,
    output logic        pll_a_reset,
    output logic        core_local,
    output logic        core_force,
    output logic        edge_stop,

    output logic        core_ready,
    output logic        core_hold,
    output logic        gear_reset,
    output logic        out_hold,

    input  logic        domain_req,
    input  logic [8:0]  domain_bits,
    output logic        domain_ack,
    output logic [8:0]  domain_reset,

    input  logic [15:0] lane_locked,
    input  logic        spy_running,
    output logic        bx_present,
    output logic        pll_a_locked,
    output logic [3:0]  led
);
    typedef enum logic [3:0] {
        S_WAIT_C,
        S_LEAVE,
        S_STOP,
        S_RESET_A,
        S_LOCK_A,
        S_START_EDGE,
        S_RELEASE_GEAR,
        S_LOCAL,
        S_CORE_BACK,
        S_CORE_SWITCH,
        S_RUN
    } state_t;

    // Activity toggles in their own domains
    // The toggles and the sequencer outputs have power-up values and no reset,
    // because they must be defined before the clocks that reset them run.
    /* verilator lint_off PROCASSINIT */
    logic       bx_toggle = 1'b0;
    logic [3:0] core_count = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_bx)
        bx_toggle <= !bx_toggle;

    always_ff @(posedge clk_core)
        core_count <= core_count + 4'd1;

    // Synchronize into clk_sdram
    logic        bx_toggle_s;
    logic        core_beat_s;
    logic        lock_a_s;
    logic        lock_c_s;
    logic        domain_req_s;
    logic [15:0] lane_locked_s;
    logic        spy_running_s;

    sync_bit #(.WIDTH(5)) u_sync_status (
        .clk (clk_sdram),
        .rst (1'b0),
        .d   ({bx_toggle, core_count[3], pll_a_lock, pll_c_lock, domain_req}),
        .q   ({bx_toggle_s, core_beat_s, lock_a_s, lock_c_s, domain_req_s})
    );

    sync_bit #(.WIDTH(17)) u_sync_leds (
        .clk (clk_sdram),
        .rst (1'b0),
        .d   ({lane_locked, spy_running}),
        .q   ({lane_locked_s, spy_running_s})
    );

    // Watch the crossing clock
    logic        bx_seen;
    logic [4:0]  bx_quiet;
    logic        bx_lost;
    logic [15:0] bx_run;

    assign bx_lost = bx_quiet >= 5'(LOSS_CYCLES);

    always_ff @(posedge clk_sdram) begin
        bx_seen <= bx_toggle_s;
        if (rst_sdram || bx_toggle_s != bx_seen)
            bx_quiet <= '0;
        else if (!bx_lost)
            bx_quiet <= bx_quiet + 5'd1;

        if (rst_sdram || bx_lost)
            bx_run <= '0;
        else if (bx_run != 16'(PRESENT_CYCLES))
            bx_run <= bx_run + 16'd1;
    end

    // Watch the core clock while it is being switched
    logic       core_seen;
    logic [5:0] core_quiet;
    logic       core_dead;

    assign core_dead = core_quiet >= 6'(STEP_CYCLES);

    always_ff @(posedge clk_sdram) begin
        core_seen <= core_beat_s;
        if (rst_sdram || core_beat_s != core_seen)
            core_quiet <= '0;
        else if (!core_dead)
            core_quiet <= core_quiet + 6'd1;
    end

    // Sequence the clock switches
    state_t      state;
    logic [21:0] wait_count;
    logic [12:0] lock_count;
    logic        lock_settled;
    logic        step_done;

    assign lock_settled = lock_count == 13'(SETTLE_CYCLES);
    assign step_done    = wait_count >= 22'(STEP_CYCLES);

    // Power up on the local clocks with everything downstream held
    /* verilator lint_off PROCASSINIT */
    logic ref_local_q   = 1'b1;
    logic pll_a_reset_q = 1'b1;
    logic core_local_q  = 1'b1;
    logic core_force_q  = 1'b0;
    logic edge_stop_q   = 1'b1;
    logic core_ready_q  = 1'b0;
    logic core_hold_q   = 1'b1;
    logic gear_reset_q  = 1'b1;
    logic out_hold_q    = 1'b1;
    logic bx_present_q  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    assign ref_local   = ref_local_q;
    assign pll_a_reset = pll_a_reset_q;
    assign core_local  = core_local_q;
    assign core_force  = core_force_q;
    assign edge_stop   = edge_stop_q;
    assign core_ready  = core_ready_q;
    assign core_hold   = core_hold_q;
    assign gear_reset  = gear_reset_q;
    assign out_hold    = out_hold_q;
    assign bx_present  = bx_present_q;

    always_ff @(posedge clk_sdram) begin
        if (rst_sdram || !lock_a_s || state == S_RESET_A)
            lock_count <= '0;
        else if (!lock_settled)
            lock_count <= lock_count + 13'd1;

        wait_count <= wait_count + 22'd1;

        if (rst_sdram) begin
            state       <= S_WAIT_C;
            wait_count  <= '0;
            ref_local_q   <= 1'b1;
            pll_a_reset_q <= 1'b1;
            core_local_q  <= 1'b1;
            core_force_q  <= 1'b0;
            edge_stop_q   <= 1'b1;
            core_ready_q  <= 1'b0;
            core_hold_q   <= 1'b1;
            gear_reset_q  <= 1'b1;
            out_hold_q    <= 1'b1;
            bx_present_q  <= 1'b0;
        end else begin
            if (bx_lost)
                bx_present_q <= 1'b0;

            case (state)
                // Start once the local core clock runs
                S_WAIT_C: begin
                    if (!lock_c_s)
                        wait_count <= '0;
                    else if (wait_count == 22'(SETTLE_CYCLES)) begin
                        core_ready_q <= 1'b1;
                        wait_count <= '0;
                        state <= S_RESET_A;
                    end
                end

                // Hold the outputs and the core, then move clk_core to PLL C
                S_LEAVE: begin
                    core_hold_q  <= 1'b1;
                    out_hold_q   <= 1'b1;
                    gear_reset_q <= 1'b1;
                    if (step_done) begin
                        edge_stop_q  <= 1'b1;
                        core_local_q <= 1'b1;
                        wait_count <= '0;
                        state <= S_STOP;
                    end
                end

                // Force the select if PLL A gave no clock to leave
                S_STOP: begin
                    if (core_dead)
                        core_force_q <= 1'b1;
                    if (wait_count == 22'(2 * STEP_CYCLES)) begin
                        ref_local_q  <= !bx_present_q;
                        wait_count <= '0;
                        state <= S_RESET_A;
                    end
                end

                S_RESET_A: begin
                    pll_a_reset_q <= 1'b1;
                    if (wait_count == 22'(RESET_CYCLES)) begin
                        pll_a_reset_q <= 1'b0;
                        wait_count <= '0;
                        state <= S_LOCK_A;
                    end
                end

                // Wait for a lock that holds, and start again if none comes
                S_LOCK_A: begin
                    if (lock_settled) begin
                        wait_count <= '0;
                        state <= S_START_EDGE;
                    end else if (wait_count == 22'(TIMEOUT_CYCLES)) begin
                        wait_count <= '0;
                        state <= S_RESET_A;
                    end
                end

                S_START_EDGE: begin
                    edge_stop_q <= 1'b0;
                    if (step_done) begin
                        wait_count <= '0;
                        state <= S_RELEASE_GEAR;
                    end
                end

                S_RELEASE_GEAR: begin
                    gear_reset_q <= 1'b0;
                    if (step_done) begin
                        wait_count <= '0;
                        if (ref_local_q)
                            state <= S_LOCAL;
                        else
                            state <= S_CORE_BACK;
                    end
                end

                // Idle frames on the local reference until the crossing clock returns
                S_LOCAL: begin
                    if (bx_run == 16'(PRESENT_CYCLES)) begin
                        bx_present_q <= 1'b1;
                        wait_count <= '0;
                        state <= S_LEAVE;
                    end else if (!lock_a_s) begin
                        wait_count <= '0;
                        state <= S_LEAVE;
                    end
                end

                // Return clk_core to PLL A, glitchless again
                S_CORE_BACK: begin
                    core_force_q <= 1'b0;
                    if (step_done) begin
                        core_local_q <= 1'b0;
                        wait_count <= '0;
                        state <= S_CORE_SWITCH;
                    end
                end

                S_CORE_SWITCH: begin
                    if (step_done) begin
                        core_hold_q  <= 1'b0;
                        out_hold_q   <= 1'b0;
                        wait_count <= '0;
                        state <= S_RUN;
                    end
                end

                S_RUN: begin
                    if (bx_lost || !lock_a_s) begin
                        core_hold_q  <= 1'b1;
                        out_hold_q   <= 1'b1;
                        gear_reset_q <= 1'b1;
                        wait_count <= '0;
                        state <= S_LEAVE;
                    end
                end

                default: begin
                    wait_count <= '0;
                    state <= S_LEAVE;
                end
            endcase
        end
    end

    // Stretch each DOMAIN_RESET bit to DOMAIN_CYCLES
    logic       domain_seen;
    /* verilator lint_off PROCASSINIT */
    logic       domain_ack_q = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic [8:0] domain_count [9];

    assign domain_ack = domain_ack_q;

    always_ff @(posedge clk_sdram) begin
        domain_seen <= domain_req_s;
        if (domain_req_s != domain_seen)
            domain_ack_q <= domain_req_s;

        for (int d = 0; d < 9; d++) begin
            if (rst_sdram)
                domain_count[d] <= '0;
            else if (domain_req_s && !domain_seen && domain_bits[d])
                domain_count[d] <= 9'(DOMAIN_CYCLES);
            else if (domain_count[d] != '0)
                domain_count[d] <= domain_count[d] - 9'd1;
        end
    end

    always_comb begin
        for (int d = 0; d < 9; d++)
            domain_reset[d] = domain_count[d] != '0;
    end

    // Status and LEDs
    always_ff @(posedge clk_sdram) begin
        pll_a_locked <= lock_a_s;
        led[0] <= lock_a_s;
        led[1] <= bx_present;
        led[2] <= &lane_locked_s;
        led[3] <= spy_running_s;
    end
endmodule
