module paff_clock_monitor #(
    parameter int LIMIT = 64
) (
    // monitored clock and its own monitor reset
    input  logic monitored_clk,
    input  logic monitored_rst_n,

    // memory domain
    input  logic clk,
    input  logic rst_n,
    output logic stopped,
    output logic running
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
    logic [$clog2(LIMIT):0]   quiet_next;

    cell_sync_bit toggle_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (toggle_seen)
    );

    always_comb
        if (toggle_seen != toggle_last)
            quiet_next = '0;
        else if (!stopped)
            quiet_next = quiet_cycles + 1'b1;
        else
            quiet_next = quiet_cycles;

    // The flags are decided from the registered count and not from quiet_next, so that the
    // increment and the compare do not form one path. The count reaches LIMIT only from
    // LIMIT - 1 and then holds, so the flags are the same as those of quiet_next == LIMIT.
    logic stopped_next;

    assign stopped_next = toggle_seen == toggle_last
        && (stopped || quiet_cycles == ($clog2(LIMIT) + 1)'(LIMIT - 1));

    // both polarities from flops, because each one feeds a synchronizer
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            toggle_last  <= 1'b0;
            quiet_cycles <= '0;
            stopped      <= 1'b0;
            running      <= 1'b1;
        end else begin
            toggle_last  <= toggle_seen;
            quiet_cycles <= quiet_next;
            stopped      <= stopped_next;
            running      <= !stopped_next;
        end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (rst_n && stopped_next != (quiet_next == ($clog2(LIMIT) + 1)'(LIMIT)))
            $error("clock monitor: the stop flag disagrees with the count");
`endif

endmodule
