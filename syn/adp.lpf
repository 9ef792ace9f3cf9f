# ingress link, bank 6 on the left at 2.5 V
BANK 6 VCCIO 2.5 V;
LOCATE COMP "rx_clk_p" SITE "H3";
LOCATE COMP "rx_lane_p[0]" SITE "K2";
LOCATE COMP "rx_lane_p[1]" SITE "K3";
LOCATE COMP "rx_lane_p[2]" SITE "L2";
LOCATE COMP "rx_lane_p[3]" SITE "N1";
IOBUF PORT "rx_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_lane_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_lane_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_lane_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "rx_lane_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk_p" 245.76 MHZ;

# egress link, bank 3 on the right at 2.5 V, true lvds pairs only
BANK 3 VCCIO 2.5 V;
LOCATE COMP "tx_clk_p" SITE "L25";
LOCATE COMP "tx_lane_p[0]" SITE "H24";
LOCATE COMP "tx_lane_p[1]" SITE "K25";
LOCATE COMP "tx_lane_p[2]" SITE "N26";
LOCATE COMP "tx_lane_p[3]" SITE "P23";
IOBUF PORT "tx_clk_p" IO_TYPE=LVDS;
IOBUF PORT "tx_lane_p[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_lane_p[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_lane_p[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_lane_p[3]" IO_TYPE=LVDS;

# reference clock, bank 1 on top at 3.3 V
BANK 1 VCCIO 3.3 V;
LOCATE COMP "ref_clk" SITE "D13";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33 PULLMODE=NONE;
FREQUENCY PORT "ref_clk" 30.72 MHZ;

# host port and board signals, bank 1
LOCATE COMP "qspi_sck" SITE "A14";
LOCATE COMP "qspi_cs_n" SITE "A15";
LOCATE COMP "qspi_io[0]" SITE "B16";
LOCATE COMP "qspi_io[1]" SITE "C16";
LOCATE COMP "qspi_io[2]" SITE "A16";
LOCATE COMP "qspi_io[3]" SITE "A17";
LOCATE COMP "rst_n" SITE "B17";
LOCATE COMP "irq_n" SITE "C17";
IOBUF PORT "qspi_sck" IO_TYPE=LVCMOS33 PULLMODE=DOWN;
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST PULLMODE=UP;
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=4 SLEWRATE=SLOW PULLMODE=NONE;
