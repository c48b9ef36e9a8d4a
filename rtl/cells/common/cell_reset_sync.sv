module cell_reset_sync (
    input  logic clk,
    input  logic async_rst_n,
    output logic rst_n
);

    (* keep *) logic sync_stage0;
    logic sync_stage1;

    always_ff @(posedge clk or negedge async_rst_n)
        if (!async_rst_n) begin
            sync_stage0 <= 1'b0;
            sync_stage1 <= 1'b0;
        end else begin
            sync_stage0 <= 1'b1;
            sync_stage1 <= sync_stage0;
        end

    assign rst_n = sync_stage1;

endmodule
