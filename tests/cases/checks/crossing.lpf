FREQUENCY PORT "video0_pclk" 74.25 MHz;
FREQUENCY PORT "core_clk" 50 MHz;
