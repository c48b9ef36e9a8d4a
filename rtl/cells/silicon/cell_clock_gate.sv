(* blackbox *)
module cell_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk,
    output logic clk_enable
);

`ifndef SYNTHESIS
    // latch-based gate as in the library cell, which synthesis keeps as a black box
    logic enable_latch;

    always_latch
        if (!clk)
            enable_latch = enable | test_enable;

    assign gated_clk  = clk & enable_latch;
    assign clk_enable = 1'b1;
`endif

endmodule
