# Ethernet PHY pins, as in the board pinout
LOCATE COMP "rgmii_rxc" SITE "A12";
IOBUF PORT "rgmii_rxc" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[0]" SITE "A13";
IOBUF PORT "rgmii_rxd[0]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[1]" SITE "E11";
IOBUF PORT "rgmii_rxd[1]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[2]" SITE "D11";
IOBUF PORT "rgmii_rxd[2]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rxd[3]" SITE "C11";
IOBUF PORT "rgmii_rxd[3]" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "rgmii_rx_ctl" SITE "B11";
IOBUF PORT "rgmii_rx_ctl" IO_TYPE=LVCMOS25 PULLMODE=NONE;
LOCATE COMP "phy_rst_n" SITE "A3";
IOBUF PORT "phy_rst_n" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdc" SITE "B4";
IOBUF PORT "mdc" IO_TYPE=LVCMOS25 SLEWRATE=SLOW;
LOCATE COMP "mdio" SITE "A4";
IOBUF PORT "mdio" IO_TYPE=LVCMOS25 SLEWRATE=SLOW PULLMODE=UP;
LOCATE COMP "rgmii_txc" SITE "D6";
IOBUF PORT "rgmii_txc" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[0]" SITE "D5";
IOBUF PORT "rgmii_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[1]" SITE "C5";
IOBUF PORT "rgmii_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[2]" SITE "E6";
IOBUF PORT "rgmii_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_txd[3]" SITE "C6";
IOBUF PORT "rgmii_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
LOCATE COMP "rgmii_tx_ctl" SITE "B6";
IOBUF PORT "rgmii_tx_ctl" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# Wrapper pins on free sites of bank 1
LOCATE COMP "clk_eth_pin" SITE "C18";
IOBUF PORT "clk_eth_pin" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_eth90_pin" SITE "E13";
IOBUF PORT "clk_eth90_pin" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_core_pin" SITE "E14";
IOBUF PORT "clk_core_pin" IO_TYPE=LVCMOS25;
LOCATE COMP "clk_sdram_pin" SITE "D13";
IOBUF PORT "clk_sdram_pin" IO_TYPE=LVCMOS25;
LOCATE COMP "reset_pin" SITE "C13";
IOBUF PORT "reset_pin" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_serial_in" SITE "C14";
IOBUF PORT "eth_serial_in" IO_TYPE=LVCMOS25;
LOCATE COMP "core_serial_in" SITE "B13";
IOBUF PORT "core_serial_in" IO_TYPE=LVCMOS25;
LOCATE COMP "sdram_serial_in" SITE "B14";
IOBUF PORT "sdram_serial_in" IO_TYPE=LVCMOS25;
LOCATE COMP "eth_serial_out" SITE "A14";
IOBUF PORT "eth_serial_out" IO_TYPE=LVCMOS25;
LOCATE COMP "core_serial_out" SITE "A15";
IOBUF PORT "core_serial_out" IO_TYPE=LVCMOS25;
LOCATE COMP "sdram_serial_out" SITE "D16";
IOBUF PORT "sdram_serial_out" IO_TYPE=LVCMOS25;

# A third above 125 MHz for both Ethernet clocks, the target of the other clocks
FREQUENCY PORT "clk_eth_pin" 167 MHZ;
FREQUENCY PORT "clk_eth90_pin" 167 MHZ;
FREQUENCY PORT "rgmii_rxc" 167 MHZ;
FREQUENCY PORT "clk_core_pin" 107 MHZ;
FREQUENCY PORT "clk_sdram_pin" 133 MHZ;
