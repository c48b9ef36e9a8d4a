`timescale 1ns / 1ps

module tb_channel_registers;

    localparam int CHANNEL = 2;
    localparam logic [15:0] BLOCK = 16'h0100 + 16'h0040 * CHANNEL;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        bus_request = 1'b0;
    logic        bus_write = 1'b0;
    logic [15:0] bus_address = '0;
    logic [31:0] bus_write_data = '0;
    logic        bus_claim;
    logic        bus_answer;
    logic [31:0] bus_read_data;
    logic        bus_error;

    logic        port_enable;
    logic        port_edge;
    logic [10:0] port_width;
    logic [10:0] port_field_lines;
    logic [4:0]  ring_resume;
    logic        memory_in_reset = 1'b0;
    logic        lane_enable;
    logic [31:0] pending_h_taps;
    logic [31:0] pending_v_taps;
    logic [7:0]  pending_lambda;
    logic [31:0] pending_weights;
    logic [15:0] pending_set_number;

    int passed = 0;
    int failed = 0;

    always #10 clk = !clk;

    paff_channel_registers #(.CHANNEL(CHANNEL)) registers (
        .clk(clk),
        .rst_n(rst_n),
        .bus_request(bus_request),
        .bus_write(bus_write),
        .bus_address(bus_address),
        .bus_write_data(bus_write_data),
        .bus_claim(bus_claim),
        .bus_answer(bus_answer),
        .bus_read_data(bus_read_data),
        .bus_error(bus_error),
        .port_enable(port_enable),
        .port_edge(port_edge),
        .port_width(port_width),
        .port_field_lines(port_field_lines),
        .ring_resume(ring_resume),
        .port_status(4'hA),
        .port_picture_count(32'h01234567),
        .missed_total(32'h00000456),
        .ring_committed(5'd3),
        .ring_free(5'd17),
        .memory_in_reset(memory_in_reset),
        .lane_enable(lane_enable),
        .pending_h_taps(pending_h_taps),
        .pending_v_taps(pending_v_taps),
        .pending_lambda(pending_lambda),
        .pending_weights(pending_weights),
        .pending_set_number(pending_set_number),
        .active_set_number(16'h0007),
        .lane_reference_valid(1'b1),
        .lane_busy(1'b0),
        .lane_stalled(1'b1),
        .lane_cycles(32'd1760000),
        .lane_record_count(32'd42)
    );

    task automatic expect_equal(input string what, input logic [31:0] got, input logic [31:0] expected);
        if (got === expected) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL: %s: got %h, expected %h", what, got, expected);
        end
    endtask

    // one access, answer and claim checked against the bus rules
    task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                          output logic claimed, output logic [31:0] read_data, output logic error);
        int waited;
        @(negedge clk);
        bus_request = 1'b1;
        bus_write = write;
        bus_address = address;
        bus_write_data = data;
        @(negedge clk);
        bus_request = 1'b0;
        claimed = 1'b0;
        error = 1'b0;
        read_data = '0;
        for (waited = 0; waited < 8; waited++) begin
            if (bus_claim)
                claimed = 1'b1;
            if (bus_answer) begin
                read_data = bus_read_data;
                error = bus_error;
                break;
            end
            @(negedge clk);
        end
        @(negedge clk);
        if (bus_claim || bus_answer || bus_read_data != 0 || bus_error) begin
            failed++;
            $display("FAIL: bus outputs not zero after the answer to %h", address);
        end
    endtask

    task automatic read_expect(input string name, input logic [15:0] address, input logic [31:0] expected);
        logic claimed;
        logic [31:0] data;
        logic error;
        access(1'b0, address, '0, claimed, data, error);
        expect_equal({name, " claimed"}, {31'd0, claimed}, 32'd1);
        expect_equal({name, " error"}, {31'd0, error}, 32'd0);
        expect_equal(name, data, expected);
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data);
        logic claimed;
        logic [31:0] read_data;
        logic error;
        access(1'b1, address, data, claimed, read_data, error);
        expect_equal("write claimed", {31'd0, claimed}, 32'd1);
        expect_equal("write error", {31'd0, error}, 32'd0);
    endtask

    logic        claimed;
    logic [31:0] data;
    logic        error;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // reset values
        read_expect("PORT_CONTROL", BLOCK + 16'h00, 32'h0);
        read_expect("PORT_FORMAT", BLOCK + 16'h01, 32'h021C0780);
        expect_equal("port edge after reset", {31'd0, port_edge}, 32'd0);
        read_expect("RING_RESUME", BLOCK + 16'h02, 32'd2);
        read_expect("H_TAPS", BLOCK + 16'h08, 32'h08181808);
        read_expect("V_TAPS", BLOCK + 16'h09, 32'h08181808);
        read_expect("LAMBDA", BLOCK + 16'h0A, 32'd4);
        read_expect("WEIGHTS", BLOCK + 16'h0B, 32'h01000100);
        read_expect("SETTINGS_COMMIT", BLOCK + 16'h0C, 32'h0);
        read_expect("SETTINGS_STATUS", BLOCK + 16'h0D, 32'h00070000);
        read_expect("LANE_CONTROL", BLOCK + 16'h0E, 32'h0);
        expect_equal("pending taps after reset", pending_h_taps, 32'h08181808);
        expect_equal("pending set after reset", {16'd0, pending_set_number}, 32'd0);

        // status inputs
        read_expect("PORT_STATUS", BLOCK + 16'h03, 32'hA);
        read_expect("PICTURE_COUNT", BLOCK + 16'h04, 32'h01234567);
        read_expect("MISSED_TOTAL", BLOCK + 16'h05, 32'h456);
        read_expect("RING_STATUS", BLOCK + 16'h06, 32'h00001103);
        read_expect("LANE_STATUS", BLOCK + 16'h0F, 32'h5);
        read_expect("LANE_CYCLES", BLOCK + 16'h10, 32'd1760000);
        read_expect("RECORD_COUNT", BLOCK + 16'h11, 32'd42);

        // port settings are plain outputs
        write_register(BLOCK + 16'h00, 32'hFFFFFFFF);
        write_register(BLOCK + 16'h01, 32'hFFFF0100 | 32'h00200000);
        expect_equal("port enable", {31'd0, port_enable}, 32'd1);
        read_expect("PORT_CONTROL written", BLOCK + 16'h00, 32'h1);
        read_expect("PORT_FORMAT written", BLOCK + 16'h01, 32'h87FF0100);
        expect_equal("port width", {21'd0, port_width}, 32'h100);
        expect_equal("port lines", {21'd0, port_field_lines}, 32'h7FF);
        expect_equal("port edge", {31'd0, port_edge}, 32'd1);
        write_register(BLOCK + 16'h01, 32'h7FFF0100);
        read_expect("PORT_FORMAT edge cleared", BLOCK + 16'h01, 32'h07FF0100);
        expect_equal("port edge cleared", {31'd0, port_edge}, 32'd0);
        write_register(BLOCK + 16'h02, 32'd0);
        expect_equal("resume 0 stored as 1", {27'd0, ring_resume}, 32'd1);
        write_register(BLOCK + 16'h02, 32'd30);
        expect_equal("resume 30 stored as 21", {27'd0, ring_resume}, 32'd21);
        write_register(BLOCK + 16'h02, 32'd5);
        read_expect("RING_RESUME written", BLOCK + 16'h02, 32'd5);

        // shadow settings act only after the commit
        write_register(BLOCK + 16'h08, 32'h04202004);
        write_register(BLOCK + 16'h09, 32'hFC2424FC);
        write_register(BLOCK + 16'h0A, 32'h1234_5609);
        write_register(BLOCK + 16'h0B, 32'h0104012C);
        read_expect("LAMBDA shadow", BLOCK + 16'h0A, 32'h09);
        expect_equal("pending taps before commit", pending_h_taps, 32'h08181808);
        expect_equal("pending lambda before commit", {24'd0, pending_lambda}, 32'd4);
        write_register(BLOCK + 16'h0C, 32'h0);
        expect_equal("pending h taps", pending_h_taps, 32'h04202004);
        expect_equal("pending v taps", pending_v_taps, 32'hFC2424FC);
        expect_equal("pending lambda", {24'd0, pending_lambda}, 32'h09);
        expect_equal("pending weights", pending_weights, 32'h0104012C);
        read_expect("SETTINGS_STATUS after commit", BLOCK + 16'h0D, 32'h00070001);
        write_register(BLOCK + 16'h0C, 32'h0);
        read_expect("SETTINGS_STATUS after two commits", BLOCK + 16'h0D, 32'h00070002);

        // read-only registers ignore writes
        write_register(BLOCK + 16'h04, 32'h0);
        read_expect("PICTURE_COUNT after write", BLOCK + 16'h04, 32'h01234567);
        write_register(BLOCK + 16'h0E, 32'h3);
        expect_equal("lane enable", {31'd0, lane_enable}, 32'd1);
        read_expect("LANE_CONTROL written", BLOCK + 16'h0E, 32'h1);

        // ring status answers with an error while the memory domain is in reset
        memory_in_reset = 1'b1;
        access(1'b0, BLOCK + 16'h06, '0, claimed, data, error);
        expect_equal("RING_STATUS claimed in memory reset", {31'd0, claimed}, 32'd1);
        expect_equal("RING_STATUS error in memory reset", {31'd0, error}, 32'd1);
        read_expect("PICTURE_COUNT in memory reset", BLOCK + 16'h04, 32'h01234567);
        memory_in_reset = 1'b0;
        read_expect("RING_STATUS after memory reset", BLOCK + 16'h06, 32'h00001103);

        // unmapped offsets and other channels' blocks are not claimed
        access(1'b0, BLOCK + 16'h07, '0, claimed, data, error);
        expect_equal("offset 0x07 not claimed", {31'd0, claimed}, 32'd0);
        access(1'b0, BLOCK + 16'h12, '0, claimed, data, error);
        expect_equal("offset 0x12 not claimed", {31'd0, claimed}, 32'd0);
        access(1'b0, BLOCK - 16'h40, '0, claimed, data, error);
        expect_equal("channel 1 block not claimed", {31'd0, claimed}, 32'd0);
        access(1'b1, BLOCK + 16'h40, 32'h1, claimed, data, error);
        expect_equal("next block not claimed", {31'd0, claimed}, 32'd0);

        // core reset returns every setting to its reset value
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        read_expect("H_TAPS after reset", BLOCK + 16'h08, 32'h08181808);
        read_expect("SETTINGS_STATUS after reset", BLOCK + 16'h0D, 32'h00070000);
        expect_equal("port enable after reset", {31'd0, port_enable}, 32'd0);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1, "channel register test failed");
        $finish;
    end

endmodule
