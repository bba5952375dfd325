// Back end timing wrapper

module back_end_timing #(
    parameter int VARIANT   = 0,
    parameter int BINS      = 3,
    parameter int C         = (VARIANT == 0) ? 8 : 4,
    parameter int SPLITTERS = 6,
    parameter int RW        = 12 + $clog2(BINS),
    parameter int DW        = RW + 1
) (
    input  logic            clk,
    input  logic            rst_in,

    input  logic [13:0]     split_limit_in,
    input  logic [3:0]      pos_shift_in,
    input  logic            step_first_in,
    input  logic [11:0]     bx_in,
    input  logic            step_first_next_in,
    input  logic            resync_next_in,

    input  logic            cluster_valid_in,
    input  logic [3:0]      cluster_group_in,
    input  logic [11:0]     cluster_oldest_in,
    input  logic [C-1:0]    first_next_in,
    input  logic [C-1:0]    lane_valid_in,
    input  logic [C*RW-1:0] lane_time_in,
    input  logic [C*DW-1:0] lane_diff_in,

    output logic            rec_valid_out,
    output logic [11:0]     rec_data_out,
    output logic [11:0]     rec_xing_out,
    output logic [1:0]      late_dropped_out,
    output logic [1:0]      queue_full_out,
    output logic            split_out
);

    localparam int OW = $clog2(C);
    localparam int XW = $clog2(BINS);

    // Register the inputs
    // The settings, the timebase, the extractor and the array drive the back end from flip-flops in
    // the core, so every input passes one register here to leave only the back end's own paths.
    logic            rst;
    logic [13:0]     split_limit;
    logic [3:0]      pos_shift;
    logic            step_first;
    logic [11:0]     bx;
    logic            step_first_next;
    logic            resync_next;
    logic            cluster_valid;
    logic [3:0]      cluster_group;
    logic [11:0]     cluster_oldest;
    logic [C-1:0]    first_next;
    logic [C-1:0]    lane_valid;
    logic [C*RW-1:0] lane_time;
    logic [C*DW-1:0] lane_diff;

    always_ff @(posedge clk) begin
        rst             <= rst_in;
        split_limit     <= split_limit_in;
        pos_shift       <= pos_shift_in;
        step_first      <= step_first_in;
        bx              <= bx_in;
        step_first_next <= step_first_next_in;
        resync_next     <= resync_next_in;
        cluster_valid   <= cluster_valid_in;
        cluster_group   <= cluster_group_in;
        cluster_oldest  <= cluster_oldest_in;
        first_next      <= first_next_in;
        lane_valid      <= lane_valid_in;
        lane_time       <= lane_time_in;
        lane_diff       <= lane_diff_in;
    end

    // Encode the first-strip offset
    logic [OW-1:0]   offset_next;
    logic [OW-1:0]   first_offset;
    logic [C*OW-1:0] first_pos;
    logic [C*C-1:0]  first_order;

    always_comb begin
        offset_next = '0;
        for (int m = 0; m < C; m++)
            if (first_next[m])
                offset_next = OW'(m);
    end

    always_ff @(posedge clk) begin
        first_offset <= offset_next;
        for (int a = 0; a < C; a++) begin
            first_pos[a * OW +: OW] <= OW'(a) - offset_next;
            for (int b = 0; b < C; b++)
                first_order[a * C + b] <= b > a && int'(offset_next) > a && int'(offset_next) <= b;
        end
    end

    // Hand clusters to the splitters in turn
    logic [2:0] turn;

    always_ff @(posedge clk) begin
        if (rst)
            turn <= 3'd0;
        else if (cluster_valid)
            turn <= (turn == 3'(SPLITTERS - 1)) ? 3'd0 : turn + 3'd1;
    end

    // Split the clusters
    logic [SPLITTERS*BINS-1:0]    part_valid;
    logic [SPLITTERS*BINS*12-1:0] part_data;
    logic [SPLITTERS*BINS*12-1:0] part_xing;
    logic [SPLITTERS*BINS*XW-1:0] part_cross;
    logic [SPLITTERS*BINS*8-1:0]  part_budget;
    logic [SPLITTERS-1:0]         part_split;

    for (genvar u = 0; u < SPLITTERS; u++) begin : g_splitter
        splitter #(
            .VARIANT (VARIANT),
            .S       (BINS),
            .C       (C)
        ) u_splitter (
            .clk           (clk),
            .rst           (rst),
            .split_limit   (split_limit),
            .pos_shift     (pos_shift),
            .step_first    (step_first),
            .bx            (bx),
            .take          (cluster_valid && turn == 3'(u)),
            .first_offset  (first_offset),
            .first_pos     (first_pos),
            .first_order   (first_order),
            .lane_valid    (lane_valid),
            .lane_time     (lane_time),
            .lane_diff     (lane_diff),
            .group         (cluster_group),
            .oldest        (cluster_oldest),
            .record_valid  (part_valid[u * BINS +: BINS]),
            .record_data   (part_data[u * BINS * 12 +: BINS * 12]),
            .record_xing   (part_xing[u * BINS * 12 +: BINS * 12]),
            .record_cross  (part_cross[u * BINS * XW +: BINS * XW]),
            .record_budget (part_budget[u * BINS * 8 +: BINS * 8]),
            .split_inc     (part_split[u])
        );
    end

    // Queue the records
    logic        rec_valid;
    logic [11:0] rec_data;
    logic [11:0] rec_xing;
    logic [1:0]  late_dropped_inc;
    logic [1:0]  queue_full_inc;

    record_queue #(
        .S       (BINS),
        .SOURCES (SPLITTERS)
    ) u_queue (
        .clk             (clk),
        .rst             (rst),
        .step_first_next (step_first_next),
        .resync_next     (resync_next),
        .in_valid        (part_valid),
        .in_data         (part_data),
        .in_xing         (part_xing),
        .in_cross        (part_cross),
        .in_budget       (part_budget),
        .rec_valid       (rec_valid),
        .rec_data        (rec_data),
        .rec_xing        (rec_xing),
        .dropped_inc     (late_dropped_inc),
        .full_inc        (queue_full_inc)
    );

    // Register the outputs as the packet builder and the counters take them
    always_ff @(posedge clk) begin
        rec_valid_out    <= rec_valid;
        rec_data_out     <= rec_data;
        rec_xing_out     <= rec_xing;
        late_dropped_out <= late_dropped_inc;
        queue_full_out   <= queue_full_inc;
        split_out        <= |part_split;
    end
endmodule
