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
    input  logic [12:0]       split_limit,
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

    // Count ones with a tree of full adders, so that the small sums map to plain LUTs
    function automatic logic [3:0] ones(input logic [C-1:0] bits);
        logic [7:0] x;
        logic [2:0] s;
        logic [2:0] c;
        logic       s3, c3, s4, c4, s5, c5;
        x = 8'(bits);
        s[0] = x[0] ^ x[1] ^ x[2];
        c[0] = (x[0] & x[1]) | (x[2] & (x[0] ^ x[1]));
        s[1] = x[3] ^ x[4] ^ x[5];
        c[1] = (x[3] & x[4]) | (x[5] & (x[3] ^ x[4]));
        s[2] = x[6] ^ x[7];
        c[2] = x[6] & x[7];
        s3 = s[0] ^ s[1] ^ s[2];
        c3 = (s[0] & s[1]) | (s[2] & (s[0] ^ s[1]));
        s4 = c[0] ^ c[1] ^ c[2];
        c4 = (c[0] & c[1]) | (c[2] & (c[0] ^ c[1]));
        s5 = s4 ^ c3;
        c5 = s4 & c3;
        return {c4 & c5, c4 ^ c5, s5, s3};
    endfunction

    // Unpack the offset terms
    logic [OW-1:0] pos      [C];
    wire  [C-1:0]  ahead_up [C];

    for (genvar m = 0; m < C; m++) begin : g_terms
        assign pos[m]      = first_pos[m * OW +: OW];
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
    // One comparator per pair, since two hits of one cluster never share a position.
    logic [C-1:0] precedes [C];

    for (genvar a = 0; a < C; a++) begin : g_row
        for (genvar b = 0; b < C; b++) begin : g_col
            if (a < b) begin : g_cmp
                wire earlier = {hit_time[a], pos[a]} < {hit_time[b], pos[b]};
                assign precedes[a][b] = lane_valid[a] && lane_valid[b] && earlier;
                assign precedes[b][a] = lane_valid[a] && lane_valid[b] && !earlier;
            end else if (a == b) begin : g_self
                assign precedes[a][b] = 1'b0;
            end
        end
    end

    // Find the edge strips of the whole cluster (set 0) and of each part (set 1 + part)
    logic [C-1:0]  ahead    [C];
    logic [C-1:0]  member   [SETS];
    logic [C-1:0]  low      [SETS];
    logic [C-1:0]  high     [SETS];
    logic [NW-1:0] size     [SETS];
    logic [OW-1:0] low_pos  [SETS];
    logic [OW-1:0] high_pos [SETS];
    logic [S-1:0]  part_used;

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
            low_pos[k]  = '0;
            high_pos[k] = '0;
            for (int m = 0; m < C; m++) begin
                if (low[k][m])
                    low_pos[k] = low_pos[k] | pos[m];
                if (high[k][m])
                    high_pos[k] = high_pos[k] | pos[m];
            end
        end

        assign size[k] = ones(member[k]);

        if (k > 0) begin : g_used
            assign part_used[k - 1] = member[k] != '0;
        end
    end

    // Find the target rank of the median
    // With edge weight 1 and inner weight 2, a hit of rank r with e edge strips at or before it
    // in time order is the median of n hits exactly when r = (n + e - 2) / 2, and, for an
    // edge hit, when n + e is odd.
    logic [OW-1:0] target    [SETS][3];
    logic          edge_fits [SETS][3];

    for (genvar k = 0; k < SETS; k++) begin : g_target
        for (genvar e = 0; e < 3; e++) begin : g_edges
            logic [NW:0] sum;
            assign sum             = {1'b0, size[k]} + (NW + 1)'(e);
            assign target[k][e]    = OW'((sum - (NW + 1)'(2)) >> 1);
            assign edge_fits[k][e] = sum[0];
        end
    end

    logic [C-1:0]  low_part;
    logic [C-1:0]  high_part;

    always_comb begin
        low_part  = '0;
        high_part = '0;
        for (int k = 1; k < SETS; k++) begin
            low_part  = low_part | low[k];
            high_part = high_part | high[k];
        end
    end

    logic          s1_valid;
    logic [C-1:0]  s1_lane;
    logic [RW-1:0] s1_time      [C];
    logic [C-1:0]  s1_precedes  [C];
    logic [XW-1:0] s1_part      [C];
    logic [C-1:0]  s1_low_whole;
    logic [C-1:0]  s1_high_whole;
    logic [C-1:0]  s1_low_part;
    logic [C-1:0]  s1_high_part;
    logic [OW-1:0] s1_target    [SETS][3];
    logic          s1_edge_fits [SETS][3];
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
            s1_low_part   <= low_part;
            s1_high_part  <= high_part;
            for (int k = 0; k < SETS; k++) begin
                s1_first[k] <= 7'({group, first_offset}) + 7'(low_pos[k]);
                s1_span[k]  <= high_pos[k] - low_pos[k];
                for (int e = 0; e < 3; e++) begin
                    s1_target[k][e]    <= target[k][e];
                    s1_edge_fits[k][e] <= edge_fits[k][e];
                end
            end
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
        logic [C-1:0]  same_part;
        logic [C-1:0]  upto;
        logic [C-1:0]  upto_part;
        logic [OW-1:0] rank_whole;
        logic [OW-1:0] rank_part;
        logic [1:0]    edges_whole;
        logic [1:0]    edges_part;
        logic [OW-1:0] own_target [3];
        logic          own_fits   [3];

        for (genvar b = 0; b < C; b++) begin : g_col
            assign earlier[b]   = s1_precedes[b][a];
            assign same_part[b] = s1_part[b] == s1_part[a];
            assign upto[b]      = s1_precedes[b][a] || a == b;
        end

        always_comb begin
            for (int e = 0; e < 3; e++) begin
                own_target[e] = s1_target[1][e];
                own_fits[e]   = s1_edge_fits[1][e];
                for (int c = 1; c < S; c++) begin
                    if (s1_part[a] == XW'(c)) begin
                        own_target[e] = s1_target[1 + c][e];
                        own_fits[e]   = s1_edge_fits[1 + c][e];
                    end
                end
            end
        end

        assign upto_part   = upto & same_part;
        assign rank_whole  = OW'(ones(earlier));
        assign rank_part   = OW'(ones(earlier & same_part));
        assign edges_whole = {1'b0, (s1_low_whole & upto) != '0} +
                             {1'b0, (s1_high_whole & upto) != '0};
        assign edges_part  = {1'b0, (s1_low_part & upto_part) != '0} +
                             {1'b0, (s1_high_part & upto_part) != '0};

        assign median_whole[a] = s1_lane[a] && rank_whole == s1_target[0][edges_whole] &&
                                 (!(s1_low_whole[a] || s1_high_whole[a]) ||
                                  s1_edge_fits[0][edges_whole]);
        assign median_part[a]  = s1_lane[a] && rank_part == own_target[edges_part] &&
                                 (!(s1_low_part[a] || s1_high_part[a]) || own_fits[edges_part]);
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
        split = (time_max - time_min > RW'(split_limit)) && ($countones(s1_part_used) > 1);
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
    // write-to-read check allows. A record already past its deadline gets -1.
    logic [7:0]    budget_now [S];

    for (genvar c = 0; c < S; c++) begin : g_budget
        logic [11:0] age;
        assign age           = bx - s1_xing[c];
        assign budget_now[c] = (age > 12'd60) ? 8'hFF
                                              : 8'd117 - {age[6:0], 1'b0} - {7'd0, !step_first};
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

    always_comb begin
        int n;
        n = 0;
        for (int c = 0; c < S; c++) begin
            out_valid[c]  = 1'b0;
            out_data[c]   = 12'd0;
            out_xing[c]   = 12'd0;
            out_cross[c]  = '0;
        end
        if (s2_valid && !s2_split) begin
            out_valid[0]  = 1'b1;
            out_data[0]   = pack(s2_first[0], s2_span[0], whole_quarter, whole_place);
            out_xing[0]   = s2_xing[int'(whole_cross)];
            out_cross[0]  = whole_cross;
        end else if (s2_valid) begin
            for (int c = 0; c < S; c++) begin
                if (s2_part_used[c]) begin
                    out_valid[n]  = 1'b1;
                    out_data[n]   = pack(s2_first[1 + c], s2_span[1 + c], part_quarter[c],
                                         part_place[c]);
                    out_xing[n]   = s2_xing[c];
                    out_cross[n]  = XW'(c);
                    n = n + 1;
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
    assign unused = ^{lane_diff, pos_shift};
endmodule
