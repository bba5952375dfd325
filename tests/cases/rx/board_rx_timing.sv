// Timing wrapper for board_rx

// The FE pins of board 0 reach board_rx through real input buffers. The
// register bus and the lane FIFO pops are loaded serially from one pin, and
// every output is registered and folded into one pin, so that nothing is
// trimmed and every port of board_rx sits behind a flip-flop.
module board_rx_timing (
    input  logic       fe_clk_pin,
    input  logic [3:0] fe_lane_pin,
    input  logic       rx_rst_pin,
    input  logic       clk_core_pin,
    input  logic       core_rst_pin,
    input  logic       serial_in,
    output logic       serial_out,
    output logic       locked_out
);
    logic             clk_rx;
    logic [3:0]       lane_locked;
    logic [3:0]       lane_valid;
    logic [3:0][32:0] lane_data;
    logic [3:0]       lane_pop;
    logic             reg_req;
    logic             reg_we;
    logic [19:0]      reg_addr;
    logic [31:0]      reg_wdata;
    logic             reg_ack;
    logic [31:0]      reg_rdata;

    // Load the inputs serially
    logic [57:0] stimulus;

    always_ff @(posedge clk_core_pin)
        stimulus <= {stimulus[56:0], serial_in};

    assign {reg_req, reg_we, reg_addr, reg_wdata, lane_pop} = stimulus[57:0];

    board_rx u_rx (
        .fe_clk      (fe_clk_pin),
        .fe_lane     (fe_lane_pin),
        .rx_rst      (rx_rst_pin),
        .clk_rx      (clk_rx),
        .lane_locked (lane_locked),
        .clk_core    (clk_core_pin),
        .core_rst_next  (core_rst_pin),
        .core_rst_local (),
        .clk_request      (clk_core_pin),
        .rx_reset_request (1'b0),
        .rx_reset_next    (),
        .lane_valid  (lane_valid),
        .lane_data   (lane_data),
        .lane_pop    (lane_pop),
        .reg_req     (reg_req),
        .reg_we      (reg_we),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata)
    );

    // Register the outputs, then fold them in two registered steps
    logic [171:0] captured;
    logic [42:0]  folded;

    always_ff @(posedge clk_core_pin) begin
        captured <= {3'd0, lane_valid, lane_data, reg_ack, reg_rdata};
        for (int i = 0; i < 43; i++)
            folded[i] <= ^captured[4*i +: 4];
        serial_out <= ^folded;
    end

    always_ff @(posedge clk_rx)
        locked_out <= &lane_locked;
endmodule
