// Record queue

module record_queue #(
    parameter int S = 3
) (
    input  logic            clk,
    input  logic            rst,
    input  logic            step_first,
    input  logic            resync,

    // Up to S records per cycle, in order, each with its budget: the largest number of records
    // that may stand ahead of it for it to reach the port within the step of its deadline, or a
    // negative value when it can no longer meet that deadline
    input  logic [S-1:0]    in_valid,
    input  logic [S*12-1:0] in_data,
    input  logic [S*12-1:0] in_xing,
    input  logic [S*8-1:0]  in_budget,

    // One record per cycle to the packet builder
    output logic            rec_valid,
    output logic [11:0]     rec_data,
    output logic [11:0]     rec_xing,

    // Records dropped in the last cycle: too late for the deadline, or 32 records ahead
    output logic [1:0]      dropped_inc,
    output logic [1:0]      full_inc
);

    // Thirty-one waiting records behind the output register make the 32 entries
    // A record that is given the port takes it in cycle c + 1 + p, where c is the cycle in which
    // it arrives and p the number of records ahead of it: those waiting and those kept before it
    // in the same cycle. A record with p above its budget would reach the port after its deadline
    // and is dropped here, so it takes no port cycle; one with p of 32 or more finds the queue
    // full. A dropped record moves no later record.
    localparam int BANKS = 4;

    logic [4:0]  head;
    logic [4:0]  tail;
    logic [4:0]  waiting;
    logic [23:0] head_word;
    logic        bypass;

    // Drop the records of clusters extracted before a resync
    // Those records reach the queue until six cycles after the first cycle of the resync
    // step; the one in the output register then is held back by the gate on rec_valid.
    logic        start_resync;
    logic [2:0]  mute;
    logic        muted;
    logic        out_valid;

    assign start_resync = resync && step_first;
    assign muted        = start_resync || mute != 3'd0;
    assign rec_valid    = out_valid && !start_resync;

    always_ff @(posedge clk) begin
        if (rst)
            mute <= 3'd0;
        else if (start_resync)
            mute <= 3'd6;
        else if (mute != 3'd0)
            mute <= mute - 3'd1;
    end

    // Decide the fate of each record in order
    // Each record compares its slack, the budget less the records waiting, with the number k of
    // records kept before it in this cycle, for every k at once, so that no adder sits in the chain
    // from one record's fate to the next. k records fill the queue when waiting + k reaches 32.
    logic [S-1:0]      keep;
    logic [S-1:0]      late;
    logic [S-1:0]      full;
    logic [23:0]       word  [S];
    logic signed [8:0] slack [S];
    logic [2:0]        fits  [S];
    logic [2:0]        room;

    assign room = {waiting <= 5'd29, waiting <= 5'd30, 1'b1};

    for (genvar i = 0; i < S; i++) begin : g_slack
        assign word[i]  = {in_data[i * 12 +: 12], in_xing[i * 12 +: 12]};
        assign slack[i] = 9'(signed'(in_budget[i * 8 +: 8])) - signed'({4'd0, waiting});
        assign fits[i]  = {slack[i] >= 9'sd2, slack[i] >= 9'sd1, slack[i] >= 9'sd0};
    end

    always_comb begin
        logic [1:0] kept;
        kept = 2'd0;
        for (int i = 0; i < S; i++) begin
            late[i] = in_valid[i] && !muted && !fits[i][kept];
            full[i] = in_valid[i] && !muted && fits[i][kept] && !room[kept];
            keep[i] = in_valid[i] && !muted && fits[i][kept] && room[kept];
            kept    = kept + {1'b0, keep[i]};
        end
    end

    // Pack the kept records, the first one to the output register when nothing waits
    logic [23:0] push_word [BANKS];
    logic [1:0]  push_count;
    logic        out_load;
    logic [23:0] out_word;

    always_comb begin
        int n;
        n          = 0;
        out_load   = 1'b0;
        out_word   = word[0];
        for (int i = 0; i < BANKS; i++)
            push_word[i] = word[0];
        for (int i = 0; i < S; i++) begin
            if (keep[i]) begin
                if (bypass && !out_load) begin
                    out_load = 1'b1;
                    out_word = word[i];
                end else begin
                    push_word[n] = word[i];
                    n = n + 1;
                end
            end
        end
        push_count = 2'(n);
    end

    assign bypass = waiting == 5'd0;

    // Store the waiting records in four banks by position modulo 4
    logic [23:0] bank_word [BANKS];

    for (genvar e = 0; e < BANKS; e++) begin : g_bank
        logic [23:0] mem [8];
        logic [1:0]  index;
        logic [2:0]  place;
        logic        write;

        // The record pushed index-th in this cycle lands in this bank
        assign index = 2'(e) - tail[1:0];
        assign place = 3'((tail + {3'd0, index}) >> 2);
        assign write = {1'b0, index} < {1'b0, push_count};

        always_ff @(posedge clk) begin
            if (write)
                mem[place] <= push_word[index];
        end

        assign bank_word[e] = mem[head[4:2]];
    end

    assign head_word = bank_word[head[1:0]];

    always_ff @(posedge clk) begin
        if (rst || start_resync) begin
            head        <= 5'd0;
            tail        <= 5'd0;
            waiting     <= 5'd0;
            out_valid   <= 1'b0;
            dropped_inc <= 2'd0;
            full_inc    <= 2'd0;
        end else begin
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
                {rec_data, rec_xing} <= out_word;
            end
        end
    end
endmodule
