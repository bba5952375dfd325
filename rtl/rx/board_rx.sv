// FE board receiver

// rx_rst and rx_reset_request are asynchronous requests. They are synchronized
// to clk_rx once for the counters and the snapshot logic and once more for
// each lane.
//
// Resets of one side alone:
//  - rx_rst restarts the four lanes (training and alignment), clears the lane
//    counters and resets the write side of the four FIFOs, whose handshake
//    empties them. lane_valid stays low until the handshake is over. While
//    clk_rx is in reset, register reads of lane status and counters return 0;
//    LANE_CONTROL keeps its value.
//  - core_rst returns LANE_CONTROL to 0 and resets the read side of the four
//    FIFOs, whose handshake empties them. The lanes stay locked and keep
//    counting. Words that arrive during the handshake are dropped; they count
//    as words but not as overflows. The new control value takes effect at the
//    next alignment, so a core reset never disturbs a locked lane.
//
// Lane counters and status are read by a request and acknowledge snapshot:
// the clk_core side sets snap_select and a fresh tag, then raises snap_req.
// clk_rx copies the selected register and the tag into snap_data and
// snap_tag_rx and raises snap_ack. snap_select, snap_data and snap_tag_rx are
// held stable across the handshake, so they cross without synchronizers. An
// acknowledge whose tag does not match is from an abandoned request and only
// ends that request. The counters live in distributed RAM (see
// board_rx_counters), so a counter snapshot waits up to 26 clk_rx cycles for
// its turn.
module board_rx #(
    parameter logic [19:0] BASE = 20'h01000,
    parameter bit          EDGE_BRIDGE = 1'b0,
    parameter int          TAP_COUNT = 128,
    parameter int          MEASURE_CHARS = 64,
    parameter int          HUNT_CHARS = 128,
    parameter int          SETTLE_CYCLES = 8
) (
    input  logic             fe_clk,
    input  logic [3:0]       fe_lane,
    input  logic             rx_rst,
    input  logic             clk_request,
    input  logic             rx_reset_request,
    output logic             clk_rx,
    output logic [3:0]       lane_locked,

    input  logic             clk_core,
    input  logic             core_rst_next,
    output logic             core_rst_local,
    output logic             rx_reset_next,
    output logic [3:0]       lane_valid,
    output logic [3:0][32:0] lane_data,
    input  logic [3:0]       lane_pop,

    input  logic             reg_req,
    input  logic             reg_we,
    input  logic [19:0]      reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata
);
    // Copy the last stage of the clk_core data path reset beside the board
    // The copy releases in the same cycle as rst_core_data and asserts at the
    // next edge after it, so the register bridge's view of the release holds.
    /* verilator lint_off PROCASSINIT */
    logic core_rst = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *) always_ff @(posedge clk_core)
        core_rst <= core_rst_next;

    assign core_rst_local = core_rst;

    // Edge clock and divided clock
    logic eclk;
    logic rx_reset;

    logic eclk_source;

    // Board 1 shares its side's CLKDIVF pair with board 0, and only the side's
    // edge clock bridge puts its clock on ECLK1, so it passes through the
    // bridge with both inputs on its own clock.
    generate
        if (EDGE_BRIDGE) begin : g_bridge
            ECLKBRIDGECS u_bridge (
                .CLK0   (fe_clk),
                .CLK1   (fe_clk),
                .SEL    (1'b0),
                .ECSOUT (eclk_source)
            );
        end else begin : g_direct
            assign eclk_source = fe_clk;
        end
    endgenerate

    ECLKSYNCB u_eclksync (
        .ECLKI (eclk_source),
        .STOP  (1'b0),
        .ECLKO (eclk)
    );

    // The word boundary is found in fabric, so the divider phase is free and
    // CLKDIVF needs no reset sequence.
    logic clk_rx_divided;

    CLKDIVF #(
        .DIV ("2.0")
    ) u_clkdiv (
        .CLKI    (eclk),
        .RST     (1'b0),
        .ALIGNWD (1'b0),
        .CDIVX   (clk_rx_divided)
    );

    DCCA u_rx_buffer (.CLKI (clk_rx_divided), .CE (1'b1), .CLKO (clk_rx));

    // Retime the register reset request beside the synchronizers
    // The request comes from the clock supervisor across the die, and its
    // crossing into the reset synchronizers is budgeted from this flop.
    /* verilator lint_off PROCASSINIT */
    logic reset_request = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic rx_reset_async;

    always_ff @(posedge clk_request)
        reset_request <= rx_reset_request;

    assign rx_reset_async = rx_rst || reset_request;

    reset_sync u_rx_reset (
        .clk       (clk_rx),
        .rst_async (rx_reset_async),
        .rst       (rx_reset)
    );

    // Control registers and their crossing into clk_rx
    // Give the settings a power-up value, because the lanes start their first
    // alignment before clk_core has run through its reset.
    /* verilator lint_off PROCASSINIT */
    logic [3:0]      control_manual = '0;
    logic [3:0][6:0] control_tap = '0;
    /* verilator lint_on PROCASSINIT */
    logic [3:0]      realign_core;
    logic [3:0]      realign_rx;
    logic [3:0]      manual_rx;
    logic [3:0][6:0] tap_rx;

    // Lanes
    logic [3:0][8:0] status_rx;
    logic [3:0][5:0] events_rx;

    for (genvar l = 0; l < 4; l++) begin : g_lane
        logic        lane_reset;
        logic        delayed;
        logic        loadn;
        logic        move;
        logic        direction;
        logic [3:0]  bits;
        logic        fifo_valid;
        logic [32:0] fifo_data;
        logic        fifo_overflow;
        logic        training;
        logic [6:0]  tap;

        // Give each lane its own copy of the reset, to keep the fan-out of
        // rx_reset off the FIFO write enables
        reset_sync u_lane_reset (
            .clk       (clk_rx),
            .rst_async (rx_reset_async),
            .rst       (lane_reset)
        );

        sync_pulse u_realign (
            .src_clk   (clk_core),
            .src_pulse (realign_core[l]),
            .dst_clk   (clk_rx),
            .dst_rst   (lane_reset),
            .dst_pulse (realign_rx[l])
        );

        // Quasi-static settings, used only at the start of an alignment
        sync_bit #(.WIDTH(8)) u_settings (
            .clk (clk_rx),
            .rst (1'b0),
            .d   ({control_manual[l], control_tap[l]}),
            .q   ({manual_rx[l], tap_rx[l]})
        );

        DELAYF #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (0)
        ) u_delay (
            .A         (fe_lane[l]),
            .LOADN     (loadn),
            .MOVE      (move),
            .DIRECTION (direction),
            .Z         (delayed),
            .CFLAG     ()
        );

        IDDRX2F u_iddr (
            .D       (delayed),
            .SCLK    (clk_rx),
            .ECLK    (eclk),
            .RST     (lane_reset),
            .ALIGNWD (1'b0),
            .Q0      (bits[0]),
            .Q1      (bits[1]),
            .Q2      (bits[2]),
            .Q3      (bits[3])
        );

        lane_rx #(
            .TAP_COUNT     (TAP_COUNT),
            .MEASURE_CHARS (MEASURE_CHARS),
            .HUNT_CHARS    (HUNT_CHARS),
            .SETTLE_CYCLES (SETTLE_CYCLES)
        ) u_lane (
            .clk             (clk_rx),
            .rst             (lane_reset),
            .rx_bits         (bits),
            .delay_loadn     (loadn),
            .delay_move      (move),
            .delay_direction (direction),
            .realign         (realign_rx[l]),
            .manual_enable   (manual_rx[l]),
            .manual_tap      (tap_rx[l]),
            .fifo_valid      (fifo_valid),
            .fifo_data       (fifo_data),
            .locked          (lane_locked[l]),
            .training        (training),
            .tap             (tap),
            .count_invalid   (events_rx[l][0]),
            .count_framing   (events_rx[l][1]),
            .count_word      (events_rx[l][2]),
            .count_loss      (events_rx[l][3]),
            .count_marker    (events_rx[l][5])
        );

        assign status_rx[l] = {tap, training, lane_locked[l]};
        assign events_rx[l][4] = fifo_overflow;

        // Keep the lane FIFO in LUT RAM, 16 entries in nine DPR16X4, so that
        // clk_rx clocks only flops and LUT RAM write ports. A lane adds at most
        // one entry per 83 ns and the reader serves it within about 90 ns.
        dcfifo #(
            .WIDTH      (33),
            .DEPTH_LOG2 (4),
            .MEMORY     ("distributed")
        ) u_fifo (
            .wr_clk      (clk_rx),
            .wr_rst      (lane_reset),
            .wr_valid    (fifo_valid),
            .wr_data     (fifo_data),
            .wr_ready    (),
            .wr_overflow (fifo_overflow),
            .rd_clk      (clk_core),
            .rd_rst      (core_rst),
            .rd_valid    (lane_valid[l]),
            .rd_data     (lane_data[l]),
            .rd_pop      (lane_pop[l])
        );
    end

    // Snapshot, clk_rx side
    logic [4:0]  snap_select = '0;
    logic        snap_tag = 1'b0;
    logic        snap_req = 1'b0;
    logic        snap_req_rx;
    logic        snap_ack = 1'b0;
    logic        snap_ack_core;
    logic [31:0] snap_data = '0;
    logic        snap_tag_rx = 1'b0;
    logic [1:0]  snap_lane;
    logic [2:0]  snap_reg;
    logic        count_read;
    logic        count_done;
    logic [31:0] count_value;

    sync_bit u_snap_req_sync (
        .clk (clk_rx),
        .rst (1'b0),
        .d   (snap_req),
        .q   (snap_req_rx)
    );

    assign snap_lane = snap_select[4:3];
    assign snap_reg = snap_select[2:0];
    assign count_read = snap_req_rx && !snap_ack && snap_reg >= 3'd2;

    board_rx_counters u_counters (
        .clk        (clk_rx),
        .rst        (rx_reset),
        .events     (events_rx),
        .read_req   (count_read),
        .read_lane  (snap_lane),
        .read_kind  (snap_reg - 3'd2),
        .read_done  (count_done),
        .read_value (count_value)
    );

    always_ff @(posedge clk_rx) begin
        if (rx_reset) begin
            snap_ack <= 1'b0;
        end else if (snap_req_rx && !snap_ack) begin
            if (snap_reg < 3'd2) begin
                snap_data <= (snap_reg == 3'd0) ? {23'd0, status_rx[snap_lane]} : '0;
                snap_tag_rx <= snap_tag;
                snap_ack <= 1'b1;
            end else if (count_done) begin
                snap_data <= count_value;
                snap_tag_rx <= snap_tag;
                snap_ack <= 1'b1;
            end
        end else if (!snap_req_rx) begin
            snap_ack <= 1'b0;
        end
    end

    // Snapshot, clk_core side
    sync_bit u_snap_ack_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (snap_ack),
        .q   (snap_ack_core)
    );

    // Power up as if clk_rx were in reset, since it may have no clock yet
    // The register bridge keeps its own copy of the last stage, fed from the
    // same settled stage, so that both see the reset end in the same cycle.
    /* verilator lint_off PROCASSINIT */
    logic rx_reset_core = 1'b1;
    /* verilator lint_on PROCASSINIT */

    sync_bit #(.RESET_VALUE(1'b1)) u_rx_reset_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (rx_reset),
        .q   (rx_reset_next)
    );

    (* keep *) always_ff @(posedge clk_core)
        rx_reset_core <= rx_reset_next;

    typedef enum logic [1:0] {
        SNAP_IDLE,
        SNAP_SETUP,
        SNAP_WAIT,
        SNAP_DROP
    } snap_state_t;

    snap_state_t snap_state = SNAP_IDLE;
    logic        pending = 1'b0;
    logic [4:0]  pending_select = '0;
    logic        accept_read;
    logic        snap_for_pending = 1'b0;
    logic        snap_done;

    // A matching acknowledge answers the pending read, but only if the request
    // was started for it: one started for an abandoned read runs to its end
    // first, and the pending read then gets a request of its own.
    assign snap_done = (snap_state == SNAP_WAIT) && snap_ack_core && !rx_reset_core &&
                       (snap_tag_rx == snap_tag) && snap_for_pending;

    always_ff @(posedge clk_core) begin
        if (accept_read)
            snap_for_pending <= 1'b0;

        case (snap_state)
            SNAP_IDLE:
                if (pending && !snap_ack_core && !rx_reset_core) begin
                    snap_select <= pending_select;
                    snap_tag <= !snap_tag;
                    snap_for_pending <= 1'b1;
                    snap_state <= SNAP_SETUP;
                end
            SNAP_SETUP: begin
                snap_req <= 1'b1;
                snap_state <= SNAP_WAIT;
            end
            SNAP_WAIT:
                if (snap_ack_core || rx_reset_core) begin
                    snap_req <= 1'b0;
                    snap_state <= SNAP_DROP;
                end
            SNAP_DROP:
                if (!snap_ack_core)
                    snap_state <= SNAP_IDLE;
        endcase
    end

    // Register slave
    logic        in_window;
    logic [1:0]  lane_sel;
    logic [3:0]  reg_sel;
    logic        ack = 1'b0;
    logic [31:0] rdata = '0;

    assign in_window = reg_addr[19:6] == BASE[19:6];
    assign lane_sel = reg_addr[5:4];
    assign reg_sel = reg_addr[3:0];

    always_ff @(posedge clk_core) begin
        ack <= 1'b0;
        rdata <= '0;
        realign_core <= '0;

        if (core_rst) begin
            pending <= 1'b0;
            control_manual <= '0;
            control_tap <= '0;
        end else if (pending) begin
            // The master gave up, or the answer is ready
            if (!reg_req) begin
                pending <= 1'b0;
            end else if (rx_reset_core) begin
                pending <= 1'b0;
                ack <= 1'b1;
            end else if (snap_done) begin
                pending <= 1'b0;
                ack <= 1'b1;
                rdata <= snap_data;
            end
        end else if (reg_req && in_window && !ack) begin
            if (reg_we) begin
                ack <= 1'b1;
                if (reg_sel == 4'd1) begin
                    control_manual[lane_sel] <= reg_wdata[1];
                    control_tap[lane_sel] <= reg_wdata[8:2];
                    realign_core[lane_sel] <= reg_wdata[0];
                end
            end else if (reg_sel == 4'd1) begin
                ack <= 1'b1;
                rdata <= {23'd0, control_tap[lane_sel], control_manual[lane_sel], 1'b0};
            end else if (reg_sel[3] || rx_reset_core) begin
                ack <= 1'b1;
            end else begin
                pending <= 1'b1;
                pending_select <= {lane_sel, reg_sel[2:0]};
            end
        end
    end

    // The read that sets pending above
    assign accept_read = !core_rst && !pending && reg_req && in_window && !ack && !reg_we &&
                         reg_sel != 4'd1 && !reg_sel[3] && !rx_reset_core;

    assign reg_ack = ack;
    assign reg_rdata = rdata;
endmodule

// Lane counters in distributed RAM
//
// Each of the 24 counters (four lanes by six kinds: invalid characters,
// framing errors, words, alignment losses, FIFO overflows, markers) collects
// its events in a 4-bit pending count. One read-modify-write per cycle visits
// the counters in turn, so each is visited every 24 cycles and takes at most
// 12 events in between, one per character. A read waits for its counter's
// visit and returns the stored value plus the pending events. The RAM has no
// reset, so after a reset every counter is overwritten with its pending count
// on its first visit.
module board_rx_counters (
    input  logic           clk,
    input  logic           rst,
    input  logic [3:0][5:0] events,
    input  logic           read_req,
    input  logic [1:0]     read_lane,
    input  logic [2:0]     read_kind,
    output logic           read_done,
    output logic [31:0]    read_value
);
    logic [31:0] counts [32];
    logic [3:0]  pending [24];
    logic [23:0] flat_events;
    logic [4:0]  visit;
    logic [1:0]  visit_lane;
    logic [2:0]  visit_kind;
    logic [4:0]  stage_address;
    logic [31:0] stage_count;
    logic [3:0]  stage_pending;
    logic        stage_fresh;
    logic [31:0] sum;
    logic [4:0]  fresh_left;

    // Counter l * 6 + k is kind k of lane l
    assign flat_events = events;

    // Take the visited counter and its pending events
    always_ff @(posedge clk) begin
        for (int i = 0; i < 24; i++)
            if (rst)
                pending[i] <= '0;
            else if (i == int'(visit))
                pending[i] <= 4'(flat_events[i]);
            else
                pending[i] <= pending[i] + 4'(flat_events[i]);

        stage_address <= {visit_lane, visit_kind};
        stage_count <= counts[{visit_lane, visit_kind}];
        stage_pending <= pending[visit];
        stage_fresh <= fresh_left != '0;

        if (rst || visit == 5'd23) begin
            visit <= '0;
            visit_lane <= '0;
            visit_kind <= '0;
        end else begin
            visit <= visit + 1'b1;
            if (visit_kind == 3'd5) begin
                visit_kind <= '0;
                visit_lane <= visit_lane + 1'b1;
            end else begin
                visit_kind <= visit_kind + 1'b1;
            end
        end

        // One full round after a reset overwrites every counter
        if (rst)
            fresh_left <= 5'd25;
        else if (fresh_left != '0)
            fresh_left <= fresh_left - 1'b1;
    end

    // Add and write back
    assign sum = (stage_fresh ? 32'd0 : stage_count) + 32'(stage_pending);

    always_ff @(posedge clk)
        counts[stage_address] <= sum;

    always_ff @(posedge clk) begin
        read_done <= 1'b0;
        if (read_req && !read_done && !rst && stage_address == {read_lane, read_kind}) begin
            read_done <= 1'b1;
            read_value <= sum;
        end
    end
endmodule
