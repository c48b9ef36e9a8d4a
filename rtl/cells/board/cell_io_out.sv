module cell_io_out #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] pad
);

`ifdef SYNTHESIS
    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        OFS1P3DX output_register (
            .D    (d[i]),
            .SP   (1'b1),
            .SCLK (clk),
            .CD   (1'b0),
            .Q    (pad[i])
        );
    end
`else
    always_ff @(posedge clk)
        pad <= d;
`endif

endmodule
