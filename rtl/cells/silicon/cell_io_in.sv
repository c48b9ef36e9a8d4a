module cell_io_in #(
    parameter int WIDTH = 1,
    parameter int INPUT_DELAY_TAPS = 0
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q
);

    // The taps are only checked here, because the pad ring's own input
    // timing takes the place of the board's input delay.
    if (INPUT_DELAY_TAPS < 0 || INPUT_DELAY_TAPS > 127) begin : taps_check
        $error("cell_io_in: INPUT_DELAY_TAPS must be 0 to 127");
    end

    always_ff @(posedge clk)
        q <= pad;

endmodule
