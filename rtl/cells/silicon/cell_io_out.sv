module cell_io_out #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] pad
);

    always_ff @(posedge clk)
        pad <= d;

endmodule
