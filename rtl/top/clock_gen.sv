// Clock generation

module clock_gen (
    input  logic clk_bx,
    input  logic osc_25m,

    input  logic clock_local,
    input  logic clock_force,

    output logic clk_core,
    output logic clk_gear,
    output logic clk_out,
    output logic clk_edge,
    output logic clk_phase,
    output logic clk_eth,
    output logic clk_eth90,
    output logic clk_sdram,

    output logic pll_a_lock,
    output logic pll_b_lock,
    output logic pll_c_lock
);
    logic pll_a_op;
    logic pll_a_core;
    logic pll_b_op;
    logic pll_c_gear;
    logic pll_c_core;
    logic pll_a_out;
    logic pll_a_phase;
    logic pll_b_90;
    logic pll_b_sdram;

    /* verilator lint_off PINCONNECTEMPTY */

    // Local gearing and core clocks (PLL C)
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV        (5),
        .CLKFB_DIV       (48),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (2),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (6),
        .CLKOS_CPHASE    (5),
        .CLKOS_FPHASE    (0),
        .INT_LOCK_STICKY ("DISABLED")
    ) u_pll_c (
        .CLKI         (osc_25m),
        .CLKFB        (pll_c_gear),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_c_gear),
        .CLKOS        (pll_c_core),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (pll_c_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Crossing-locked clocks (PLL A)
    // clk_bx reaches CLKI on the dedicated route from its LRC_GPLL0 pin, so
    // the phase of every output to the pin does not depend on the placement.
    // CLKOS2 lags CLKOP by an eighth of a VCO period, so each clk_out edge
    // comes just after a CLKOP edge, as SCLK does after ECLK from a CLKDIVF.
    // CLKOS3 is the crossing phase marker, 285 degrees after the crossing edge.
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (6),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (2),
        .CLKOP_CPHASE    (1),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (6),
        .CLKOS_CPHASE    (5),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (4),
        .CLKOS2_CPHASE   (3),
        .CLKOS2_FPHASE   (1),
        .CLKOS3_ENABLE   ("ENABLED"),
        .CLKOS3_DIV      (12),
        .CLKOS3_CPHASE   (20),
        .CLKOS3_FPHASE   (4),
        .INT_LOCK_STICKY ("DISABLED")
    ) u_pll_a (
        .CLKI         (clk_bx),
        .CLKFB        (pll_a_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_a_op),
        .CLKOS        (pll_a_core),
        .CLKOS2       (pll_a_out),
        .CLKOS3       (pll_a_phase),
        .LOCK         (pll_a_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    // Edge clock of the resync capture
    ECLKSYNCB u_edge_sync (
        .ECLKI (pll_a_op),
        .STOP  (1'b0),
        .ECLKO (clk_edge)
    );

    // Core and gearing clock select
    // The supervisor moves clock_local only while both inputs of each DCSC
    // run. clock_force makes both plain multiplexers, for a PLL A that stopped
    // at the high level, where a glitchless move could never complete.
    DCSC #(
        .DCSMODE ("POS")
    ) u_core_select (
        .CLK1    (pll_c_core),
        .CLK0    (pll_a_core),
        .SEL1    (clock_local),
        .SEL0    (clock_local),
        .MODESEL (clock_force),
        .DCSOUT  (clk_core)
    );

    DCSC #(
        .DCSMODE ("POS")
    ) u_gear_select (
        .CLK1    (pll_c_gear),
        .CLK0    (pll_a_op),
        .SEL1    (clock_local),
        .SEL0    (clock_local),
        .MODESEL (clock_force),
        .DCSOUT  (clk_gear)
    );

    // Ethernet and SDRAM clocks (PLL B)
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (4),
        .CLKOS_CPHASE    (4),
        .CLKOS_FPHASE    (0),
        .CLKOS2_ENABLE   ("ENABLED"),
        .CLKOS2_DIV      (5),
        .CLKOS2_CPHASE   (4),
        .CLKOS2_FPHASE   (0),
        .INT_LOCK_STICKY ("DISABLED")
    ) u_pll_b (
        .CLKI         (osc_25m),
        .CLKFB        (pll_b_op),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .RST          (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOP        (pll_b_op),
        .CLKOS        (pll_b_90),
        .CLKOS2       (pll_b_sdram),
        .CLKOS3       (),
        .LOCK         (pll_b_lock),
        .INTLOCK      (),
        .REFCLK       (),
        .CLKINTFB     ()
    );

    /* verilator lint_on PINCONNECTEMPTY */

    // Buffer every other clock onto a global
    // A DCCA in the netlist makes the net a global whatever its load count,
    // and its name lets the flow order the global allocation (see the clock guide).
    DCCA u_out_buffer   (.CLKI (pll_a_out),   .CE (1'b1), .CLKO (clk_out));
    DCCA u_phase_buffer (.CLKI (pll_a_phase), .CE (1'b1), .CLKO (clk_phase));
    DCCA u_eth_buffer   (.CLKI (pll_b_op),    .CE (1'b1), .CLKO (clk_eth));
    DCCA u_eth90_buffer (.CLKI (pll_b_90),    .CE (1'b1), .CLKO (clk_eth90));
    DCCA u_sdram_buffer (.CLKI (pll_b_sdram), .CE (1'b1), .CLKO (clk_sdram));
endmodule
