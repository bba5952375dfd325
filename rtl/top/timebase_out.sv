// Output timebase

module timebase_out (
    input  logic        clk,
    input  logic        rst,

    input  logic        phase_marker,
    input  logic        resync_capture,
    input  logic        hold,

    output logic [1:0]  out_phase,
    output logic [11:0] out_bx,
    output logic [11:0] out_count,
    output logic        out_resync,
    output logic        resync_early,
    output logic        held
);
    // Find the crossing edge from the marker
    // After two synchronizer stages the marker change shows in phase 1.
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

    // Take the newest resync sample of the I/O capture on every edge
    // The capture taken at the start of phase 0 was made 10.4 ns before the
    // crossing edge, and the one taken at the start of phase 2 was made
    // 18.75 ns before the next crossing edge. The second is held for the core
    // timebase, which reads it a whole clk_out cycle later on its crossing edge.
    logic [1:0] phase;
    (* keep *) logic resync_sample;
    logic resync_next;

    always_ff @(posedge clk) begin
        resync_sample <= resync_capture;
        if (phase == 2'd1)
            resync_next <= resync_capture;
    end

    // Count slots
    logic [11:0] count;
    logic        resync_last;
    logic        resync_hold;
    logic        resync_start;
    logic        held_q;
    logic        hold_last;
    logic        phase_found;

    // Take no resync before the marker has set the phase once after a reset.
    // Until then a phase 0 can fall one or two cycles late and would count a
    // resync one crossing early, so such a resync is lost instead.
    assign resync_start = phase_found && phase == 2'd0 && resync_sample && !resync_last;

    always_ff @(posedge clk) begin
        hold_last <= hold;
        if (rst) begin
            phase       <= 2'd0;
            count       <= '0;
            resync_last <= 1'b0;
            resync_hold <= 1'b0;
            held_q      <= 1'b1;
            phase_found <= 1'b0;
        end else begin
            if (marker_step)
                phase_found <= 1'b1;

            case (phase)
                2'd0:    phase <= 2'd1;
                2'd1:    phase <= 2'd2;
                default: phase <= 2'd0;
            endcase
            if (marker_step && phase != 2'd1)
                phase <= 2'd2;

            if (phase == 2'd0) begin
                resync_last <= resync_sample;
                resync_hold <= resync_start;
                if (resync_start)
                    count <= '0;
            end else if (phase == 2'd2) begin
                resync_hold <= 1'b0;
                count <= count + 12'd1;
            end

            // Stay flagged from the start of a hold until the first resync after it,
            // which can come while the hold lasts
            if (hold && !hold_last)
                held_q <= 1'b1;
            else if (resync_start)
                held_q <= 1'b0;
        end
    end

    assign out_phase  = phase;
    assign out_bx     = resync_start ? 12'd0 : count;
    assign out_count  = count;
    assign resync_early = resync_next;
    assign out_resync = resync_start || resync_hold;
    assign held       = held_q;
endmodule
