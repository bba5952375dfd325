// Clock network of the board, reduced

module board_clocks #(
    parameter BUFFERS = 1
) (
    input  wire       bx_clk_p,
    input  wire       osc_25m,
    input  wire [3:0] fe_clk_p,
    input  wire [3:0] fe_lane_p,
    input  wire       resync_p,
    input  wire       rgmii_rxc,
    input  wire       rgmii_rxd,
    input  wire       select_local,
    output wire       out_lane_p,
    output wire       rgmii_txc,
    output wire [3:0] led
);
    wire pll_a_op, pll_a_core, pll_a_out, pll_a_phase;
    wire pll_b_op, pll_b_90, pll_b_sdram;
    wire pll_c_gear, pll_c_core;
    wire clk_core, clk_gear, clk_out, clk_phase, clk_eth, clk_eth90, clk_sdram, clk_eth_rx, clk_edge;
    wire [3:0] clk_rx;

    // PLL A on the crossing clock
    (* BEL = "X124/Y94/EHXPLL_LR" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(6), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(3), .CLKOS2_FPHASE(1),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(12), .CLKOS3_CPHASE(20), .CLKOS3_FPHASE(4)
    ) u_pll_a (
        .CLKI(bx_clk_p), .CLKFB(pll_a_op), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_a_op), .CLKOS(pll_a_core), .CLKOS2(pll_a_out), .CLKOS3(pll_a_phase), .LOCK()
    );

    // PLL C on the oscillator, fallback of the DCSCs
    (* BEL = "X2/Y94/EHXPLL_LL" *)
    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(48), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(5), .CLKOS_FPHASE(0)
    ) u_pll_c (
        .CLKI(osc_25m), .CLKFB(pll_c_gear), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_c_gear), .CLKOS(pll_c_core), .LOCK()
    );

    // PLL B on the oscillator
    (* BEL = "X1/Y4/EHXPLL_UL" *)
    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0)
    ) u_pll_b (
        .CLKI(osc_25m), .CLKFB(pll_b_op), .RST(1'b0), .STDBY(1'b0),
        .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
        .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(pll_b_op), .CLKOS(pll_b_90), .CLKOS2(pll_b_sdram), .LOCK()
    );

    // Core and gearing selects
    DCSC #(.DCSMODE("POS")) u_core_select (
        .CLK0(pll_a_core), .CLK1(pll_c_core), .SEL0(select_local), .SEL1(select_local),
        .MODESEL(1'b0), .DCSOUT(clk_core)
    );

    DCSC #(.DCSMODE("POS")) u_gear_select (
        .CLK0(pll_a_op), .CLK1(pll_c_gear), .SEL0(select_local), .SEL1(select_local),
        .MODESEL(1'b0), .DCSOUT(clk_gear)
    );

    // Edge clock of the resync capture
    ECLKSYNCB u_edge_sync (.ECLKI(pll_a_op), .STOP(1'b0), .ECLKO(clk_edge));

    // Global buffers, or plain nets that nextpnr promotes by load count
    generate
        if (BUFFERS) begin : g_buffers
            DCCA u_dcc_out    (.CLKI(pll_a_out),   .CE(1'b1), .CLKO(clk_out));
            DCCA u_dcc_phase  (.CLKI(pll_a_phase), .CE(1'b1), .CLKO(clk_phase));
            DCCA u_dcc_eth    (.CLKI(pll_b_op),    .CE(1'b1), .CLKO(clk_eth));
            DCCA u_dcc_eth90  (.CLKI(pll_b_90),    .CE(1'b1), .CLKO(clk_eth90));
            DCCA u_dcc_sdram  (.CLKI(pll_b_sdram), .CE(1'b1), .CLKO(clk_sdram));
            DCCA u_dcc_eth_rx (.CLKI(rgmii_rxc),   .CE(1'b1), .CLKO(clk_eth_rx));
        end else begin : g_nets
            assign clk_out = pll_a_out;
            assign clk_phase = pll_a_phase;
            assign clk_eth = pll_b_op;
            assign clk_eth90 = pll_b_90;
            assign clk_sdram = pll_b_sdram;
            assign clk_eth_rx = rgmii_rxc;
        end
    endgenerate

    // Front-end boards
    wire [3:0] board_bit;
    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_board
            wire eclk_source, eclk, divided;
            wire [3:0] bits;

            if (b == 1) begin : g_bridge
                ECLKBRIDGECS u_bridge (.CLK0(fe_clk_p[b]), .CLK1(fe_clk_p[b]), .SEL(1'b0), .ECSOUT(eclk_source));
            end else begin : g_direct
                assign eclk_source = fe_clk_p[b];
            end

            ECLKSYNCB u_eclksync (.ECLKI(eclk_source), .STOP(1'b0), .ECLKO(eclk));
            CLKDIVF #(.DIV("2.0")) u_clkdiv (.CLKI(eclk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(divided));

            if (BUFFERS) begin : g_dcc
                DCCA u_dcc_rx (.CLKI(divided), .CE(1'b1), .CLKO(clk_rx[b]));
            end else begin : g_net
                assign clk_rx[b] = divided;
            end

            IDDRX2F u_iddr (.D(fe_lane_p[b]), .SCLK(clk_rx[b]), .ECLK(eclk), .RST(1'b0), .ALIGNWD(1'b0),
                            .Q0(bits[0]), .Q1(bits[1]), .Q2(bits[2]), .Q3(bits[3]));

            // Lane FIFO in LUT RAM
            reg [3:0] fifo [0:15];
            reg [3:0] write_address;
            reg [3:0] captured;
            always @(posedge clk_rx[b]) begin
                captured <= bits;
                write_address <= write_address + 1'b1;
                fifo[write_address] <= captured;
            end

            reg [3:0] read_address;
            reg [3:0] word;
            always @(posedge clk_core) begin
                read_address <= read_address + 1'b1;
                word <= fifo[read_address];
            end
            assign board_bit[b] = ^word;
        end
    endgenerate

    // Resync capture on the PLL A edge clock
    wire [3:0] resync_bits;
    IDDRX2F capture_resync (.D(resync_p), .SCLK(clk_out), .ECLK(clk_edge), .RST(1'b0), .ALIGNWD(1'b0),
                            .Q0(resync_bits[0]), .Q1(resync_bits[1]), .Q2(resync_bits[2]), .Q3(resync_bits[3]));

    // Latency buffer, written on clk_core and read on clk_out
    reg [17:0] latency [0:1023];
    reg [9:0]  core_address;
    reg [17:0] core_word;
    always @(posedge clk_core) begin
        core_address <= core_address + 1'b1;
        core_word <= {core_word[16:0], ^board_bit};
        latency[core_address] <= core_word;
    end

    reg [9:0]  out_address;
    reg [17:0] out_word;
    reg [3:0]  out_resync;
    always @(posedge clk_out) begin
        out_address <= out_address + 1'b1;
        out_word <= latency[out_address];
        out_resync <= resync_bits;
    end

    // Output gearing on clk_gear
    reg [1:0] gear_word;
    reg       gear_phase;
    always @(posedge clk_gear) begin
        gear_phase <= !gear_phase;
        gear_word <= gear_phase ? {^out_word, ^out_resync} : gear_word;
    end
    ODDRX1F u_gear_oddr (.D0(gear_word[0]), .D1(gear_word[1]), .SCLK(clk_gear), .RST(1'b0), .Q(out_lane_p));

    // Phase marker
    reg phase_toggle;
    always @(posedge clk_phase) phase_toggle <= !phase_toggle;

    // Spy FIFO, written on clk_sdram and read on clk_eth
    reg [17:0] spy [0:1023];
    reg [9:0]  sdram_address;
    reg [17:0] sdram_word;
    reg [2:0]  bx_samples;
    always @(posedge clk_sdram) begin
        bx_samples <= {bx_samples[1:0], bx_clk_p};
        sdram_address <= sdram_address + 1'b1;
        sdram_word <= {sdram_word[16:0], bx_samples[2] ^ bx_samples[1] ^ phase_toggle};
        spy[sdram_address] <= sdram_word;
    end

    reg [9:0]  eth_address;
    reg [17:0] eth_word;
    always @(posedge clk_eth) begin
        eth_address <= eth_address + 1'b1;
        eth_word <= spy[eth_address];
    end

    // RGMII transmit clock and receive buffer
    ODDRX1F u_txc_oddr (.D0(1'b1), .D1(1'b0), .SCLK(clk_eth90), .RST(1'b0), .Q(rgmii_txc));

    wire [1:0] rx_pair;
    IDDRX1F u_rxd_iddr (.D(rgmii_rxd), .SCLK(clk_eth_rx), .RST(1'b0), .Q0(rx_pair[0]), .Q1(rx_pair[1]));
    reg [3:0] receive [0:15];
    reg [3:0] receive_address;
    reg [3:0] receive_word;
    always @(posedge clk_eth_rx) begin
        receive_address <= receive_address + 1'b1;
        receive_word <= {receive_word[1:0], rx_pair};
        receive[receive_address] <= receive_word;
    end

    reg [3:0] receive_read;
    reg [3:0] received;
    always @(posedge clk_eth) begin
        receive_read <= receive_read + 1'b1;
        received <= receive[receive_read];
    end

    assign led = {^eth_word, ^received, ^core_word, ^out_word};
endmodule
