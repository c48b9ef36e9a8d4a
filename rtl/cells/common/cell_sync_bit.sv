module cell_sync_bit #(
    parameter int STAGES      = 2,
    parameter bit RESET_VALUE = 1'b0
) (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    (* keep *) logic sync_stage0;
    logic [STAGES-2:0] sync_stages;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            sync_stage0 <= RESET_VALUE;
            sync_stages <= {(STAGES - 1){RESET_VALUE}};
        end else begin
            sync_stage0    <= d;
            sync_stages[0] <= sync_stage0;
            for (int i = 1; i < STAGES - 1; i++)
                sync_stages[i] <= sync_stages[i-1];
        end

    assign q = sync_stages[STAGES-2];

`ifndef SYNTHESIS
    initial
        if (STAGES < 2)
            $fatal(1, "cell_sync_bit needs at least 2 stages");
`endif

endmodule
