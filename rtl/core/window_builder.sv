// Crossing-window builder

module window_builder #(
    parameter logic [5:0] CLOSE_DELAY_DEFAULT = 6'd44
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             step_first_next,
    input  logic [11:0]      bx_next,
    input  logic             resync_next,
    input  logic [5:0]       close_setting,

    input  logic             wb_valid,
    input  logic [31:0]      wb_word,
    input  logic             wb_marker,
    input  logic [1:0]       wb_lane,

    output logic [3:0]       bus_valid,
    output logic [3:0][4:0]  bus_channel,
    output logic [3:0][11:0] bus_time,
    output logic             bus_last,
    output logic             flush,
    output logic [2:0]       duplicate_count,

    output logic             late_inc,
    output logic             overflow_inc,
    output logic             stale_inc,
    output logic             stored_inc
);

    // Copy the core timebase beside the builder
    // The copy is loaded from the timebase's next values, so it equals the
    // timebase outputs in every cycle and the accept logic starts here. It is
    // stored inverted, so that each copy takes its data from an inverter of
    // the core: the packer pairs a flip-flop with the LUT that drives it, and a
    // pair with a LUT of the locked shell could not be placed.
    logic        step_first_n;
    logic [11:0] bx_n;
    logic        resync_n;
    logic        step_first;
    logic [11:0] bx;
    logic        resync;

    (* keep *) always_ff @(posedge clk) begin
        step_first_n <= !step_first_next;
        bx_n         <= ~bx_next;
        resync_n     <= !resync_next;
    end

    assign step_first = !step_first_n;
    assign bx         = ~bx_n;
    assign resync     = !resync_n;

    // Copy the close delay beside the builder
    // The copy loads the pending setting at a resync step as the register block
    // does, from the builder's own timebase copy, so it equals close_delay in
    // every cycle. The two compare values are loaded with it.
    logic [5:0] close_delay;
    logic [5:0] delay_less1;
    logic [5:0] delay_less2;
    logic [5:0] less1_next;
    logic [5:0] less2_next;

    always_comb begin
        less1_next = delay_less1;
        less2_next = delay_less2;
        if (rst) begin
            less1_next = CLOSE_DELAY_DEFAULT - 6'd1;
            less2_next = CLOSE_DELAY_DEFAULT - 6'd2;
        end else if (resync && step_first) begin
            less1_next = close_setting - 6'd1;
            less2_next = close_setting - 6'd2;
        end
    end

    (* keep *) always_ff @(posedge clk) begin
        if (rst)
            close_delay <= CLOSE_DELAY_DEFAULT;
        else if (resync && step_first)
            close_delay <= close_setting;
        delay_less1 <= less1_next;
        delay_less2 <= less2_next;
    end

    // Find the crossings of the two oldest bins a cycle ahead
    // Each equals bx minus its delay in every cycle, so the bin select and the
    // late-hit compare need no subtraction. A hit of either crossing is never
    // late, because the register block keeps the close delay within 16 to 60.
    logic [11:0] next_crossing;
    logic [11:0] after_crossing;

    always_ff @(posedge clk) begin
        next_crossing  <= bx_next - {6'd0, less1_next};
        after_crossing <= bx_next - {6'd0, less2_next};
    end

    // Classify the incoming entry
    // Every word and marker from before a resync reaches the builder by step 43 after it.
    localparam logic [5:0] STALE_STEPS = 6'd44;

    logic        start_resync;
    logic        hit;
    logic [11:0] crossing;
    logic [11:0] age;
    logic [5:0]  bin;
    logic [5:0]  bin_next;
    logic [5:0]  bin_after;
    logic [17:0] entry;
    logic [3:0]  marker_lanes;
    logic [1:0]  owed      [4];
    logic [1:0]  owed_next [4];
    logic [3:0]  stale;
    logic        window_over;
    logic        step_seen;
    logic        owed_clear;
    logic        hit_stale;
    logic        too_late;
    logic        bin_full;
    logic        accept;
    logic        accept_next;
    logic        accept_after;
    logic        to_ram;
    logic [255:0] count;
    logic [3:0]  bin_count;
    logic [2:0]  slot;
    logic [3:0]  next_count;

    assign start_resync = resync && step_first;
    assign hit          = wb_valid && !wb_marker;
    assign crossing     = wb_word[25:14];
    assign entry        = {1'b1, wb_word[31:27], wb_word[13:2]};
    assign age          = bx - crossing;
    assign bin          = crossing[5:0];
    assign bin_next     = next_crossing[5:0];
    assign bin_after    = after_crossing[5:0];
    assign bin_count    = count[bin * 4 +: 4];
    assign bin_full     = bin_count[3];
    assign slot         = bin_count[2:0];
    assign marker_lanes = (wb_valid && wb_marker) ? (4'b0001 << wb_lane) : 4'b0000;
    assign window_over  = (bx[11:6] != 6'd0) || (bx[5:0] >= STALE_STEPS);
    assign hit_stale    = hit && (start_resync || (stale[wb_lane] && !window_over));
    assign too_late     = (age[11:6] != 6'd0) || (age[5:0] >= close_delay);
    assign accept       = hit && !hit_stale && !too_late && !bin_full;
    assign accept_next  = hit && !hit_stale && !bin_full && crossing == next_crossing;
    assign accept_after = hit && !hit_stale && !bin_full && crossing == after_crossing;
    assign to_ram       = accept && !accept_next && !accept_after;
    assign next_count   = count[bin_next * 4 +: 4] + {3'd0, accept_next};

    // Count the markers that each lane still owes
    // A lane sends one marker a resync, behind its words from before it, so a lane that owes
    // any marker still sends old words. A marker in the resync cycle pays an earlier resync.
    // Counts 1 and 2 are exact; a third resync sets 3, which markers no longer lower, so a
    // lane that owes three or more stays stale until the window ends. The counts are held
    // at 0 from step 44 after a resync, when no word or marker from before it is left to
    // come; a compare for at least 44 holds also when a load of the count skips step 44.
    // The data path reset leaves the counts alone, because the FE still sends the markers
    // of the resyncs that come during it. While the timebase is held, in the bus reset, its
    // copy here shows no first cycle in two cycles running, and the counts clear.
    always_ff @(posedge clk)
        step_seen <= step_first;

    assign owed_clear = window_over || (!step_first && !step_seen);

    always_comb begin
        for (int l = 0; l < 4; l++) begin
            owed_next[l] = owed[l];
            if (marker_lanes[l] && (owed[l] == 2'd1 || owed[l] == 2'd2))
                owed_next[l] = owed[l] - 2'd1;
            if (start_resync && owed_next[l] != 2'd3)
                owed_next[l] = owed_next[l] + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        for (int l = 0; l < 4; l++) begin
            if (owed_clear) begin
                owed[l]  <= 2'd0;
                stale[l] <= 1'b0;
            end else begin
                owed[l]  <= owed_next[l];
                stale[l] <= owed_next[l] != 2'd0;
            end
        end
    end

    // Count hits per bin
    // A bin is emptied when its last half goes out, one step before its crossing turns late.
    for (genvar i = 0; i < 64; i++) begin : g_count
        always_ff @(posedge clk) begin
            if (rst || start_resync || (!step_first && bin_next == 6'(i)))
                count[i * 4 +: 4] <= 4'd0;
            else if (accept && bin == 6'(i))
                count[i * 4 +: 4] <= bin_count + 4'd1;
        end
    end

    // Hold the hits of the two oldest bins outside the RAM
    // Hits that arrive in the last two steps of a bin would meet its RAM read, so they
    // bypass the RAM and join the bin on the way out.
    logic        after_valid;
    logic [2:0]  after_slot;
    logic [17:0] after_entry;
    logic        next_valid [3];
    logic [2:0]  next_slot  [3];
    logic [17:0] next_entry [3];

    always_ff @(posedge clk) begin
        if (rst || start_resync) begin
            after_valid   <= 1'b0;
            next_valid[0] <= 1'b0;
            next_valid[1] <= 1'b0;
            next_valid[2] <= 1'b0;
        end else if (step_first) begin
            after_valid   <= accept_after;
            next_valid[2] <= accept_next;
        end else begin
            next_valid[0] <= after_valid;
            next_valid[1] <= accept_after;
            after_valid   <= 1'b0;
            next_valid[2] <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (step_first) begin
            after_slot    <= slot;
            after_entry   <= entry;
            next_slot[2]  <= slot;
            next_entry[2] <= entry;
        end else begin
            next_slot[0]  <= after_slot;
            next_entry[0] <= after_entry;
            next_slot[1]  <= slot;
            next_entry[1] <= entry;
        end
    end

    // Store older hits in two EBRs of 36-bit words
    // Slot {word, ebr, half} of bin b sits in half `half` of word {b, word} of EBR `ebr`.
    logic        write_enable;
    logic        write_ebr;
    logic        write_half;
    logic [6:0]  write_addr;
    logic [17:0] write_entry;
    logic [35:0] write_data;
    logic [6:0]  read_addr;
    logic [35:0] read_word [2];

    always_ff @(posedge clk) begin
        write_enable <= to_ram && !rst;
        write_ebr    <= slot[1];
        write_half   <= slot[0];
        write_addr   <= {bin, slot[2]};
        write_entry  <= entry;
    end

    assign read_addr  = step_first ? {bin_next, 1'b1} : {bin_after, 1'b0};
    assign write_data = {write_entry, write_entry};

    for (genvar e = 0; e < 2; e++) begin : g_ebr
        logic [35:0] mem [128];
        logic [35:0] read_q;
        logic [3:0]  byte_enable;

        initial begin
            for (int i = 0; i < 128; i++)
                mem[i] = 36'd0;
        end

        assign byte_enable = (write_enable && write_ebr == e[0]) ?
                             (write_half ? 4'b1100 : 4'b0011) : 4'b0000;

        always_ff @(posedge clk) begin
            for (int k = 0; k < 4; k++)
                if (byte_enable[k])
                    mem[write_addr][k * 9 +: 9] <= write_data[k * 9 +: 9];
            read_q <= mem[read_addr];
        end

        assign read_word[e] = read_q;
    end

    // Compose the bus word of the next bin
    // The first cycle of a step sends slots 0 to 3, the second slots 4 to 7, and a hit that
    // arrives in the very last cycle takes the first free position of the second half.
    logic [3:0]  bus_valid_next;
    logic [17:0] bus_entry_next [4];

    for (genvar q = 0; q < 4; q++) begin : g_compose
        logic [2:0]  position;
        logic [17:0] stored;
        logic        late_low;

        assign position = {!step_first, 2'(q)};
        assign late_low = !step_first && q == 0 && accept_next && !slot[2];
        assign stored   = read_word[q / 2][(q % 2) * 18 +: 18];

        always_comb begin
            bus_entry_next[q] = stored;
            if (next_valid[0] && next_slot[0] == position)
                bus_entry_next[q] = next_entry[0];
            if (next_valid[1] && next_slot[1] == position)
                bus_entry_next[q] = next_entry[1];
            if (next_valid[2] && next_slot[2] == position)
                bus_entry_next[q] = next_entry[2];
            if (accept_next && slot == position)
                bus_entry_next[q] = entry;
            bus_valid_next[q] = {1'b0, position} < next_count;
            if (late_low) begin
                bus_entry_next[q] = entry;
                bus_valid_next[q] = 1'b1;
            end
            if (start_resync)
                bus_valid_next[q] = 1'b0;
        end

        always_ff @(posedge clk) begin
            bus_channel[q] <= bus_entry_next[q][16:12];
            bus_time[q]    <= bus_entry_next[q][11:0];
        end
    end

    always_ff @(posedge clk) begin
        bus_valid <= rst ? 4'b0000 : bus_valid_next;
        bus_last  <= !step_first;
        flush     <= start_resync;
    end

    // Count second hits of one channel in one bin
    logic [4:0] channel       [4];
    logic [4:0] first_channel [4];
    logic [3:0] first_valid;
    logic [3:0] seen_before;
    logic [3:0] seen_anywhere;
    logic [2:0] first_repeats;

    for (genvar q = 0; q < 4; q++) begin : g_repeat
        logic [3:0] same_now;
        logic [3:0] same_first;

        assign channel[q] = bus_channel[q];

        for (genvar p = 0; p < 4; p++) begin : g_pair
            assign same_now[p]   = (p < q) && bus_valid[p] && channel[p] == channel[q];
            assign same_first[p] = first_valid[p] && first_channel[p] == channel[q];
        end

        assign seen_before[q]   = bus_valid[q] && (same_now != 4'b0000);
        assign seen_anywhere[q] = bus_valid[q] && (same_now != 4'b0000 || same_first != 4'b0000);
    end

    always_ff @(posedge clk) begin
        duplicate_count <= 3'd0;
        if (!bus_last) begin
            first_valid   <= bus_valid;
            for (int q = 0; q < 4; q++)
                first_channel[q] <= channel[q];
            first_repeats <= 3'($countones(seen_before));
        end else if (!start_resync) begin
            duplicate_count <= first_repeats + 3'($countones(seen_anywhere));
        end
        if (rst)
            duplicate_count <= 3'd0;
    end

    // Report each hit's outcome
    always_ff @(posedge clk) begin
        stale_inc    <= hit_stale && !rst;
        late_inc     <= hit && !hit_stale && too_late && !rst;
        overflow_inc <= hit && !hit_stale && !too_late && bin_full && !rst;
        stored_inc   <= accept && !rst;
    end

    logic unused;
    assign unused = ^{wb_word[26], wb_word[1:0]};
endmodule
