rtl/mem/paff_sdram_phy.sv
rtl/mem/paff_sdram_controller.sv
rtl/mem/paff_capture_writer.sv
rtl/mem/paff_requester_bridge.sv
rtl/mem/paff_arbiter.sv
rtl/mem/paff_memory_registers.sv
rtl/mem/paff_bus_counters.sv
rtl/mem/paff_memory.sv
