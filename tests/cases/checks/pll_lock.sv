module pll_lock (
    input  logic clk_25m,
    input  logic reset_n,
    input  logic enable,
    output logic core_clk,
    output logic core_rst_n,
    output logic status
);

    logic memory_clk;
    logic locked;

    cell_pll pll (
        .reference_clk (clk_25m),
        .memory_clk    (memory_clk),
        .core_clk      (core_clk),
        .locked        (locked)
    );

    // a reset held by the lock is allowed
    cell_reset_sync core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (reset_n & locked),
        .rst_n       (core_rst_n)
    );

    logic locked_seen;

`ifdef LOCK_PLAIN
    always_ff @(posedge clk_25m)
        locked_seen <= locked;
`elsif LOCK_GATED
    cell_sync_bit lock_sync (
        .clk   (clk_25m),
        .rst_n (reset_n),
        .d     (locked & enable),
        .q     (locked_seen)
    );
`else
    cell_sync_bit lock_sync (
        .clk   (clk_25m),
        .rst_n (reset_n),
        .d     (locked),
        .q     (locked_seen)
    );
`endif

    always_ff @(posedge clk_25m)
        status <= locked_seen & enable;

endmodule
