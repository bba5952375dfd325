# Pins of the small shell, on bank 1 sites of the board
LOCATE COMP "clk" SITE "B13";
FREQUENCY PORT "clk" 100 MHZ;
LOCATE COMP "din[0]" SITE "A14";
LOCATE COMP "din[1]" SITE "A15";
LOCATE COMP "din[2]" SITE "D16";
LOCATE COMP "din[3]" SITE "E16";
LOCATE COMP "din[4]" SITE "B16";
LOCATE COMP "din[5]" SITE "C16";
LOCATE COMP "din[6]" SITE "A16";
LOCATE COMP "din[7]" SITE "A17";
LOCATE COMP "dout[0]" SITE "B17";
LOCATE COMP "dout[1]" SITE "C17";
LOCATE COMP "dout[2]" SITE "D17";
LOCATE COMP "dout[3]" SITE "E17";
LOCATE COMP "dout[4]" SITE "D18";
LOCATE COMP "dout[5]" SITE "E19";
LOCATE COMP "dout[6]" SITE "D19";
LOCATE COMP "dout[7]" SITE "C19";
