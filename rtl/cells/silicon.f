rtl/cells/common/cell_reset_sync.sv
rtl/cells/common/cell_sync_bit.sv
rtl/cells/common/cell_sync_pulse.sv
rtl/cells/common/cell_handshake.sv
rtl/cells/common/cell_fifo_async.sv
rtl/cells/silicon/cell_ram_sp.sv
rtl/cells/silicon/cell_ram_dp.sv
rtl/cells/silicon/cell_clock_gate.sv
rtl/cells/silicon/cell_clock_divider.sv
rtl/cells/silicon/cell_pll.sv
rtl/cells/silicon/cell_io_in.sv
rtl/cells/silicon/cell_io_in_ddr.sv
rtl/cells/silicon/cell_io_out.sv
rtl/cells/silicon/cell_io_bidir.sv
rtl/cells/silicon/cell_io_clock_out.sv
rtl/cells/silicon/cell_reset_buffer.sv
rtl/cells/silicon/cell_reset_gate.sv
rtl/cells/silicon/cell_sad_column.sv
