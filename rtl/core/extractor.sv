// Cluster extractor

module extractor #(
    parameter int S      = 3,
    parameter int GROUPS = 16
) (
    input  logic                   clk,
    input  logic                   rst,
    input  logic                   step_first,
    input  logic [11:0]            bx,
    input  logic                   resync,
    input  logic [5:0]             close_delay,

    // Plane summaries from the array
    input  logic [GROUPS-1:0]      group_emitted,
    input  logic [GROUPS*4-1:0]    start_count,
    input  logic [GROUPS-1:0]      cut_next,
    input  logic [GROUPS-1:0]      lead_cut,

    // Next pick, registered by every group of the array
    output logic [3:0]             slot_next,
    output logic                   pick_valid_next,
    output logic [3:0]             pick_slot_next,
    output logic [3:0]             pick_group_next,
    output logic                   pick_type_next,
    output logic [2:0]             pick_rank_next,

    // Picked cluster, aligned with the cluster lanes of the array
    output logic                   cluster_valid,
    output logic [3:0]             cluster_group,
    output logic [11:0]            cluster_oldest,

    output logic [7:0]             overrun_inc,
    output logic [7:0]             expired_inc,
    output logic                   cluster_inc
);

    // Number the plane slots
    // The summaries of one plane arrive in four successive cycles: the emitted groups, then
    // the start counts and cut flags, then the lead cuts, and last the plane total.
    logic [3:0]  newest;
    logic        write_step;
    logic [3:0]  overwrite_slot;

    assign write_step     = !step_first;
    assign overwrite_slot = newest + 4'd1;
    assign slot_next      = write_step ? overwrite_slot : newest;

    // Find the plane that leaves in this step
    // A plane whose oldest crossing N can no longer be written by the first cycle of step N + 60
    // expires: the last pick that meets it is made in the second cycle of step N + 56, seven cycles
    // before its port cycle, and the plane leaves in that cycle. That is the plane of step bx - a
    // with a = 57 - D - S, and during step bx the plane of step j has slot newest + 2 + j - bx. When
    // a is 17 or more the plane is overwritten first, in the second cycle of step j + 17, which is
    // slot newest + 1. Either way its remaining clusters leave without a cycle.
    logic [6:0] lifetime_next;
    logic [3:0] lifetime;
    logic       expiring;
    logic [3:0] kill_slot;

    assign lifetime_next = 7'd57 - {1'b0, close_delay} - 7'(S);

    // Register the slot in the first cycle of the step, since it is needed only in the second, and
    // newest changes only at the end of the second
    always_ff @(posedge clk) begin
        lifetime <= lifetime_next[3:0];
        expiring <= lifetime_next < 7'd17;
        if (step_first)
            kill_slot <= expiring ? newest + 4'd2 - lifetime : newest + 4'd1;
    end

    // Empty the planes at a resync
    // The pick of each cycle is made two cycles later, so the picks for the last two cycles
    // before a resync fall in the resync step itself and the planes go at the end of it.
    logic flush;

    always_ff @(posedge clk)
        flush <= resync && step_first && !rst;

    // Note the oldest crossing of each step
    logic [11:0] oldest_step;
    logic [11:0] oldest_prev;

    always_ff @(posedge clk) begin
        if (write_step) begin
            oldest_step <= bx - {6'd0, close_delay} - 12'(S - 1);
            oldest_prev <= oldest_step;
        end
    end

    // Store the plane summaries
    // The oldest crossing and the total are stored inverted, so that an inverter LUT sits between
    // each LUT RAM output and the register that takes it. Without it the output reached the
    // register of its own slice directly and failed hold by 0.086 ns once clock skew was counted.
    logic [GROUPS*4-1:0]           count_mem  [16];
    logic [GROUPS-1:0]             group_mem  [16];
    logic [GROUPS-1:0]             cut_mem    [16];
    logic [GROUPS-1:0]             lead_mem   [16];
    logic [11:0]                   oldest_mem [16];
    logic [7:0]                    total_mem  [16];
    logic [GROUPS*4-1:0]           count_q;
    logic [GROUPS-1:0]             lead_q;
    logic [GROUPS-1:0]             groups_now;
    logic [3:0]                    lowest_emitted;
    logic [7:0]                    total;

    always_comb begin
        lowest_emitted = 4'd0;
        for (int g = GROUPS - 1; g >= 0; g--)
            if (group_emitted[g])
                lowest_emitted = 4'(g);
    end

    always_comb begin
        total = 8'($countones(lead_q));
        for (int g = 0; g < GROUPS; g++)
            total = total + {4'd0, count_q[g * 4 +: 4]};
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_groups
        assign groups_now[g] = start_count[g * 4 +: 4] != 4'd0;
    end

    always_ff @(posedge clk) begin
        if (write_step) begin
            lead_mem[newest] <= lead_cut;
            lead_q           <= lead_cut;
        end else begin
            count_mem[newest]        <= start_count;
            group_mem[newest]        <= groups_now;
            cut_mem[newest]          <= cut_next;
            oldest_mem[newest]       <= ~oldest_prev;
            total_mem[newest - 4'd1] <= ~total;
            count_q                  <= start_count;
        end
    end

    // Queue the planes that hold clusters, oldest first
    // The head is the plane being extracted; the next entry is ready for the switch, so that
    // the last cluster of one plane and the first of the next go out in consecutive cycles.
    logic [3:0] queue_slot  [16];
    logic [3:0] queue_group [16];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;

    // Hold the current pick
    logic        cur_valid;
    logic        cur_gone;
    logic [3:0]  cur_slot = 4'd0;
    logic [3:0]  cur_group;
    logic        cur_type;
    logic [2:0]  cur_rank;
    logic [7:0]  cur_taken;

    logic [GROUPS*4-1:0]    plane_count;
    logic [GROUPS-1:0]      plane_groups;
    logic [GROUPS-1:0]      plane_cut;
    logic [GROUPS-1:0]      plane_lead;

    assign plane_count  = count_mem[cur_slot];
    assign plane_groups = group_mem[cur_slot];
    assign plane_cut    = cut_mem[cur_slot];
    assign plane_lead   = lead_mem[cur_slot];

    // Choose the next cluster of the current plane
    // Clusters of one plane go by first strip: within a group the cut cluster, if any,
    // comes before the clusters of the run starts, which go in rank order.
    logic        next_found;
    logic [3:0]  next_group;
    logic        next_type;
    logic [2:0]  next_rank;
    logic [3:0]  above_group;
    logic        above_found;
    logic [3:0]  group_count;
    logic [3:0]  group_up;
    logic        more_starts;
    logic        cut_above;
    logic        lead_above;

    always_comb begin
        above_found = 1'b0;
        above_group = 4'd0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
            if (plane_groups[g] && 4'(g) > cur_group) begin
                above_found = 1'b1;
                above_group = 4'(g);
            end
        end
    end

    assign group_count = plane_count[cur_group * 4 +: 4];
    assign group_up    = cur_group + 4'd1;
    assign more_starts = cur_type ? ({1'b0, cur_rank} + 4'd1 < group_count) : (group_count != 4'd0);
    assign cut_above   = cur_type && plane_cut[cur_group];
    assign lead_above  = !cur_type && cur_group != 4'(GROUPS - 1) && plane_lead[group_up];

    always_comb begin
        next_found = cur_valid && !cur_gone;
        next_group = cur_group;
        next_type  = 1'b1;
        next_rank  = 3'd0;
        if (more_starts) begin
            next_rank = cur_type ? cur_rank + 3'd1 : 3'd0;
        end else if (cut_above || lead_above) begin
            next_group = group_up;
            next_type  = 1'b0;
        end else if (above_found) begin
            next_group = above_group;
        end else begin
            next_found = 1'b0;
        end
    end

    // Switch to the next plane when the current one is done
    logic       in_plane;
    logic [3:0] switch_index;
    logic       switch_ready;
    logic       leave;

    assign in_plane     = cur_valid && !cur_gone;
    assign switch_index = in_plane ? queue_head + 4'd1 : queue_head;
    assign switch_ready = in_plane ? (queue_count >= 5'd2) : (queue_count != 5'd0);
    assign leave        = in_plane && !next_found;

    // The reset is folded into the valid bit here, where the search makes it, so that every copy
    // loads it straight. With the reset applied at each copy instead, synthesis merged the
    // seventeen equal gates into one, which the placer put away from both the search and the
    // copies (variant A, seed 3 of the release map, 2.7 ns of routing after it).
    always_comb begin
        if (next_found) begin
            pick_valid_next = 1'b1;
            pick_slot_next  = cur_slot;
            pick_group_next = next_group;
            pick_type_next  = next_type;
            pick_rank_next  = next_rank;
        end else begin
            pick_valid_next = switch_ready;
            pick_slot_next  = queue_slot[switch_index];
            pick_group_next = queue_group[switch_index];
            pick_type_next  = 1'b1;
            pick_rank_next  = 3'd0;
        end
        if (rst)
            pick_valid_next = 1'b0;
    end

    // Advance the pick and retire planes
    // The slot written at the end of this cycle loses whatever clusters it still holds.
    logic [7:0] taken_next;
    logic       kill;
    logic       push;
    logic [1:0] pop;
    logic       stay_old;
    logic       enter_old;

    // A plane can finish and the next one be overwritten in the same cycle, so two leave.
    assign stay_old   = cur_slot == kill_slot;
    assign enter_old  = switch_ready && queue_slot[switch_index] == kill_slot;
    assign taken_next = next_found ? cur_taken + 8'd1 : 8'd1;
    assign kill       = write_step && (next_found ? stay_old : enter_old);
    assign push       = write_step && group_emitted != '0 && !flush;
    assign pop        = {1'b0, leave} + {1'b0, kill};

    always_ff @(posedge clk) begin
        if (rst) begin
            newest      <= 4'd0;
            queue_head  <= 4'd0;
            queue_tail  <= 4'd0;
            queue_count <= 5'd0;
            cur_gone    <= 1'b0;
            cluster_inc <= 1'b0;
        end else begin
            cur_taken   <= taken_next;
            cur_gone    <= kill;
            cluster_inc <= pick_valid_next;
            if (write_step)
                newest <= overwrite_slot;
            queue_head  <= queue_head + {2'd0, pop};
            if (push)
                queue_tail <= queue_tail + 4'd1;
            queue_count <= queue_count + {4'd0, push} - {3'd0, pop};
            if (flush) begin
                queue_head  <= queue_tail;
                queue_count <= 5'd0;
                cur_gone    <= 1'b1;
            end
        end
    end

    // Load the pick
    // The strip array keeps copies of these, which must match them in every cycle, so the slot
    // powers up as its copies do and the rest of the pick loads in reset too. The values matter
    // only while cur_valid is set. The keep stops synthesis from merging these registers into
    // one of the copies, which would leave the search reading a register beside a far group.
    (* keep *) always_ff @(posedge clk) begin
        cur_valid <= pick_valid_next;
        cur_slot  <= pick_slot_next;
        cur_group <= pick_group_next;
        cur_type  <= pick_type_next;
        cur_rank  <= pick_rank_next;
    end

    always_ff @(posedge clk) begin
        if (push) begin
            queue_slot[queue_tail]  <= overwrite_slot;
            queue_group[queue_tail] <= lowest_emitted;
        end
    end

    // Count the clusters lost to an overwrite
    // The slot goes to the new plane at once, so the old total is read in the kill cycle.
    logic [7:0] over_total;
    logic [7:0] over_taken;
    logic       over_now;

    always_ff @(posedge clk) begin
        over_total  <= ~total_mem[kill_slot];
        over_taken  <= taken_next;
        over_now    <= kill && !expiring && !rst;
        overrun_inc <= (over_now && !rst) ? over_total - over_taken : 8'd0;
    end

    // Count the clusters lost to an expiry four cycles later
    // A plane can expire two steps after its emission, before its total is stored in the second step
    // after the emission, so the count waits until the total is there.
    logic [3:0] kill_q;
    logic [7:0] kill_taken [4];
    logic [3:0] kill_at    [4];
    logic [7:0] kill_total;
    logic       count_now;
    logic [7:0] count_taken;

    always_ff @(posedge clk) begin
        kill_q        <= rst ? 4'd0 : {kill_q[2:0], kill && expiring};
        kill_taken[0] <= taken_next;
        kill_at[0]    <= kill_slot;
        for (int i = 1; i < 4; i++) begin
            kill_taken[i] <= kill_taken[i - 1];
            kill_at[i]    <= kill_at[i - 1];
        end
        kill_total  <= ~total_mem[kill_at[3]];
        count_now   <= kill_q[3] && !rst;
        count_taken <= kill_taken[3];
        expired_inc <= (count_now && !rst) ? kill_total - count_taken : 8'd0;
    end

    // Align the picked cluster with the array output
    logic        hold_valid;
    logic [3:0]  hold_group;
    logic [11:0] hold_oldest;

    always_ff @(posedge clk) begin
        hold_valid     <= cur_valid && !rst;
        hold_group     <= cur_group;
        hold_oldest    <= ~oldest_mem[cur_slot];
        cluster_valid  <= hold_valid && !rst;
        cluster_group  <= hold_group;
        cluster_oldest <= hold_oldest;
    end
endmodule
