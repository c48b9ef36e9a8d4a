// out-of-context stand-in: a register, so that the memory clock net keeps its name
module cell_io_clock_out (
    input  logic clk,
    output logic pad
);

    always_ff @(posedge clk)
        pad <= ~pad;

endmodule
