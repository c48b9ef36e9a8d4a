module cell_io_in #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q
);

    always_ff @(posedge clk)
        q <= pad;

endmodule
