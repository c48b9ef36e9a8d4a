module clock_plan (
    input  logic       clk_25m,
    input  logic       video0_pclk,
    input  logic       video1_pclk,
    input  logic       video2_pclk,
    input  logic       usb_clkout,
    input  logic       rst_n,
    input  logic       enable,
    input  logic [7:0] data,
    output logic [7:0] result [7]
);

    logic memory_clk;
    logic core_clk;
    logic locked;

    cell_pll pll (
        .reference_clk(clk_25m),
        .memory_clk,
        .core_clk,
        .locked
    );

    always_ff @(posedge clk_25m) result[0] <= data ^ {7'd0, locked};
    always_ff @(posedge video0_pclk) result[1] <= data;
    always_ff @(posedge video1_pclk) result[2] <= data;
    always_ff @(posedge video2_pclk) result[3] <= data;
    always_ff @(posedge usb_clkout) result[4] <= data;
    always_ff @(posedge memory_clk) result[5] <= data;

    // gated and divided core flops
    logic gated_clk;
    logic gated_enable;
    logic divided_clk;
    logic divided_phase;
    logic [7:0] gated;
    logic [7:0] divided;

    cell_clock_gate gate (
        .clk(core_clk),
        .enable,
        .test_enable(1'b0),
        .gated_clk,
        .clk_enable(gated_enable)
    );

    cell_clock_divider #(.RATIO(4)) divider (
        .clk(core_clk),
        .rst_n,
        .divided_clk,
        .phase(divided_phase)
    );

    always_ff @(posedge GATED_CLOCK)
        if (gated_enable)
            gated <= data;

    always_ff @(posedge divided_clk)
        if (divided_phase)
            divided <= gated;

    always_ff @(posedge core_clk) result[6] <= divided;

endmodule
