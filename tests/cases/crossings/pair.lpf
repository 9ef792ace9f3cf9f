LOCATE COMP "a_clk" SITE "D13";
LOCATE COMP "b_clk" SITE "H3";
LOCATE COMP "a_rst" SITE "A14";
LOCATE COMP "b_rst" SITE "A15";
LOCATE COMP "parity" SITE "B16";
LOCATE COMP "valid" SITE "C16";
LOCATE COMP "level" SITE "A16";
IOBUF PORT "b_clk" IO_TYPE=LVCMOS25;
FREQUENCY PORT "a_clk" 122.88 MHZ;
FREQUENCY PORT "b_clk" 92.16 MHZ;
