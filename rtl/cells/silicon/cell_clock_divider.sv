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
    logic                   divided;

    assign phase = count == COUNT_WIDTH'(RATIO - 1);

    // the divided clock rises on the edge that ends the phase cycle
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            count   <= '0;
            divided <= 1'b0;
        end else begin
            count <= phase ? '0 : count + 1'b1;
            if (phase)
                divided <= 1'b1;
            else if (count == COUNT_WIDTH'(RATIO / 2 - 1))
                divided <= 1'b0;
        end

    assign divided_clk = divided;

endmodule
