module cell_io_bidir_delayed #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    input  logic             output_enable,
    output logic [WIDTH-1:0] q,
    inout  wire  [WIDTH-1:0] pad
);

    // input delay of cell_io_in_delayed in front of the input register
    localparam int DELAY_TAPS = 127;

    logic [WIDTH-1:0] input_data;
    logic [WIDTH-1:0] delayed;

    for (genvar i = 0; i < WIDTH; i++) begin : bit_delay
        DELAYG #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (DELAY_TAPS)
        ) input_delay (
            .A (input_data[i]),
            .Z (delayed[i])
        );
    end

`ifdef SYNTHESIS
    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        logic output_data;
        logic tristate;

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
            .D    (delayed[i]),
            .SP   (1'b1),
            .SCLK (clk),
            .CD   (1'b0),
            .Q    (q[i])
        );

        BB buffer (
            .I (output_data),
            .T (tristate),
            .O (input_data[i]),
            .B (pad[i])
        );
    end
`else
    logic [WIDTH-1:0] output_data;
    logic             output_drive;

    always_ff @(posedge clk) begin
        output_data  <= d;
        output_drive <= output_enable;
        q            <= delayed;
    end

    assign pad = output_drive ? output_data : 'z;
    assign input_data = pad;
`endif

endmodule
