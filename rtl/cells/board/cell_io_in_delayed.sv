module cell_io_in_delayed #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q
);

    // The pin passes the input delay at its largest setting before the I/O
    // register, because the clock from a PCLK pin reaches the register later
    // than the data, and a source that changes 1 ns after its edge would
    // break hold (host link section, Timing budget).
    localparam int DELAY_TAPS = 127;

    logic [WIDTH-1:0] delayed;

    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        DELAYG #(
            .DEL_MODE  ("USER_DEFINED"),
            .DEL_VALUE (DELAY_TAPS)
        ) input_delay (
            .A (pad[i]),
            .Z (delayed[i])
        );

`ifdef SYNTHESIS
        IFS1P3DX input_register (
            .D    (delayed[i]),
            .SP   (1'b1),
            .SCLK (clk),
            .CD   (1'b0),
            .Q    (q[i])
        );
`else
        always_ff @(posedge clk)
            q[i] <= delayed[i];
`endif
    end

endmodule
