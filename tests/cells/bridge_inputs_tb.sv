`timescale 1ns / 1ps

module bridge_inputs_tb #(
    parameter int INPUT_DELAY_TAPS = 127
);

    // The register clock lags the clock pin by the hold that the I/O register
    // needs without an input delay (3.0 ns, board requirements), so a pin that
    // changes soon after the edge is taken one cycle early unless the delay
    // covers it. The pins change at the bridge's earliest and latest times
    // with the trace difference (0.7 and 7.45 ns).
    localparam real INSERTION = 3.0;
    localparam real EARLY = 0.7;
    localparam real LATE = 7.45;
    localparam int CYCLES = 200;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // clocks
    logic pin_clk = 1'b0;
    logic register_clk;

    always #8.335 pin_clk = ~pin_clk;
    assign #(INSERTION) register_clk = pin_clk;

    // bridge pins
    logic [1:0] flags = '0;
    logic [7:0] data_source = '0;
    logic       source_drive = 1'b1;
    wire  [7:0] data_pad;

    assign data_pad = source_drive ? data_source : 'z;

    logic [1:0] flags_q;
    logic [7:0] data_q;
    logic [7:0] data_d = '0;
    logic       drive = 1'b0;

    cell_io_in #(.WIDTH(2), .INPUT_DELAY_TAPS(INPUT_DELAY_TAPS)) flag_inputs (
        .clk (register_clk),
        .pad (flags),
        .q   (flags_q)
    );

    cell_io_bidir #(.WIDTH(8), .INPUT_DELAY_TAPS(INPUT_DELAY_TAPS)) data_pins (
        .clk           (register_clk),
        .d             (data_d),
        .output_enable (drive),
        .q             (data_q),
        .pad           (data_pad)
    );

    // words launched after each clock pin edge
    logic [9:0] words [CYCLES + 1];
    int         pin_edges = 0;
    bit         launching = 1'b1;

    always @(posedge pin_clk)
        pin_edges++;

    initial begin
        words[0] = '0;
        for (int edge_index = 1; edge_index <= CYCLES; edge_index++) begin
            @(posedge pin_clk);
            if (edge_index % 3 == 1)
                #(LATE);
            else
                #(EARLY);
            words[edge_index] = 10'(edge_index * 397 + 5);
            {flags, data_source} = words[edge_index];
        end
        launching = 1'b0;
    end

    // each register edge holds the word launched after the clock pin edge before it
    int early_taken = 0;
    int late_missed = 0;

    always @(posedge register_clk) begin
        #0.1;
        if (launching && pin_edges >= 2 && {flags_q, data_q} != words[pin_edges - 1]) begin
            if ({flags_q, data_q} == words[pin_edges])
                early_taken++;
            else
                late_missed++;
            check(1'b0, $sformatf("edge %0d took %h, not the word %h launched after the edge before",
                                  pin_edges, {flags_q, data_q}, words[pin_edges - 1]));
        end
    end

    initial begin
        wait (!launching);

        // output path: the pins carry the registered byte two edges after it is decided
        @(negedge register_clk);
        source_drive = 1'b0;
        data_d = 8'hA5;
        drive = 1'b1;
        @(posedge register_clk);
        #1;
        check(data_pad === 8'hA5, $sformatf("driven pins read %h, not a5", data_pad));
        @(posedge register_clk);
        #0.1;
        check(data_q == 8'hA5, $sformatf("the input register read back %h, not a5", data_q));
        @(negedge register_clk);
        drive = 1'b0;
        @(posedge register_clk);
        #1;
        check(data_pad === 8'hzz, $sformatf("released pins read %h", data_pad));

        $display("bridge inputs: %0d words, %0d taken one edge early, %0d missed", CYCLES, early_taken, late_missed);
        if (errors == 0)
            $display("PASS bridge_inputs_tb");
        else
            $display("FAIL bridge_inputs_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #10000;
        $display("FAIL bridge_inputs_tb: time-out");
        $finish;
    end

endmodule
