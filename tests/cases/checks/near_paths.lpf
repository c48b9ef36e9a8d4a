FREQUENCY PORT "memory_clk" 125 MHz;
FREQUENCY PORT "core_clk" 50 MHz;
