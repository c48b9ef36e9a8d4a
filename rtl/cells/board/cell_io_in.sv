module cell_io_in #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q
);

    // Out-of-context runs define CELLS_FABRIC_IO, because without pins there
    // is no I/O logic to pack the registers into.
`ifdef CELLS_FABRIC_IO
    always_ff @(posedge clk)
        q <= pad;
`elsif SYNTHESIS
    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        IFS1P3DX input_register (
            .D    (pad[i]),
            .SP   (1'b1),
            .SCLK (clk),
            .CD   (1'b0),
            .Q    (q[i])
        );
    end
`else
    always_ff @(posedge clk)
        q <= pad;
`endif

endmodule
