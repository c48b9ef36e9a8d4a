rtl/mem/paff_memory.sv
