// Spy writer, clk_core side

module spy_writer (
    input  logic             clk,
    input  logic             rst,
    input  logic             rst_spy,

    input  logic [3:0]       board_spy_valid,
    input  logic [3:0][31:0] board_spy_word,

    input  logic             capture_run,
    input  logic [1:0]       capture_board,
    output logic             core_running,
    output logic [10:0]      push_gray,

    output logic             fifo_valid,
    output logic [32:0]      fifo_data,
    input  logic             fifo_ready
);
    typedef enum logic [1:0] {
        WRITER_IDLE,
        WRITER_RUN,
        WRITER_FLUSH
    } writer_t;

    // A spy path reset clears the pending loss count at once, before the FIFO
    // handshake closes the port, so no stale count enters the next capture.
    logic rst_writer;
    logic spy_reset_core;

    reset_sync u_spy_reset_sync (
        .clk       (clk),
        .rst_async (rst_spy),
        .rst       (spy_reset_core)
    );

    assign rst_writer = rst || spy_reset_core;

    logic run_sync;

    sync_bit u_run_sync (
        .clk (clk),
        .rst (rst_writer),
        .d   (capture_run),
        .q   (run_sync)
    );

    writer_t     state;
    logic [1:0]  board;
    logic        hit_valid;
    logic [31:0] hit_word;
    logic [31:0] pending_lost;
    logic        push;
    logic        send_marker;
    logic        lost;
    logic [10:0] push_count;

    // Take the selected board's hits
    always_ff @(posedge clk) begin
        hit_valid <= state == WRITER_RUN && board_spy_valid[board];
        hit_word  <= board_spy_word[board];
        if (rst_writer)
            hit_valid <= 1'b0;
    end

    // Send a loss count in a cycle without a hit
    assign send_marker = !hit_valid && pending_lost != 0;
    assign fifo_valid  = hit_valid || send_marker;
    assign fifo_data   = hit_valid ? {1'b0, hit_word} : {1'b1, pending_lost};
    assign push        = fifo_valid && fifo_ready;
    assign lost        = hit_valid && !fifo_ready;

    always_ff @(posedge clk) begin
        if (rst_writer) begin
            state        <= WRITER_IDLE;
            board        <= 2'd0;
            core_running <= 1'b0;
            pending_lost <= '0;
        end else begin
            if (send_marker && push)
                pending_lost <= '0;
            else if (lost)
                pending_lost <= pending_lost + 32'd1;

            case (state)
                WRITER_IDLE:
                    if (run_sync) begin
                        state        <= WRITER_RUN;
                        board        <= capture_board;
                        core_running <= 1'b1;
                    end
                WRITER_RUN:
                    if (!run_sync)
                        state <= WRITER_FLUSH;
                WRITER_FLUSH:
                    if (!hit_valid && (pending_lost == 0 || (send_marker && push))) begin
                        state        <= WRITER_IDLE;
                        core_running <= 1'b0;
                    end
                default:
                    state <= WRITER_IDLE;
            endcase
        end
    end

    // Count pushes for the fill level seen in clk_sdram. The Gray copy moves on
    // the push edge, as the FIFO's own write pointer does, so it is never seen
    // later than the entry it counts.
    logic [10:0] push_next;

    assign push_next = push_count + 11'd1;

    always_ff @(posedge clk) begin
        if (push) begin
            push_count <= push_next;
            push_gray  <= push_next ^ (push_next >> 1);
        end
        if (rst_writer) begin
            push_count <= '0;
            push_gray  <= '0;
        end
    end
endmodule
