LOCATE COMP "memory_clk" SITE "C25";
LOCATE COMP "usb_clkout" SITE "E13";
LOCATE COMP "video0_pclk" SITE "H3";
LOCATE COMP "sdram_clk" SITE "C23";
LOCATE COMP "sdram_a[0]" SITE "D23";
LOCATE COMP "sdram_a[1]" SITE "D24";
LOCATE COMP "sdram_dq" SITE "L25";
LOCATE COMP "usb_wr_n" SITE "C17";
LOCATE COMP "usb_rxf_n" SITE "A16";
LOCATE COMP "usb_d" SITE "B13";
LOCATE COMP "video0_de" SITE "K3";
LOCATE COMP "video0_y[0]" SITE "L2";
LOCATE COMP "video0_y[1]" SITE "M1";
LOCATE COMP "video0_c" SITE "W4";
IOBUF PORT "video0_pclk" IO_TYPE=LVCMOS18;
IOBUF PORT "video0_de" IO_TYPE=LVCMOS18;
IOBUF PORT "video0_y[0]" IO_TYPE=LVCMOS18;
IOBUF PORT "video0_y[1]" IO_TYPE=LVCMOS18;
IOBUF PORT "video0_c" IO_TYPE=LVCMOS18;
FREQUENCY PORT "memory_clk" 125 MHZ;
FREQUENCY PORT "usb_clkout" 60 MHZ;
FREQUENCY PORT "video0_pclk" 74.25 MHZ;
LOCATE COMP "source[0]" SITE "F23";
LOCATE COMP "source[1]" SITE "F24";
LOCATE COMP "plain" SITE "F25";
