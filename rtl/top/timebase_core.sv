// Core timebase

module timebase_core (
    input  logic        clk,
    input  logic        rst,

    input  logic        phase_marker,
    input  logic        resync_early,
    input  logic        load,
    input  logic [11:0] out_count,

    output logic        step_first,
    output logic [11:0] bx,
    output logic        resync,

    output logic        step_first_next,
    output logic [11:0] bx_next,
    output logic        resync_next
);
    // Find the crossing edge from the marker
    // The marker toggles 5.2 ns before each crossing edge, so after two
    // synchronizer stages its change shows in the second cycle of a step.
    logic marker_sync;
    logic marker_seen;
    logic marker_step;

    sync_bit u_marker_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (phase_marker),
        .q   (marker_sync)
    );

    always_ff @(posedge clk)
        marker_seen <= marker_sync;

    assign marker_step = marker_sync != marker_seen;

    // Sample the held resync capture of the output timebase on every edge
    // Only the sample taken on the crossing edge is used, in the first cycle
    // of the step, so the step of crossing 0 shows bx = 0 from its first cycle.
    (* keep *) logic resync_sample;

    always_ff @(posedge clk)
        resync_sample <= resync_early;

    // Count steps
    logic        second;
    logic [11:0] count;
    logic        resync_last;
    logic        resync_hold;
    logic        resync_start;

    assign resync_start = !second && resync_sample && !resync_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            second      <= 1'b0;
            count       <= '0;
            resync_last <= 1'b0;
            resync_hold <= 1'b0;
        end else begin
            second <= !second;
            if (marker_step && !second)
                second <= 1'b0;

            // Take the clk_out count in the middle of the crossing while the data
            // path is held. It counts the same crossings, and it ran on PLL A
            // while this clock came from PLL C.
            if (!second) begin
                resync_last <= resync_sample;
                resync_hold <= resync_start;
                if (resync_start)
                    count <= '0;
                else if (load)
                    count <= out_count;
            end else begin
                resync_hold <= 1'b0;
                count <= count + 12'd1;
            end
        end
    end

    // Register the outputs
    // The resync sample must not reach the consumers across the die through
    // logic, so every consumer sees each step one cycle after the crossing edge.
    // The next values also load the copies beside the window builders, so
    // those copies equal these outputs in every cycle.
    assign step_first_next = !rst && !second;
    assign bx_next         = (rst || resync_start) ? 12'd0 : count;
    assign resync_next     = !rst && (resync_start || resync_hold);

    always_ff @(posedge clk) begin
        step_first <= step_first_next;
        bx         <= bx_next;
        resync     <= resync_next;
    end
endmodule
