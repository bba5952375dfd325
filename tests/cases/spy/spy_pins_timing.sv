// Timing wrapper for spy_capture on its SDRAM pins

// The SDRAM ports keep their pins, so the pin registers, the clock ODDRX1F and
// the data tristate drivers are placed in the bank 1 I/O cells. The other
// inputs are loaded serially from one pin in each clock, and the other outputs
// are registered and folded into one pin, so that nothing is trimmed.
module spy_pins_timing (
    input  logic        clk_core_pin,
    input  logic        clk_sdram_pin,
    input  logic        clk_eth_pin,
    input  logic        serial_core,
    input  logic        serial_sdram,
    input  logic        serial_eth,
    output logic        fold_sdram,
    output logic        fold_eth,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [1:0]  sdram_dqm,
    inout  wire  [15:0] sdram_dq
);
    // Load the clk_core inputs
    logic [133:0] core_in;

    always_ff @(posedge clk_core_pin)
        core_in <= {core_in[132:0], serial_core};

    // Load the clk_sdram inputs
    logic [43:0] sdram_in;

    always_ff @(posedge clk_sdram_pin)
        sdram_in <= {sdram_in[42:0], serial_sdram};

    // Load the clk_eth inputs
    logic [35:0] eth_in;

    always_ff @(posedge clk_eth_pin)
        eth_in <= {eth_in[34:0], serial_eth};

    logic             spy_in_reset;
    logic             capture_running;
    logic             spy_reg_ack;
    logic [31:0]      spy_reg_rdata;
    logic             spy_read_ack;
    logic             spy_read_busy;
    logic             spy_word_valid;
    logic [31:0]      spy_word;
    logic [3:0][31:0] board_words;

    for (genvar b = 0; b < 4; b++) begin : g_board
        assign board_words[b] = core_in[31:0] ^ {core_in[133:130], 28'd0} ^ 32'(b);
    end

    spy_capture u_spy (
        .clk_core        (clk_core_pin),
        .rst_core        (core_in[133]),
        .board_spy_valid (core_in[129:126]),
        .board_spy_word  (board_words),
        .clk_sdram       (clk_sdram_pin),
        .rst_spy         (sdram_in[43]),
        .spy_in_reset    (spy_in_reset),
        .capture_running (capture_running),
        .spy_reg_req     (sdram_in[42]),
        .spy_reg_we      (sdram_in[41]),
        .spy_reg_addr    (sdram_in[40:33]),
        .spy_reg_wdata   (sdram_in[31:0]),
        .spy_reg_ack     (spy_reg_ack),
        .spy_reg_rdata   (spy_reg_rdata),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq),
        .clk_eth         (clk_eth_pin),
        .rst_eth         (eth_in[35]),
        .spy_read_req    (eth_in[34]),
        .spy_read_addr   (eth_in[22:0]),
        .spy_read_count  (eth_in[31:23]),
        .spy_read_ack    (spy_read_ack),
        .spy_read_busy   (spy_read_busy),
        .spy_word_valid  (spy_word_valid),
        .spy_word        (spy_word),
        .spy_word_ready  (eth_in[33])
    );

    // Fold the outputs into one pin a clock. The readout word comes straight
    // from the EBR, so it is registered before the fold, as a user must.
    logic [34:0] eth_out;

    always_ff @(posedge clk_sdram_pin)
        fold_sdram <= ^{spy_in_reset, capture_running, spy_reg_ack, spy_reg_rdata};

    always_ff @(posedge clk_eth_pin) begin
        eth_out  <= {spy_read_ack, spy_read_busy, spy_word_valid, spy_word};
        fold_eth <= ^eth_out;
    end
endmodule
