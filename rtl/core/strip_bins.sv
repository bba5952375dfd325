// Strip bins of one end

module strip_bins #(
    parameter int S       = 3,
    parameter int CHANNEL = 0,
    parameter int JW      = $clog2(S)
) (
    input  logic             clk,
    input  logic             rst,

    // Bin delivery from the window builder
    input  logic [3:0]       bus_valid,
    input  logic [3:0][4:0]  bus_channel,
    input  logic [3:0][11:0] bus_time,
    input  logic             bus_last,
    input  logic             flush,

    // Hit in the earliest bin that holds one, valid in the compare cycle
    output logic             hit_valid,
    output logic [JW-1:0]    hit_bin,
    output logic [11:0]      hit_time,

    // Take that hit out at the emission, unless it sits in the oldest bin, which leaves anyway
    input  logic             remove
);

    localparam int HELD = S - 1;

    // Load the newest bin, first slot in arrival order
    logic [3:0]  slot_match;
    logic [11:0] slot_time [4];
    logic        load_hit;
    logic [11:0] load_time;
    logic [11:0] newest_time;
    logic        newest_valid;

    for (genvar q = 0; q < 4; q++) begin : g_slot
        assign slot_match[q] = bus_valid[q] && bus_channel[q] == 5'(CHANNEL);
        assign slot_time[q]  = bus_time[q];
    end

    always_comb begin
        load_hit  = 1'b0;
        load_time = slot_time[3];
        for (int q = 3; q >= 0; q--) begin
            if (slot_match[q]) begin
                load_hit  = 1'b1;
                load_time = slot_time[q];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            newest_valid <= 1'b0;
        else if (!bus_last || !newest_valid)
            newest_valid <= load_hit;
        if (!bus_last || !newest_valid)
            newest_time <= load_time;
    end

    // Keep the earliest held bin that holds a hit
    // The choice among the held bins for the next compare is made at the emission, from what
    // stays in them, and kept in registers, so that the compare cycle only chooses between it and
    // the newest bin. Both outcomes of the emission are prepared, so that the removal only selects
    // between them at the end. The newest bin stays out of the choice because it can still load
    // from the bus in the emission cycle. In the compare of the resync step every bin reads
    // empty, which empties the array.
    logic [11:0]     held_time [HELD];
    logic [HELD-1:0] held_valid;
    logic [HELD-1:0] held_next;
    logic [HELD-1:0] held_gone;
    logic [HELD-1:0] pending;
    logic            newest_live;
    logic            keep_valid;
    logic [JW-1:0]   keep_bin;
    logic [11:0]     keep_time;
    logic            gone_valid;
    logic [JW-1:0]   gone_bin;
    logic [11:0]     gone_time;
    logic            chosen_valid;
    logic [JW-1:0]   chosen_bin;
    logic [11:0]     chosen_time;
    logic [JW-1:0]   hit_bin_q;

    assign newest_live = newest_valid && !flush;

    for (genvar i = 0; i < HELD; i++) begin : g_next
        assign held_gone[i] = pending[i] && hit_bin_q != JW'(i + 1);
        assign held_next[i] = remove ? held_gone[i] : pending[i];
    end

    always_comb begin
        keep_bin   = JW'(HELD - 1);
        keep_time  = held_time[HELD - 1];
        keep_valid = 1'b0;
        gone_bin   = JW'(HELD - 1);
        gone_time  = held_time[HELD - 1];
        gone_valid = 1'b0;
        for (int i = HELD - 1; i >= 0; i--) begin
            if (pending[i]) begin
                keep_bin   = JW'(i);
                keep_time  = held_time[i];
                keep_valid = 1'b1;
            end
            if (held_gone[i]) begin
                gone_bin   = JW'(i);
                gone_time  = held_time[i];
                gone_valid = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            chosen_valid <= 1'b0;
        else if (bus_last)
            chosen_valid <= remove ? gone_valid : keep_valid;
        if (bus_last) begin
            chosen_bin  <= remove ? gone_bin : keep_bin;
            chosen_time <= remove ? gone_time : keep_time;
        end
        if (!bus_last)
            hit_bin_q <= hit_bin;
    end

    assign hit_valid = (chosen_valid || newest_valid) && !flush;
    assign hit_bin   = chosen_valid ? chosen_bin : JW'(S - 1);
    assign hit_time  = chosen_valid ? chosen_time : newest_time;

    // Shift the bins at the compare and settle their valid bits at the emission
    // The held values shift at the compare, since the oldest hit always leaves in this
    // step; their valid bits follow at the emission, once it is known what stayed.
    always_ff @(posedge clk) begin
        if (rst) begin
            held_valid <= '0;
            pending    <= '0;
        end else if (!bus_last) begin
            for (int i = 0; i < HELD; i++)
                pending[i] <= !flush && ((i < HELD - 1) ? held_valid[(i + 1) % HELD] : newest_live);
        end else begin
            held_valid <= held_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!bus_last)
            for (int i = 0; i < HELD; i++)
                held_time[i] <= (i < HELD - 1) ? held_time[(i + 1) % HELD] : newest_time;
    end

`ifndef SYNTHESIS
    // Check the held choice against the bins themselves in every compare cycle
    logic          direct_valid;
    logic [JW-1:0] direct_bin;
    logic [11:0]   direct_time;

    always_comb begin
        direct_bin   = JW'(S - 1);
        direct_time  = newest_time;
        direct_valid = newest_valid;
        for (int i = HELD - 1; i >= 0; i--) begin
            if (held_valid[i]) begin
                direct_bin   = JW'(i);
                direct_time  = held_time[i];
                direct_valid = 1'b1;
            end
        end
    end

    always @(posedge clk)
        if (!rst && !bus_last && ((chosen_valid || newest_valid) != direct_valid ||
                                  (direct_valid && (hit_bin != direct_bin || hit_time != direct_time))))
            $error("strip_bins: channel %0d holds bin %0d, the bins give bin %0d", CHANNEL,
                   (chosen_valid || newest_valid) ? int'(hit_bin) : -1,
                   direct_valid ? int'(direct_bin) : -1);
`endif
endmodule
