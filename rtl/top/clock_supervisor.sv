// Crossing clock supervisor

module clock_supervisor #(
    parameter int LOSS_CYCLES    = 16,
    parameter int PRESENT_CYCLES = 1024,
    parameter int SETTLE_CYCLES  = 1024,
    parameter int STEP_CYCLES    = 32,
    parameter int DOMAIN_CYCLES  = 256
) (
    input  logic        clk_sdram,
    input  logic        rst_sdram,

    input  logic        clk_bx,
    input  logic        clk_core,
    input  logic        clk_gear,
    input  logic        pll_a_lock,
    input  logic        pll_c_lock,

    output logic        clock_local,
    output logic        clock_force,

    output logic        core_ready,
    output logic        core_hold,
    output logic        out_hold,
    output logic        gear_idle,
    output logic        base_hold,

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
    typedef enum logic [2:0] {
        S_WAIT_C,
        S_LOCAL,
        S_BACK,
        S_SWITCH,
        S_RUN,
        S_LEAVE,
        S_LEFT
    } state_t;

    // Activity counters in their own domains
    // The counters and the sequencer outputs have power-up values and no reset,
    // because they must be defined before the clocks that reset them run.
    // clk_bx itself is sampled as data: each of its 12.5 ns phases is longer than
    // the clk_sdram period, so every phase is seen, and it needs no global.
    /* verilator lint_off PROCASSINIT */
    logic [3:0] core_count = '0;
    logic [4:0] gear_count = '0;
    /* verilator lint_on PROCASSINIT */

    always_ff @(posedge clk_core)
        core_count <= core_count + 4'd1;

    always_ff @(posedge clk_gear)
        gear_count <= gear_count + 5'd1;

    // Synchronize into clk_sdram
    logic        bx_level_s;
    logic        core_beat_s;
    logic        gear_beat_s;
    logic        lock_a_s;
    logic        lock_c_s;
    logic        domain_req_s;
    logic [15:0] lane_locked_s;
    logic        spy_running_s;

    sync_bit #(.WIDTH(6)) u_sync_status (
        .clk (clk_sdram),
        .rst (1'b0),
        .d   ({clk_bx, core_count[3], gear_count[4], pll_a_lock, pll_c_lock, domain_req}),
        .q   ({bx_level_s, core_beat_s, gear_beat_s, lock_a_s, lock_c_s, domain_req_s})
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
    logic        bx_back;

    assign bx_lost = bx_quiet >= 5'(LOSS_CYCLES);
    assign bx_back = bx_run == 16'(PRESENT_CYCLES);

    always_ff @(posedge clk_sdram) begin
        bx_seen <= bx_level_s;
        if (rst_sdram || bx_level_s != bx_seen)
            bx_quiet <= '0;
        else if (!bx_lost)
            bx_quiet <= bx_quiet + 5'd1;

        if (rst_sdram || bx_lost)
            bx_run <= '0;
        else if (!bx_back)
            bx_run <= bx_run + 16'd1;
    end

    // Watch the switched clocks
    logic       core_seen;
    logic       gear_seen;
    logic [5:0] core_quiet;
    logic [5:0] gear_quiet;
    logic       clocks_dead;

    assign clocks_dead = core_quiet >= 6'(STEP_CYCLES) || gear_quiet >= 6'(STEP_CYCLES);

    always_ff @(posedge clk_sdram) begin
        core_seen <= core_beat_s;
        gear_seen <= gear_beat_s;
        if (rst_sdram || core_beat_s != core_seen)
            core_quiet <= '0;
        else if (core_quiet < 6'(STEP_CYCLES))
            core_quiet <= core_quiet + 6'd1;
        if (rst_sdram || gear_beat_s != gear_seen)
            gear_quiet <= '0;
        else if (gear_quiet < 6'(STEP_CYCLES))
            gear_quiet <= gear_quiet + 6'd1;
    end

    // Sequence the clock moves
    state_t      state;
    logic [11:0] wait_count;
    logic [12:0] lock_count;
    logic        lock_settled;
    logic        step_done;
    logic        lost;

    assign lock_settled = lock_count == 13'(SETTLE_CYCLES);
    assign step_done    = wait_count >= 12'(STEP_CYCLES);
    assign lost         = bx_lost || !lock_a_s;

    // Power up on PLL C with everything downstream held
    /* verilator lint_off PROCASSINIT */
    logic clock_local_q = 1'b1;
    logic clock_force_q = 1'b0;
    logic core_ready_q  = 1'b0;
    logic core_hold_q   = 1'b1;
    logic out_hold_q    = 1'b1;
    logic gear_idle_q   = 1'b1;
    logic base_hold_q   = 1'b1;
    logic bx_present_q  = 1'b0;
    /* verilator lint_on PROCASSINIT */

    assign clock_local = clock_local_q;
    assign clock_force = clock_force_q;
    assign core_ready  = core_ready_q;
    assign core_hold   = core_hold_q;
    assign out_hold    = out_hold_q;
    assign gear_idle   = gear_idle_q;
    assign base_hold   = base_hold_q;
    assign bx_present  = bx_present_q;

    always_ff @(posedge clk_sdram) begin
        if (rst_sdram || !lock_a_s)
            lock_count <= '0;
        else if (!lock_settled)
            lock_count <= lock_count + 13'd1;

        if (!step_done || state == S_LEFT || state == S_WAIT_C)
            wait_count <= wait_count + 12'd1;

        if (rst_sdram) begin
            state         <= S_WAIT_C;
            wait_count    <= '0;
            clock_local_q <= 1'b1;
            clock_force_q <= 1'b0;
            core_ready_q  <= 1'b0;
            core_hold_q   <= 1'b1;
            out_hold_q    <= 1'b1;
            gear_idle_q   <= 1'b1;
            base_hold_q   <= 1'b1;
            bx_present_q  <= 1'b0;
        end else begin
            if (bx_lost)
                bx_present_q <= 1'b0;
            else if (bx_back)
                bx_present_q <= 1'b1;

            case (state)
                // Start once PLL C runs
                S_WAIT_C: begin
                    if (!lock_c_s)
                        wait_count <= '0;
                    else if (wait_count == 12'(SETTLE_CYCLES)) begin
                        core_ready_q <= 1'b1;
                        wait_count <= '0;
                        state <= S_LOCAL;
                    end
                end

                // Idle words on PLL C until the crossing clock is back and PLL A holds its lock
                S_LOCAL: begin
                    wait_count <= '0;
                    if (bx_back && lock_settled)
                        state <= S_BACK;
                end

                // Leave the force, then move both clocks back to PLL A
                S_BACK: begin
                    clock_force_q <= 1'b0;
                    if (lost) begin
                        wait_count <= '0;
                        state <= S_LOCAL;
                    end else if (step_done) begin
                        clock_local_q <= 1'b0;
                        wait_count <= '0;
                        state <= S_SWITCH;
                    end
                end

                // Release the held paths and let the gearing follow clk_out
                S_SWITCH: begin
                    if (lost) begin
                        wait_count <= '0;
                        state <= S_LEAVE;
                    end else if (step_done) begin
                        core_hold_q <= 1'b0;
                        out_hold_q  <= 1'b0;
                        gear_idle_q <= 1'b0;
                        base_hold_q <= 1'b0;
                        wait_count <= '0;
                        state <= S_RUN;
                    end
                end

                S_RUN: begin
                    wait_count <= '0;
                    if (lost) begin
                        core_hold_q <= 1'b1;
                        out_hold_q  <= 1'b1;
                        gear_idle_q <= 1'b1;
                        state <= S_LEAVE;
                    end
                end

                // Send idle words, then move both clocks to PLL C
                S_LEAVE: begin
                    core_hold_q <= 1'b1;
                    out_hold_q  <= 1'b1;
                    gear_idle_q <= 1'b1;
                    if (step_done) begin
                        clock_local_q <= 1'b1;
                        base_hold_q   <= 1'b1;
                        wait_count <= '0;
                        state <= S_LEFT;
                    end
                end

                // Force both selects if PLL A gave no clock to leave
                S_LEFT: begin
                    if (clocks_dead)
                        clock_force_q <= 1'b1;
                    if (wait_count == 12'(2 * STEP_CYCLES)) begin
                        wait_count <= '0;
                        state <= S_LOCAL;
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

    // Register the requests, which reach reset synchronizers in other domains
    always_ff @(posedge clk_sdram) begin
        if (rst_sdram)
            domain_reset <= '0;
        else
            for (int d = 0; d < 9; d++)
                domain_reset[d] <= domain_count[d] != '0;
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
