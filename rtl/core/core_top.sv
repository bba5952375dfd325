// Variant core

module core_top #(
    parameter int VARIANT = 0,
    // S is the parameter that the top level of the release 1.0 shell sets on this instance. The
    // shell's synthesis drops it, and the core ignores it: the bins a strip end holds, the S of the
    // specification, are BINS.
    parameter int S       = 2,
    parameter int BINS    = 3,
    parameter int STRIPS  = (VARIANT == 0) ? 128 : 64,
    parameter int C       = (VARIANT == 0) ? 8 : 4,
    parameter int SPLITTERS = 6
) (
    input  logic             clk,
    input  logic             rst,

    // Core timebase
    input  logic             step_first,
    input  logic [11:0]      bx,
    input  logic             resync,
    input  logic             step_first_next,
    input  logic [11:0]      bx_next,
    input  logic             resync_next,

    // Calibrated hits and markers of the four boards
    input  logic [3:0]       wb_valid,
    input  logic [3:0][31:0] wb_word,
    input  logic [3:0]       wb_marker,
    input  logic [3:0][1:0]  wb_lane,

    // Register bus
    input  logic             reg_req,
    input  logic             reg_we,
    input  logic [19:0]      reg_addr,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

    // Records to the packet builder
    output logic             rec_valid,
    output logic [11:0]      rec_data,
    output logic [11:0]      rec_xing,

    // Close delay in force, to the calibration units
    output logic [5:0]       close_delay,

    // Identity for the board control ID register
    output logic [7:0]       variant_id
);

    assign variant_id = (VARIANT == 0) ? 8'h41 : 8'h42;

    localparam logic [5:0] CLOSE_DELAY_DEFAULT = 6'd44;
    localparam int RW       = 12 + $clog2(BINS);
    localparam int DW       = RW + 1;
    localparam int GROUPS   = STRIPS / C;
    // Cycles from the extraction of a cluster to the port cycle of its first record, and the
    // largest close delay at which every record can take the port by the first cycle of step N + 60
    localparam int LATENCY   = 9;
    localparam int DELAY_MAX = (120 - LATENCY) / 2 - BINS;
    // Read-only CORE_CONFIG: S, C and the core revision, 2 for release 1.1
    localparam logic [31:0] CORE_CONFIG = {16'd0, 8'd2, 4'(C), 4'(BINS)};

    if (BINS < 2 || BINS > 3) begin : g_bins_check
        $error("core_top: the record queue takes up to three records a cycle, so BINS must be 2 or 3");
    end

    logic unused_s;
    assign unused_s = S[0];

    // Keep settings and counters
    logic [7:0]  link_window;
    logic [13:0] split_limit;
    logic [7:0]  pair_window;
    logic [3:0]  pos_shift;
    logic [4:0]  duplicate_inc;
    logic [7:0]  overrun_inc;
    logic [7:0]  expired_inc;
    logic [1:0]  queue_full_inc;
    logic [1:0]  late_dropped_inc;
    logic [7:0]  unpaired_count;
    logic        cluster_inc;
    logic        split_inc;
    logic        core_ack;
    logic [31:0] core_rdata;
    logic [5:0]  close_setting;

    core_regs #(
        .CLOSE_DELAY_DEFAULT (CLOSE_DELAY_DEFAULT),
        .CLOSE_DELAY_MAX     (6'(DELAY_MAX)),
        .CORE_CONFIG         (CORE_CONFIG)
    ) u_regs (
        .clk            (clk),
        .rst            (rst),
        .step_first     (step_first),
        .resync         (resync),
        .reg_req        (reg_req),
        .reg_we         (reg_we),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_ack        (core_ack),
        .reg_rdata      (core_rdata),
        .close_delay    (close_delay),
        .close_setting  (close_setting),
        .link_window    (link_window),
        .split_limit    (split_limit),
        .pair_window    (pair_window),
        .pos_shift      (pos_shift),
        .duplicate_inc  (duplicate_inc),
        .overrun_inc    (overrun_inc),
        .expired_inc    (expired_inc),
        .queue_full_inc (queue_full_inc),
        .late_dropped_inc (late_dropped_inc),
        .unpaired_inc   (unpaired_count),
        .cluster_inc    (cluster_inc),
        .split_inc      (split_inc)
    );

    // Sort hits into crossing bins
    logic [3:0][3:0]       bus_valid;
    logic [3:0][3:0][4:0]  bus_channel;
    logic [3:0][3:0][11:0] bus_time;
    logic [3:0]            bus_last;
    logic [3:0]            flush;
    logic [3:0][2:0]       duplicate_count;
    logic [3:0]            wb_ack;
    logic [3:0][31:0]      wb_rdata;

    for (genvar b = 0; b < 4; b++) begin : g_board
        logic late_inc;
        logic overflow_inc;
        logic stale_inc;
        logic stored_inc;

        window_builder #(
            .CLOSE_DELAY_DEFAULT (CLOSE_DELAY_DEFAULT)
        ) u_builder (
            .clk             (clk),
            .rst             (rst),
            .step_first_next (step_first_next),
            .bx_next         (bx_next),
            .resync_next     (resync_next),
            .close_setting   (close_setting),
            .wb_valid        (wb_valid[b]),
            .wb_word         (wb_word[b]),
            .wb_marker       (wb_marker[b]),
            .wb_lane         (wb_lane[b]),
            .bus_valid       (bus_valid[b]),
            .bus_channel     (bus_channel[b]),
            .bus_time        (bus_time[b]),
            .bus_last        (bus_last[b]),
            .flush           (flush[b]),
            .duplicate_count (duplicate_count[b]),
            .late_inc        (late_inc),
            .overflow_inc    (overflow_inc),
            .stale_inc       (stale_inc),
            .stored_inc      (stored_inc)
        );

        wb_regs #(
            .BASE (20'(32'h01300 + 32'h01000 * b))
        ) u_builder_regs (
            .clk          (clk),
            .rst          (rst),
            .reg_req      (reg_req),
            .reg_we       (reg_we),
            .reg_addr     (reg_addr),
            .reg_wdata    (reg_wdata),
            .reg_ack      (wb_ack[b]),
            .reg_rdata    (wb_rdata[b]),
            .late_inc     (late_inc),
            .overflow_inc (overflow_inc),
            .stale_inc    (stale_inc),
            .stored_inc   (stored_inc)
        );
    end

    always_ff @(posedge clk)
        duplicate_inc <= rst ? 5'd0 : {2'd0, duplicate_count[0]} + {2'd0, duplicate_count[1]} +
                                      {2'd0, duplicate_count[2]} + {2'd0, duplicate_count[3]};

    // Cluster strips and extract the clusters
    logic [GROUPS-1:0]      group_emitted;
    logic [GROUPS*4-1:0]    start_count;
    logic [GROUPS-1:0]      cut_next;
    logic [GROUPS-1:0]      lead_cut;
    logic [3:0]             slot_next;
    logic                   pick_valid_next;
    logic [3:0]             pick_slot_next;
    logic [3:0]             pick_group_next;
    logic                   pick_type_next;
    logic [2:0]             pick_rank_next;
    logic [C-1:0]           lane_valid;
    logic [C-1:0]           first_next;
    logic [C*RW-1:0]        lane_time;
    logic [C*DW-1:0]        lane_diff;
    logic                   cluster_valid;
    logic [3:0]             cluster_group;
    logic [11:0]            cluster_oldest;

    strip_array #(
        .VARIANT (VARIANT),
        .S      (BINS),
        .C      (C),
        .STRIPS (STRIPS)
    ) u_array (
        .clk                (clk),
        .rst                (rst),
        .bus_valid          (bus_valid),
        .bus_channel        (bus_channel),
        .bus_time           (bus_time),
        .bus_last           (bus_last),
        .flush              (flush),
        .link_window        (link_window),
        .pair_window        (pair_window),
        .group_emitted      (group_emitted),
        .start_count        (start_count),
        .cut_next           (cut_next),
        .lead_cut           (lead_cut),
        .unpaired_count     (unpaired_count),
        .slot_next          (slot_next),
        .pick_valid_next    (pick_valid_next),
        .pick_slot_next     (pick_slot_next),
        .pick_group_next    (pick_group_next),
        .pick_type_next     (pick_type_next),
        .pick_rank_next     (pick_rank_next),
        .cluster_lane_valid (lane_valid),
        .cluster_first_next (first_next),
        .cluster_lane_time  (lane_time),
        .cluster_lane_diff  (lane_diff)
    );

    extractor #(
        .S      (BINS),
        .GROUPS (GROUPS)
    ) u_extractor (
        .clk             (clk),
        .rst             (rst),
        .step_first      (step_first),
        .bx              (bx),
        .resync          (resync),
        .close_delay     (close_delay),
        .group_emitted   (group_emitted),
        .start_count     (start_count),
        .cut_next        (cut_next),
        .lead_cut        (lead_cut),
        .slot_next       (slot_next),
        .pick_valid_next (pick_valid_next),
        .pick_slot_next  (pick_slot_next),
        .pick_group_next (pick_group_next),
        .pick_type_next  (pick_type_next),
        .pick_rank_next  (pick_rank_next),
        .cluster_valid   (cluster_valid),
        .cluster_group   (cluster_group),
        .cluster_oldest  (cluster_oldest),
        .overrun_inc     (overrun_inc),
        .expired_inc     (expired_inc),
        .cluster_inc     (cluster_inc)
    );

    // Encode the first-strip offset a cycle early
    // One register set holds the offset for all six splitters, so their logic stays shared. It also
    // holds what follows from the offset alone, the position of each lane from the first strip and
    // the strip order of each lane pair (lane b comes before lane a when the offset lies in the
    // cyclic range that meets b first), so that this decode sits before the register.
    localparam int OW = $clog2(C);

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

    localparam int XW = $clog2(BINS);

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
            .clk          (clk),
            .rst          (rst),
            .split_limit  (split_limit),
            .pos_shift    (pos_shift),
            .step_first   (step_first),
            .bx           (bx),
            .take         (cluster_valid && turn == 3'(u)),
            .first_offset (first_offset),
            .first_pos    (first_pos),
            .first_order  (first_order),
            .lane_valid   (lane_valid),
            .lane_time    (lane_time),
            .lane_diff    (lane_diff),
            .group        (cluster_group),
            .oldest       (cluster_oldest),
            .record_valid  (part_valid[u * BINS +: BINS]),
            .record_data   (part_data[u * BINS * 12 +: BINS * 12]),
            .record_xing   (part_xing[u * BINS * 12 +: BINS * 12]),
            .record_cross  (part_cross[u * BINS * XW +: BINS * XW]),
            .record_budget (part_budget[u * BINS * 8 +: BINS * 8]),
            .split_inc     (part_split[u])
        );
    end

    assign split_inc = |part_split;

    // Queue the records of all six splitters
    record_queue #(
        .S       (BINS),
        .SOURCES (SPLITTERS)
    ) u_queue (
        .clk             (clk),
        .rst             (rst),
        .step_first_next (step_first_next),
        .resync_next     (resync_next),
        .in_valid    (part_valid),
        .in_data     (part_data),
        .in_xing     (part_xing),
        .in_cross    (part_cross),
        .in_budget   (part_budget),
        .rec_valid   (rec_valid),
        .rec_data    (rec_data),
        .rec_xing    (rec_xing),
        .dropped_inc (late_dropped_inc),
        .full_inc    (queue_full_inc)
    );

    // Merge the register slaves
    assign reg_ack   = core_ack | (|wb_ack);
    assign reg_rdata = core_rdata | wb_rdata[0] | wb_rdata[1] | wb_rdata[2] | wb_rdata[3];
endmodule
