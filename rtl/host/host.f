rtl/host/paff_host.sv
