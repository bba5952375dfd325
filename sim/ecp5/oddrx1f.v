// ODDRX1F behavioural model
`timescale 1ns / 1ps

// D0 and D1 are taken on the rising SCLK edge. D0 leaves from that edge and
// D1 from the next falling edge. This latency is assumed (not found in the
// vendor documents searched). RST holds the output low.
module ODDRX1F (
    input      SCLK,
    input      RST,
    input      D0,
    input      D1,
    output reg Q
);
    parameter GSR = "ENABLED";

    reg second = 1'b0;

    initial Q = 1'b0;

    always @(posedge SCLK) begin
        if (RST) begin
            second <= 1'b0;
            Q <= 1'b0;
        end else begin
            second <= D1;
            Q <= D0;
        end
    end

    always @(negedge SCLK)
        Q <= RST ? 1'b0 : second;
endmodule
