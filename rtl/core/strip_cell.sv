// Strip cluster cell

module strip_cell #(
    parameter int VARIANT = 0,
    parameter int S       = 3,
    parameter int C       = 8,
    parameter int OFFSET  = 0,
    parameter int CHANNEL = 0,
    parameter int RW      = 12 + $clog2(S),
    parameter int TW      = RW - 4,
    parameter int DW      = RW + 1
) (
    input  logic             clk,
    input  logic             rst,

    // Bin delivery from the window builders, end B in variant B only
    input  logic [3:0]       bus_valid,
    input  logic [3:0][4:0]  bus_channel,
    input  logic [3:0][11:0] bus_time,
    input  logic [3:0]       end_b_valid,
    input  logic [3:0][4:0]  end_b_channel,
    input  logic [3:0][11:0] end_b_time,
    input  logic             bus_last,
    input  logic             flush,
    input  logic [7:0]       link_window,
    input  logic [7:0]       pair_window,

    // Candidate and link to the right neighbour, the limit in variant B only
    output logic             cand_valid,
    output logic [TW-1:0]    cand_time,
    output logic [TW:0]      cand_limit,
    input  logic             right_cand_valid,
    input  logic [TW-1:0]    right_cand_time,
    input  logic [TW:0]      right_cand_limit,
    output logic             link,
    output logic             in_oldest,

    // Links and oldest-bin candidates of the C - 1 neighbours on each side
    input  logic [C-2:0]     left_links,
    input  logic [C-2:0]     left_oldest,
    input  logic [C-2:0]     right_links,
    input  logic [C-2:0]     right_oldest,

    // Result of the emission, and oldest-bin hits left without a pair
    output logic             emitted,
    output logic             emitted_link,
    output logic [1:0]       unpaired,

    // Plane write at the end of the step after the emission
    input  logic             plane_write,
    input  logic [3:0]       write_slot,
    input  logic             write_lead,
    input  logic             write_start,
    input  logic [3:0]       write_key,

    // Extraction
    input  logic [3:0]       read_slot,
    input  logic             pick_group,
    input  logic             pick_next,
    input  logic             pick_type,
    input  logic [2:0]       pick_rank,
    input  logic [3:0]       cut_offset,
    output logic             lane_valid,
    output logic             lane_first,
    output logic [RW-1:0]    lane_time,
    output logic [DW-1:0]    lane_diff
);

    localparam int JW = $clog2(S);
    localparam int PW = (VARIANT == 0) ? RW + 7 : RW + DW + 7;

    // Compare two times truncated to window units
    // For a negative difference d, ~d equals |d| - 1, so the limit drops by one.
    function automatic logic near(input logic [TW-1:0] a, input logic [TW-1:0] b,
                                  input logic [7:0] window);
        logic [TW:0]   diff;
        logic [TW-1:0] size;
        diff = {1'b0, a} - {1'b0, b};
        size = diff[TW-1:0] ^ {TW{diff[TW]}};
        return diff[TW] ? (size < TW'(window)) : (size <= TW'(window));
    endfunction

    // Hold the bins of end A, the only end in variant A
    logic          a_valid;
    logic [JW-1:0] a_bin;
    logic [11:0]   a_time;
    logic          remove;
    logic          cand_q;

    strip_bins #(
        .S       (S),
        .CHANNEL (CHANNEL)
    ) u_end_a (
        .clk         (clk),
        .rst         (rst),
        .bus_valid   (bus_valid),
        .bus_channel (bus_channel),
        .bus_time    (bus_time),
        .bus_last    (bus_last),
        .flush       (flush),
        .hit_valid   (a_valid),
        .hit_bin     (a_bin),
        .hit_time    (a_time),
        .remove      (remove)
    );

    // Form the candidate
    logic          cand_now;
    logic          cand_oldest;
    logic [RW-1:0] cand_full;
    logic [DW-1:0] cand_diff;
    logic [1:0]    lone;

    if (VARIANT == 0) begin : g_single
        assign cand_now    = a_valid;
        assign cand_full   = {a_bin, a_time};
        assign cand_diff   = '0;
        assign cand_oldest = a_valid && a_bin == JW'(0);
        assign lone        = 2'd0;

        logic unused;
        assign unused = ^{end_b_valid, end_b_channel, end_b_time, pair_window};
    end else begin : g_pair
        // Pair the two ends of the strip
        // The pair takes the mean time and the difference of its hits, and counts as a
        // candidate of the oldest bin when either hit is there.
        logic          b_valid;
        logic [JW-1:0] b_bin;
        logic [11:0]   b_time;
        logic [RW-1:0] a_full;
        logic [RW-1:0] b_full;
        logic [RW:0]   sum;
        logic          paired;

        strip_bins #(
            .S       (S),
            .CHANNEL (CHANNEL)
        ) u_end_b (
            .clk         (clk),
            .rst         (rst),
            .bus_valid   (end_b_valid),
            .bus_channel (end_b_channel),
            .bus_time    (end_b_time),
            .bus_last    (bus_last),
            .flush       (flush),
            .hit_valid   (b_valid),
            .hit_bin     (b_bin),
            .hit_time    (b_time),
            .remove      (remove)
        );

        assign a_full      = {a_bin, a_time};
        assign b_full      = {b_bin, b_time};
        assign sum         = {1'b0, a_full} + {1'b0, b_full};
        assign paired      = a_valid && b_valid &&
                             near(a_full[RW-1:4], b_full[RW-1:4], pair_window);
        assign cand_now    = paired;
        assign cand_full   = RW'(sum >> 1);
        assign cand_diff   = {1'b0, a_full} - {1'b0, b_full};
        assign cand_oldest = paired && (a_bin == JW'(0) || b_bin == JW'(0));
        assign lone        = {1'b0, !paired && a_valid && a_bin == JW'(0)} +
                             {1'b0, !paired && b_valid && b_bin == JW'(0)};
    end

    // Emit the oldest bin and every candidate it reaches within C - 1 strips
    logic          reach;
    logic          emit_now;
    logic [RW-1:0] chosen_time;

    if (VARIANT == 0) begin : g_link_single
        assign cand_valid = cand_now;
        assign cand_time  = cand_full[RW-1:4];
        assign cand_limit = '0;

        always_ff @(posedge clk) begin
            if (rst)
                link <= 1'b0;
            else if (!bus_last)
                link <= cand_valid && right_cand_valid &&
                        near(cand_time, right_cand_time, link_window);
        end

        logic unused;
        assign unused = ^right_cand_limit;
    end else begin : g_link_pair
        // Compare the registered pair means in the emission cycle
        // The pair adder and the link compare do not fit in one cycle, so the compare cycle
        // registers each mean with its upper limit, mean plus W, and the link is formed from
        // the registers in the next cycle as two compares against the neighbour's limits.
        logic [TW:0] limit;

        always_ff @(posedge clk) begin
            if (!bus_last)
                limit <= {1'b0, cand_full[RW-1:4]} + {{(TW - 7){1'b0}}, link_window};
        end

        assign cand_valid = cand_q;
        assign cand_time  = chosen_time[RW-1:4];
        assign cand_limit = limit;
        assign link       = cand_valid && right_cand_valid &&
                            {1'b0, cand_time} <= right_cand_limit &&
                            {1'b0, right_cand_time} <= cand_limit;
    end

    always_comb begin
        logic chain;
        reach = 1'b0;
        chain = 1'b1;
        for (int d = 0; d < C - 1; d++) begin
            chain = chain && left_links[d];
            reach = reach || (chain && left_oldest[d]);
        end
        chain = 1'b1;
        for (int d = 0; d < C - 1; d++) begin
            chain = chain && right_links[d];
            reach = reach || (chain && right_oldest[d]);
        end
        emit_now = in_oldest || reach;
    end

    assign remove = emit_now && cand_q;

    // Step through compare and emission
    logic [DW-1:0] chosen_diff;
    logic [RW-1:0] emitted_time;
    logic [DW-1:0] emitted_diff;

    always_ff @(posedge clk) begin
        if (rst) begin
            in_oldest    <= 1'b0;
            cand_q       <= 1'b0;
            emitted      <= 1'b0;
            emitted_link <= 1'b0;
            unpaired     <= 2'd0;
        end else if (!bus_last) begin
            in_oldest <= cand_oldest;
            cand_q    <= cand_now;
            unpaired  <= lone;
        end else begin
            emitted      <= emit_now;
            emitted_link <= link;
            unpaired     <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!bus_last) begin
            chosen_time <= cand_full;
            chosen_diff <= cand_diff;
        end else begin
            emitted_time <= chosen_time;
            emitted_diff <= chosen_diff;
        end
    end

    // Keep the emitted hits of the last 16 steps
    logic [PW-1:0] plane [16];
    logic [PW-1:0] write_word;
    logic [PW-1:0] plane_word;
    logic [RW-1:0] read_time;
    logic [DW-1:0] read_diff;
    logic          read_emitted;
    logic          read_lead;
    logic          read_start;
    logic          read_type;
    logic [2:0]    read_rank;

    if (VARIANT == 0) begin : g_word_single
        assign write_word = {emitted_time, emitted, write_lead, write_start, write_key};
        assign {read_time, read_emitted, read_lead, read_start, read_type, read_rank} = plane_word;
        assign read_diff  = '0;

        logic unused;
        assign unused = ^emitted_diff;
    end else begin : g_word_pair
        assign write_word = {emitted_diff, emitted_time, emitted, write_lead, write_start, write_key};
        assign {read_diff, read_time, read_emitted, read_lead, read_start, read_type, read_rank} =
            plane_word;
    end

    always_ff @(posedge clk) begin
        if (plane_write)
            plane[write_slot] <= write_word;
    end

    assign plane_word = plane[read_slot];

    // Offer the hit when its cluster is picked
    // The time goes out ungated; the array gates it with lane_valid where it merges lanes.
    // A lead hit continues a cluster from the group below until the cut offset of its
    // own group, and belongs to the cluster cut there from that offset on.
    logic select_own;
    logic select_next;

    assign select_own  = pick_group && (pick_type ? (!read_lead && read_rank == pick_rank)
                                                  : (read_lead && 4'(OFFSET) >= cut_offset));
    assign select_next = pick_next && read_lead && read_type == pick_type &&
                         read_rank == pick_rank && 4'(OFFSET) < cut_offset;
    assign lane_valid  = read_emitted && (select_own || select_next);
    assign lane_first  = read_emitted && pick_group &&
                         (pick_type ? (read_start && read_rank == pick_rank)
                                    : (read_lead && 4'(OFFSET) == cut_offset));
    assign lane_time   = read_time;
    assign lane_diff   = read_diff;
endmodule
