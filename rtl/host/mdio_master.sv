// MDIO management master

module mdio_master #(
    parameter int HALF_PERIOD = 25
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        start,
    input  logic        write,
    input  logic [4:0]  phy,
    input  logic [4:0]  register,
    input  logic [15:0] write_data,
    output logic        busy,
    output logic [15:0] read_data,

    output logic        mdc,
    output logic        mdio_out,
    output logic        mdio_enable,
    input  logic        mdio_in
);
    // 32 preamble ones, then start, opcode, addresses, turnaround and data
    logic [63:0] frame;
    logic [63:0] drive;
    logic [5:0]  bit_index;
    logic [5:0]  divider;
    logic        reading;
    logic        mdio_sync;
    logic        rise_next;
    logic        fall_next;

    // Decode the MDC edges a cycle early, because they enable wide registers
    always_ff @(posedge clk) begin
        rise_next <= busy && divider == 6'(HALF_PERIOD - 2);
        fall_next <= busy && divider == 6'(2 * HALF_PERIOD - 2);
    end

    sync_bit u_mdio_sync (
        .clk (clk),
        .rst (1'b0),
        .d   (mdio_in),
        .q   (mdio_sync)
    );

    // Change the line after the falling MDC edge and sample before the rising one
    always_ff @(posedge clk) begin
        if (rst) begin
            busy        <= 1'b0;
            mdc         <= 1'b0;
            mdio_out    <= 1'b1;
            mdio_enable <= 1'b0;
            read_data   <= '0;
        end else if (!busy) begin
            mdc <= 1'b0;
            if (start) begin
                busy        <= 1'b1;
                reading     <= !write;
                frame       <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register, 2'b10, write_data};
                drive       <= write ? '1 : {46'h3FFF_FFFF_FFFF, 18'd0};
                bit_index   <= '0;
                divider     <= '0;
                mdio_out    <= 1'b1;
                mdio_enable <= 1'b1;
            end
        end else begin
            divider <= divider + 6'd1;

            if (rise_next) begin
                mdc <= 1'b1;
                if (reading && bit_index >= 6'd48)
                    read_data <= {read_data[14:0], mdio_sync};
            end

            if (fall_next) begin
                divider <= '0;
                mdc     <= 1'b0;
                if (bit_index == 6'd63) begin
                    busy        <= 1'b0;
                    mdio_enable <= 1'b0;
                    mdio_out    <= 1'b1;
                end else begin
                    bit_index   <= bit_index + 6'd1;
                    mdio_out    <= frame[62];
                    mdio_enable <= drive[62];
                    frame       <= frame << 1;
                    drive       <= drive << 1;
                end
            end
        end
    end
endmodule
