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

    assign phase = count == COUNT_WIDTH'(RATIO - 1);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            count <= '0;
        else
            count <= phase ? '0 : count + 1'b1;

    assign divided_clk = clk;

endmodule
