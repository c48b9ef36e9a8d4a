module cell_reset_sync (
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

    // Kept, so that synthesis does not merge the synchronizers of different blocks that see the
    // same reset into one that drives them all across the die.
    (* keep *)
    always_ff @(posedge clk or negedge async_rst_n)
        if (!async_rst_n) begin
            sync_stage0 <= 1'b1;
            sync_stage1 <= 1'b1;
        end else begin
            sync_stage0 <= 1'b0;
            sync_stage1 <= sync_stage0;
        end

    assign rst_n = ~sync_stage1;

endmodule
