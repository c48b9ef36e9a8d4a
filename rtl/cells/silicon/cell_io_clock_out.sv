module cell_io_clock_out (
    input  logic clk,
    output logic pad
);

    // output DDR cell with 1 on the rising and 0 on the falling half
    logic rise_data;
    logic fall_data;

    always_ff @(posedge clk)
        rise_data <= 1'b1;

    always_ff @(negedge clk)
        fall_data <= 1'b0;

    assign pad = clk ? rise_data : fall_data;

endmodule
