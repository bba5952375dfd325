// Bunch splitter

module splitter #(
    parameter int VARIANT = 0,
    parameter int S       = 3,
    parameter int C       = 8,
    parameter int RW      = 12 + $clog2(S),
    parameter int DW      = RW + 1,
    parameter int XW      = (S > 1) ? $clog2(S) : 1
) (
    input  logic              clk,
    input  logic              rst,
    input  logic [13:0]       split_limit,
    input  logic [3:0]        pos_shift,
    input  logic              step_first,
    input  logic [11:0]       bx,

    // Cluster, taken when `take` is high, with the offset of its first strip, the position of each
    // lane from that strip, and for each lane pair a < b whether b comes first in strip order
    input  logic              take,
    input  logic [$clog2(C)-1:0] first_offset,
    input  logic [C*$clog2(C)-1:0] first_pos,
    input  logic [C*C-1:0]    first_order,
    input  logic [C-1:0]      lane_valid,
    input  logic [C*RW-1:0]   lane_time,
    input  logic [C*DW-1:0]   lane_diff,
    input  logic [3:0]        group,
    input  logic [11:0]       oldest,

    // Records, two cycles after the take, in crossing order, each with the index of its crossing
    // from the oldest, and the budget in the record queue of each crossing (see record_queue)
    output logic [S-1:0]      record_valid,
    output logic [S*12-1:0]   record_data,
    output logic [S*12-1:0]   record_xing,
    output logic [S*XW-1:0]   record_cross,
    output logic [S*8-1:0]    record_budget,
    output logic              split_inc
);

    localparam int OW   = $clog2(C);
    localparam int NW   = 4;
    localparam int SETS = S + 1;

    // Unpack the offset terms
    // The logic needs only the strip order. The lane positions are kept for the copy check of the
    // top-level testbench.
    logic [C-1:0][OW-1:0] pos;
    wire  [C-1:0]         ahead_up [C];

    assign pos = first_pos;
    for (genvar m = 0; m < C; m++) begin : g_terms
        assign ahead_up[m] = first_order[m * C +: C];
    end

    // Split the lanes into fields
    logic [RW-1:0] hit_time [C];
    logic [XW-1:0] part     [C];

    for (genvar m = 0; m < C; m++) begin : g_lane
        assign hit_time[m] = lane_time[m * RW +: RW];
        if (S > 1) begin : g_part
            assign part[m] = XW'(lane_time[m * RW + 12 +: RW - 12]);
        end else begin : g_one
            assign part[m] = '0;
        end
    end

    // Place each pair along the strip, variant B
    logic [3:0] place [C];

    for (genvar m = 0; m < C; m++) begin : g_place
        if (VARIANT == 0) begin : g_none
            assign place[m] = 4'd0;
        end else begin : g_diff
            logic signed [DW-1:0] shifted;
            logic signed [DW:0]   moved;

            assign shifted  = $signed(lane_diff[m * DW +: DW]) >>> pos_shift;
            assign moved    = (DW + 1)'(shifted) + (DW + 1)'(8);
            assign place[m] = moved < 0 ? 4'd0 : (moved > 15 ? 4'd15 : moved[3:0]);
        end
    end

    // Order the hits by time, then by strip
    // One comparator per pair, since two hits of one cluster never share a position. The strip order
    // of the pair stands in for the positions as the lowest bit, which keeps the carry chain short.
    logic [C-1:0] precedes [C];

    for (genvar a = 0; a < C; a++) begin : g_row
        for (genvar b = 0; b < C; b++) begin : g_col
            if (a < b) begin : g_cmp
                wire earlier = {hit_time[a], ahead_up[a][b]} < {hit_time[b], 1'b1};
                assign precedes[a][b] = lane_valid[a] && lane_valid[b] && earlier;
                assign precedes[b][a] = lane_valid[a] && lane_valid[b] && !earlier;
            end else if (a == b) begin : g_self
                assign precedes[a][b] = 1'b0;
            end
        end
    end

    // Find the edge strips of the whole cluster (set 0) and of each part (set 1 + part)
    logic [C-1:0]    ahead     [C];
    logic [C-1:0]    member    [SETS];
    logic [C-1:0]    low       [SETS];
    logic [C-1:0]    high      [SETS];
    logic [NW-1:0]   size      [SETS];
    logic [OW-1:0]   low_lane  [SETS];
    logic [OW-1:0]   high_lane [SETS];
    logic [SETS-1:0] low_wraps;
    logic [S-1:0]    part_used;

    for (genvar a = 0; a < C; a++) begin : g_ahead
        for (genvar b = 0; b < C; b++) begin : g_lane
            if (b < a) begin : g_below
                assign ahead[a][b] = !ahead_up[b][a];
            end else if (b > a) begin : g_above
                assign ahead[a][b] = ahead_up[a][b];
            end else begin : g_self
                assign ahead[a][b] = 1'b0;
            end
        end
    end

    // Mark the lanes that hold strips of the next group
    // Such a lane comes after the last lane in strip order.
    logic [C-1:0] wrapped;
    logic [4:0]   next_group;

    for (genvar m = 0; m < C; m++) begin : g_wrapped
        assign wrapped[m] = ahead_up[m][C-1];
    end

    assign next_group = {1'b0, group} + 5'd1;

    for (genvar k = 0; k < SETS; k++) begin : g_set
        for (genvar m = 0; m < C; m++) begin : g_member
            logic [C-1:0] behind;

            assign member[k][m] = lane_valid[m] && (k == 0 || part[m] == XW'(k - 1));
            for (genvar b = 0; b < C; b++) begin : g_behind
                assign behind[b] = ahead[b][m];
            end
            assign low[k][m]  = member[k][m] && (member[k] & ahead[m]) == '0;
            assign high[k][m] = member[k][m] && (member[k] & behind) == '0;
        end

        always_comb begin
            low_lane[k]  = '0;
            high_lane[k] = '0;
            for (int m = 0; m < C; m++) begin
                if (low[k][m])
                    low_lane[k] = low_lane[k] | OW'(m);
                if (high[k][m])
                    high_lane[k] = high_lane[k] | OW'(m);
            end
        end

        assign low_wraps[k] = (low[k] & wrapped) != '0;
        assign size[k]      = NW'($countones(member[k]));

        if (k > 0) begin : g_used
            assign part_used[k - 1] = member[k] != '0;
        end
    end

    // Find the weight ahead of the median of each set
    // An edge hit weighs 1 and an inner hit 2, so a set of n hits weighs 2n - 2, or 1 for a single hit.
    // The median is the first hit in time order at which twice the running weight reaches the set's
    // weight. That is the hit with n - 2 of weight ahead of it, or n - 3 for an inner hit. The parts
    // follow each other in time order, so the weight ahead of a hit of a part includes every part
    // before its own, and the goal of each part is raised by their weight.
    logic [C-1:0]  inner_part;
    logic [NW-1:0] goal [SETS];

    always_comb begin
        logic [C-1:0]  edge_part;
        logic [NW-1:0] lower_weight;

        edge_part = '0;
        for (int k = 1; k < SETS; k++)
            edge_part = edge_part | low[k] | high[k];
        inner_part = lane_valid & ~edge_part;

        lower_weight = '0;
        for (int k = 0; k < SETS; k++) begin
            goal[k] = lower_weight + ((size[k] > NW'(1)) ? size[k] - NW'(2) : NW'(0));
            if (k > 0)
                lower_weight = lower_weight + ((size[k] > NW'(1)) ? {size[k][NW-2:0], 1'b0} - NW'(2)
                                                                  : size[k]);
        end
    end

    logic          s1_valid;
    logic [C-1:0]  s1_lane;
    logic [RW-1:0] s1_time      [C];
    logic [C-1:0]  s1_precedes  [C];
    logic [XW-1:0] s1_part      [C];
    logic [C-1:0]  s1_low_whole;
    logic [C-1:0]  s1_high_whole;
    logic [C-1:0]  s1_inner_part;
    logic [NW-1:0] s1_goal      [SETS];
    logic [6:0]    s1_first     [SETS];
    logic [OW-1:0] s1_span      [SETS];
    logic [S-1:0]  s1_part_used;
    logic [11:0]   s1_xing      [S];
    logic [3:0]    s1_place     [C];

    always_ff @(posedge clk) begin
        s1_valid <= take && !rst;
        if (take) begin
            s1_lane      <= lane_valid;
            s1_part_used <= part_used;
            for (int m = 0; m < C; m++) begin
                s1_time[m]     <= hit_time[m];
                s1_precedes[m] <= precedes[m];
                s1_part[m]     <= part[m];
                s1_place[m]    <= place[m];
            end
            s1_low_whole  <= low[0];
            s1_high_whole <= high[0];
            s1_inner_part <= inner_part;
            for (int k = 0; k < SETS; k++) begin
                s1_first[k] <= 7'({low_wraps[k] ? next_group : {1'b0, group}, low_lane[k]});
                s1_span[k]  <= high_lane[k] - low_lane[k];
                s1_goal[k]  <= goal[k];
            end

            // Name the offset strip for a take without hits
            if (lane_valid == '0)
                s1_first[0] <= 7'({group, first_offset});

            for (int c = 0; c < S; c++)
                s1_xing[c] <= oldest + 12'(c);
        end
    end

    // Find the weighted medians and decide the split
    logic [C-1:0]  median_whole;
    logic [C-1:0]  median_part;
    logic [C-1:0]  is_min;
    logic [C-1:0]  is_max;
    logic [RW-1:0] time_min;
    logic [RW-1:0] time_max;
    logic          split;

    for (genvar a = 0; a < C; a++) begin : g_median
        logic [C-1:0]  earlier;
        logic [OW-1:0] rank;
        logic [NW-1:0] ahead_whole;
        logic [NW-1:0] ahead_part;
        logic [NW-1:0] own_goal;
        logic          inner_whole;

        for (genvar b = 0; b < C; b++) begin : g_col
            assign earlier[b] = s1_precedes[b][a];
        end

        always_comb begin
            own_goal = s1_goal[1];
            for (int c = 1; c < S; c++)
                if (s1_part[a] == XW'(c))
                    own_goal = s1_goal[1 + c];
        end

        // Weigh the hits ahead
        // The whole cluster has two edge hits, so its weight ahead is twice the rank less the edge
        // hits ahead. A part counts the weight of every hit ahead.
        assign rank        = OW'($countones(earlier));
        assign ahead_whole = NW'({rank, 1'b0}) - NW'((earlier & s1_low_whole) != '0) -
                             NW'((earlier & s1_high_whole) != '0);
        assign ahead_part  = NW'($countones({earlier, earlier & s1_inner_part}));
        assign inner_whole = !s1_low_whole[a] && !s1_high_whole[a];

        assign median_whole[a] = s1_lane[a] && (ahead_whole == s1_goal[0] ||
                                                (inner_whole && ahead_whole + NW'(1) == s1_goal[0]));
        assign median_part[a]  = s1_lane[a] && (ahead_part == own_goal ||
                                                (s1_inner_part[a] && ahead_part + NW'(1) == own_goal));
        assign is_min[a]       = s1_lane[a] && earlier == '0;
        assign is_max[a]       = s1_lane[a] && s1_precedes[a] == '0;
    end

    always_comb begin
        time_min = '0;
        time_max = '0;
        for (int a = 0; a < C; a++) begin
            if (is_min[a])
                time_min = time_min | s1_time[a];
            if (is_max[a])
                time_max = time_max | s1_time[a];
        end
        split = (time_max - time_min > split_limit) && ($countones(s1_part_used) > 1);
    end

    logic          s2_valid;
    logic          s2_split;
    logic [C-1:0]  s2_median_whole;
    logic [C-1:0]  s2_median_part;
    logic [XW-1:0] s2_part    [C];
    logic [1:0]    s2_quarter [C];
    logic [3:0]    s2_place   [C];
    logic [6:0]    s2_first   [SETS];
    logic [OW-1:0] s2_span    [SETS];
    logic [S-1:0]  s2_part_used;
    logic [11:0]   s2_xing    [S];
    logic [7:0]    s2_budget  [S];

    // Give each crossing its budget in the record queue
    // The queue decides on the records two cycles from now, in cycle c, behind its input register. A
    // record that p records stand ahead of takes the port in cycle c + 1 + p, which is the first
    // cycle of its deadline step X + 60 or earlier exactly when p <= 119 - 2 (bx_c - X) - phase_c,
    // with phase_c 1 in the second cycle of a step. Written with the age and phase of this cycle,
    // the bound is 117 - 2 age - phase. The second cycle of step X + 60 is left out, because the
    // latency buffer would read a record written then one clk_out cycle sooner than its
    // write-to-read check allows. A record already past its deadline gets -1. One age is formed, that
    // of the oldest crossing, and crossing c is c steps younger.
    logic [11:0]   age;
    logic [7:0]    budget_oldest;
    logic [7:0]    budget_now [S];

    assign age           = bx - s1_xing[0];
    assign budget_oldest = 8'd117 - {age[6:0], 1'b0} - {7'd0, !step_first};

    for (genvar c = 0; c < S; c++) begin : g_budget
        logic fresh;

        if (c == 0) begin : g_oldest
            assign fresh = age[11:6] == '0 && age[5:0] <= 6'd60;
        end else begin : g_later
            assign fresh = age[11:6] == '0 && age[5:0] >= 6'(c) && age[5:0] <= 6'(60 + c);
        end
        assign budget_now[c] = fresh ? budget_oldest + 8'(2 * c) : 8'hFF;
    end

    always_ff @(posedge clk) begin
        s2_valid        <= s1_valid && !rst;
        s2_split        <= split;
        s2_median_whole <= median_whole;
        s2_median_part  <= median_part;
        s2_part_used    <= s1_part_used;
        for (int m = 0; m < C; m++) begin
            s2_part[m]    <= s1_part[m];
            s2_quarter[m] <= s1_time[m][11:10];
            s2_place[m]   <= s1_place[m];
        end
        for (int k = 0; k < SETS; k++) begin
            s2_first[k] <= s1_first[k];
            s2_span[k]  <= s1_span[k];
        end
        for (int c = 0; c < S; c++) begin
            s2_xing[c]   <= s1_xing[c];
            s2_budget[c] <= budget_now[c];
        end
    end

    // Pack the records
    function automatic logic [11:0] pack(input logic [6:0] first, input logic [OW-1:0] span,
                                         input logic [1:0] quarter, input logic [3:0] where);
        if (VARIANT == 0)
            pack = {first, 3'(span), quarter};
        else
            pack = {6'(first), 2'(span), where};
    endfunction

    logic [1:0]    whole_quarter;
    logic [3:0]    whole_place;
    logic [XW-1:0] whole_cross;
    logic [1:0]    part_quarter [S];
    logic [3:0]    part_place   [S];
    logic          out_valid    [S];
    logic [11:0]   out_data     [S];
    logic [11:0]   out_xing     [S];
    logic [XW-1:0] out_cross    [S];

    always_comb begin
        whole_quarter = 2'd0;
        whole_place   = 4'd0;
        whole_cross   = '0;
        for (int m = 0; m < C; m++) begin
            if (s2_median_whole[m]) begin
                whole_quarter = whole_quarter | s2_quarter[m];
                whole_place   = whole_place | s2_place[m];
                whole_cross   = whole_cross | s2_part[m];
            end
        end
        for (int c = 0; c < S; c++) begin
            part_quarter[c] = 2'd0;
            part_place[c]   = 4'd0;
            for (int m = 0; m < C; m++) begin
                if (s2_median_part[m] && s2_part[m] == XW'(c)) begin
                    part_quarter[c] = part_quarter[c] | s2_quarter[m];
                    part_place[c]   = part_place[c] | s2_place[m];
                end
            end
        end
    end

    // Close the gap of a missing part
    // A split uses at least two parts, so at most one of three is missing. From the first missing part
    // on, slot c takes part c + 1.
    if (S > 3) begin : g_parts_check
        $error("splitter: a split of four or more parts can leave two gaps, so S must be at most 3");
    end

    logic [S-1:0] gap;

    always_comb begin
        logic missing;

        missing = 1'b0;
        for (int c = 0; c < S; c++) begin
            missing = missing || !s2_part_used[c];
            gap[c]  = missing;
        end
    end

    always_comb begin
        int p;

        p = 0;
        for (int c = 0; c < S; c++) begin
            out_valid[c] = 1'b0;
            out_data[c]  = 12'd0;
            out_xing[c]  = 12'd0;
            out_cross[c] = '0;
        end
        if (s2_valid && !s2_split) begin
            out_valid[0] = 1'b1;
            out_data[0]  = pack(s2_first[0], s2_span[0], whole_quarter, whole_place);
            out_xing[0]  = s2_xing[int'(whole_cross)];
            out_cross[0] = whole_cross;
        end else if (s2_valid) begin
            for (int c = 0; c < S; c++) begin
                p = (gap[c] && c + 1 < S) ? c + 1 : c;
                if (s2_part_used[p] && !(gap[c] && c + 1 == S)) begin
                    out_valid[c] = 1'b1;
                    out_data[c]  = pack(s2_first[1 + p], s2_span[1 + p], part_quarter[p],
                                        part_place[p]);
                    out_xing[c]  = s2_xing[p];
                    out_cross[c] = XW'(p);
                end
            end
        end
    end

    for (genvar c = 0; c < S; c++) begin : g_out
        assign record_valid[c]          = out_valid[c];
        assign record_data[c*12 +: 12]  = out_data[c];
        assign record_xing[c*12 +: 12]  = out_xing[c];
        assign record_cross[c*XW +: XW] = out_cross[c];
        assign record_budget[c*8 +: 8]  = s2_budget[c];
    end

    assign split_inc = s2_valid && s2_split;

    logic unused;
    assign unused = ^{lane_diff, pos_shift, pos};
endmodule
