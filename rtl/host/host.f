rtl/host/paff_crc16.sv
rtl/host/paff_fifo_phy.sv
rtl/host/paff_receiver.sv
rtl/host/paff_framer.sv
rtl/host/paff_register_master.sv
rtl/host/paff_global_registers.sv
rtl/host/paff_trace.sv
rtl/host/paff_result_mover.sv
rtl/host/paff_host.sv
