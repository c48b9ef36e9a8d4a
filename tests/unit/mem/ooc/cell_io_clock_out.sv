// out-of-context stand-in: a register, so that the memory clock net keeps its name
module cell_io_clock_out #(
    parameter bit INVERT = 1'b0
) (
    input  logic clk,
    output logic pad
);

    logic toggle;

    always_ff @(posedge clk)
        toggle <= ~toggle;

    assign pad = toggle ^ INVERT;

endmodule
