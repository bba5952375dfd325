// DCSC behavioural model
`timescale 1ns / 1ps

// The select encoding is assumed, as it was not found in the vendor documents
// searched: {SEL1, SEL0} = 2'b00 selects CLK0 and any other value selects
// CLK1, so a design should drive SEL1 and SEL0 from the same select net.
// With MODESEL low the move is glitchless. In DCSMODE "POS" the output falls
// with the old clock and stays low until the new clock has fallen and risen
// again, so one low phase lasts between half a period and one and a half
// periods of the new clock, and the output phase steps to that of the new
// clock. "NEG" does the same with the levels swapped. A clock that stopped
// at the other level never releases the output, so leaving a dead clock needs
// MODESEL high, which makes the block a plain multiplexer.
// The static modes "CLK0", "CLK1", "LOW" and "HIGH" ignore the select.
module DCSC (
    input  CLK1,
    input  CLK0,
    input  SEL1,
    input  SEL0,
    input  MODESEL,
    output DCSOUT
);
    parameter DCSMODE = "POS";

    localparam integer IDLE_LEVEL = (DCSMODE == "NEG") ? 1 : 0;

    wire want_clk1 = SEL1 | SEL0;

    reg  use_clk0 = 1'b1;
    reg  use_clk1 = 1'b0;
    wire idle_level = IDLE_LEVEL;

    initial begin
        if (DCSMODE != "POS" && DCSMODE != "NEG" && DCSMODE != "CLK0" &&
            DCSMODE != "CLK1" && DCSMODE != "LOW" && DCSMODE != "HIGH")
            $display("%m: DCSMODE %s is not modelled", DCSMODE);
    end

    // Release a clock while it sits at the idle level; join the other only on
    // its own edge to the idle level, so the idle phase is never cut short
    always @(CLK0 or want_clk1)
        if (use_clk0 && want_clk1 && CLK0 == idle_level)
            use_clk0 = 1'b0;

    always @(CLK1 or want_clk1)
        if (use_clk1 && !want_clk1 && CLK1 == idle_level)
            use_clk1 = 1'b0;

    always @(CLK0)
        if (!use_clk0 && !use_clk1 && !want_clk1 && CLK0 == idle_level)
            use_clk0 = 1'b1;

    always @(CLK1)
        if (!use_clk1 && !use_clk0 && want_clk1 && CLK1 == idle_level)
            use_clk1 = 1'b1;

    wire glitchless = use_clk0 ? CLK0 : use_clk1 ? CLK1 : idle_level;
    wire plain = want_clk1 ? CLK1 : CLK0;

    assign DCSOUT = (DCSMODE == "CLK0") ? CLK0 :
                    (DCSMODE == "CLK1") ? CLK1 :
                    (DCSMODE == "LOW")  ? 1'b0 :
                    (DCSMODE == "HIGH") ? 1'b1 :
                    MODESEL ? plain : glitchless;
endmodule
