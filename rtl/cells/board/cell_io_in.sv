module cell_io_in #(
    parameter int WIDTH = 1,
    parameter int INPUT_DELAY_TAPS = 0
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q
);

    if (INPUT_DELAY_TAPS < 0 || INPUT_DELAY_TAPS > 127) begin : taps_check
        $error("cell_io_in: INPUT_DELAY_TAPS must be 0 to 127");
    end

    // Out-of-context runs define CELLS_FABRIC_IO, because without pins there
    // is no I/O logic to pack the registers or the delay into.
`ifdef CELLS_FABRIC_IO
    always_ff @(posedge clk)
        q <= pad;
`elsif SYNTHESIS
    // without a delay the register takes the pin, and delayed stays unused
    logic [WIDTH-1:0] delayed;

    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        if (INPUT_DELAY_TAPS > 0) begin : delay_line
            DELAYG #(
                .DEL_MODE  ("USER_DEFINED"),
                .DEL_VALUE (INPUT_DELAY_TAPS)
            ) input_delay (
                .A (pad[i]),
                .Z (delayed[i])
            );
        end

        IFS1P3DX input_register (
            .D    (INPUT_DELAY_TAPS > 0 ? delayed[i] : pad[i]),
            .SP   (1'b1),
            .SCLK (clk),
            .CD   (1'b0),
            .Q    (q[i])
        );
    end
`else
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
`endif

endmodule
