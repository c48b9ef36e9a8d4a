LOCATE COMP "memory_clk" SITE "C25";
LOCATE COMP "usb_clkout" SITE "E13";
LOCATE COMP "sdram_clk" SITE "C23";
LOCATE COMP "sdram_a[0]" SITE "D23";
LOCATE COMP "sdram_a[1]" SITE "D24";
LOCATE COMP "sdram_dq" SITE "L25";
LOCATE COMP "usb_wr_n" SITE "C17";
LOCATE COMP "usb_rxf_n" SITE "A16";
FREQUENCY PORT "memory_clk" 125 MHZ;
FREQUENCY PORT "usb_clkout" 60 MHZ;
LOCATE COMP "source[0]" SITE "F23";
LOCATE COMP "source[1]" SITE "F24";
LOCATE COMP "plain" SITE "F25";
