// Spy capture control and registers, clk_sdram side

module spy_control (
    input  logic        clk,
    input  logic        rst,

    input  logic        spy_reg_req,
    input  logic        spy_reg_we,
    input  logic [7:0]  spy_reg_addr,
    input  logic [31:0] spy_reg_wdata,
    output logic        spy_reg_ack,
    output logic [31:0] spy_reg_rdata,

    output logic        capture_run,
    output logic [1:0]  capture_board,
    output logic        capture_running,
    input  logic        core_running,
    input  logic [10:0] push_gray,

    input  logic        fifo_valid,
    input  logic [32:0] fifo_data,
    output logic        fifo_pop,

    input  logic        sdram_ready,
    input  logic        refresh_issued,
    output logic        write_valid,
    output logic [22:0] write_addr,
    output logic [31:0] write_data,
    input  logic        write_ready,

    input  logic        rst_eth,
    input  logic        read_request,
    input  logic [22:0] read_request_addr,
    input  logic [8:0]  read_request_count,
    output logic        read_done,
    output logic        read_busy,

    output logic        read_valid,
    output logic [22:0] read_addr,
    input  logic        read_ready,
    input  logic        read_data_valid,
    input  logic [31:0] read_data,

    output logic        out_valid,
    output logic [31:0] out_data,
    input  logic        out_ready
);
    localparam logic [23:0] MEMORY_WORDS = 24'h800000;
    localparam int          SKID_DEPTH   = 8;

    typedef enum logic [1:0] {
        CAPTURE_IDLE,
        CAPTURE_ARM,
        CAPTURE_RUN,
        CAPTURE_DRAIN
    } capture_t;

    // Crossings into clk_sdram
    logic core_running_sync;
    logic read_request_sync;
    logic eth_reset;
    logic [10:0] push_gray_sync;

    sync_bit #(.WIDTH(2)) u_handshake_sync (
        .clk (clk),
        .rst (rst),
        .d   ({core_running, read_request}),
        .q   ({core_running_sync, read_request_sync})
    );

    sync_bit #(.WIDTH(11)) u_push_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (push_gray),
        .q   (push_gray_sync)
    );

    // A clk_eth reset aborts the spy read at once, so no word of it reaches
    // the readout FIFO after the FIFO has been cleared.
    reset_sync u_eth_reset_sync (
        .clk       (clk),
        .rst_async (rst_eth),
        .rst       (eth_reset)
    );

    // Register port
    logic        access;
    logic        start;
    logic        stop;
    logic [23:0] limit;
    logic [23:0] count;
    logic [31:0] lost_words;
    logic [31:0] refused;
    logic [10:0] fifo_peak;
    logic [31:0] refreshes;
    logic        stopped_at_limit;
    logic        incomplete;
    logic        read_running;
    capture_t    capture_state;
    logic        start_allowed;

    assign access = spy_reg_req && !spy_reg_ack;
    assign start  = access && spy_reg_we && spy_reg_addr == 8'h00 && spy_reg_wdata[0];
    assign stop   = access && spy_reg_we && spy_reg_addr == 8'h00 && spy_reg_wdata[1];
    assign start_allowed = capture_state == CAPTURE_IDLE && !read_running && sdram_ready;

    always_ff @(posedge clk) begin
        spy_reg_ack <= access;
        spy_reg_rdata <= '0;
        if (access && !spy_reg_we)
            case (spy_reg_addr)
                8'h00: spy_reg_rdata <= {26'd0, capture_board, 4'd0};
                8'h01: spy_reg_rdata <= {27'd0, sdram_ready, read_running, incomplete, stopped_at_limit,
                                         capture_running};
                8'h02: spy_reg_rdata <= {8'd0, limit};
                8'h03: spy_reg_rdata <= {8'd0, count};
                8'h04: spy_reg_rdata <= lost_words;
                8'h05: spy_reg_rdata <= refused;
                8'h06: spy_reg_rdata <= {21'd0, fifo_peak};
                8'h07: spy_reg_rdata <= refreshes;
                default: ;
            endcase
        if (rst) begin
            spy_reg_ack   <= 1'b0;
            spy_reg_rdata <= '0;
        end
    end

    // Fill level of the spy FIFO from the synchronized push count
    logic [10:0] push_count;
    logic [10:0] pop_count;
    logic [10:0] fill;

    always_ff @(posedge clk) begin
        for (int i = 0; i < 11; i++)
            push_count[i] <= ^(push_gray_sync >> i);
        fill <= push_count - pop_count;
    end

    // Stage each FIFO entry in a register ahead of the SDRAM write
    logic        stage_valid;
    logic [32:0] stage_data;
    logic        stage_marker;
    logic        stage_store;
    logic        stage_done;
    logic [2:0]  settle;
    logic        core_seen;
    logic        stop_pending;
    logic        empty;

    assign stage_marker = stage_data[32];
    assign stage_store  = (capture_state == CAPTURE_RUN || capture_state == CAPTURE_DRAIN) && stage_valid &&
                          !stage_marker && count < limit;
    assign stage_done   = stage_valid && (!stage_store || write_ready);
    assign fifo_pop     = fifo_valid && (!stage_valid || stage_done);
    assign empty        = !fifo_valid && !stage_valid;

    assign write_valid = stage_store;
    assign write_addr  = count[22:0];
    assign write_data  = stage_data[31:0];

    always_ff @(posedge clk) begin
        if (fifo_pop) begin
            stage_valid <= 1'b1;
            stage_data  <= fifo_data;
        end else if (stage_done) begin
            stage_valid <= 1'b0;
        end
        if (rst)
            stage_valid <= 1'b0;
    end

    assign capture_running = capture_state != CAPTURE_IDLE;

    always_ff @(posedge clk) begin
        if (rst) begin
            capture_state    <= CAPTURE_IDLE;
            capture_run      <= 1'b0;
            capture_board    <= 2'd0;
            limit            <= MEMORY_WORDS;
            count            <= '0;
            lost_words       <= '0;
            refused          <= '0;
            fifo_peak        <= '0;
            refreshes        <= '0;
            stopped_at_limit <= 1'b0;
            incomplete       <= 1'b0;
            settle           <= '0;
            core_seen        <= 1'b0;
            stop_pending     <= 1'b0;
            pop_count        <= '0;
        end else begin
            if (refresh_issued)
                refreshes <= refreshes + 32'd1;

            if (access && spy_reg_we && spy_reg_addr == 8'h02)
                limit <= (spy_reg_wdata == 0 || spy_reg_wdata > 32'(MEMORY_WORDS)) ? MEMORY_WORDS
                                                                               : spy_reg_wdata[23:0];

            if (fifo_pop)
                pop_count <= pop_count + 11'd1;

            if (capture_state == CAPTURE_RUN || capture_state == CAPTURE_DRAIN) begin
                if (!fill[10] && fill > fifo_peak)
                    fifo_peak <= fill;
                if (stage_done && stage_marker) begin
                    lost_words <= lost_words + stage_data[31:0];
                    incomplete <= 1'b1;
                end
                if (stage_store && write_ready)
                    count <= count + 24'd1;
            end

            if (start && !start_allowed)
                refused <= refused + 32'd1;

            case (capture_state)
                // Discard whatever is left of an earlier capture
                CAPTURE_IDLE: begin
                    pop_count <= push_count;
                    if (start && start_allowed) begin
                        capture_state    <= CAPTURE_ARM;
                        capture_board    <= spy_reg_wdata[5:4];
                        count            <= '0;
                        lost_words       <= '0;
                        fifo_peak        <= '0;
                        stopped_at_limit <= 1'b0;
                        incomplete       <= 1'b0;
                        stop_pending     <= 1'b0;
                    end
                end

                // Raise the run level a cycle after the board, once the clk_core side is idle
                CAPTURE_ARM: begin
                    pop_count <= push_count;
                    if (!core_running_sync && empty) begin
                        capture_state <= CAPTURE_RUN;
                        capture_run   <= 1'b1;
                        core_seen     <= 1'b0;
                    end
                    if (stop)
                        capture_state <= CAPTURE_IDLE;
                end

                // Stop on STOP or at the limit, once the clk_core side has started
                CAPTURE_RUN: begin
                    if (core_running_sync)
                        core_seen <= 1'b1;
                    if (stop)
                        stop_pending <= 1'b1;
                    if (core_seen && (stop || stop_pending || count >= limit || !core_running_sync)) begin
                        capture_state <= CAPTURE_DRAIN;
                        capture_run   <= 1'b0;
                        settle        <= '0;
                        if (count >= limit)
                            stopped_at_limit <= 1'b1;
                        else if (!core_running_sync && !stop && !stop_pending)
                            incomplete <= 1'b1;
                    end
                end

                // Store what is still in the FIFO, then wait for the pointers to settle
                CAPTURE_DRAIN: begin
                    if (core_running_sync || !empty) begin
                        settle <= '0;
                    end else if (settle == 3'd7) begin
                        capture_state <= CAPTURE_IDLE;
                    end else begin
                        settle <= settle + 3'd1;
                    end
                    if (count >= limit && stage_valid && !stage_marker)
                        stopped_at_limit <= 1'b1;
                end
                default:
                    capture_state <= CAPTURE_IDLE;
            endcase
        end
    end

    // Spy read requests from clk_eth
    logic [22:0] next_addr;
    logic [8:0]  remaining;
    logic [2:0]  outstanding;
    logic        discard;
    logic [31:0] skid [0:SKID_DEPTH-1];
    logic [2:0]  skid_write;
    logic [2:0]  skid_read;
    logic [3:0]  skid_count;
    logic        skid_push;
    logic        skid_pop;

    // Register the room check with one word of slack for the request of this cycle
    logic read_room;

    always_ff @(posedge clk)
        read_room <= 5'(skid_count) + 5'(outstanding) + 5'd2 <= 5'(SKID_DEPTH);

    assign read_valid = read_running && remaining != 0 && sdram_ready && !eth_reset && read_room;
    assign read_addr  = next_addr;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_done    <= 1'b0;
            read_busy    <= 1'b0;
            read_running <= 1'b0;
            remaining    <= '0;
            outstanding  <= '0;
            discard      <= 1'b0;
        end else begin
            if (!read_request_sync) begin
                read_done <= 1'b0;
            end else if (!read_done && !read_running && outstanding == 0 && !eth_reset) begin
                read_done <= 1'b1;
                read_busy <= capture_running;
                if (!capture_running) begin
                    read_running <= 1'b1;
                    next_addr    <= read_request_addr;
                    remaining    <= read_request_count;
                end
            end

            if (read_valid && read_ready) begin
                next_addr <= next_addr + 23'd1;
                remaining <= remaining - 9'd1;
            end

            outstanding <= outstanding + 3'(read_valid && read_ready) - 3'(read_data_valid);

            if (read_running && remaining == 0 && outstanding == 0 && !(read_valid && read_ready))
                read_running <= 1'b0;

            if (eth_reset) begin
                read_running <= 1'b0;
                remaining    <= '0;
                discard      <= 1'b1;
            end else if (outstanding == 0) begin
                discard <= 1'b0;
            end
        end
    end

    // Hold returned words until the readout FIFO takes them
    assign skid_push = read_data_valid && !discard && !eth_reset;
    assign skid_pop  = skid_count != 0 && out_ready;
    assign out_valid = skid_count != 0;
    assign out_data  = skid[skid_read];

    always_ff @(posedge clk)
        if (skid_push)
            skid[skid_write] <= read_data;

    always_ff @(posedge clk) begin
        if (rst || eth_reset) begin
            skid_write <= '0;
            skid_read  <= '0;
            skid_count <= '0;
        end else begin
            if (skid_push)
                skid_write <= skid_write + 3'd1;
            if (skid_pop)
                skid_read <= skid_read + 3'd1;
            skid_count <= skid_count + 4'(skid_push) - 4'(skid_pop);
        end
    end
endmodule
