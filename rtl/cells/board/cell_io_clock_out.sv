module cell_io_clock_out (
    input  logic clk,
    output logic pad
);

`ifdef SYNTHESIS
    ODDRX1F forward (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (1'b1),
        .D1   (1'b0),
        .Q    (pad)
    );
`else
    logic rise_data;
    logic fall_data;

    always_ff @(posedge clk)
        rise_data <= 1'b1;

    always_ff @(negedge clk)
        fall_data <= 1'b0;

    assign pad = clk ? rise_data : fall_data;
`endif

endmodule
