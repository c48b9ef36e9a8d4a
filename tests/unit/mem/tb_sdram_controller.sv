`timescale 1ns / 1ps

module tb_sdram_controller;

    parameter int ROW_BITS = 8;
    parameter int TRAFFIC_CYCLES = 60000;
    parameter int MIX = 1;
    parameter int T_RCD = 3;
    parameter int T_RP = 3;
    parameter int T_RAS = 6;
    parameter int T_RC = 8;
    parameter int T_WR = 2;
    parameter int T_RFC = 10;
    parameter int REFRESH_INTERVAL = 960;
    parameter int READ_CAPTURE = 5;
    parameter int INIT_CYCLES = 25000;
    parameter int MODEL_T_RCD = 3;
    parameter int MODEL_T_RAS = 6;
    parameter int MODEL_T_RC = 8;
    parameter int DRAIN_TRIALS = 24;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #4 clk = ~clk;

    logic        burst_valid;
    logic        burst_ready;
    logic        burst_write;
    logic [24:0] burst_address;
    logic [6:0]  burst_words;
    logic [3:0]  burst_tag;
    logic        write_pop;
    logic [3:0]  write_pop_tag;
    logic [31:0] write_data;
    logic [31:0] write_data_next;
    logic        write_done;
    logic [3:0]  write_done_tag;
    logic        read_valid;
    logic [3:0]  read_tag;
    logic        read_last;
    logic [31:0] read_data;
    logic        ready;
    logic [1:0]  bus_words;
    logic        drain = 1'b0;
    logic        drained;

    logic        phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n;
    logic [1:0]  phy_ba;
    logic [12:0] phy_a;
    logic [3:0]  phy_dqm;
    logic [31:0] phy_dq_out;
    logic        phy_dq_oe;
    logic [31:0] phy_dq_in;

    logic        sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    wire  [31:0] sdram_dq;

    paff_sdram_controller #(
        .INIT_CYCLES      (INIT_CYCLES),
        .REFRESH_INTERVAL (REFRESH_INTERVAL),
        .T_RCD            (T_RCD),
        .T_RP             (T_RP),
        .T_RAS            (T_RAS),
        .T_RC             (T_RC),
        .T_WR             (T_WR),
        .T_RFC            (T_RFC),
        .READ_CAPTURE     (READ_CAPTURE)
    ) controller (
        .clk            (clk),
        .rst_n          (rst_n),
        .burst_valid    (burst_valid),
        .burst_valid_copy (burst_valid),
        .burst_ready    (burst_ready),
        .burst_write    (burst_write),
        .burst_address  (burst_address),
        .burst_words    (burst_words),
        .burst_tag      (burst_tag),
        .write_pop      (write_pop),
        .write_pop_tag  (write_pop_tag),
        .write_pop_hot  (),
        .write_data     (write_data),
        .write_done     (write_done),
        .write_done_tag (write_done_tag),
        .read_valid     (read_valid),
        .read_tag       (read_tag),
        .read_last      (read_last),
        .read_data      (read_data),
        .ready          (ready),
        .bus_words      (bus_words),
        .drain          (drain),
        .drained        (drained),
        .phy_cke        (phy_cke),
        .phy_cs_n       (phy_cs_n),
        .phy_ras_n      (phy_ras_n),
        .phy_cas_n      (phy_cas_n),
        .phy_we_n       (phy_we_n),
        .phy_ba         (phy_ba),
        .phy_a          (phy_a),
        .phy_dqm        (phy_dqm),
        .phy_dq_out     (phy_dq_out),
        .phy_dq_oe      (phy_dq_oe),
        .phy_dq_in      (phy_dq_in)
    );

    paff_sdram_phy phy (
        .clk         (clk),
        .cke         (phy_cke),
        .cs_n        (phy_cs_n),
        .ras_n       (phy_ras_n),
        .cas_n       (phy_cas_n),
        .we_n        (phy_we_n),
        .ba          (phy_ba),
        .a           (phy_a),
        .dqm         (phy_dqm),
        .dq_out      (phy_dq_out),
        .dq_oe       (phy_dq_oe),
        .dq_in       (phy_dq_in),
        .sdram_clk   (sdram_clk),
        .sdram_cke   (sdram_cke),
        .sdram_cs_n  (sdram_cs_n),
        .sdram_ras_n (sdram_ras_n),
        .sdram_cas_n (sdram_cas_n),
        .sdram_we_n  (sdram_we_n),
        .sdram_ba    (sdram_ba),
        .sdram_a     (sdram_a),
        .sdram_dqm   (sdram_dqm),
        .sdram_dq    (sdram_dq)
    );

    // the device samples in the middle of the memory cycle
    sdram_model #(.ROW_BITS(ROW_BITS), .T_RCD(MODEL_T_RCD), .T_RAS(MODEL_T_RAS), .T_RC(MODEL_T_RC)) sdram (
        .clk   (~clk),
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

    // reference memory and burst bookkeeping
    localparam int WORDS = 4 * (2 ** ROW_BITS) * 1024;
    bit [31:0] expected_memory [WORDS];

    function automatic int model_index(input logic [24:0] address);
        return ((int'(address[24:12]) % (2 ** ROW_BITS)) * 4 + int'(address[11:10])) * 1024 + int'(address[9:0]);
    endfunction

    function automatic logic [31:0] pattern(input int serial, input logic [24:0] address);
        return {serial[11:0], 20'(address)} ^ {address[7:0], 24'h5A3C96} ^ 32'(serial * 32'h9E3779B9);
    endfunction

    int write_queue_address [$];
    int write_queue_words [$];
    int write_queue_serial [$];
    int write_queue_tag [$];
    logic [31:0] read_expected [$];
    int read_expected_tag [$];
    int read_expected_address [$];
    int done_expected_tag [$];
    int write_word_index = 0;
    int serial = 0;
    int errors = 0;
    int bursts_read = 0;
    int bursts_written = 0;
    int words_read = 0;
    int words_written = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            if (errors <= 20)
                $display("tb: %0.0f ns: %s", $realtime, message);
        end
    endtask

    // burst source
    int  traffic_left = 0;
    bit  short_bursts = 0;

    task automatic next_burst();
        int choice, words, column, row, bank;
        bit write;
        choice = $urandom_range(0, 999);
        row = $urandom_range(0, 2 ** ROW_BITS - 1);
        bank = $urandom_range(0, 3);
        if (short_bursts) begin
            write = $urandom_range(0, 1);
            words = $urandom_range(1, 64);
            column = $urandom_range(0, 1024 - words);
        end else if (MIX == 1) begin
            // capture writes, picture reads, decimated writes, reference reads by share of bursts
            if (choice < 696) begin
                write = 1; words = 32;
            end else if (choice < 942) begin
                write = 0; words = 32;
            end else if (choice < 971) begin
                write = 1; words = 64;
            end else begin
                write = 0; words = 64;
            end
            column = $urandom_range(0, 1024 / words - 1) * words;
        end else begin
            write = $urandom_range(0, 1);
            words = 64;
            column = $urandom_range(0, 15) * 64;
        end
        burst_write <= write;
        burst_words <= 7'(words);
        burst_address <= {13'(row), 2'(bank), 10'(column)};
        burst_tag <= 4'($urandom_range(0, 15));
    endtask

    always @(posedge clk)
        if (rst_n) begin
            if (burst_valid && burst_ready) begin
                serial++;
                if (burst_write) begin
                    write_queue_address.push_back(int'(burst_address));
                    write_queue_words.push_back(int'(burst_words));
                    write_queue_serial.push_back(serial);
                    write_queue_tag.push_back(int'(burst_tag));
                    done_expected_tag.push_back(int'(burst_tag));
                    for (int word = 0; word < int'(burst_words); word++)
                        expected_memory[model_index(burst_address + 25'(word))] = pattern(serial, burst_address + 25'(word));
                    bursts_written++;
                    words_written += int'(burst_words);
                end else begin
                    for (int word = 0; word < int'(burst_words); word++) begin
                        read_expected.push_back(expected_memory[model_index(burst_address + 25'(word))]);
                        read_expected_tag.push_back(int'(burst_tag) | (word == int'(burst_words) - 1 ? 16 : 0));
                        read_expected_address.push_back(int'(burst_address) + word);
                    end
                    bursts_read++;
                    words_read += int'(burst_words);
                end
                if (traffic_left > 0) begin
                    traffic_left--;
                    next_burst();
                end else begin
                    burst_valid <= 1'b0;
                end
            end

            // write data follows each fetch by two cycles
            write_data <= write_data_next;
            if (write_pop) begin
                check(write_queue_address.size() > 0, "write fetch with no write burst");
                if (write_queue_address.size() > 0) begin
                    logic [24:0] address;
                    address = 25'(write_queue_address[0] + write_word_index);
                    check(int'(write_pop_tag) == write_queue_tag[0], "write fetch tag");
                    write_data_next <= pattern(write_queue_serial[0], address);
                    write_word_index++;
                    if (write_word_index == write_queue_words[0]) begin
                        write_word_index = 0;
                        void'(write_queue_address.pop_front());
                        void'(write_queue_words.pop_front());
                        void'(write_queue_serial.pop_front());
                        void'(write_queue_tag.pop_front());
                    end
                end
            end else begin
                write_data_next <= 'x;
            end

            if (read_valid) begin
                check(read_expected.size() > 0, "read data with no read burst");
                if (read_expected.size() > 0) begin
                    check(read_data === read_expected[0],
                          $sformatf("read data %h, expected %h at word %h", read_data, read_expected[0], read_expected_address[0]));
                    check(int'(read_tag) == (read_expected_tag[0] & 15), "read tag");
                    check(read_last == (read_expected_tag[0] >= 16), "read last");
                    void'(read_expected.pop_front());
                    void'(read_expected_tag.pop_front());
                    void'(read_expected_address.pop_front());
                end
            end

            if (write_done) begin
                check(done_expected_tag.size() > 0, "write done with no write burst");
                if (done_expected_tag.size() > 0) begin
                    check(int'(write_done_tag) == done_expected_tag[0], "write done tag");
                    void'(done_expected_tag.pop_front());
                end
            end
        end

    // efficiency window
    int window_cycles = 0;
    int window_words = 0;
    bit measuring = 0;

    always @(posedge clk)
        if (measuring) begin
            window_cycles++;
            window_words += int'(bus_words);
        end

    task automatic run_phase(input string name, input int bursts, input bit short_mode);
        short_bursts = short_mode;
        traffic_left = bursts;
        @(posedge clk);
        next_burst();
        burst_valid <= 1'b1;
        while (burst_valid)
            @(posedge clk);
        repeat (200) @(posedge clk);
        $display("tb: phase %s done", name);
    endtask

    initial begin
        burst_valid = 1'b0;
        burst_write = 1'b0;
        burst_address = '0;
        burst_words = 7'd32;
        burst_tag = '0;
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        wait (ready);
        check($realtime >= 200000.0, "controller ready before the power-up wait");

        // fill every row touched later, so that reads check known data
        run_phase("short bursts", 3000, 1'b1);

        measuring = 1;
        run_phase("burst mix", TRAFFIC_CYCLES / 40, 1'b0);
        measuring = 0;

        check(read_expected.size() == 0, "read words missing");
        check(done_expected_tag.size() == 0, "write done missing");
        check(write_queue_address.size() == 0, "write words not fetched");
        $display("tb: %0d bursts read, %0d written, %0d words read, %0d written",
                 bursts_read, bursts_written, words_read, words_written);
        $display("tb: sdram saw %0d refreshes, %0d activates, %0d reads, %0d writes",
                 sdram.refresh_count, sdram.activate_count, sdram.read_commands, sdram.write_commands);
        $display("tb: bus efficiency %0.1f %% (%0d data cycles of %0d)",
                 100.0 * window_words / window_cycles, window_words, window_cycles);

        if (DRAIN_TRIALS > 0)
            drain_trials();
        errors += sdram.errors;
        if (sdram.refresh_count == 0)
            check(0, "no refresh seen");
        if (errors == 0)
            $display("1 passed, 0 failed");
        else
            $display("0 passed, 1 failed: %0d errors", errors);
        $finish;
    end

    // Reset entry: with drain set in mid-traffic, the pins show the commands decided up to cycle 1,
    // then one PRECHARGE ALL and nothing else, and every bank is closed when drained rises.
    // Reads go to rows 0 to 127 and writes to rows 128 to 255, so a write cut by the reset leaves
    // no word that a later read checks.
    int  drain_cycle = -1;
    int  drain_precharges = 0;
    int  drain_others = 0;
    int  drain_longest = 0;
    int  drain_running_longest = 0;
    int  drain_busy = 0;
    bit  drain_source = 0;

    always @(posedge clk)
        if (drain_cycle >= 0)
            drain_cycle++;

    always @(negedge clk)
        if (drain_cycle >= 7 && sdram_cke === 1'b1 && sdram_cs_n == 1'b0
            && {sdram_ras_n, sdram_cas_n, sdram_we_n} != 3'b111) begin
            if ({sdram_ras_n, sdram_cas_n, sdram_we_n} == 3'b010 && sdram_a[10])
                drain_precharges++;
            else begin
                drain_others++;
                if (drain_others <= 3)
                    $display("tb: cycle %0d of the drain: command %b bank %0d", drain_cycle,
                             {sdram_ras_n, sdram_cas_n, sdram_we_n}, sdram_ba);
            end
        end

    always @(negedge clk)
        if (drain_source && rst_n && !(burst_valid && !burst_ready)) begin
            bit write;
            write = $urandom_range(0, 1);
            burst_write = write;
            burst_words = 7'($urandom_range(1, 64));
            burst_address = {13'($urandom_range(0, 127) + (write ? 128 : 0)), 2'($urandom_range(0, 3)),
                             10'($urandom_range(0, 1024 - int'(burst_words)))};
            burst_tag = 4'($urandom_range(0, 15));
            burst_valid = 1'b1;
        end

    task automatic drain_trial(input int trial, input int delay);
        int  errors_before;
        int  waited;
        bit  initialized;
        errors_before = errors;
        initialized = controller.sdram_initialized;
        drain_source = ready;
        repeat (delay) @(posedge clk);
        @(negedge clk);
        drain = 1'b1;
        drain_cycle = 0;
        drain_busy += controller.a_valid && controller.a_started;
        drain_precharges = 0;
        drain_others = 0;
        waited = 0;
        while (!drained && waited < 400) begin
            @(posedge clk);
            waited++;
        end
        drain_source = 0;
        check(drained, $sformatf("trial %0d: drained not set within 400 cycles", trial));
        if (waited > drain_longest)
            drain_longest = waited;
        if (initialized && controller.phy_cke && trial != 1 && waited > drain_running_longest)
            drain_running_longest = waited;
        for (int bank = 0; bank < 4; bank++)
            check(!sdram.bank_active[bank], $sformatf("trial %0d: bank %0d open when drained rose", trial, bank));
        repeat (12) @(posedge clk);
        @(negedge clk);
        check(drain_others == 0, $sformatf("trial %0d: %0d commands other than the drain after cycle 6",
                                           trial, drain_others));
        check(drain_precharges == (initialized ? 1 : 0),
              $sformatf("trial %0d: %0d PRECHARGE ALL after cycle 6", trial, drain_precharges));

        // reset, forget the bursts it cut and wait for the initialization
        rst_n = 1'b0;
        drain = 1'b0;
        drain_cycle = -1;
        burst_valid = 1'b0;
        traffic_left = 0;
        repeat (20) @(posedge clk);
        read_expected.delete();
        read_expected_tag.delete();
        read_expected_address.delete();
        done_expected_tag.delete();
        write_queue_address.delete();
        write_queue_words.delete();
        write_queue_serial.delete();
        write_queue_tag.delete();
        write_word_index = 0;
        @(negedge clk);
        rst_n = 1'b1;
        if (errors != errors_before)
            $display("tb: drain trial %0d after %0d cycles failed", trial, delay);
    endtask

    task automatic drain_trials();
        // in mid-traffic, then with CKE still low after the reset, then in the power-up wait
        drain_trial(0, 1500);
        drain_trial(1, 10);
        drain_trial(2, 900);
        wait (ready);
        for (int trial = 3; trial < DRAIN_TRIALS; trial++) begin
            drain_trial(trial, $urandom_range(1100, 4000));
            wait (ready);
        end
        $display("tb: %0d drain trials, %0d in a burst, longest drain %0d cycles, %0d with CKE high",
                 DRAIN_TRIALS, drain_busy, drain_longest, drain_running_longest);
    endtask

endmodule
