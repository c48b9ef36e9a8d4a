rtl/mem/paff_sdram_controller.sv
rtl/mem/paff_sdram_phy.sv
rtl/mem/paff_memory.sv
