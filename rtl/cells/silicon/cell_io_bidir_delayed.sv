module cell_io_bidir_delayed #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    input  logic             output_enable,
    output logic [WIDTH-1:0] q,
    inout  wire  [WIDTH-1:0] pad
);

    // the pad ring's own input timing replaces the board's input delay
    cell_io_bidir #(.WIDTH(WIDTH)) register (
        .clk           (clk),
        .d             (d),
        .output_enable (output_enable),
        .q             (q),
        .pad           (pad)
    );

endmodule
