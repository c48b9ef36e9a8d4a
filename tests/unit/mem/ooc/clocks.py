# the memory clock a third above 125 MHz, the core clock a third above 50 MHz
ctx.addClock("memory_clk", 167)
ctx.addClock("core_clk", 67)
