// Board control and status registers

module board_ctrl #(
    parameter logic [19:0] BASE = 20'h00000
) (
    input  logic        clk,
    input  logic        rst,

    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [19:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    input  logic [4:0]  status_async,
    input  logic [11:0] bx,
    input  logic        resync,
    input  logic        step_first,
    input  logic [31:0] bus_timeouts,
    input  logic [7:0]  variant_id,

    output logic        domain_req,
    output logic [8:0]  domain_bits,
    input  logic        domain_ack
);
    localparam logic [23:0] ID_BASE = 24'h52504C;
    localparam logic [31:0] VERSION = 32'h00010000;

    // Synchronize status and the reset acknowledge
    logic [4:0] status;
    logic       domain_ack_s;

    sync_bit #(.WIDTH(6)) u_sync (
        .clk (clk),
        .rst (1'b0),
        .d   ({domain_ack, status_async}),
        .q   ({domain_ack_s, status})
    );

    // Count resyncs
    logic [31:0] resyncs;

    always_ff @(posedge clk) begin
        if (rst)
            resyncs <= '0;
        else if (resync && step_first)
            resyncs <= resyncs + 32'd1;
    end

    // Decode the window
    logic        hit;
    logic        known;
    logic [7:0]  offset;
    logic [31:0] value;
    logic [31:0] scratch;

    assign offset = reg_addr[7:0];
    assign known  = offset <= 8'h08;
    assign hit    = reg_req && !reg_ack && reg_addr[19:8] == BASE[19:8] && known;

    always_comb begin
        case (offset)
            8'h00:   value = {ID_BASE, variant_id};
            8'h01:   value = VERSION;
            8'h03:   value = {27'd0, status};
            8'h04:   value = resyncs;
            8'h05:   value = {20'd0, bx};
            8'h06:   value = scratch;
            8'h07:   value = bus_timeouts;
            default: value = '0;
        endcase
    end

    // Access
    logic       domain_busy;
    logic [8:0] domain_pending;

    always_ff @(posedge clk) begin
        if (rst) begin
            reg_ack        <= 1'b0;
            reg_rdata      <= '0;
            scratch        <= '0;
            domain_pending <= '0;
        end else begin
            reg_ack   <= hit;
            reg_rdata <= (hit && !reg_we) ? value : '0;
            if (hit && reg_we) begin
                case (offset)
                    8'h06: scratch <= reg_wdata;
                    8'h08: domain_pending <= domain_pending | reg_wdata[8:0];
                    default: ;
                endcase
            end
            if (!domain_busy && domain_pending != '0 && !(hit && reg_we && offset == 8'h08))
                domain_pending <= '0;
        end
    end

    // Hand DOMAIN_RESET to clk_sdram by request and acknowledge
    // The request is not reset, so a write in flight during a clk_core reset
    // still completes its handshake.
    /* verilator lint_off PROCASSINIT */
    logic       req_q = 1'b0;
    logic [8:0] bits_q = '0;
    /* verilator lint_on PROCASSINIT */

    assign domain_busy = req_q || domain_ack_s;

    always_ff @(posedge clk) begin
        if (!req_q && !domain_ack_s && domain_pending != '0 && !rst) begin
            bits_q <= domain_pending;
            req_q  <= 1'b1;
        end else if (req_q && domain_ack_s) begin
            req_q <= 1'b0;
        end
    end

    assign domain_req  = req_q;
    assign domain_bits = bits_q;
endmodule
