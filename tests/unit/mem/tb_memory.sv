`timescale 1ns / 1ps

module tb_memory;

    parameter int W = 256;
    parameter int H = 64;
    parameter int SCENARIO = 0;
    parameter int PIXEL_WORD_CYCLES = 7;

    localparam int ROW_WORDS = W / 4;
    localparam int PICTURE_WORDS = ROW_WORDS * H;
    localparam int SLOT_WORDS = 518400;
    localparam int DECIMATED_BASE = 130636800 / 4;
    localparam int DECIMATED_WORDS = 130560;
    localparam int DECIMATED_BURSTS = PICTURE_WORDS / 4 / 64;

    // clocks, the core clock drifts against the memory clock
    logic memory_clk = 1'b0;
    logic core_clk = 1'b0;
    always #4 memory_clk = ~memory_clk;
    initial begin
        #3.3;
        forever #10.007 core_clk = ~core_clk;
    end

    logic memory_rst_n = 1'b0;
    logic core_rst_n = 1'b0;
    logic memory_request = 1'b0;
    logic memory_drained;

    // design under test
    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    logic [2:0]       capture_read_enable;
    logic [2:0][35:0] capture_read_data;
    logic [2:0]       capture_read_empty = '1;
    logic [2:0]       capture_stop = '0;
    logic [2:0]       capture_pixel_rst_n = '1;

    logic [2:0]       full_read_request_valid, full_read_request_ready;
    logic [2:0][24:0] full_read_address;
    logic [2:0][6:0]  full_read_words;
    logic [2:0]       full_read_data_valid, full_read_data_ready;
    logic [2:0][31:0] full_read_data;
    logic [2:0]       reference_read_request_valid, reference_read_request_ready;
    logic [2:0][24:0] reference_read_address;
    logic [2:0][6:0]  reference_read_words;
    logic [2:0]       reference_read_data_valid, reference_read_data_ready;
    logic [2:0][31:0] reference_read_data;
    logic [2:0]       decimated_write_request_valid, decimated_write_request_ready;
    logic [2:0][24:0] decimated_write_address;
    logic [2:0][6:0]  decimated_write_words;
    logic [2:0]       decimated_write_data_valid, decimated_write_data_ready;
    logic [2:0][31:0] decimated_write_data;
    logic [2:0]       decimated_write_done;

    logic [2:0]       picture_valid, picture_ready;
    logic [2:0][4:0]  picture_slot;
    logic [2:0][31:0] picture_count;
    logic [2:0][15:0] picture_missed;
    logic [2:0][10:0] picture_width, picture_height;
    logic [2:0]       release_valid, release_ready;
    logic [2:0][4:0]  release_slot;

    logic [2:0][4:0]  ring_resume = {3{5'd2}};
    logic [2:0][4:0]  ring_committed, ring_free;
    logic [2:0]       ring_paused;
    logic [2:0][31:0] missed_total;
    logic             memory_ready;

    logic        bus_request = 1'b0;
    logic        bus_write = 1'b0;
    logic [15:0] bus_address = '0;
    logic [31:0] bus_write_data = '0;
    logic        bus_claim, bus_answer, bus_error;
    logic [31:0] bus_read_data;

    paff_memory dut (.*);

    sdram_model #(.ROW_BITS(13)) sdram (
        .clk   (~memory_clk),
        .cke   (sdram_cke),
        .cs_n  (sdram_cs_n),
        .ras_n (sdram_ras_n),
        .cas_n (sdram_cas_n),
        .we_n  (sdram_we_n),
        .ba    (sdram_ba),
        .a     (sdram_a),
        .dqm   (sdram_dqm),
        .dq    (sdram_dq)
    );

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            if (errors <= 30)
                $display("tb: %0.0f ns: %s", $realtime, message);
        end
    endtask

    function automatic logic [31:0] pixel_word(input int channel, input int count, input int row, input int column);
        return {8'(channel * 64 + count), 11'(row), 13'(column)} ^ 32'(count * 32'h01000193);
    endfunction

    // capture fifos and ports
    // arrays of queues are avoided, they lose entries in Verilator tasks
    localparam int SCRIPT_SIZE = 2 ** 18;
    logic [35:0] capture_fifo [3][1024];
    int          fifo_head [3] = '{0, 0, 0};
    int          fifo_count [3] = '{0, 0, 0};
    logic [35:0] script [3][SCRIPT_SIZE];
    int          script_head [3] = '{0, 0, 0};
    int          script_tail [3] = '{0, 0, 0};
    int          capture_overflows [3] = '{0, 0, 0};
    int          capture_maximum [3] = '{0, 0, 0};
    int          port_timer [3] = '{0, 0, 0};
    int          port_count [3] = '{0, 0, 0};

    function automatic int script_size(input int channel);
        return script_tail[channel] - script_head[channel];
    endfunction

    task automatic script_push(input int channel, input logic [35:0] word);
        script[channel][script_tail[channel] % SCRIPT_SIZE] = word;
        script_tail[channel]++;
    endtask

    always @(posedge memory_clk)
        for (int channel = 0; channel < 3; channel++) begin
            // a read takes a word only while empty is low, as in the port's fifo
            if (capture_read_enable[channel] && !capture_read_empty[channel]) begin
                check(fifo_count[channel] > 0, "capture fifo read while empty");
                if (fifo_count[channel] > 0) begin
                    capture_read_data[channel] <= capture_fifo[channel][fifo_head[channel]];
                    fifo_head[channel] = (fifo_head[channel] + 1) % 1024;
                    fifo_count[channel]--;
                end
            end

            // the port writes a pixel word every few memory cycles, and its other words at once
            if (script_size(channel) > 0) begin
                logic [35:0] word;
                word = script[channel][script_head[channel] % SCRIPT_SIZE];
                if (word[35:32] != 4'd0 || port_timer[channel] == 0) begin
                    if (fifo_count[channel] >= 1024) begin
                        capture_overflows[channel]++;
                    end else begin
                        capture_fifo[channel][(fifo_head[channel] + fifo_count[channel]) % 1024] = word;
                        fifo_count[channel]++;
                        script_head[channel]++;
                    end
                    port_timer[channel] = PIXEL_WORD_CYCLES - 1;
                end else begin
                    port_timer[channel]--;
                end
            end
            if (fifo_count[channel] > capture_maximum[channel])
                capture_maximum[channel] = fifo_count[channel];
            capture_read_empty[channel] <= fifo_count[channel] == 0 || !memory_rst_n;
        end

    // picture words: break 1 aborts at half height, break 2 stops before the end (flush, restart)
    task automatic send_picture(input int channel, input int break_kind);
        int count;
        count = port_count[channel];
        port_count[channel]++;
        script_push(channel, {4'd1, 32'(count)});
        for (int field = 0; field < 2; field++)
            for (int line = 0; line < H / 2; line++) begin
                int row;
                row = 2 * line + field;
                if (break_kind != 0 && field == 1 && line == H / 4) begin
                    if (break_kind == 1)
                        script_push(channel, {4'd3, 32'(count)});
                    return;
                end
                script_push(channel, {4'd4, 21'd0, 11'(row)});
                for (int column = 0; column < ROW_WORDS; column++)
                    script_push(channel, {4'd0, pixel_word(channel, count, row, column)});
            end
        script_push(channel, {4'd2, 32'(count)});
    endtask

    task automatic wait_port_idle(input int channel);
        while (script_size(channel) > 0 || fifo_count[channel] > 0)
            @(posedge memory_clk);
    endtask

    // lanes
    bit  lane_enable [3] = '{1, 1, 1};
    int  pictures_received [3] = '{0, 0, 0};
    int  last_count [3] = '{-1, -1, -1};
    int  read_words_checked = 0;
    int  reference_words_checked = 0;
    bit [31:0] decimated_shadow [6 * DECIMATED_WORDS];
    bit        decimated_known [6 * DECIMATED_WORDS];

    // words a reset may have cut off are no longer known
    always @(negedge core_rst_n or negedge memory_ready)
        for (int word = 0; word < 6 * DECIMATED_WORDS; word++)
            decimated_known[word] = 0;

    for (genvar lane = 0; lane < 3; lane++) begin : lane_model
        typedef enum { IDLE, READING, RELEASING } state_t;
        state_t      state = IDLE;
        int          slot;
        int          count;
        int          buffer = 0;
        int          request_index;
        int          requests_total;
        logic [31:0] expected [$];
        int          reference_index;
        logic [31:0] reference_expected [$];
        bit          reference_check [$];
        int          decimated_index;
        int          decimated_word;
        int          decimated_words_left;
        int          done_count;
        int          seed;

        function automatic int full_address_of(input int index, output int row, output int chunk);
            int band, in_band, chunks, rows_in_band;
            chunks = W / 128;
            band = index / (32 * chunks);
            in_band = index % (32 * chunks);
            chunk = in_band / 32;
            row = band * 32 + in_band % 32;
            return (21 * lane + slot) * SLOT_WORDS + row * ROW_WORDS + chunk * 32;
        endfunction

        always @(posedge core_clk) begin
            if (!core_rst_n || !memory_ready) begin
                state <= IDLE;
                picture_ready[lane] <= 1'b0;
                release_valid[lane] <= 1'b0;
                full_read_request_valid[lane] <= 1'b0;
                full_read_data_ready[lane] <= 1'b0;
                reference_read_request_valid[lane] <= 1'b0;
                reference_read_data_ready[lane] <= 1'b0;
                decimated_write_request_valid[lane] <= 1'b0;
                decimated_write_data_valid[lane] <= 1'b0;
                expected.delete();
                reference_expected.delete();
                reference_check.delete();
                if (!memory_ready)
                    last_count[lane] = -1;
                buffer = 0;
            end else begin
                seed = $urandom;
                picture_ready[lane] <= 1'b0;
                full_read_data_ready[lane] <= seed[0] | seed[1];
                reference_read_data_ready[lane] <= seed[2] | seed[3];

                case (state)
                    IDLE:
                        if (picture_valid[lane] && lane_enable[lane] && !picture_ready[lane]) begin
                            picture_ready[lane] <= 1'b1;
                            slot = int'(picture_slot[lane]);
                            count = int'(picture_count[lane]);
                            check(picture_width[lane] == 11'(W) && picture_height[lane] == 11'(H),
                                  $sformatf("lane %0d: picture size %0d x %0d", lane, picture_width[lane], picture_height[lane]));
                            if (last_count[lane] >= 0)
                                check(count - last_count[lane] - 1 == int'(picture_missed[lane]),
                                      $sformatf("lane %0d: count %0d after %0d with %0d missed", lane, count,
                                                last_count[lane], picture_missed[lane]));
                            last_count[lane] = count;
                            request_index = 0;
                            requests_total = H * W / 128;
                            reference_index = 0;
                            decimated_index = 0;
                            decimated_words_left = 0;
                            done_count = 0;
                            state <= READING;
                        end

                    READING: begin
                        // full-resolution reads in band and chunk order
                        if (full_read_request_valid[lane] && full_read_request_ready[lane])
                            full_read_request_valid[lane] <= 1'b0;
                        if ((!full_read_request_valid[lane] || full_read_request_ready[lane])
                            && request_index < requests_total && seed[4]) begin
                            int row, chunk, address;
                            address = full_address_of(request_index, row, chunk);
                            if (trace && lane == 1 && request_index < 3)
                                $display("trace %0.0f: lane 1 request %0d address %h", $realtime, request_index, address);
                            full_read_request_valid[lane] <= 1'b1;
                            full_read_address[lane] <= 25'(address);
                            full_read_words[lane] <= 7'd32;
                            for (int word = 0; word < 32; word++)
                                expected.push_back(pixel_word(lane, count, row, chunk * 32 + word));
                            request_index++;
                        end
                        if (full_read_data_valid[lane] && full_read_data_ready[lane]) begin
                            check(expected.size() > 0, $sformatf("lane %0d: read data without a request", lane));
                            if (expected.size() > 0) begin
                                check(full_read_data[lane] == expected[0],
                                      $sformatf("lane %0d: picture %0d word %h, expected %h", lane, count,
                                                full_read_data[lane], expected[0]));
                                void'(expected.pop_front());
                                read_words_checked++;
                            end
                        end

                        // decimated writes into buffer d
                        if (decimated_write_request_valid[lane] && decimated_write_request_ready[lane])
                            decimated_write_request_valid[lane] <= 1'b0;
                        if ((!decimated_write_request_valid[lane] || decimated_write_request_ready[lane])
                            && decimated_index < DECIMATED_BURSTS && decimated_words_left == 0 && seed[5]) begin
                            decimated_write_request_valid[lane] <= 1'b1;
                            decimated_write_address[lane] <= 25'(DECIMATED_BASE + (2 * lane + buffer) * DECIMATED_WORDS
                                                               + decimated_index * 64);
                            decimated_write_words[lane] <= 7'd64;
                            decimated_word = ((2 * lane + buffer) * DECIMATED_WORDS + decimated_index * 64);
                            decimated_words_left = 64;
                            decimated_index++;
                        end
                        if (decimated_write_data_valid[lane] && decimated_write_data_ready[lane])
                            decimated_write_data_valid[lane] <= 1'b0;
                        if ((!decimated_write_data_valid[lane] || decimated_write_data_ready[lane])
                            && decimated_words_left > 0 && seed[6]) begin
                            logic [31:0] value;
                            value = $urandom;
                            decimated_write_data_valid[lane] <= 1'b1;
                            decimated_write_data[lane] <= value;
                            decimated_shadow[decimated_word] = value;
                            decimated_known[decimated_word] = 1;
                            decimated_word++;
                            decimated_words_left--;
                        end
                        if (decimated_write_done[lane])
                            done_count++;

                        // reference reads from buffer 1 - d
                        if (reference_read_request_valid[lane] && reference_read_request_ready[lane])
                            reference_read_request_valid[lane] <= 1'b0;
                        if ((!reference_read_request_valid[lane] || reference_read_request_ready[lane])
                            && reference_index < DECIMATED_BURSTS && seed[7]) begin
                            int base;
                            base = (2 * lane + 1 - buffer) * DECIMATED_WORDS + reference_index * 64;
                            reference_read_request_valid[lane] <= 1'b1;
                            reference_read_address[lane] <= 25'(DECIMATED_BASE + base);
                            reference_read_words[lane] <= 7'd64;
                            for (int word = 0; word < 64; word++) begin
                                reference_expected.push_back(decimated_shadow[base + word]);
                                reference_check.push_back(decimated_known[base + word]);
                            end
                            reference_index++;
                        end
                        if (reference_read_data_valid[lane] && reference_read_data_ready[lane]) begin
                            check(reference_expected.size() > 0, "reference data without a request");
                            if (reference_expected.size() > 0) begin
                                if (reference_check[0])
                                    check(reference_read_data[lane] == reference_expected[0],
                                          $sformatf("lane %0d: reference word %h, expected %h", lane,
                                                    reference_read_data[lane], reference_expected[0]));
                                void'(reference_expected.pop_front());
                                void'(reference_check.pop_front());
                                reference_words_checked++;
                            end
                        end

                        if (request_index == requests_total && expected.size() == 0
                            && reference_index == DECIMATED_BURSTS && reference_expected.size() == 0
                            && decimated_index == DECIMATED_BURSTS && done_count == DECIMATED_BURSTS
                            && !full_read_request_valid[lane] && !reference_read_request_valid[lane]) begin
                            release_valid[lane] <= 1'b1;
                            release_slot[lane] <= 5'(slot);
                            state <= RELEASING;
                        end
                    end

                    RELEASING:
                        if (release_ready[lane]) begin
                            release_valid[lane] <= 1'b0;
                            pictures_received[lane]++;
                            buffer = 1 - buffer;
                            state <= IDLE;
                        end

                    default: ;
                endcase
            end
        end
    end

    // register bus master
    task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
        int waited;
        @(posedge core_clk);
        bus_request <= 1'b1;
        bus_write <= write;
        bus_address <= address;
        bus_write_data <= data;
        @(posedge core_clk);
        bus_request <= 1'b0;
        waited = 0;
        #1;
        check(bus_claim, $sformatf("register %h not claimed", address));
        while (!bus_answer && waited < 4096) begin
            check(bus_claim, $sformatf("register %h claim dropped before the answer", address));
            @(posedge core_clk);
            #1;
            waited++;
        end
        check(bus_answer, $sformatf("register %h not answered", address));
        read_data = bus_read_data;
        error = bus_error;
    endtask

    task automatic bus_expect(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input bit error_expected, output logic [31:0] read_data);
        bit error;
        bus_access(write, address, data, read_data, error);
        check(error == error_expected, $sformatf("register %h answered with error %0d", address, error));
    endtask

    task automatic debug_write(input int word_address, input logic [31:0] value);
        logic [31:0] ignored;
        bus_expect(1, 16'h0300, 32'(word_address) << 2, 0, ignored);
        bus_expect(1, 16'h0301, value, 0, ignored);
        bus_expect(1, 16'h0302, 32'd2, 0, ignored);
    endtask

    task automatic debug_read(input int word_address, output logic [31:0] value);
        logic [31:0] ignored;
        bus_expect(1, 16'h0300, 32'(word_address) << 2, 0, ignored);
        bus_expect(1, 16'h0302, 32'd1, 0, ignored);
        bus_expect(0, 16'h0303, 32'd0, 0, value);
    endtask

    task automatic wait_lanes(input int expected_total, input int limit_us);
        real start;
        start = $realtime;
        while (pictures_received[0] + pictures_received[1] + pictures_received[2] < expected_total
               && $realtime - start < limit_us * 1000.0)
            @(posedge core_clk);
        check(pictures_received[0] + pictures_received[1] + pictures_received[2] >= expected_total,
              $sformatf("lanes received %0d pictures, expected %0d", pictures_received[0]
                        + pictures_received[1] + pictures_received[2], expected_total));
    endtask

    task automatic start_memory_domain();
        wait (memory_ready);
        wait (dut.controller.ready);
    endtask

    // capture service: from a write message being placed to its burst completing in the sdram
    int          service_start [3][64];
    int          service_head [3] = '{0, 0, 0};
    int          service_tail [3] = '{0, 0, 0};
    int          service_worst [3] = '{0, 0, 0};
    int          memory_cycle = 0;
    logic [2:0]  message_seen = '0;

    always @(posedge memory_clk) begin
        memory_cycle++;
        for (int channel = 0; channel < 3; channel++) begin
            if (dut.message_valid[channel] && !message_seen[channel] && dut.message_kind[channel] == 2'd1) begin
                service_start[channel][service_tail[channel] % 64] = memory_cycle;
                service_tail[channel]++;
            end
            if (dut.write_done && dut.write_done_tag == 4'(channel) && service_head[channel] < service_tail[channel]) begin
                if (memory_cycle - service_start[channel][service_head[channel] % 64] > service_worst[channel])
                    service_worst[channel] = memory_cycle - service_start[channel][service_head[channel] % 64];
                service_head[channel]++;
            end
            if (!memory_rst_n) begin
                service_head[channel] = 0;
                service_tail[channel] = 0;
            end
        end
        message_seen <= dut.message_valid;
    end

    // optional trace of the ring messages
    bit trace = 0;
    initial trace = $test$plusargs("trace");

    always @(posedge memory_clk)
        if (trace) begin
            if ($realtime > 10660000 && $realtime < 10760000 && (dut.bus_request || dut.bus_answer))
                $display("trace %0.0f: bus request %b address %h answer %b error %b state %0d ready %b", $realtime,
                         dut.bus_request, dut.bus_address, dut.bus_answer, dut.bus_error, dut.registers.state, memory_ready);
            if (dut.burst_valid && dut.burst_ready && $realtime > 431000 && $realtime < 434000)
                $display("trace %0.0f: controller takes tag %0d address %h write %b", $realtime, dut.burst_tag, dut.burst_address, dut.burst_write);
            if (dut.arbiter.w_push && $realtime > 431000 && $realtime < 434000)
                $display("trace %0.0f: push tag %0d count %0d used %0d", $realtime, dut.arbiter.w_tag, dut.arbiter.queue_count, dut.arbiter.queue_used);
            if (dut.full_take[1] && $realtime < 440000)
                $display("trace %0.0f: full take lane 1 address %h", $realtime, dut.full_address[1]);
            if (dut.lane[1].full.request_pop && $realtime < 440000)
                $display("trace %0.0f: full pop lane 1 loaded %b", $realtime, dut.lane[1].full.head_loaded);
            for (int channel = 0; channel < 3; channel++) begin
                if (dut.message_take[channel])
                    $display("trace %0.0f: channel %0d message %0d address %h", $realtime, channel,
                             dut.message_kind[channel], dut.message_address[channel]);
                if (dut.answer_valid[channel])
                    $display("trace %0.0f: channel %0d answer granted %0d slot %0d", $realtime, channel,
                             dut.answer_granted, dut.answer_slot);
                if (dut.offer_valid[channel])
                    $display("trace %0.0f: channel %0d offer %h", $realtime, channel, dut.offer_data);
            end
        end

    // scenarios
    logic [31:0] value;
    int received_before;
    real efficiency;

    initial begin
        full_read_request_valid = '0;
        reference_read_request_valid = '0;
        decimated_write_request_valid = '0;
        decimated_write_data_valid = '0;
        release_valid = '0;
        picture_ready = '0;

        repeat (10) @(posedge memory_clk);
        memory_rst_n = 1'b1;
        repeat (3) @(posedge core_clk);
        core_rst_n = 1'b1;

        // debug registers answer with an error while the memory domain starts
        start_memory_domain();
        $display("tb: %0.0f ns: memory domain running", $realtime);

        if (SCENARIO == 0) begin
            // normal capture on all ports with the lanes reading behind
            for (int picture = 0; picture < 3; picture++)
                for (int channel = 0; channel < 3; channel++)
                    send_picture(channel, 0);
            wait_lanes(9, 3000);
            $display("tb: normal capture done, %0d words read and checked", read_words_checked);

            // debug port
            debug_write(33442560 + 5, 32'hCAFE0123);
            debug_write(33442560 + 6, 32'h0BADF00D);
            debug_read(33442560 + 5, value);
            check(value == 32'hCAFE0123, $sformatf("debug read %h", value));
            debug_read(33442560 + 6, value);
            check(value == 32'h0BADF00D, $sformatf("debug read %h", value));
            check(sdram.peek(33442560 + 5) == 32'hCAFE0123, "debug write not in the sdram");

            // bus counters
            bus_expect(1, 16'h000A, 32'd5000, 0, value);
            bus_expect(0, 16'h000A, 32'd0, 0, value);
            check(value == 32'd5000, "BUS_WINDOW read back");
            for (int channel = 0; channel < 3; channel++)
                send_picture(channel, 0);
            repeat (3000) @(posedge core_clk);
            bus_expect(0, 16'h0008, 32'd0, 0, value);
            check(value == 32'd5000, $sformatf("BUS_CYCLES %0d", value));
            bus_expect(0, 16'h0009, 32'd0, 0, value);
            check(value > 32'd0 && value <= 32'd5000, $sformatf("BUS_DATA_CYCLES %0d", value));
            wait_lanes(12, 3000);

            // aborts: abort word, stopped clock, flushed fifo
            send_picture(0, 1);
            send_picture(1, 2);
            fork
                begin
                    wait (script_size(1) == 0);
                    repeat (200) @(posedge memory_clk);
                    capture_stop[1] = 1'b1;
                    repeat (100) @(posedge memory_clk);
                    capture_stop[1] = 1'b0;
                end
            join_none
            send_picture(2, 2);
            for (int channel = 0; channel < 3; channel++)
                send_picture(channel, 0);
            wait_lanes(15, 3000);
            check(missed_total[0] == 1 && missed_total[1] == 1 && missed_total[2] == 1,
                  $sformatf("missed totals %0d %0d %0d after one abort each", missed_total[0],
                            missed_total[1], missed_total[2]));

            // ring full: lane 0 stops, port 0 sends past 21 slots
            lane_enable[0] = 0;
            received_before = pictures_received[0];
            for (int picture = 0; picture < 24; picture++)
                send_picture(0, 0);
            wait_port_idle(0);
            repeat (400) @(posedge core_clk);
            // one slot is read, held by the offer that lane 0 has not taken
            check(ring_committed[0] == 5'd20 && ring_free[0] == 5'd0 && ring_paused[0],
                  $sformatf("full ring shows %0d committed, %0d free, paused %0d", ring_committed[0],
                            ring_free[0], ring_paused[0]));
            check(missed_total[0] == 32'd4, $sformatf("missed total %0d after a full ring", missed_total[0]));
            lane_enable[0] = 1;
            wait (pictures_received[0] >= received_before + 2);
            // resume level 2: the next start resumes
            send_picture(0, 0);
            wait (pictures_received[0] >= received_before + 22);
            check(!ring_paused[0], "capture still paused after the lane caught up");

            // core reset while lanes read
            for (int channel = 0; channel < 3; channel++) begin
                send_picture(channel, 0);
                send_picture(channel, 0);
            end
            wait (dut.arbiter.slot_state[1][dut.arbiter.read_pointer[1]] == 2'd3);
            repeat (100) @(posedge core_clk);
            core_rst_n = 1'b0;
            repeat (128) @(posedge core_clk);
            core_rst_n = 1'b1;
            @(posedge core_clk);
            bus_expect(0, 16'h0303, 32'd0, 0, value);
            for (int channel = 0; channel < 3; channel++)
                send_picture(channel, 0);
            repeat (20000) @(posedge core_clk);
            check(missed_total[1] >= 32'd2, $sformatf("core reset: channel 1 missed total %0d", missed_total[1]));

            // memory reset while lanes read and ports capture
            for (int channel = 0; channel < 3; channel++)
                send_picture(channel, 0);
            repeat (300) @(posedge core_clk);
            memory_request = 1'b1;
            wait (memory_drained);
            check(!sdram.bank_active[0] && !sdram.bank_active[1] && !sdram.bank_active[2] && !sdram.bank_active[3],
                  "a bank open at the memory reset");
            memory_rst_n = 1'b0;
            memory_request = 1'b0;
            repeat (20) @(posedge core_clk);
            bus_expect(0, 16'h0303, 32'd0, 1, value);
            bus_expect(1, 16'h0302, 32'd1, 1, value);
            repeat (300) @(posedge memory_clk);
            memory_rst_n = 1'b1;
            for (int channel = 0; channel < 3; channel++) begin
                fifo_count[channel] = 0;
                script_head[channel] = script_tail[channel];
            end
            @(posedge core_clk);
            wait (memory_ready);
            bus_expect(0, 16'h0303, 32'd0, 0, value);
            debug_write(33442560 + 9, 32'h12345678);
            debug_read(33442560 + 9, value);
            check(value == 32'h12345678, "debug access after a memory reset");
            check(missed_total == '0, "missed totals not cleared by the memory reset");
            received_before = pictures_received[0] + pictures_received[1] + pictures_received[2];
            for (int channel = 0; channel < 3; channel++)
                send_picture(channel, 0);
            wait_lanes(received_before + 3, 3000);
        end else begin
            // bus efficiency with every port capturing and the lanes behind: the lanes start
            // once four pictures of each port wait, so they have work for the whole window
            for (int lane = 0; lane < 3; lane++)
                lane_enable[lane] = 0;
            for (int picture = 0; picture < 8; picture++)
                for (int channel = 0; channel < 3; channel++)
                    send_picture(channel, 0);
            wait (ring_committed[0] >= 5'd4 && ring_committed[1] >= 5'd4 && ring_committed[2] >= 5'd4);
            for (int lane = 0; lane < 3; lane++)
                lane_enable[lane] = 1;
            repeat (200) @(posedge core_clk);
            bus_expect(1, 16'h000A, 32'd250000, 0, value);
            repeat (250000 * 8 / 20 + 2000) @(posedge core_clk);
            bus_expect(0, 16'h0008, 32'd0, 0, value);
            check(value == 32'd250000, $sformatf("BUS_CYCLES %0d", value));
            bus_expect(0, 16'h0009, 32'd0, 0, value);
            efficiency = 100.0 * value / 250000.0;
            $display("tb: bus efficiency %0.1f %% (%0d data cycles of 250000), %0dx%0d pictures",
                     efficiency, value, W, H);
            check(efficiency >= 61.7, "bus efficiency below the 61.7 % aim");
            wait_lanes(24, 20000);
        end

        for (int channel = 0; channel < 3; channel++) begin
            check(capture_overflows[channel] == 0, $sformatf("capture fifo %0d overflowed", channel));
            $display("tb: capture fifo %0d held at most %0d words, longest capture burst service %0d cycles",
                     channel, capture_maximum[channel], service_worst[channel]);
        end
        $display("tb: %0d + %0d + %0d pictures, %0d picture words and %0d reference words checked",
                 pictures_received[0], pictures_received[1], pictures_received[2],
                 read_words_checked, reference_words_checked);
        errors += sdram.errors;
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed: %0d errors", errors);
        $finish;
    end

    initial begin
        #200ms;
        $display("tb: time-out");
        $display("0 passed, 1 failed: time-out");
        $finish;
    end

endmodule
