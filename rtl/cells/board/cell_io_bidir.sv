module cell_io_bidir #(
    parameter int WIDTH = 1,
    parameter int INPUT_DELAY_TAPS = 0
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    input  logic             output_enable,
    output logic [WIDTH-1:0] q,
    inout  wire  [WIDTH-1:0] pad
);

    if (INPUT_DELAY_TAPS < 0 || INPUT_DELAY_TAPS > 127) begin : taps_check
        $error("cell_io_bidir: INPUT_DELAY_TAPS must be 0 to 127");
    end

`ifdef SYNTHESIS
    // without a delay the register takes the buffer output, and delayed stays unused
    logic [WIDTH-1:0] delayed;

    // one tristate register per pin, so each lands in its own I/O logic
    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        logic output_data;
        logic tristate;
        logic input_data;

        if (INPUT_DELAY_TAPS > 0) begin : delay_line
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (INPUT_DELAY_TAPS)
            ) input_delay (
                .A (input_data),
                .Z (delayed[i])
            );
        end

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
            .D    (INPUT_DELAY_TAPS > 0 ? delayed[i] : input_data),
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
    end

    if (INPUT_DELAY_TAPS > 0) begin : delay_line
        logic [WIDTH-1:0] delayed;

        for (genvar i = 0; i < WIDTH; i++) begin : bit_delay
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (INPUT_DELAY_TAPS)
            ) input_delay (
                .A (pad[i]),
                .Z (delayed[i])
            );
        end

        always_ff @(posedge clk)
            q <= delayed;
    end else begin : no_delay
        always_ff @(posedge clk)
            q <= pad;
    end

    assign pad = output_drive ? output_data : 'z;
`endif

endmodule
