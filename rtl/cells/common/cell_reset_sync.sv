module cell_reset_sync #(
    parameter bit LOCAL = 1'b0
) (
    input  logic clk,
    input  logic async_rst_n,
    output logic rst_n
);

    // The stages hold the reset high and the output is their inverse. The board
    // flops take only an active-high reset, so the inverse cancels the one that
    // synthesis puts before every reset input and no LUT drives the reset net.
    (* keep *) logic sync_stage0;
    logic sync_stage1;

    // a simulator sees no edge on a reset held from time zero
    initial begin
        sync_stage0 = 1'b1;
        sync_stage1 = 1'b1;
    end

    // A local synchronizer, one of several that a block takes from the same domain reset, is
    // kept, so that synthesis does not merge them into one that drives every block across the die.
    // Kept synchronizers everywhere, the crossing cells' included, stalled the placer's strict
    // legalisation of the full device, so the others may still be merged.
    if (LOCAL) begin : kept
        (* keep *)
        always_ff @(posedge clk or negedge async_rst_n)
            if (!async_rst_n) begin
                sync_stage0 <= 1'b1;
                sync_stage1 <= 1'b1;
            end else begin
                sync_stage0 <= 1'b0;
                sync_stage1 <= sync_stage0;
            end
    end else begin : mergeable
        always_ff @(posedge clk or negedge async_rst_n)
            if (!async_rst_n) begin
                sync_stage0 <= 1'b1;
                sync_stage1 <= 1'b1;
            end else begin
                sync_stage0 <= 1'b0;
                sync_stage1 <= sync_stage0;
            end
    end

    assign rst_n = ~sync_stage1;

endmodule
