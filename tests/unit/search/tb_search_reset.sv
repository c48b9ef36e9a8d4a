`timescale 1ns / 1ps

// four-state check: no unknown control output after reset, nor after a start
// while the reference reader and the region stream stay silent
module tb_search_reset #(
    parameter int RANGE_FIELD_Y = 6
);

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        start = 1'b0;
    logic        idle;
    logic        done;
    logic        request_valid;
    logic [24:0] request_address;
    logic [6:0]  request_words;
    logic        data_ready;
    logic        region_ready;
    logic        search_valid;
    logic [63:0] search_cost;
    logic [63:0] search_vector;
    logic [5:0]  trace_step;
    logic [4:0]  trace_state;
    int          errors = 0;

    always #10 clk = !clk;

    paff_search #(.RANGE_FRAME_Y(2 * RANGE_FIELD_Y), .RANGE_FIELD_Y(RANGE_FIELD_Y)) dut (
        .clk,
        .rst_n,
        .start,
        .regions_per_band(8'd16),
        .bands(6'd2),
        .reference_base(25'h1000),
        .lambda(8'd4),
        .idle,
        .done,
        .reference_read_request_valid(request_valid),
        .reference_read_request_ready(1'b0),
        .reference_read_address(request_address),
        .reference_read_words(request_words),
        .reference_read_data_valid(1'b0),
        .reference_read_data_ready(data_ready),
        .reference_read_data(32'd0),
        .region_valid(1'b0),
        .region_ready,
        .region_row(64'd0),
        .region_first(1'b0),
        .region_last(1'b0),
        .region_x(8'd0),
        .region_y(6'd0),
        .region_final(1'b0),
        .search_valid,
        .search_ready(1'b1),
        .search_cost,
        .search_vector,
        .trace_step,
        .trace_state
    );

    task automatic check(input string when);
        logic [16:0] control;
        control = {idle, done, request_valid, data_ready, region_ready, search_valid, trace_step, trace_state};
        if ($isunknown(control)) begin
            $display("tb_search_reset: FAIL unknown control output %b %s", control, when);
            errors++;
        end
        if (request_valid && ($isunknown(request_address) || $isunknown(request_words))) begin
            $display("tb_search_reset: FAIL unknown read request %s", when);
            errors++;
        end
    endtask

    initial begin
        repeat (3) @(posedge clk);
        #1 check("in reset");
        rst_n = 1'b1;
        repeat (4) begin
            @(posedge clk);
            #1 check("after reset");
        end
        if (!idle) begin
            $display("tb_search_reset: FAIL not idle after reset");
            errors++;
        end
        start = 1'b1;
        @(posedge clk);
        #1 start = 1'b0;
        repeat (200) begin
            @(posedge clk);
            #1 check("after start");
        end
        if (idle || !request_valid || !region_ready) begin
            $display("tb_search_reset: FAIL picture did not start (idle %b, request %b, region_ready %b)",
                     idle, request_valid, region_ready);
            errors++;
        end
        if (errors == 0)
            $display("tb_search_reset: PASS");
        $finish;
    end

endmodule
