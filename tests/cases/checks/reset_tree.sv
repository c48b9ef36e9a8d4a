module reset_tree (
    input  logic       clk,
    input  logic       other_clk,
    input  logic       reset_n,
    input  logic       enable,
    input  logic [7:0] data,
    output logic [7:0] block_a,
    output logic [7:0] block_b,
    output logic [7:0] crossing,
    output logic [7:0] other_block
);

    logic domain_rst_n, other_rst_n;
    logic a_rst_n, b_rst_n;

    cell_reset_sync domain_sync (
        .clk         (clk),
        .async_rst_n (reset_n),
        .rst_n       (domain_rst_n)
    );

    cell_reset_sync other_sync (
        .clk         (other_clk),
        .async_rst_n (reset_n),
        .rst_n       (other_rst_n)
    );

    cell_reset_sync #(.LOCAL(1'b1)) a_sync (
        .clk         (clk),
        .async_rst_n (domain_rst_n),
        .rst_n       (a_rst_n)
    );

`ifdef UNKEPT
    cell_reset_sync b_sync (
`else
    cell_reset_sync #(.LOCAL(1'b1)) b_sync (
`endif
        .clk         (clk),
        .async_rst_n (domain_rst_n),
        .rst_n       (b_rst_n)
    );

    always_ff @(posedge clk or negedge a_rst_n)
        if (!a_rst_n)
            block_a <= '0;
        else if (enable)
            block_a <= data;

`ifdef DOMAIN_LOGIC
    logic block_rst_n;
    assign block_rst_n = domain_rst_n;
`else
    logic block_rst_n;
    assign block_rst_n = b_rst_n;
`endif

    always_ff @(posedge clk or negedge block_rst_n)
        if (!block_rst_n)
            block_b <= '0;
        else
            block_b <= block_b + data;

    // either side holds the crossing register
    logic crossing_rst_n;
    logic [3:0] held;

    always_ff @(posedge other_clk or negedge other_rst_n)
        if (!other_rst_n)
            held <= '0;
        else
            held <= {held[2:0], 1'b1};

`ifdef TWO_LEVELS
    assign crossing_rst_n = a_rst_n & other_rst_n & held[0] & held[1] & held[2] & held[3];
`elsif DATA_RESET
    assign crossing_rst_n = a_rst_n & data[0];
`else
    assign crossing_rst_n = a_rst_n & other_rst_n;
`endif

    always_ff @(posedge other_clk or negedge crossing_rst_n)
        if (!crossing_rst_n)
            crossing <= '0;
        else
            crossing <= block_a;

    // a block of the other domain takes its reset through a global buffer, from the
    // domain's synchronizer or, planted, from a data pin
    logic other_global_rst_n;

    cell_reset_buffer other_buffer (
`ifdef BUFFERED_DATA
        .source_rst_n (data[1]),
`else
        .source_rst_n (other_rst_n),
`endif
        .rst_n        (other_global_rst_n)
    );

    always_ff @(posedge other_clk or negedge other_global_rst_n)
        if (!other_global_rst_n)
            other_block <= '0;
        else
            other_block <= other_block ^ data;

endmodule
