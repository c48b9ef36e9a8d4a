module cell_io_clock_out #(
    parameter bit INVERT = 1'b0
) (
    input  logic clk,
    output logic pad
);

`ifdef SYNTHESIS
    ODDRX1F forward (
        .SCLK (clk),
        .RST  (1'b0),
        .D0   (~INVERT),
        .D1   (INVERT),
        .Q    (pad)
    );
`else
    logic rise_data;
    logic fall_data;

    always_ff @(posedge clk)
        rise_data <= ~INVERT;

    always_ff @(negedge clk)
        fall_data <= INVERT;

    assign pad = clk ? rise_data : fall_data;
`endif

endmodule
