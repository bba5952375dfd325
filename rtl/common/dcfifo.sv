// Dual-clock FIFO

module dcfifo #(
    parameter int WIDTH = 33,
    parameter int DEPTH_LOG2 = 9,
    // MEMORY only sets the synthesis attribute below, which Verilator does not count as a use
    /* verilator lint_off UNUSEDPARAM */
    parameter string MEMORY = "block"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic             wr_clk,
    input  logic             wr_rst,
    input  logic             wr_valid,
    input  logic [WIDTH-1:0] wr_data,
    output logic             wr_ready,
    output logic             wr_overflow,

    input  logic             rd_clk,
    input  logic             rd_rst,
    output logic             rd_valid,
    output logic [WIDTH-1:0] rd_data,
    input  logic             rd_pop
);
    localparam int PW = DEPTH_LOG2 + 1;

    function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // MEMORY is "block" for EBR or "distributed" for LUT RAM. LUT RAM keeps
    // the EBR clock pin off wr_clk, so that clock can use any global.
    (* ram_style = MEMORY *) logic [WIDTH-1:0] memory [0:(1 << DEPTH_LOG2) - 1];

    logic          wr_req, wr_ack, wr_clear, wr_open;
    logic          rd_req, rd_ack, rd_clear, rd_open;
    logic [PW-1:0] wr_bin = '0;
    logic [PW-1:0] wr_gray = '0;
    logic [PW-1:0] rd_bin = '0;
    logic [PW-1:0] rd_gray = '0;
    logic [PW-1:0] wr_gray_sync;
    logic [PW-1:0] rd_gray_sync;

    // Reset handshake
    //
    // A reset on one side (the requester) runs a four-phase handshake with
    // the other side (the peer):
    //  1. The requester closes its port at once and raises its request. Its
    //     pointers keep their values for now.
    //  2. The peer sees the request, closes its port, clears its pointers and
    //     raises its acknowledge.
    //  3. The requester sees the acknowledge and clears its pointers. At least
    //     three cycles later, and not before its own reset has ended, it drops
    //     the request.
    //  4. The peer sees the request fall, drops its acknowledge and reopens.
    //  5. The requester sees the acknowledge fall and reopens.
    // A side moves its pointers only while the other side is closed, so a
    // Gray pointer never jumps in front of an open port, and the wait in step
    // 3 lets the cleared pointer settle in the peer's synchronizer before the
    // peer reopens. Each side starts a new request only after its previous
    // acknowledge has fallen, so a stale acknowledge is never taken for a new
    // one. Resets on both sides run two independent handshakes, and each port
    // stays closed until both have finished. Data in the FIFO is discarded.
    dcfifo_handshake u_wr_handshake (
        .clk      (wr_clk),
        .rst      (wr_rst),
        .peer_req (rd_req),
        .peer_ack (rd_ack),
        .own_req  (wr_req),
        .own_ack  (wr_ack),
        .clear    (wr_clear),
        .open     (wr_open)
    );

    dcfifo_handshake u_rd_handshake (
        .clk      (rd_clk),
        .rst      (rd_rst),
        .peer_req (wr_req),
        .peer_ack (wr_ack),
        .own_req  (rd_req),
        .own_ack  (rd_ack),
        .clear    (rd_clear),
        .open     (rd_open)
    );

    // Write side
    sync_bit #(.WIDTH(PW)) u_rd_gray_sync (
        .clk (wr_clk),
        .rst (1'b0),
        .d   (rd_gray),
        .q   (rd_gray_sync)
    );

    logic full;
    logic push;
    logic overflow = 1'b0;

    assign full = wr_gray == {~rd_gray_sync[PW-1:PW-2], rd_gray_sync[PW-3:0]};
    assign wr_ready = wr_open && !full;
    assign push = wr_valid && wr_ready;

    always_ff @(posedge wr_clk) begin
        if (wr_clear) begin
            wr_bin <= '0;
            wr_gray <= '0;
        end else if (push) begin
            wr_bin <= wr_bin + 1'b1;
            wr_gray <= to_gray(wr_bin + 1'b1);
        end
        overflow <= wr_valid && wr_open && full;
    end

    assign wr_overflow = overflow;

    always_ff @(posedge wr_clk)
        if (push)
            memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;

    // Read side
    sync_bit #(.WIDTH(PW)) u_wr_gray_sync (
        .clk (rd_clk),
        .rst (1'b0),
        .d   (wr_gray),
        .q   (wr_gray_sync)
    );

    logic             held = 1'b0;
    logic             stored;
    logic             pop;
    logic             fetch;
    logic [WIDTH-1:0] read_word = '0;

    // Keep the fetched word in the output register until it is popped
    assign stored = rd_gray != wr_gray_sync;
    assign rd_valid = held && rd_open;
    assign pop = rd_pop && rd_valid;
    assign fetch = rd_open && stored && (!held || pop);

    always_ff @(posedge rd_clk) begin
        if (rd_clear) begin
            rd_bin <= '0;
            rd_gray <= '0;
            held <= 1'b0;
        end else begin
            if (fetch) begin
                rd_bin <= rd_bin + 1'b1;
                rd_gray <= to_gray(rd_bin + 1'b1);
            end
            if (fetch)
                held <= 1'b1;
            else if (pop)
                held <= 1'b0;
        end
    end

    always_ff @(posedge rd_clk)
        if (fetch)
            read_word <= memory[rd_bin[DEPTH_LOG2-1:0]];

    assign rd_data = read_word;
endmodule

// One side of the FIFO reset handshake
module dcfifo_handshake (
    input  logic clk,
    input  logic rst,
    input  logic peer_req,
    input  logic peer_ack,
    output logic own_req,
    output logic own_ack,
    output logic clear,
    output logic open
);
    typedef enum logic [1:0] {
        HS_IDLE,
        HS_REQ,
        HS_HOLD,
        HS_DROP
    } handshake_t;

    // The state has no reset: a reset restarting it could take a stale
    // acknowledge for a new one, so a reset only leaves a pending request.
    handshake_t state = HS_IDLE;
    handshake_t state_next;
    logic       pending = 1'b0;
    logic [1:0] hold_count = '0;
    logic       req = 1'b0;
    logic       ack = 1'b0;
    logic       peer_req_sync;
    logic       peer_ack_sync;

    sync_bit #(.WIDTH(2)) u_sync (
        .clk (clk),
        .rst (1'b0),
        .d   ({peer_req, peer_ack}),
        .q   ({peer_req_sync, peer_ack_sync})
    );

    always_comb begin
        state_next = state;
        case (state)
            HS_IDLE:
                if ((rst || pending) && !peer_ack_sync)
                    state_next = HS_REQ;
            HS_REQ:
                if (peer_ack_sync)
                    state_next = HS_HOLD;
            HS_HOLD:
                if (hold_count == 2'd3 && !rst)
                    state_next = HS_DROP;
            HS_DROP:
                if (!peer_ack_sync)
                    state_next = HS_IDLE;
        endcase
    end

    // Register the request so that no decode glitch reaches the peer
    always_ff @(posedge clk) begin
        state <= state_next;
        req <= (state_next == HS_REQ) || (state_next == HS_HOLD);
        ack <= peer_req_sync;

        if (state == HS_HOLD) begin
            if (hold_count != 2'd3)
                hold_count <= hold_count + 1'b1;
        end else begin
            hold_count <= '0;
        end

        // A reset during the request is served by it
        if (state_next == HS_REQ && state != HS_REQ)
            pending <= 1'b0;
        else if (rst && state != HS_REQ && state != HS_HOLD)
            pending <= 1'b1;
    end

    assign own_req = req;
    assign own_ack = ack;
    assign clear = (state == HS_HOLD) || peer_req_sync;
    assign open = (state == HS_IDLE) && !pending && !rst && !peer_req_sync && !ack;
endmodule
