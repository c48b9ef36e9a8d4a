module cell_io_in_delayed #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q
);

    // the pad ring's own input timing replaces the board's input delay
    cell_io_in #(.WIDTH(WIDTH)) register (
        .clk (clk),
        .pad (pad),
        .q   (q)
    );

endmodule
