// RGMII receive capture

module rgmii_rx (
    input  logic        rgmii_rxc,
    input  logic [3:0]  rgmii_rxd,
    input  logic        rgmii_rx_ctl,
    input  logic        rst,

    output logic        entry_valid,
    output logic [10:0] entry,
    input  logic        entry_ready
);
    // Capture both edges in the I/O registers
    logic [4:0] pins;
    logic [4:0] rise;
    logic [4:0] fall;

    assign pins = {rgmii_rx_ctl, rgmii_rxd};

    for (genvar i = 0; i < 5; i++) begin : g_pin
        IDDRX1F u_iddr (
            .D    (pins[i]),
            .SCLK (rgmii_rxc),
            .RST  (1'b0),
            .Q0   (rise[i]),
            .Q1   (fall[i])
        );
    end

    // Decode data valid and error
    // RX_CTL carries DV on the rising edge and DV xor ER on the falling edge.
    logic       data_valid;
    logic       data_error;
    logic [7:0] data;

    always_ff @(posedge rgmii_rxc) begin
        data_valid <= rise[4];
        data_error <= rise[4] ^ fall[4];
        data       <= {fall[3:0], rise[3:0]};
    end

    // Write each frame into the FIFO with first and last marks
    // A frame is taken only from its first byte, so after a reset or a refused
    // write the receiver skips to the next gap. The first byte written after a
    // gap carries the first mark, which also ends a frame whose last mark was
    // lost. A refused preamble byte ahead of that first write is only dropped,
    // so a FIFO port that reopens during the preamble still gets the frame.
    logic armed;
    logic in_frame;
    logic preamble;

    assign preamble = data == 8'h55 && !data_error;

    always_ff @(posedge rgmii_rxc) begin
        if (rst) begin
            armed    <= 1'b0;
            in_frame <= 1'b0;
        end else if (!data_valid) begin
            armed    <= 1'b1;
            in_frame <= 1'b0;
        end else if (armed && !entry_ready) begin
            if (in_frame || !preamble) begin
                armed    <= 1'b0;
                in_frame <= 1'b0;
            end
        end else if (armed) begin
            in_frame <= 1'b1;
        end
    end

    // Entry: {first, last, error, byte}
    always_comb begin
        entry_valid = 1'b0;
        entry       = '0;
        if (!rst && armed && data_valid) begin
            entry_valid = 1'b1;
            entry       = {!in_frame, 1'b0, data_error, data};
        end else if (!rst && armed && in_frame && !data_valid) begin
            entry_valid = 1'b1;
            entry       = {1'b0, 1'b1, 1'b0, 8'h00};
        end
    end
endmodule
