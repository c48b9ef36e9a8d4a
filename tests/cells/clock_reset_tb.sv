`timescale 1ns / 1ps

module clock_reset_tb;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    logic       clk_25m = 1'b0;
    logic       reference_run = 1'b1;
    logic       reset_n = 1'b1;
    logic [2:0] pixel_clk = '0;
    logic [2:0] pixel_run = '1;
    logic       fifo_clk = 1'b0;

    always #20    if (reference_run) clk_25m = ~clk_25m;
    always #6.734 if (pixel_run[0]) pixel_clk[0] = ~pixel_clk[0];
    always #6.741 if (pixel_run[1]) pixel_clk[1] = ~pixel_clk[1];
    always #6.728 if (pixel_run[2]) pixel_clk[2] = ~pixel_clk[2];
    always #8.333 fifo_clk = ~fifo_clk;

    logic        memory_clk;
    logic        core_clk;
    logic [2:0]  pixel_rst_n;
    logic        memory_rst_n;
    logic        core_rst_n;
    logic        fifo_rst_n;
    logic        reset_command_valid = 1'b0;
    logic        reset_command_ready;
    logic [5:0]  reset_command_mask = '0;
    logic [7:0]  reset_command_sequence = '0;
    logic [15:0] reset_command_address = '0;
    logic        reset_done_valid;
    logic        reset_done_ready = 1'b0;
    logic [7:0]  reset_done_sequence;
    logic [15:0] reset_done_address;
    logic        memory_ready = 1'b1;
    logic        memory_request;
    logic        memory_drained = 1'b0;
    logic [2:0]  pixel_clock_stopped;
    logic        fifo_clock_stopped;
    logic [4:0]  clock_status;
    logic [5:0]  reset_active;

    paff_clock_reset dut (.*);

    // sdram controller stand-in: drained 20 memory cycles after the request, or never
    bit drain_stuck = 1'b0;
    int drain_cycles = 0;
    int early_entries = 0;

    always @(posedge memory_clk or negedge memory_rst_n)
        if (!memory_rst_n) begin
            drain_cycles <= 0;
            memory_drained <= 1'b0;
        end else if (memory_request) begin
            drain_cycles <= drain_cycles + 1;
            if (drain_cycles == 20 && !drain_stuck)
                memory_drained <= 1'b1;
        end

    // with the pll locked, the memory reset is entered only after the drained flag or the limit
    always @(negedge memory_rst_n)
        if (dut.pll_locked && dut.entry_rst_n && !dut.drained_seen && !drain_stuck)
            early_entries++;

    logic [5:0] domain_rst_n;
    assign domain_rst_n = {fifo_rst_n, core_rst_n, memory_rst_n, pixel_rst_n};

    // length of the last reset seen in each domain
    realtime fall_time [6];
    realtime reset_length [6];
    int      reset_count [6];

    for (genvar d = 0; d < 6; d++) begin : watch
        initial reset_count[d] = 0;
        always @(negedge domain_rst_n[d])
            fall_time[d] = $realtime;
        always @(posedge domain_rst_n[d]) begin
            reset_length[d] = $realtime - fall_time[d];
            reset_count[d]++;
        end
    end

    task automatic command(input logic [5:0] mask, input logic [7:0] sequence_number,
                           input logic [15:0] address, output realtime answer_time);
        @(negedge fifo_clk);
        reset_command_valid    = 1'b1;
        reset_command_mask     = mask;
        reset_command_sequence = sequence_number;
        reset_command_address  = address;
        do @(posedge fifo_clk); while (!reset_command_ready);
        #1 reset_command_valid = 1'b0;
        reset_done_ready = 1'b1;
        do @(posedge fifo_clk); while (!reset_done_valid);
        answer_time = $realtime;
        check(reset_done_sequence == sequence_number, "answer carries the wrong sequence number");
        check(reset_done_address == address, "answer carries the wrong address");
        #1 reset_done_ready = 1'b0;
    endtask

    initial begin
        realtime issued;
        realtime answered;
        int      count_before [6];

        // power-up: every domain in reset, memory and core until lock
        #1 reset_n = 1'b0;
        #10;
        check(domain_rst_n == '0, $sformatf("a domain is out of reset during the board reset: %b", domain_rst_n));
        #500 reset_n = 1'b1;
        wait (fifo_rst_n);
        check($realtime > 500.0 + 64 * 40.0, "fifo reset ended before the startup pulse");
        wait (memory_rst_n && core_rst_n);
        check(dut.pll_locked, "memory or core left reset before lock");
        check(pixel_rst_n == '1, "a pixel domain still in reset");
        check(clock_status[0], "status shows the pll unlocked");
        repeat (100) @(posedge memory_clk);
        check(clock_status[4:1] == '1, "a running clock is reported stopped");
        check(reset_active == '0, "reset reported active after startup");

        // core and pixel1 reset by command
        for (int d = 0; d < 6; d++) count_before[d] = reset_count[d];
        issued = $realtime;
        fork
            command(6'b010010, 8'h3C, 16'h0002, answered);
            begin
                wait (reset_active[4]);
                check(reset_active == 6'b010010, "wrong domains reported in reset");
            end
        join
        for (int d = 0; d < 6; d++)
            check(reset_count[d] == count_before[d] + ((d == 1 || d == 4) ? 1 : 0),
                  $sformatf("domain %0d reset count", d));
        check(reset_length[4] > 63 * 40.0 && reset_length[4] < 67 * 40.0,
              $sformatf("core reset lasted %0.1f ns", reset_length[4]));
        check(reset_length[1] > 63 * 40.0 && reset_length[1] < 67 * 40.0,
              $sformatf("pixel1 reset lasted %0.1f ns", reset_length[1]));
        check(answered > fall_time[4] + reset_length[4], "answer came before the reset ended");

        // a write of zero is answered at once
        issued = $realtime;
        for (int d = 0; d < 6; d++) count_before[d] = reset_count[d];
        command(6'b000000, 8'h3D, 16'h0002, answered);
        check(answered - issued < 40 * 40.0, "zero mask not answered at once");
        for (int d = 0; d < 6; d++)
            check(reset_count[d] == count_before[d], "zero mask reset a domain");

        // the fifo domain resets itself and still gets its answer
        for (int d = 0; d < 6; d++) count_before[d] = reset_count[d];
        command(6'b100000, 8'h3E, 16'h0002, answered);
        check(reset_count[5] == count_before[5] + 1, "fifo domain not reset");
        check(answered > fall_time[5] + reset_length[5], "fifo answer before its reset ended");

        // every domain at once
        for (int d = 0; d < 6; d++) count_before[d] = reset_count[d];
        command(6'b111111, 8'h3F, 16'h0002, answered);
        for (int d = 0; d < 6; d++)
            check(reset_count[d] == count_before[d] + 1, $sformatf("domain %0d not reset by the full mask", d));

        // stopped pixel clock
        pixel_run[2] = 1'b0;
        repeat (60) @(posedge memory_clk);
        check(!pixel_clock_stopped[2], "stop reported before 64 memory cycles");
        repeat (20) @(posedge memory_clk);
        check(pixel_clock_stopped[2], "stopped clock not reported");
        check(clock_status == 5'b10111, "status does not show pixel2 stopped");
        check(pixel_clock_stopped[1:0] == '0 && !fifo_clock_stopped, "running clocks reported stopped");
        pixel_run[2] = 1'b1;
        repeat (10) @(posedge memory_clk);
        check(!pixel_clock_stopped[2], "returned clock still reported stopped");

        // reference stopped long enough to lose lock
        reference_run = 1'b0;
        #400;
        check(!dut.pll_locked, "lock kept without a reference clock");
        check(!memory_rst_n && !core_rst_n, "memory or core not reset when the lock was lost");
        check(fifo_rst_n && pixel_rst_n == '1, "a domain outside the pll reset by the lost lock");
        reference_run = 1'b1;
        repeat (4) @(posedge clk_25m);
        check(!clock_status[0], "status shows the pll locked after the lock was lost");
        check(reset_active == 6'b011000, $sformatf("reset status %b while unlocked", reset_active));
        wait (memory_rst_n && core_rst_n);
        check(dut.pll_locked && clock_status[0], "memory or core left reset before the status showed lock");
        repeat (2) @(posedge clk_25m);
        check(reset_active == '0, "reset reported active after lock returned");

        // board reset in mid-run, the memory reset entered after the drain
        reset_n = 1'b0;
        #1 check(domain_rst_n == '0 || reset_active == '1, "board reset did not reach every domain");
        #1000 reset_n = 1'b1;
        check(!memory_rst_n, "memory domain not reset by the board pin");
        wait (memory_rst_n && core_rst_n && fifo_rst_n && pixel_rst_n == '1);
        check(early_entries == 0, "memory reset entered before the drained flag");

        // a controller that never drains: the entry limit asserts the memory reset
        drain_stuck = 1'b1;
        reset_n = 1'b0;
        issued = $realtime;
        wait (!memory_rst_n);
        check($realtime - issued > 64 * 40.0 && $realtime - issued < 70 * 40.0,
              $sformatf("memory reset %0.1f ns after the pin without a drained flag", $realtime - issued));
        #4000 reset_n = 1'b1;
        check(!memory_rst_n, "memory reset ended while the pin was held");
        wait (memory_rst_n && core_rst_n && fifo_rst_n && pixel_rst_n == '1);
        drain_stuck = 1'b0;
        #100;

        // memory by command: the pulse of the other domains lies inside the memory reset
        for (int d = 0; d < 6; d++) count_before[d] = reset_count[d];
        command(6'b011000, 8'h40, 16'h0002, answered);
        check(reset_count[3] == count_before[3] + 1 && reset_count[4] == count_before[4] + 1,
              "memory and core not reset by the command");
        check(fall_time[3] < fall_time[4] && fall_time[3] + reset_length[3] > fall_time[4] + reset_length[4],
              "core reset not inside the memory reset");
        check(reset_length[3] > 66 * 40.0 && reset_length[3] < 74 * 40.0,
              $sformatf("memory reset by command lasted %0.1f ns", reset_length[3]));
        check(early_entries == 0, "memory reset entered before the drained flag");

        if (errors == 0)
            $display("PASS clock_reset_tb");
        else
            $display("FAIL clock_reset_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #100000;
        $display("FAIL clock_reset_tb: time-out");
        $finish;
    end

endmodule
