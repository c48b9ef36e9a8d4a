module cell_io_clock_out #(
    parameter bit INVERT = 1'b0
) (
    input  logic clk,
    output logic pad
);

    // output DDR cell, 1 on the rising and 0 on the falling half unless inverted
    logic rise_data;
    logic fall_data;

    always_ff @(posedge clk)
        rise_data <= ~INVERT;

    always_ff @(negedge clk)
        fall_data <= INVERT;

    assign pad = clk ? rise_data : fall_data;

endmodule
