// Small shell around a variant core

module shell_unit (
    input  logic       clk,
    input  logic [7:0] din,
    output logic [7:0] hits,
    input  logic [7:0] records,
    output logic [7:0] dout
);
    logic [15:0] count;
    logic [7:0]  sum;

    always_ff @(posedge clk) begin
        count <= count + 16'd1;
        hits  <= din ^ count[7:0];
        sum   <= sum + records;
        dout  <= sum ^ count[15:8];
    end
endmodule

module rpc_link_top #(
    parameter int VARIANT = 0
) (
    input  logic       clk,
    input  logic [7:0] din,
    output logic [7:0] dout
);
    logic [7:0] hits;
    logic [7:0] records;

    shell_unit u_unit (
        .clk     (clk),
        .din     (din),
        .hits    (hits),
        .records (records),
        .dout    (dout)
    );

    core_top #(
        .VARIANT (VARIANT)
    ) u_core (
        .clk     (clk),
        .hits    (hits),
        .records (records)
    );
endmodule
