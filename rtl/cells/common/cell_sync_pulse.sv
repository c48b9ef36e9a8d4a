module cell_sync_pulse (
    input  logic source_clk,
    input  logic source_rst_n,
    input  logic source_pulse,
    input  logic dest_clk,
    input  logic dest_rst_n,
    output logic dest_pulse
);

    // each side is also held in reset while the other side is
    logic dest_reset_seen_n;
    logic source_side_rst_n;

    cell_reset_sync dest_reset_sync (
        .clk         (source_clk),
        .async_rst_n (dest_rst_n),
        .rst_n       (dest_reset_seen_n)
    );

    assign source_side_rst_n = source_rst_n & dest_reset_seen_n;

    logic source_reset_seen_n;
    logic dest_side_rst_n;

    cell_reset_sync source_reset_sync (
        .clk         (dest_clk),
        .async_rst_n (source_rst_n),
        .rst_n       (source_reset_seen_n)
    );

    assign dest_side_rst_n = dest_rst_n & source_reset_seen_n;

    // source toggle
    logic source_toggle;

    always_ff @(posedge source_clk or negedge source_side_rst_n)
        if (!source_side_rst_n)
            source_toggle <= 1'b0;
        else if (source_pulse)
            source_toggle <= ~source_toggle;

    // destination edge
    logic dest_toggle;
    logic dest_toggle_last;

    cell_sync_bit toggle_sync (
        .clk   (dest_clk),
        .rst_n (dest_side_rst_n),
        .d     (source_toggle),
        .q     (dest_toggle)
    );

    always_ff @(posedge dest_clk or negedge dest_side_rst_n)
        if (!dest_side_rst_n)
            dest_toggle_last <= 1'b0;
        else
            dest_toggle_last <= dest_toggle;

    assign dest_pulse = dest_toggle ^ dest_toggle_last;

endmodule
