module cell_io_in_delayed #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q
);

    // the pad ring's own input timing takes the place of the board's input delay
    always_ff @(posedge clk)
        q <= pad;

endmodule
