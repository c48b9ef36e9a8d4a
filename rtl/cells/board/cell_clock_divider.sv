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

    // phase is a register, because it enables every register of the divided unit
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count <= '0;
            phase <= 1'b0;
        end else begin
            count <= phase ? '0 : count + 1'b1;
            phase <= count == COUNT_WIDTH'(RATIO - 2);
        end

    assign divided_clk = clk;

endmodule
