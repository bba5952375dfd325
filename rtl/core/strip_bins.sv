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

    // Find the earliest bin that holds a hit
    // In the compare of the resync step every bin reads empty, which empties the array.
    logic [11:0]     held_time [HELD];
    logic [HELD-1:0] held_valid;
    logic [HELD-1:0] pending;
    logic            newest_live;
    logic [JW-1:0]   hit_bin_q;

    assign newest_live = newest_valid && !flush;

    always_comb begin
        hit_bin   = JW'(S - 1);
        hit_time  = newest_time;
        hit_valid = newest_live;
        for (int i = HELD - 1; i >= 0; i--) begin
            if (held_valid[i]) begin
                hit_bin   = JW'(i);
                hit_time  = held_time[i];
                hit_valid = !flush;
            end
        end
    end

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
            for (int i = 0; i < HELD; i++)
                held_valid[i] <= pending[i] && !(remove && hit_bin_q == JW'(i + 1));
        end
    end

    always_ff @(posedge clk) begin
        if (!bus_last) begin
            hit_bin_q <= hit_bin;
            for (int i = 0; i < HELD; i++)
                held_time[i] <= (i < HELD - 1) ? held_time[(i + 1) % HELD] : newest_time;
        end
    end
endmodule
