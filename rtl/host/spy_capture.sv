// Spy capture into the SDRAM

module spy_capture (
    input  logic             clk_core,
    input  logic             rst_core,
    input  logic [3:0]       board_spy_valid,
    input  logic [3:0][31:0] board_spy_word,

    // The clk_sdram and clk_eth resets also assert the reset synchronizers of
    // the other domains at once, which is why they are used asynchronously too.
    /* verilator lint_off SYNCASYNCNET */
    input  logic             clk_sdram,
    input  logic             rst_spy,
    /* verilator lint_on SYNCASYNCNET */
    output logic             spy_in_reset,
    output logic             capture_running,

    input  logic             spy_reg_req,
    input  logic             spy_reg_we,
    input  logic [7:0]       spy_reg_addr,
    input  logic [31:0]      spy_reg_wdata,
    output logic             spy_reg_ack,
    output logic [31:0]      spy_reg_rdata,

    output logic             sdram_clk,
    output logic             sdram_cke,
    output logic             sdram_cs_n,
    output logic             sdram_ras_n,
    output logic             sdram_cas_n,
    output logic             sdram_we_n,
    output logic [1:0]       sdram_ba,
    output logic [12:0]      sdram_a,
    output logic [1:0]       sdram_dqm,
    inout  wire  [15:0]      sdram_dq,

    /* verilator lint_off SYNCASYNCNET */
    input  logic             clk_eth,
    input  logic             rst_eth,
    /* verilator lint_on SYNCASYNCNET */
    input  logic             spy_read_req,
    input  logic [22:0]      spy_read_addr,
    input  logic [8:0]       spy_read_count,
    output logic             spy_read_ack,
    output logic             spy_read_busy,
    output logic             spy_word_valid,
    output logic [31:0]      spy_word,
    input  logic             spy_word_ready
);
    assign spy_in_reset = rst_spy;

    // Writer and spy FIFO (clk_core to clk_sdram)
    logic        capture_run;
    logic [1:0]  capture_board;
    logic        core_running;
    logic [10:0] push_gray;
    logic        spy_push_valid;
    logic [32:0] spy_push_data;
    logic        spy_push_ready;
    logic        spy_pop_valid;
    logic [32:0] spy_pop_data;
    logic        spy_pop;

    spy_writer u_writer (
        .clk             (clk_core),
        .rst             (rst_core),
        .rst_spy         (rst_spy),
        .board_spy_valid (board_spy_valid),
        .board_spy_word  (board_spy_word),
        .capture_run     (capture_run),
        .capture_board   (capture_board),
        .core_running    (core_running),
        .push_gray       (push_gray),
        .fifo_valid      (spy_push_valid),
        .fifo_data       (spy_push_data),
        .fifo_ready      (spy_push_ready)
    );

    /* verilator lint_off PINCONNECTEMPTY */
    dcfifo #(.WIDTH(33), .DEPTH_LOG2(9)) u_spy_fifo (
        .wr_clk      (clk_core),
        .wr_rst      (rst_core),
        .wr_valid    (spy_push_valid),
        .wr_data     (spy_push_data),
        .wr_ready    (spy_push_ready),
        .wr_overflow (),
        .rd_clk      (clk_sdram),
        .rd_rst      (rst_spy),
        .rd_valid    (spy_pop_valid),
        .rd_data     (spy_pop_data),
        .rd_pop      (spy_pop)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // Control, registers and the SDRAM
    logic        sdram_ready;
    logic        refresh_issued;
    logic        write_valid;
    logic [22:0] write_addr;
    logic [31:0] write_data;
    logic        write_ready;
    logic        read_valid;
    logic [22:0] read_addr;
    logic        read_ready;
    logic        read_data_valid;
    logic [31:0] read_data;
    logic        read_request;
    logic [22:0] read_request_addr;
    logic [8:0]  read_request_count;
    logic        read_done;
    logic        read_busy;
    logic        out_valid;
    logic [31:0] out_data;
    logic        out_ready;

    spy_control u_control (
        .clk                (clk_sdram),
        .rst                (rst_spy),
        .spy_reg_req        (spy_reg_req),
        .spy_reg_we         (spy_reg_we),
        .spy_reg_addr       (spy_reg_addr),
        .spy_reg_wdata      (spy_reg_wdata),
        .spy_reg_ack        (spy_reg_ack),
        .spy_reg_rdata      (spy_reg_rdata),
        .capture_run        (capture_run),
        .capture_board      (capture_board),
        .capture_running    (capture_running),
        .core_running       (core_running),
        .push_gray          (push_gray),
        .fifo_valid         (spy_pop_valid),
        .fifo_data          (spy_pop_data),
        .fifo_pop           (spy_pop),
        .sdram_ready        (sdram_ready),
        .refresh_issued     (refresh_issued),
        .write_valid        (write_valid),
        .write_addr         (write_addr),
        .write_data         (write_data),
        .write_ready        (write_ready),
        .rst_eth            (rst_eth),
        .read_request       (read_request),
        .read_request_addr  (read_request_addr),
        .read_request_count (read_request_count),
        .read_done          (read_done),
        .read_busy          (read_busy),
        .read_valid         (read_valid),
        .read_addr          (read_addr),
        .read_ready         (read_ready),
        .read_data_valid    (read_data_valid),
        .read_data          (read_data),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_ready          (out_ready)
    );

    sdram_ctrl u_sdram (
        .clk             (clk_sdram),
        .rst             (rst_spy),
        .ready           (sdram_ready),
        .refresh_issued  (refresh_issued),
        .write_valid     (write_valid),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .write_ready     (write_ready),
        .read_valid      (read_valid),
        .read_addr       (read_addr),
        .read_ready      (read_ready),
        .read_data_valid (read_data_valid),
        .read_data       (read_data),
        .sdram_clk       (sdram_clk),
        .sdram_cke       (sdram_cke),
        .sdram_cs_n      (sdram_cs_n),
        .sdram_ras_n     (sdram_ras_n),
        .sdram_cas_n     (sdram_cas_n),
        .sdram_we_n      (sdram_we_n),
        .sdram_ba        (sdram_ba),
        .sdram_a         (sdram_a),
        .sdram_dqm       (sdram_dqm),
        .sdram_dq        (sdram_dq)
    );

    // Readout FIFO (clk_sdram to clk_eth) and the request port
    /* verilator lint_off PINCONNECTEMPTY */
    dcfifo #(.WIDTH(32), .DEPTH_LOG2(9)) u_read_fifo (
        .wr_clk      (clk_sdram),
        .wr_rst      (rst_spy),
        .wr_valid    (out_valid),
        .wr_data     (out_data),
        .wr_ready    (out_ready),
        .wr_overflow (),
        .rd_clk      (clk_eth),
        .rd_rst      (rst_eth),
        .rd_valid    (spy_word_valid),
        .rd_data     (spy_word),
        .rd_pop      (spy_word_ready)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    spy_read_port u_read_port (
        .clk                (clk_eth),
        .rst                (rst_eth),
        .spy_read_req       (spy_read_req),
        .spy_read_addr      (spy_read_addr),
        .spy_read_count     (spy_read_count),
        .spy_read_ack       (spy_read_ack),
        .spy_read_busy      (spy_read_busy),
        .read_request       (read_request),
        .read_request_addr  (read_request_addr),
        .read_request_count (read_request_count),
        .read_done          (read_done),
        .read_busy          (read_busy)
    );
endmodule
