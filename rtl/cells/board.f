rtl/cells/board/ecp5_primitives.sv
rtl/cells/common/cell_reset_sync.sv
rtl/cells/common/cell_sync_bit.sv
rtl/cells/common/cell_sync_pulse.sv
rtl/cells/common/cell_handshake.sv
rtl/cells/common/cell_fifo_async.sv
rtl/cells/board/cell_ram_sp.sv
rtl/cells/board/cell_ram_dp.sv
rtl/cells/board/cell_clock_gate.sv
rtl/cells/board/cell_clock_divider.sv
rtl/cells/board/cell_pll.sv
rtl/cells/board/cell_io_in.sv
rtl/cells/board/cell_io_in_ddr.sv
rtl/cells/board/cell_io_out.sv
rtl/cells/board/cell_io_bidir.sv
rtl/cells/board/cell_io_clock_out.sv
rtl/cells/board/cell_reset_buffer.sv
rtl/cells/board/cell_reset_gate.sv
rtl/cells/board/cell_sad_column.sv
