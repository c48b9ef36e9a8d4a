`timescale 1ns / 1ps

module port_tb;

    localparam int WIDTH = 256;
    localparam int FIELD_LINES = 32;
    localparam int LINE_PERIOD = 320;
    localparam int FIELD_PERIOD_LINES = 38;
    localparam int FIRST_ACTIVE = 4;
    localparam int DE_START = 40;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // clocks, the pixel clock can be stopped while the source runs on
    logic source_clk = 1'b0;
    logic clock_run = 1'b1;
    logic pixel_clk;
    logic memory_clk = 1'b0;
    logic core_clk = 1'b0;

    always #6.734 source_clk = ~source_clk;
    always #4     memory_clk = ~memory_clk;
    always #10    core_clk = ~core_clk;

    assign pixel_clk = source_clk & clock_run;

    logic pixel_rst_n = 1'b1;
    logic memory_rst_n = 1'b1;
    logic core_rst_n = 1'b1;
    logic monitor_rst_n = 1'b1;

    // source
    logic       hsync = 1'b0;
    logic       vsync = 1'b0;
    logic       de = 1'b0;
    logic [9:0] y = '0;
    logic [9:0] c = '0;

    // port
    logic        pixel_clock_stopped;
    logic        fifo_read_enable;
    logic [35:0] fifo_read_data;
    logic        fifo_read_empty;
    logic        port_enable = 1'b1;
    logic        port_locked;
    logic        port_capturing;
    logic [31:0] port_picture_count;
    logic        event_source_loss;
    logic        event_lock;

    paff_video_port dut (
        .pixel_clk           (pixel_clk),
        .pixel_rst_n         (pixel_rst_n),
        .pad_hsync           (hsync),
        .pad_vsync           (vsync),
        .pad_de              (de),
        .pad_y               (y),
        .pad_c               (c),
        .memory_clk          (memory_clk),
        .memory_rst_n        (memory_rst_n),
        .pixel_clock_stopped (pixel_clock_stopped),
        .fifo_read_enable    (fifo_read_enable),
        .fifo_read_data      (fifo_read_data),
        .fifo_read_empty     (fifo_read_empty),
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .port_enable         (port_enable),
        .port_edge           (1'b0),
        .port_width          (11'(WIDTH)),
        .port_field_lines    (11'(FIELD_LINES)),
        .port_locked         (port_locked),
        .port_capturing      (port_capturing),
        .port_picture_count  (port_picture_count),
        .event_source_loss   (event_source_loss),
        .event_lock          (event_lock)
    );

    paff_clock_monitor monitor (
        .monitored_clk   (pixel_clk),
        .monitored_rst_n (monitor_rst_n),
        .clk             (memory_clk),
        .rst_n           (memory_rst_n),
        .stopped         (pixel_clock_stopped)
    );

    // source lines
    function automatic logic [7:0] pixel_value(input int seed, input int row, input int column);
        return 8'(seed + row * 7 + column * 3);
    endfunction

    task automatic send_line(input int field, input int line, input int seed, input int length);
        int active;
        active = line - FIRST_ACTIVE;
        for (int position = 0; position < LINE_PERIOD; position++) begin
            @(negedge source_clk);
            hsync = position < 8;
            if (line == 0 && position == (field == 1 ? 0 : LINE_PERIOD / 2))
                vsync = 1'b1;
            if (line == 3 && position == (field == 1 ? 0 : LINE_PERIOD / 2))
                vsync = 1'b0;
            de = active >= 0 && active < FIELD_LINES && position >= DE_START && position < DE_START + length;
            y  = de ? {pixel_value(seed, 2 * active + field - 1, position - DE_START), 2'b01} : 10'h040;
            c  = 10'h200;
        end
    endtask

    task automatic send_lines(input int field, input int first, input int last, input int seed);
        for (int line = first; line <= last; line++)
            send_line(field, line, seed, WIDTH);
    endtask

    task automatic send_picture(input int seed);
        send_lines(1, 0, FIELD_PERIOD_LINES - 1, seed);
        send_lines(2, 0, FIELD_PERIOD_LINES - 1, seed);
    endtask

    task automatic cut(input int clocks);
        repeat (clocks) begin
            @(negedge source_clk);
            hsync = 1'b0;
            vsync = 1'b0;
            de    = 1'b0;
        end
    endtask

    // capture fifo reader and picture checker, memory domain
    int seen_count [64];
    bit seen_ended [64];
    int seen_seed [64];
    int seen_rows [64];
    int seen_bad_words [64];
    bit seen_bad_order [64];
    int seen_total = 0;

    int current_count;
    int current_seed;
    int current_rows;
    int current_bad_words;
    bit current_bad_order;
    bit       open = 1'b0;
    bit       word_valid = 1'b0;
    int       row = -1;
    int       column = 0;
    int       stray_words = 0;
    int       flushes = 0;

    assign fifo_read_enable = !fifo_read_empty;

    function automatic int expected_row(input int index);
        return index < FIELD_LINES ? 2 * index : 2 * (index - FIELD_LINES) + 1;
    endfunction

    always @(posedge memory_clk) begin
        word_valid <= fifo_read_enable && !fifo_read_empty;
        if (word_valid) begin
            case (fifo_read_data[35:32])
                4'd1: begin
                    // only a flushed fifo puts a start inside a picture
                    if (open)
                        flushes++;
                    open = 1'b1;
                    current_count     = int'(fifo_read_data[31:0]);
                    current_seed      = -1;
                    current_rows      = 0;
                    current_bad_words = 0;
                    current_bad_order = 1'b0;
                    row = -1;
                end
                4'd2, 4'd3: begin
                    if (open && current_count == int'(fifo_read_data[31:0]) && seen_total < 64) begin
                        seen_ended[seen_total] = fifo_read_data[35:32] == 4'd2;
                        if (seen_ended[seen_total] && (current_rows != 2 * FIELD_LINES || column != WIDTH / 4))
                            current_bad_order = 1'b1;
                        seen_count[seen_total]     = current_count;
                        seen_seed[seen_total]      = current_seed;
                        seen_rows[seen_total]      = current_rows;
                        seen_bad_words[seen_total] = current_bad_words;
                        seen_bad_order[seen_total] = current_bad_order;
                        seen_total++;
                    end else begin
                        stray_words++;
                    end
                    open = 1'b0;
                end
                4'd4: if (open) begin
                    if (row >= 0 && column != WIDTH / 4)
                        current_bad_order = 1'b1;
                    row = int'(fifo_read_data[10:0]);
                    if (row != expected_row(current_rows))
                        current_bad_order = 1'b1;
                    current_rows++;
                    column = 0;
                end else begin
                    stray_words++;
                end
                4'd0: if (open && row >= 0) begin
                    if (current_seed < 0 && row == 0 && column == 0)
                        current_seed = int'(fifo_read_data[7:0]);
                    for (int k = 0; k < 4; k++)
                        if (fifo_read_data[8 * k +: 8] != pixel_value(current_seed, row, 4 * column + k))
                            current_bad_words++;
                    column++;
                end else begin
                    stray_words++;
                end
                default: stray_words++;
            endcase
        end
    end

    // core-side events
    int losses = 0;
    int locks = 0;

    always @(posedge core_clk) begin
        if (event_source_loss) losses++;
        if (event_lock) locks++;
    end

    // expected pictures: count, ended, seed of the source picture
    int expected_count [$];
    bit expected_ended [$];
    int expected_seed [$];

    task automatic expect_picture(input int count, input bit ended, input int seed);
        expected_count.push_back(count);
        expected_ended.push_back(ended);
        expected_seed.push_back(seed);
    endtask

    function automatic int seed_of(input int source_picture);
        return (16 * source_picture + 1) % 256;
    endfunction

    initial begin
        #1;
        pixel_rst_n = 1'b0;
        memory_rst_n = 1'b0;
        core_rst_n = 1'b0;
        monitor_rst_n = 1'b0;
        #100;
        pixel_rst_n = 1'b1;
        memory_rst_n = 1'b1;
        core_rst_n = 1'b1;
        monitor_rst_n = 1'b1;

        // blank lines so that the line period is known
        send_lines(2, 30, FIELD_PERIOD_LINES - 1, 0);

        // three whole pictures
        for (int k = 0; k < 3; k++) begin
            send_picture(seed_of(k));
            expect_picture(k, 1'b1, seed_of(k));
        end

        // a DE run four pixels short in field 1
        send_lines(1, 0, 8, seed_of(3));
        send_line(1, 9, seed_of(3), WIDTH - 4);
        send_lines(1, 10, FIELD_PERIOD_LINES - 1, seed_of(3));
        send_lines(2, 0, FIELD_PERIOD_LINES - 1, seed_of(3));
        expect_picture(3, 1'b0, 0);
        send_picture(seed_of(4));
        expect_picture(4, 1'b1, seed_of(4));

        // syncs lost in field 2 for three fields, back in the middle of a field
        send_lines(1, 0, FIELD_PERIOD_LINES - 1, seed_of(5));
        send_lines(2, 0, 15, seed_of(5));
        cut(3 * FIELD_PERIOD_LINES * LINE_PERIOD);
        expect_picture(5, 1'b0, 0);
        send_lines(2, 20, FIELD_PERIOD_LINES - 1, seed_of(6));
        send_picture(seed_of(7));
        expect_picture(6, 1'b1, seed_of(7));

        // syncs lost in field 1, back exactly at a field-1 vsync
        send_lines(1, 0, 20, seed_of(8));
        cut(2000);
        expect_picture(7, 1'b0, 0);
        send_picture(seed_of(9));
        expect_picture(8, 1'b1, seed_of(9));

        // a field-1 vsync in the middle of field 1 starts the next picture on that edge
        send_lines(1, 0, 20, seed_of(10));
        expect_picture(9, 1'b0, 0);
        send_picture(seed_of(11));
        expect_picture(10, 1'b1, seed_of(11));

        // pixel clock stopped for 2 us in field 1 while the source runs on
        fork
            begin
                send_lines(1, 0, FIELD_PERIOD_LINES - 1, seed_of(12));
                send_lines(2, 0, FIELD_PERIOD_LINES - 1, seed_of(12));
            end
            begin
                repeat (12 * LINE_PERIOD) @(negedge source_clk);
                clock_run = 1'b0;
                #1000;
                check(pixel_clock_stopped, "stopped pixel clock not seen after 1 us");
                #1000;
                clock_run = 1'b1;
            end
        join
        expect_picture(11, 1'b0, 0);
        send_picture(seed_of(13));
        expect_picture(12, 1'b1, seed_of(13));

        send_lines(1, 0, 10, seed_of(14));
        repeat (200) @(posedge memory_clk);

        // results
        check(seen_total == expected_count.size(),
              $sformatf("%0d pictures seen, %0d expected", seen_total, expected_count.size()));
        for (int n = 0; n < seen_total && n < expected_count.size(); n++) begin
            check(seen_count[n] == expected_count[n] && seen_ended[n] == expected_ended[n],
                  $sformatf("picture %0d: count %0d %s, expected %0d %s", n, seen_count[n],
                            seen_ended[n] ? "ended" : "aborted", expected_count[n],
                            expected_ended[n] ? "ended" : "aborted"));
            check(seen_bad_words[n] == 0, $sformatf("picture %0d: %0d wrong pixel words", n, seen_bad_words[n]));
            check(!seen_bad_order[n], $sformatf("picture %0d: rows out of order or short", n));
            if (expected_ended[n])
                check(seen_seed[n] == expected_seed[n],
                      $sformatf("picture %0d carries source picture seed %0d, expected %0d", n, seen_seed[n], expected_seed[n]));
        end
        check(stray_words == 0, $sformatf("%0d words outside a picture", stray_words));
        check(port_picture_count == 32'd13, $sformatf("core picture count %0d", port_picture_count));
        check(port_locked && port_capturing, "port not locked and capturing at the end");
        check(losses == 5, $sformatf("%0d source loss events, expected 5", losses));
        check(locks == 5, $sformatf("%0d lock events, expected 5", locks));

        // a pixel reset restarts the count
        pixel_rst_n = 1'b0;
        #100 pixel_rst_n = 1'b1;
        send_lines(2, 30, FIELD_PERIOD_LINES - 1, 0);
        send_picture(seed_of(15));
        repeat (200) @(posedge memory_clk);
        check(seen_count[seen_total - 1] == 0 && seen_ended[seen_total - 1], "first picture after a pixel reset is not count 0");
        check(flushes == 1, $sformatf("%0d fifo flushes seen, expected the one of the pixel reset", flushes));
        check(port_picture_count == 32'd0, "core picture count not restarted");

        for (int n = 0; n < seen_total; n++)
            $display("picture %0d: count %0d %s rows %0d seed %0d", n, seen_count[n],
                     seen_ended[n] ? "ended  " : "aborted", seen_rows[n], seen_seed[n]);
        if (errors == 0)
            $display("PASS port_tb");
        else
            $display("FAIL port_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #20_000_000;
        $display("FAIL port_tb: time-out");
        $finish;
    end

endmodule
