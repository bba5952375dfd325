// Record queue

module record_queue #(
    parameter int S       = 3,
    parameter int SOURCES = 6,
    parameter int XW      = (S > 1) ? $clog2(S) : 1
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            step_first_next,
    input  logic            resync_next,

    // Up to S records per cycle from each source, in order from slot 0, each with the crossing
    // index of its budget; one source delivers in any cycle. The budget of crossing index c is
    // the largest number of records that may stand ahead of its record, one cycle after this, for
    // it to take the port in time, or a negative value when it can no longer do so (see the
    // splitter).
    input  logic [SOURCES*S-1:0]    in_valid,
    input  logic [SOURCES*S*12-1:0] in_data,
    input  logic [SOURCES*S*12-1:0] in_xing,
    input  logic [SOURCES*S*XW-1:0] in_cross,
    input  logic [SOURCES*S*8-1:0]  in_budget,

    // One record per cycle to the packet builder
    output logic            rec_valid,
    output logic [11:0]     rec_data,
    output logic [11:0]     rec_xing,

    // Records dropped in the last cycle: too late for the deadline, or 32 records ahead
    output logic [1:0]      dropped_inc,
    output logic [1:0]      full_inc
);

    // Thirty-one waiting records behind the output register make the 32 entries
    // A record that is given the port takes it in cycle c + 1 + p, where c is the cycle in which it
    // leaves the input register and p the number of records ahead of it: those waiting and those
    // kept before it in the same cycle. A record that would reach the port after its deadline is
    // dropped here, so it takes no port cycle, and one with 32 or more ahead finds the queue full. A
    // dropped record moves no later record. The parts of a cluster come in crossing order, so the
    // late records of a cycle lead and the full ones trail, and the kept ones are a run in between.
    localparam int BANKS = 4;

    logic [4:0]  waiting;
    logic [4:0]  head;
    logic [4:0]  tail;
    logic [23:0] head_word;
    logic        bypass;

    // Take the records into the input registers
    // The splitters lie across the core, so their records cross it in a cycle of their own, into
    // one register set per splitter, and are merged only in the next cycle. In the crossing cycle
    // each budget is compared with the records that stay waiting after this cycle's pop, plus
    // j = 0 to 5 for those that this cycle pushes and those kept before the record in the next,
    // so that the next cycle only selects.
    logic [S-1:0]    take_valid;
    logic [S*12-1:0] take_data;
    logic [S*12-1:0] take_xing;
    logic [5:0]      take_fits [S];
    logic [4:0]      base;
    logic [1:0]      pushed;

    assign base = waiting - {4'd0, waiting != 5'd0};

    logic [S-1:0]    source_valid [SOURCES];
    logic [S*12-1:0] source_data  [SOURCES];
    logic [S*12-1:0] source_xing  [SOURCES];
    logic [5:0]      source_fits  [SOURCES][S];

    for (genvar u = 0; u < SOURCES; u++) begin : g_source
        logic [5:0] cross_fits [S];

        for (genvar c = 0; c < S; c++) begin : g_cross
            logic signed [8:0] slack;
            assign slack = 9'(signed'(in_budget[(u * S + c) * 8 +: 8])) - signed'({4'd0, base});
            for (genvar j = 0; j < 6; j++) begin : g_offset
                assign cross_fits[c][j] = slack >= 9'(j);
            end
        end

        always_ff @(posedge clk) begin
            source_valid[u] <= rst ? '0 : in_valid[u * S +: S];
            source_data[u]  <= in_data[u * S * 12 +: S * 12];
            source_xing[u]  <= in_xing[u * S * 12 +: S * 12];
            for (int i = 0; i < S; i++)
                source_fits[u][i] <= in_valid[u * S + i] ? cross_fits[in_cross[(u * S + i) * XW +: XW]]
                                                         : 6'd0;
        end
    end

    // Merge the sources
    always_comb begin
        take_valid = '0;
        take_data  = '0;
        take_xing  = '0;
        for (int i = 0; i < S; i++)
            take_fits[i] = 6'd0;
        for (int u = 0; u < SOURCES; u++) begin
            take_valid = take_valid | source_valid[u];
            take_data  = take_data | source_data[u];
            take_xing  = take_xing | source_xing[u];
            for (int i = 0; i < S; i++)
                take_fits[i] = take_fits[i] | source_fits[u][i];
        end
    end

    // Drop the records of clusters extracted before a resync
    // Those records reach the queue until seven cycles after the first cycle of the resync
    // step; the one in the output register then is held back by the gate on rec_valid.
    logic        start_resync;
    logic [2:0]  mute;
    logic        muted;
    logic        out_valid;

    // Register the start of the resync step from the timebase's next values, so that the far
    // timebase does not drive the decision
    always_ff @(posedge clk)
        start_resync <= resync_next && step_first_next && !rst;

    assign muted        = start_resync || mute != 3'd0;
    assign rec_valid    = out_valid && !start_resync;

    always_ff @(posedge clk) begin
        if (rst)
            mute <= 3'd0;
        else if (start_resync)
            mute <= 3'd7;
        else if (mute != 3'd0)
            mute <= mute - 3'd1;
    end

    // Decide the fate of each record in order
    logic [S-1:0] keep;
    logic [S-1:0] late;
    logic [S-1:0] full;
    logic [2:0]   room;
    logic [23:0]  word [BANKS];
    logic [2:0]   fits [S];

    assign room   = {waiting <= 5'd29, waiting <= 5'd30, 1'b1};
    assign bypass = waiting == 5'd0;

    // Set bit k of fits when the record meets its deadline with waiting + k records ahead
    for (genvar i = 0; i < S; i++) begin : g_fits
        assign fits[i] = 3'(take_fits[i] >> pushed);
    end

    always_comb begin
        logic [1:0] kept;
        kept = 2'd0;
        for (int i = 0; i < S; i++) begin
            late[i] = take_valid[i] && !muted && !fits[i][kept];
            full[i] = take_valid[i] && !muted && fits[i][kept] && !room[kept];
            keep[i] = take_valid[i] && !muted && fits[i][kept] && room[kept];
            kept    = kept + {1'b0, keep[i]};
        end
        for (int i = 0; i < BANKS; i++)
            word[i] = (i < S) ? {take_data[i * 12 +: 12], take_xing[i * 12 +: 12]} : 24'd0;
    end

    // Count the leading late records and the kept ones
    logic [1:0] first_kept;
    logic [1:0] kept_count;
    logic       out_load;
    logic [1:0] push_first;
    logic [1:0] push_count;

    always_comb begin
        first_kept = 2'd0;
        for (int i = 0; i < S; i++)
            if (late[i])
                first_kept = 2'(i + 1);
        kept_count = 2'($countones(keep));
        out_load   = bypass && kept_count != 2'd0;
        push_first = first_kept + {1'b0, out_load};
        push_count = kept_count - {1'b0, out_load};
    end

    // Store the waiting records in four banks by position modulo 4
    // The banks are written a cycle after the decision, from registers, so that the decision ends
    // at flip-flops instead of at the write ports of the LUT RAM. A record pushed in one cycle can
    // be the head in the next, before its bank holds it, and is then read from those registers.
    logic [23:0] later_word [BANKS];
    logic [1:0]  later_first;
    logic [4:0]  later_tail;
    logic [23:0] bank_word  [BANKS];

    always_ff @(posedge clk) begin
        for (int i = 0; i < BANKS; i++)
            later_word[i] <= word[i];
        later_first <= push_first;
        later_tail  <= tail;
    end

    for (genvar e = 0; e < BANKS; e++) begin : g_bank
        logic [23:0] mem [8];
        logic [1:0]  index;
        logic [1:0]  pick;
        logic [2:0]  place;
        logic        write;

        // Put the record pushed index-th in the last cycle into this bank
        assign index = 2'(e) - later_tail[1:0];
        assign pick  = later_first + index;
        assign place = 3'((later_tail + {3'd0, index}) >> 2);
        assign write = {1'b0, index} < {1'b0, pushed};

        always_ff @(posedge clk) begin
            if (write)
                mem[place] <= later_word[pick];
        end

        assign bank_word[e] = mem[head[4:2]];
    end

    assign head_word = (head == later_tail && pushed != 2'd0) ? later_word[later_first]
                                                               : bank_word[head[1:0]];

    always_ff @(posedge clk) begin
        if (rst || start_resync) begin
            pushed      <= 2'd0;
            head        <= 5'd0;
            tail        <= 5'd0;
            waiting     <= 5'd0;
            out_valid   <= 1'b0;
            dropped_inc <= 2'd0;
            full_inc    <= 2'd0;
        end else begin
            pushed      <= push_count;
            tail        <= tail + {3'd0, push_count};
            dropped_inc <= 2'($countones(late));
            full_inc    <= 2'($countones(full));
            if (!bypass) begin
                head      <= head + 5'd1;
                waiting   <= waiting - 5'd1 + {3'd0, push_count};
                out_valid <= 1'b1;
                {rec_data, rec_xing} <= head_word;
            end else begin
                waiting   <= {3'd0, push_count};
                out_valid <= out_load;
                {rec_data, rec_xing} <= word[first_kept];
            end
        end
    end
endmodule
