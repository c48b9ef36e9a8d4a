-f rtl/mem/mem.f
-f rtl/lane/lane.f
-f rtl/host/host.f
rtl/port/paff_video_port.sv
rtl/top/paff_clock_monitor.sv
rtl/top/paff_clock_reset.sv
rtl/top/paff_top.sv
