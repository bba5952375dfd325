# Pins and clocks of the reduced clock network, at the board's sites

FREQUENCY PORT "bx_clk_p" 40 MHZ;
FREQUENCY PORT "osc_25m" 25 MHZ;
FREQUENCY PORT "fe_clk_p[0]" 240 MHZ;
FREQUENCY PORT "fe_clk_p[1]" 240 MHZ;
FREQUENCY PORT "fe_clk_p[2]" 240 MHZ;
FREQUENCY PORT "fe_clk_p[3]" 240 MHZ;
FREQUENCY PORT "rgmii_rxc" 125 MHZ;

LOCATE COMP "bx_clk_p" SITE "W25";
IOBUF PORT "bx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "osc_25m" SITE "A2";
IOBUF PORT "osc_25m" IO_TYPE=LVCMOS25 PULLMODE=NONE;

LOCATE COMP "fe_clk_p[0]" SITE "H2";
LOCATE COMP "fe_clk_p[1]" SITE "N6";
LOCATE COMP "fe_clk_p[2]" SITE "N21";
LOCATE COMP "fe_clk_p[3]" SITE "H25";
LOCATE COMP "fe_lane_p[0]" SITE "K3";
LOCATE COMP "fe_lane_p[1]" SITE "M6";
LOCATE COMP "fe_lane_p[2]" SITE "M21";
LOCATE COMP "fe_lane_p[3]" SITE "K24";
IOBUF PORT "fe_clk_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_clk_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_clk_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_clk_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_lane_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_lane_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_lane_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "fe_lane_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;

LOCATE COMP "resync_p" SITE "C23";
IOBUF PORT "resync_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "out_lane_p" SITE "N26";
IOBUF PORT "out_lane_p" IO_TYPE=LVDS;

LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd" SITE "A13";
IOBUF PORT "rgmii_rxd" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_txc" SITE "D6";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

LOCATE COMP "select_local" SITE "AA22";
IOBUF PORT "select_local" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "AA23";
LOCATE COMP "led[1]" SITE "AB24";
LOCATE COMP "led[2]" SITE "AA24";
LOCATE COMP "led[3]" SITE "AB25";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
