module cell_io_bidir #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    input  logic             output_enable,
    output logic [WIDTH-1:0] q,
    inout  wire  [WIDTH-1:0] pad
);

`ifdef SYNTHESIS
    // one tristate register per pin, so each lands in its own I/O logic
    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        logic output_data;
        logic tristate;
        logic input_data;

        OFS1P3DX output_register (
            .D    (d[i]),
            .SP   (1'b1),
            .SCLK (clk),
            .CD   (1'b0),
            .Q    (output_data)
        );

        OFS1P3BX tristate_register (
            .D    (~output_enable),
            .SP   (1'b1),
            .SCLK (clk),
            .PD   (1'b0),
            .Q    (tristate)
        );

        IFS1P3DX input_register (
            .D    (input_data),
            .SP   (1'b1),
            .SCLK (clk),
            .CD   (1'b0),
            .Q    (q[i])
        );

        BB buffer (
            .I (output_data),
            .T (tristate),
            .O (input_data),
            .B (pad[i])
        );
    end
`else
    logic [WIDTH-1:0] output_data;
    logic             output_drive;

    always_ff @(posedge clk) begin
        output_data  <= d;
        output_drive <= output_enable;
        q            <= pad;
    end

    assign pad = output_drive ? output_data : 'z;
`endif

endmodule
