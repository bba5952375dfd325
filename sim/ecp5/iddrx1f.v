// IDDRX1F behavioural model
`timescale 1ns / 1ps

// Q0 is the bit sampled on a rising SCLK edge and Q1 the bit sampled on the
// falling edge that follows it. Both reach the outputs on the next rising
// edge, one SCLK cycle after Q0 was sampled. This pairing is assumed, as the
// vendor documents searched did not state it in text.
module IDDRX1F (
    input      D,
    input      SCLK,
    input      RST,
    output reg Q0,
    output reg Q1
);
    parameter GSR = "ENABLED";

    reg rise = 1'b0;
    reg fall = 1'b0;

    initial begin
        Q0 = 1'b0;
        Q1 = 1'b0;
    end

    always @(negedge SCLK)
        fall <= RST ? 1'b0 : D;

    always @(posedge SCLK) begin
        if (RST) begin
            rise <= 1'b0;
            Q0 <= 1'b0;
            Q1 <= 1'b0;
        end else begin
            rise <= D;
            Q0 <= rise;
            Q1 <= fall;
        end
    end
endmodule
