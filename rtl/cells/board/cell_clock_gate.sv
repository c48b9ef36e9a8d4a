module cell_clock_gate (
    input  logic clk,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk,
    output logic clk_enable
);

    assign gated_clk  = clk;
    assign clk_enable = enable | test_enable;

endmodule
