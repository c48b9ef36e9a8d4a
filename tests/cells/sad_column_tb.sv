`timescale 1ns / 1ps

module sad_column_tb;

    localparam int PHASES = 8;
    localparam int PHASE_CYCLES = 600;
    localparam int LATENCY = 4;

    int errors = 0;
    int checks = 0;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // stimulus
    logic [63:0] current_pixels = '0;
    logic [63:0] reference_pixels = '0;
    logic [15:0] sum_in = '0;
    int          phase = 0;
    int          cycle = 0;

    function automatic logic [7:0] corner_value();
        case ($urandom_range(6))
            0: return 8'd0;
            1: return 8'd1;
            2: return 8'd127;
            3: return 8'd128;
            4: return 8'd254;
            5: return 8'd255;
            default: return 8'($urandom);
        endcase
    endfunction

    task automatic drive();
        logic [7:0] value;
        for (int pixel = 0; pixel < 8; pixel++) begin
            value = 8'($urandom);
            case (phase)
                0: begin
                    current_pixels[8 * pixel +: 8] = 8'($urandom);
                    reference_pixels[8 * pixel +: 8] = 8'($urandom);
                end
                1: begin
                    current_pixels[8 * pixel +: 8] = value;
                    reference_pixels[8 * pixel +: 8] = value;
                end
                2: begin
                    current_pixels[8 * pixel +: 8] = 8'd0;
                    reference_pixels[8 * pixel +: 8] = 8'd255;
                end
                3: begin
                    current_pixels[8 * pixel +: 8] = 8'd255;
                    reference_pixels[8 * pixel +: 8] = 8'd0;
                end
                4: begin
                    current_pixels[8 * pixel +: 8] = (pixel + cycle) % 2 == 0 ? 8'd0 : 8'd255;
                    reference_pixels[8 * pixel +: 8] = (pixel + cycle) % 2 == 0 ? 8'd255 : 8'd0;
                end
                5: begin
                    current_pixels[8 * pixel +: 8] = value;
                    reference_pixels[8 * pixel +: 8] = $urandom_range(1) == 1 ? value + 8'd1 : value - 8'd1;
                end
                default: begin
                    current_pixels[8 * pixel +: 8] = corner_value();
                    reference_pixels[8 * pixel +: 8] = corner_value();
                end
            endcase
        end
        case (phase)
            1, 2, 3: sum_in = '0;
            6: sum_in = '1;
            default: sum_in = 16'($urandom);
        endcase
    endtask

    // expected sums from the pixels sampled LATENCY edges earlier
    int unsigned column_sad [LATENCY + 1];
    logic        history_valid [LATENCY + 1];

    function automatic int unsigned sad_of(input logic [63:0] current, input logic [63:0] reference);
        int unsigned total;
        total = 0;
        for (int pixel = 0; pixel < 8; pixel++)
            if (current[8 * pixel +: 8] >= reference[8 * pixel +: 8])
                total += current[8 * pixel +: 8] - reference[8 * pixel +: 8];
            else
                total += reference[8 * pixel +: 8] - current[8 * pixel +: 8];
        return total;
    endfunction

    initial
        for (int stage = 0; stage <= LATENCY; stage++)
            history_valid[stage] = 1'b0;

    always @(posedge clk) begin
        for (int stage = LATENCY; stage > 0; stage--) begin
            column_sad[stage] <= column_sad[stage - 1];
            history_valid[stage] <= history_valid[stage - 1];
        end
        column_sad[0] <= sad_of(current_pixels, reference_pixels);
        history_valid[0] <= 1'b1;
    end

    task automatic check(input bit condition, input string message);
        checks++;
        if (!condition) begin
            errors++;
            if (errors <= 20)
                $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // one cell per width, 11 (odd, spare half) to 14
    localparam int WIDTHS = 4;

    for (genvar index = 0; index < WIDTHS; index++) begin : widths
        localparam int WIDTH = 11 + index;

        logic [WIDTH-1:0] sum_out;
        logic [WIDTH-1:0] sum_in_sampled;
        logic [WIDTH-1:0] expected;

        cell_sad_column #(.WIDTH(WIDTH)) column (
            .clk,
            .current_pixels,
            .reference_pixels,
            .sum_in (sum_in[WIDTH-1:0]),
            .sum_out
        );

        always @(posedge clk)
            sum_in_sampled <= sum_in[WIDTH-1:0];

        assign expected = sum_in_sampled + WIDTH'(column_sad[LATENCY]);

        always @(negedge clk)
            if (history_valid[LATENCY])
                check(sum_out === expected,
                      $sformatf("width %0d phase %0d: sum %0d, expected %0d", WIDTH, phase, sum_out, expected));

`ifdef SAD_NETLIST
        // the synthesized board cell on the library's own primitive models
        logic [WIDTH-1:0] netlist_sum_out;

        if (WIDTH == 11) begin : netlist_11
            sad_column_netlist_11 column (
                .clk, .current_pixels, .reference_pixels, .sum_in (sum_in[WIDTH-1:0]), .sum_out (netlist_sum_out));
        end else if (WIDTH == 14) begin : netlist_14
            sad_column_netlist_14 column (
                .clk, .current_pixels, .reference_pixels, .sum_in (sum_in[WIDTH-1:0]), .sum_out (netlist_sum_out));
        end

        if (WIDTH == 11 || WIDTH == 14) begin : netlist_check
            always @(negedge clk)
                if (history_valid[LATENCY])
                    check(netlist_sum_out === sum_out,
                          $sformatf("width %0d phase %0d: netlist %0d, cell %0d", WIDTH, phase,
                                    netlist_sum_out, sum_out));
        end
`endif
    end

    initial begin
        for (phase = 0; phase < PHASES; phase++)
            for (cycle = 0; cycle < PHASE_CYCLES; cycle++) begin
                @(negedge clk);
                drive();
            end
        repeat (LATENCY + 2) @(negedge clk);

        if (checks < WIDTHS * (PHASES * PHASE_CYCLES - LATENCY))
            $display("FAIL sad_column_tb: only %0d checks ran", checks);
        else if (errors == 0)
            $display("PASS sad_column_tb: %0d checks", checks);
        else
            $display("FAIL sad_column_tb: %0d errors in %0d checks", errors, checks);
        $finish;
    end

    initial begin
        #1000000;
        $display("FAIL sad_column_tb: time-out");
        $finish;
    end

endmodule
