// Strip cluster array

module strip_array #(
    parameter int VARIANT = 0,
    parameter int S      = 3,
    parameter int C      = 8,
    parameter int STRIPS = 128,
    parameter int GROUPS = STRIPS / C,
    parameter int RW     = 12 + $clog2(S),
    parameter int TW     = RW - 4,
    parameter int DW     = RW + 1
) (
    input  logic                   clk,
    input  logic                   rst,

    // Bins from the four window builders
    input  logic [3:0][3:0]        bus_valid,
    input  logic [3:0][3:0][4:0]   bus_channel,
    input  logic [3:0][3:0][11:0]  bus_time,
    input  logic [3:0]             bus_last,
    input  logic [3:0]             flush,
    input  logic [7:0]             link_window,
    input  logic [7:0]             pair_window,

    // Plane summaries for the extractor
    output logic [GROUPS-1:0]      group_emitted,
    output logic [GROUPS*4-1:0]    start_count,
    output logic [GROUPS-1:0]      cut_next,
    output logic [GROUPS-1:0]      lead_cut,
    output logic [7:0]             unpaired_count,

    // Next pick and plane slot from the extractor
    input  logic [3:0]             slot_next,
    input  logic                   pick_valid_next,
    input  logic [3:0]             pick_slot_next,
    input  logic [3:0]             pick_group_next,
    input  logic                   pick_type_next,
    input  logic [2:0]             pick_rank_next,

    // Picked cluster, two cycles after the pick, one lane per strip modulo C
    // The first-strip flags leave a cycle early, for the offset register that the splitters share.
    output logic [C-1:0]           cluster_lane_valid,
    output logic [C-1:0]           cluster_first_next,
    output logic [C*RW-1:0]        cluster_lane_time,
    output logic [C*DW-1:0]        cluster_lane_diff
);

    localparam int PAIRS = GROUPS / 2;

    // Connect the strips
    wire [STRIPS-1:0]    cand_valid;
    wire [STRIPS*TW-1:0] cand_time;
    wire [STRIPS*(TW+1)-1:0] cand_limit;
    wire [STRIPS-1:0]    link;
    wire [STRIPS-1:0]    oldest;
    wire [STRIPS-1:0]    emitted;
    wire [STRIPS-1:0]    emitted_link;
    wire [STRIPS-1:0]    lane_valid;
    wire [STRIPS-1:0]    lane_first;
    wire [STRIPS*RW-1:0] lane_time;
    wire [STRIPS*DW-1:0] lane_diff;
    wire [STRIPS*2-1:0]  unpaired;
    wire [STRIPS-1:0]    write_lead;
    wire [STRIPS-1:0]    write_start;
    wire [STRIPS*4-1:0]  write_key;

    // Copy the pick and the settings into every group
    // Every group loads its own copy, so that no net crosses the die and then fans out to
    // all cells in one cycle. The keep stops synthesis from merging the copies into one.
    wire  [7:0] window_copy [GROUPS];
    wire  [7:0] pair_copy   [GROUPS];
    wire  [3:0] write_slot  [GROUPS];
    wire  [3:0] read_slot   [GROUPS];
    wire        pick_group  [GROUPS];
    wire        pick_next   [GROUPS];
    wire        pick_type   [GROUPS];
    wire  [2:0] pick_rank   [GROUPS];
    wire  [3:0] cut_offset  [GROUPS];
    wire        group_last  [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_copy
        logic [7:0] link_window_copy;
        logic [7:0] pair_window_copy;
        logic [3:0] write_slot_copy;

        (* keep *) always_ff @(posedge clk) begin
            link_window_copy <= link_window;
            write_slot_copy  <= slot_next;
        end

        // Keep the pair window copies in variant B only, since variant A never reads them
        if (VARIANT == 0) begin : g_single
            always_ff @(posedge clk)
                pair_window_copy <= pair_window;
        end else begin : g_pair
            (* keep *) always_ff @(posedge clk)
                pair_window_copy <= pair_window;
        end

        assign window_copy[g] = link_window_copy;
        assign pair_copy[g]   = pair_window_copy;
        assign write_slot[g]  = write_slot_copy;

        // Copy the extractor's current pick
        // Each group decodes its own copy of the pick, loaded from the same next values as the
        // extractor's, so the route from the next-pick search ends at these registers and not
        // at the load enables of every group. The slot copy has a power-up value because without
        // one synthesis moves it into the read ports of the plane memories and then serves every
        // group from a single copy.
        logic       cur_valid;
        logic [3:0] cur_slot = 4'd0;
        logic [3:0] cur_group;
        logic       cur_type;
        logic [2:0] cur_rank;

        (* keep *) always_ff @(posedge clk) begin
            cur_valid <= pick_valid_next;
            cur_slot  <= pick_slot_next;
            cur_group <= pick_group_next;
            cur_type  <= pick_type_next;
            cur_rank  <= pick_rank_next;
        end

        // Decode whether the pick lies in this group or in the one below it
        assign pick_group[g] = cur_valid && cur_group == 4'(g);
        assign pick_next[g]  = cur_valid && cur_group == 4'(g - 1) && g > 0;
        assign read_slot[g]  = cur_slot;
        assign pick_type[g]  = cur_type;
        assign pick_rank[g]  = cur_rank;
    end

    // Place the cells
    for (genvar s = 0; s < STRIPS; s++) begin : g_strip
        localparam int G  = s / C;
        localparam int B  = (VARIANT == 0) ? s / 32 : 2 * (s / 32);
        localparam int BB = (VARIANT == 0) ? s / 32 : 2 * (s / 32) + 1;
        wire [C-2:0] left_links;
        wire [C-2:0] left_oldest;
        wire [C-2:0] right_links;
        wire [C-2:0] right_oldest;

        for (genvar d = 0; d < C - 1; d++) begin : g_window
            if (s - 1 - d >= 0) begin : g_left
                assign left_links[d]  = link[s - 1 - d];
                assign left_oldest[d] = oldest[s - 1 - d];
            end else begin : g_left_edge
                assign left_links[d]  = 1'b0;
                assign left_oldest[d] = 1'b0;
            end
            if (s + 1 + d < STRIPS) begin : g_right
                assign right_links[d]  = link[s + d];
                assign right_oldest[d] = oldest[s + 1 + d];
            end else begin : g_right_edge
                assign right_links[d]  = 1'b0;
                assign right_oldest[d] = 1'b0;
            end
        end

        wire          right_valid;
        wire [TW-1:0] right_time;
        wire [TW:0]   right_limit;

        if (s + 1 < STRIPS) begin : g_right_cand
            assign right_valid = cand_valid[s + 1];
            assign right_time  = cand_time[(s + 1) * TW +: TW];
            assign right_limit = cand_limit[(s + 1) * (TW + 1) +: TW + 1];
        end else begin : g_right_cand_edge
            assign right_valid = 1'b0;
            assign right_time  = '0;
            assign right_limit = '0;
        end

        strip_cell #(
            .VARIANT (VARIANT),
            .S       (S),
            .C       (C),
            .OFFSET  (s % C),
            .CHANNEL (s % 32),
            .RW      (RW),
            .TW      (TW),
            .DW      (DW)
        ) u_cell (
            .clk              (clk),
            .rst              (rst),
            .bus_valid        (bus_valid[B]),
            .bus_channel      (bus_channel[B]),
            .bus_time         (bus_time[B]),
            .end_b_valid      (bus_valid[BB]),
            .end_b_channel    (bus_channel[BB]),
            .end_b_time       (bus_time[BB]),
            .bus_last         (bus_last[B]),
            .flush            (flush[B]),
            .link_window      (window_copy[G]),
            .pair_window      (pair_copy[G]),
            .cand_valid       (cand_valid[s]),
            .cand_time        (cand_time[s * TW +: TW]),
            .cand_limit       (cand_limit[s * (TW + 1) +: TW + 1]),
            .right_cand_valid (right_valid),
            .right_cand_time  (right_time),
            .right_cand_limit (right_limit),
            .link             (link[s]),
            .in_oldest        (oldest[s]),
            .left_links       (left_links),
            .left_oldest      (left_oldest),
            .right_links      (right_links),
            .right_oldest     (right_oldest),
            .emitted          (emitted[s]),
            .emitted_link     (emitted_link[s]),
            .unpaired         (unpaired[s * 2 +: 2]),
            .plane_write      (group_last[G]),
            .write_slot       (write_slot[G]),
            .write_lead       (write_lead[s]),
            .write_start      (write_start[s]),
            .write_key        (write_key[s * 4 +: 4]),
            .read_slot        (read_slot[G]),
            .pick_group       (pick_group[G]),
            .pick_next        (pick_next[G]),
            .pick_type        (pick_type[G]),
            .pick_rank        (pick_rank[G]),
            .cut_offset       (cut_offset[G]),
            .lane_valid       (lane_valid[s]),
            .lane_first       (lane_first[s]),
            .lane_time        (lane_time[s * RW +: RW]),
            .lane_diff        (lane_diff[s * DW +: DW])
        );
    end

    // Find the runs and their starts within each group
    logic       run_lead   [GROUPS][C];
    logic       run_start  [GROUPS][C];
    logic [2:0] run_rank   [GROUPS][C];
    logic [3:0] run_count  [GROUPS];
    logic [2:0] run_last   [GROUPS];
    logic       run_any    [GROUPS];
    logic [3:0] run_length [GROUPS];
    wire        start_any  [GROUPS];
    wire  [2:0] start_last [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_form
        localparam int B = (VARIANT == 0) ? (g * C) / 32 : 2 * ((g * C) / 32);
        wire [C-1:0] cont;
        wire [C-1:0] start;
        wire [C-1:0] lead;
        logic [2:0]  last;

        assign group_last[g] = bus_last[B];

        for (genvar o = 0; o < C; o++) begin : g_cell
            localparam int I = g * C + o;
            if (I > 0) begin : g_cont
                assign cont[o] = emitted[I] && emitted[I - 1] && emitted_link[I - 1];
            end else begin : g_cont_edge
                assign cont[o] = 1'b0;
            end
            assign start[o] = emitted[I] && !cont[o];
            assign lead[o]  = &cont[o:0];

            always_ff @(posedge clk) begin
                if (!group_last[g]) begin
                    run_lead[g][o]  <= lead[o];
                    run_start[g][o] <= start[o];
                    run_rank[g][o]  <= 3'($countones(start[o:0]) - 1);
                end
            end
        end

        always_comb begin
            last = 3'd0;
            for (int o = 0; o < C; o++)
                if (start[o])
                    last = 3'(o);
        end

        assign group_emitted[g] = emitted[g * C +: C] != '0;
        assign start_any[g]     = start != '0;
        assign start_last[g]    = last;

        always_ff @(posedge clk) begin
            if (!group_last[g]) begin
                run_count[g]  <= 4'($countones(start));
                run_last[g]   <= last;
                run_any[g]    <= start != '0;
                run_length[g] <= 4'($countones(lead));
            end
            if (rst)
                run_any[g] <= 1'b0;
        end
    end

    // Find the run start that sets the cut offset of each group
    // A run longer than C strips is cut every C strips from its start, so the cut offset in
    // a group is the offset of the last run start in the nearest group below that has one.
    // The near search covers the four groups below and is registered in the cycle after the
    // emission.
    logic [GROUPS-1:0]   near_any;
    logic [GROUPS*3-1:0] near_last;

    for (genvar l = 0; l <= 2; l++) begin : g_below
        wire [GROUPS-1:0]   any;
        wire [GROUPS*3-1:0] last;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
            if (l == 0) begin : g_own
                assign any[g]         = start_any[g];
                assign last[g*3 +: 3] = start_last[g];
            end else if (g >= (1 << (l - 1))) begin : g_join
                localparam int F = g - (1 << (l - 1));
                assign any[g]         = g_below[l - 1].any[g] || g_below[l - 1].any[F];
                assign last[g*3 +: 3] = g_below[l - 1].any[g] ? g_below[l - 1].last[g*3 +: 3]
                                                              : g_below[l - 1].last[F*3 +: 3];
            end else begin : g_keep
                assign any[g]         = g_below[l - 1].any[g];
                assign last[g*3 +: 3] = g_below[l - 1].last[g*3 +: 3];
            end
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_near
        always_ff @(posedge clk) begin
            if (!group_last[g]) begin
                near_any[g]         <= g_below[2].any[g];
                near_last[g*3 +: 3] <= g_below[2].last[g*3 +: 3];
            end
        end
    end

    // Search the far groups a cycle later
    // Only a cut entry with no run start in the four groups below it needs this far search, and
    // such an entry is first read by the fifth cluster of its run, four cycles after the first
    // pick of its plane at the earliest. The far result is registered in the plane write cycle
    // and those entries are written in the cycle after it, so no part of the search crosses the
    // array in one cycle.
    logic [GROUPS-1:0]   far_any;
    logic [GROUPS*3-1:0] far_last;

    for (genvar g = 0; g < GROUPS; g++) begin : g_far
        wire [2:0] step_any;
        wire [8:0] step_last;
        wire       any_next;
        wire [2:0] last_next;

        for (genvar j = 0; j < 3; j++) begin : g_step
            localparam int F = g - 4 * (j + 1);
            if (F >= 0) begin : g_join
                assign step_any[j]         = near_any[F];
                assign step_last[j*3 +: 3] = near_last[F*3 +: 3];
            end else begin : g_edge
                assign step_any[j]         = 1'b0;
                assign step_last[j*3 +: 3] = 3'd0;
            end
        end

        assign any_next  = step_any != 3'b000;
        assign last_next = step_any[0] ? step_last[2:0]
                         : step_any[1] ? step_last[5:3] : step_last[8:6];

        always_ff @(posedge clk) begin
            far_any[g]         <= any_next;
            far_last[g*3 +: 3] <= last_next;
        end
    end

    // Cut long runs, key the clusters and write the plane
    // The cut entries are written twice. The plane write cycle writes the near result, and the
    // cycle after it, when the far result is registered, writes the complete entry to the same
    // slot. The extractor stores the lead cut flag in that second cycle, so the flag is formed
    // there from registers alone, its far part compared with the run length a cycle ahead, and
    // held from then on.
    for (genvar g = 0; g < GROUPS; g++) begin : g_key
        logic       late_valid;
        logic       lead_near;
        logic       lead_far;
        logic       lead_hold;
        logic [3:0] cut;
        logic [3:0] last_key;
        logic [3:0] cut_mem [16];

        always_ff @(posedge clk)
            late_valid <= group_last[g] && !rst;

        if (g > 0) begin : g_inner
            wire       found = near_any[g - 1] || (late_valid && far_any[g - 1]);
            wire [2:0] from  = near_any[g - 1] ? near_last[(g - 1) * 3 +: 3]
                                               : far_last[(g - 1) * 3 +: 3];
            assign cut = (run_length[g] != 4'd0 && found && {1'b0, from} < run_length[g])
                         ? {1'b0, from} : 4'(C);
            assign last_key = run_any[g - 1] ? {1'b1, 3'(run_count[g - 1] - 4'd1)} : 4'b0000;

            always_ff @(posedge clk)
                lead_far <= !near_any[g - 1] && g_far[g - 1].any_next
                            && {1'b0, g_far[g - 1].last_next} < run_length[g];
        end else begin : g_first
            assign cut      = 4'(C);
            assign last_key = 4'b0000;
            assign lead_far = 1'b0;
        end

        if (g < GROUPS - 1) begin : g_upper
            assign cut_next[g] = run_any[g] && run_length[g + 1] > {1'b0, run_last[g]};
        end else begin : g_top
            assign cut_next[g] = 1'b0;
        end

        for (genvar o = 0; o < C; o++) begin : g_write
            assign write_lead[g * C + o]            = run_lead[g][o];
            assign write_start[g * C + o]           = run_start[g][o];
            assign write_key[(g * C + o) * 4 +: 4]  = run_lead[g][o] ? last_key
                                                                     : {1'b1, run_rank[g][o]};
        end

        always_ff @(posedge clk) begin
            if (group_last[g] || late_valid)
                cut_mem[write_slot[g]] <= cut;
        end

        assign lead_cut[g] = late_valid ? lead_near || lead_far : lead_hold;

        always_ff @(posedge clk) begin
            lead_near <= cut != 4'(C);
            lead_hold <= rst ? 1'b0 : lead_cut[g];
        end

        assign cut_offset[g]          = cut_mem[read_slot[g]];
        assign start_count[g*4 +: 4]  = run_count[g];

`ifndef SYNTHESIS
        // Check the entries that picks read against the full search
        // The reference entry is formed in the plane write cycle by the search in one cycle, from
        // the near registers alone. A far entry that a pick reads before its second write, or
        // that went to another slot, stops the simulation, as does a lead cut flag that differs.
        logic [3:0] full_cut;
        logic [3:0] full_mem [16];
        logic       full_lead;
        wire        reads_cut = pick_next[g] || (pick_group[g] && !pick_type[g]);

        always_comb begin
            logic       found;
            logic [2:0] from;
            found = 1'b0;
            from  = 3'd0;
            for (int d = 13; d >= 1; d -= 4) begin
                if (g >= d && near_any[g - d]) begin
                    found = 1'b1;
                    from  = near_last[(g - d) * 3 +: 3];
                end
            end
            full_cut = (found && run_length[g] != 4'd0 && {1'b0, from} < run_length[g])
                       ? {1'b0, from} : 4'(C);
        end

        always @(posedge clk) begin
            if (group_last[g]) begin
                full_mem[write_slot[g]] <= full_cut;
                full_lead <= full_cut != 4'(C);
            end
            if (rst)
                full_lead <= 1'b0;
            if (!rst && reads_cut && cut_offset[g] != full_mem[read_slot[g]])
                $error("strip_array: group %0d reads cut %0d of slot %0d, full search %0d",
                       g, cut_offset[g], read_slot[g], full_mem[read_slot[g]]);
            if (lead_cut[g] != full_lead)
                $error("strip_array: lead cut of group %0d differs from the full search", g);
        end
`endif
    end

    // Gather the picked cluster
    // Lanes of two neighbouring groups are merged before the register, the rest after it.
    logic          pair_valid [PAIRS][C];
    logic          pair_first [PAIRS][C];
    logic [RW-1:0] pair_time  [PAIRS][C];
    logic [DW-1:0] pair_diff  [PAIRS][C];

    for (genvar p = 0; p < PAIRS; p++) begin : g_pair
        for (genvar o = 0; o < C; o++) begin : g_lane
            localparam int L = 2 * p * C + o;
            localparam int H = (2 * p + 1) * C + o;
            always_ff @(posedge clk) begin
                pair_valid[p][o] <= lane_valid[L] | lane_valid[H];
                pair_first[p][o] <= lane_first[L] | lane_first[H];
                pair_time[p][o]  <= (lane_valid[L] ? lane_time[L * RW +: RW] : '0) |
                                    (lane_valid[H] ? lane_time[H * RW +: RW] : '0);
                pair_diff[p][o]  <= (lane_valid[L] ? lane_diff[L * DW +: DW] : '0) |
                                    (lane_valid[H] ? lane_diff[H * DW +: DW] : '0);
            end
        end
    end

    for (genvar o = 0; o < C; o++) begin : g_out
        logic first;

        always_comb begin
            first = 1'b0;
            for (int p = 0; p < PAIRS; p++)
                first = first | pair_first[p][o];
        end

        assign cluster_first_next[o] = first;

        always_ff @(posedge clk) begin
            logic          v;
            logic [RW-1:0] t;
            logic [DW-1:0] e;
            v = 1'b0;
            t = '0;
            e = '0;
            for (int p = 0; p < PAIRS; p++) begin
                v = v | pair_valid[p][o];
                t = t | pair_time[p][o];
                e = e | pair_diff[p][o];
            end
            cluster_lane_valid[o]          <= v;
            cluster_lane_time[o*RW +: RW]  <= t;
            cluster_lane_diff[o*DW +: DW]  <= e;
        end
    end

    // Count the oldest-bin hits left without a pair
    logic [4:0] unpaired_group [GROUPS];

    for (genvar g = 0; g < GROUPS; g++) begin : g_unpaired
        always_ff @(posedge clk) begin
            logic [4:0] sum;
            sum = '0;
            for (int o = 0; o < C; o++)
                sum = sum + {3'd0, unpaired[(g * C + o) * 2 +: 2]};
            unpaired_group[g] <= rst ? 5'd0 : sum;
        end
    end

    // Add the group counts in two halves first
    // A single sum over every group of the array did not fit in one cycle, and the count only
    // feeds a register that the host reads, so a cycle of delay costs nothing.
    logic [7:0] unpaired_half [2];

    for (genvar h = 0; h < 2; h++) begin : g_half
        always_ff @(posedge clk) begin
            logic [7:0] sum;
            sum = '0;
            for (int g = h * GROUPS / 2; g < (h + 1) * GROUPS / 2; g++)
                sum = sum + {3'd0, unpaired_group[g]};
            unpaired_half[h] <= rst ? 8'd0 : sum;
        end
    end

    always_ff @(posedge clk)
        unpaired_count <= rst ? 8'd0 : unpaired_half[0] + unpaired_half[1];

    logic unused;
    assign unused = ^{cand_valid[0], cand_time[TW-1:0], cand_limit[TW:0], link[STRIPS-1],
                      near_any[GROUPS-1], near_last[GROUPS*3-1 -: 3], far_any[GROUPS-1],
                      far_last[GROUPS*3-1 -: 3]};
endmodule
