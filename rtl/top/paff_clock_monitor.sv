module paff_clock_monitor #(
    parameter int LIMIT = 64
) (
    // monitored clock and its own monitor reset
    input  logic monitored_clk,
    input  logic monitored_rst_n,

    // memory domain
    input  logic clk,
    input  logic rst_n,
    output logic stopped
);

    // divide by two in the monitored domain
    logic toggle;

    always_ff @(posedge monitored_clk or negedge monitored_rst_n)
        if (!monitored_rst_n)
            toggle <= 1'b0;
        else
            toggle <= ~toggle;

    // count cycles without a change
    logic                     toggle_seen;
    logic                     toggle_last;
    logic [$clog2(LIMIT):0]   quiet_cycles;

    cell_sync_bit toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_seen)
    );

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            toggle_last  <= 1'b0;
            quiet_cycles <= '0;
        end else begin
            toggle_last <= toggle_seen;
            if (toggle_seen != toggle_last)
                quiet_cycles <= '0;
            else if (!stopped)
                quiet_cycles <= quiet_cycles + 1'b1;
        end

    assign stopped = quiet_cycles == ($clog2(LIMIT) + 1)'(LIMIT);

endmodule
