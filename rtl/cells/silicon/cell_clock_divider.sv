module cell_clock_divider #(
    parameter int RATIO = 2
) (
    input  logic clk,
    input  logic rst_n,
    output logic divided_clk,
    output logic phase
);

    localparam int COUNT_WIDTH = RATIO > 2 ? $clog2(RATIO) : 1;

    logic [COUNT_WIDTH-1:0] count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count <= '0;
            phase <= 1'b0;
        end else begin
            count <= phase ? '0 : count + 1'b1;
            phase <= count == COUNT_WIDTH'(RATIO - 2);
        end

    // The divided clock is the core clock gated by the phase, not a register
    // output, so its rising edges are core clock edges. Paths between the core
    // and the divided unit stay single-cycle paths of the core clock, and no
    // simulator orders the two domains differently. The gate is also open
    // while the reset is asserted, so the divided unit sees clock edges in
    // reset, which a reset held from power-up needs in simulation.
    /* verilator lint_off UNUSEDSIGNAL */
    logic gate_enable;
    /* verilator lint_on UNUSEDSIGNAL */

    cell_clock_gate gate (
        .clk,
        .enable(phase || !rst_n),
        .test_enable(1'b0),
        .gated_clk(divided_clk),
        .clk_enable(gate_enable)
    );

endmodule
