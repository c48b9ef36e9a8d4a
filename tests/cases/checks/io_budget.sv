module io_budget (
    input  logic       memory_clk,
    input  logic       usb_clkout,
    input  logic [1:0] source,
    output logic       sdram_clk,
    output logic [1:0] sdram_a,
    input  logic       sdram_dq,
    output logic       usb_wr_n,
    input  logic       usb_rxf_n,
    output logic       plain
);

    logic       dq;
    logic       rxf;
    logic [1:0] address;

    cell_io_clock_out #(.INVERT(1'b1)) clock_pin (.clk(memory_clk), .pad(sdram_clk));
    cell_io_in  dq_pin (.clk(memory_clk), .pad(sdram_dq), .q(dq));
    cell_io_in  rxf_pin (.clk(usb_clkout), .pad(usb_rxf_n), .q(rxf));
    cell_io_out write_pin (.clk(usb_clkout), .d(rxf), .pad(usb_wr_n));

    always_ff @(posedge memory_clk)
        address <= source ^ {dq, dq};

    ADDRESS_PINS

endmodule
