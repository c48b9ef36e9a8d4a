# out-of-context run of paff_video_port, pixel clock a third above 74.25 MHz
ctx.addClock("pixel_clk", 99)
ctx.addClock("memory_clk", 125)
ctx.addClock("core_clk", 50)
