// Spy read request port, clk_eth side

module spy_read_port (
    input  logic        clk,
    input  logic        rst,

    input  logic        spy_read_req,
    input  logic [22:0] spy_read_addr,
    input  logic [8:0]  spy_read_count,
    output logic        spy_read_ack,
    output logic        spy_read_busy,

    output logic        read_request,
    output logic [22:0] read_request_addr,
    output logic [8:0]  read_request_count,
    input  logic        read_done,
    input  logic        read_busy
);
    typedef enum logic [1:0] {
        PORT_IDLE,
        PORT_WAIT,
        PORT_RELEASE
    } port_t;

    port_t state;
    logic  done_sync;

    sync_bit u_done_sync (
        .clk (clk),
        .rst (rst),
        .d   (read_done),
        .q   (done_sync)
    );

    // Hold address and count from the rise of the request until the acknowledge
    always_ff @(posedge clk) begin
        spy_read_ack <= 1'b0;
        if (rst) begin
            state         <= PORT_IDLE;
            read_request  <= 1'b0;
            spy_read_busy <= 1'b0;
        end else begin
            case (state)
                PORT_IDLE:
                    if (spy_read_req && !done_sync) begin
                        state              <= PORT_WAIT;
                        read_request       <= 1'b1;
                        read_request_addr  <= spy_read_addr;
                        read_request_count <= spy_read_count;
                    end
                PORT_WAIT:
                    if (done_sync) begin
                        state         <= PORT_RELEASE;
                        read_request  <= 1'b0;
                        spy_read_ack  <= 1'b1;
                        spy_read_busy <= read_busy;
                    end
                PORT_RELEASE:
                    if (!done_sync)
                        state <= PORT_IDLE;
                default:
                    state <= PORT_IDLE;
            endcase
        end
    end
endmodule
