module io_budget (
    input  logic       memory_clk,
    input  logic       usb_clkout,
    input  logic       video0_pclk,
    input  logic [1:0] source,
    output logic       sdram_clk,
    output logic [1:0] sdram_a,
    input  logic       sdram_dq,
    output logic       usb_wr_n,
    input  logic       usb_rxf_n,
    inout  wire        usb_d,
    input  logic       video0_de,
    input  logic [1:0] video0_y,
    input  logic       video0_c,
    output logic       plain
);

    logic       dq;
    logic       rxf;
    logic       data;
    logic [1:0] address;
    logic [2:0] video_rise;
    logic [2:0] video_fall;
    logic [2:0] video_fabric;

    cell_io_clock_out #(.INVERT(1'b1)) clock_pin (.clk(memory_clk), .pad(sdram_clk));
    cell_io_in  dq_pin (.clk(memory_clk), .pad(sdram_dq), .q(dq));
    cell_io_in #(.INPUT_DELAY_TAPS(BRIDGE_INPUT_TAPS)) rxf_pin (.clk(usb_clkout), .pad(usb_rxf_n), .q(rxf));
    cell_io_bidir #(.INPUT_DELAY_TAPS(127)) data_pin (.clk(usb_clkout), .d(rxf), .output_enable(data), .q(data), .pad(usb_d));
    cell_io_out write_pin (.clk(usb_clkout), .d(rxf ^ data), .pad(usb_wr_n));
    cell_io_in_ddr #(.WIDTH(3)) video_pins (.clk(video0_pclk), .pad({video0_y, video0_de}), .q_rise(video_rise), .q_fall(video_fall));

    always_ff @(posedge memory_clk)
        address <= source ^ {dq, dq};

    always_ff @(posedge video0_pclk)
        video_fabric <= video_rise ^ video_fall;

    assign plain = ^video_fabric;

    ADDRESS_PINS

endmodule
