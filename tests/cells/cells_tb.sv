`timescale 1ns / 1ps

module cells_tb;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // clocks
    logic fast_clk = 1'b0;
    logic slow_clk = 1'b0;
    logic reference_clk = 1'b0;

    always #4     fast_clk = ~fast_clk;
    always #6.735 slow_clk = ~slow_clk;
    always #20    reference_clk = ~reference_clk;

    logic fast_rst_n = 1'b0;
    logic slow_rst_n = 1'b0;

    // memories
    logic        sp_enable = 1'b0;
    logic        sp_write = 1'b0;
    logic [9:0]  sp_address = '0;
    logic [35:0] sp_write_data = '0;
    logic [35:0] sp_read_data;
    logic [35:0] sp_registered_read_data;

    cell_ram_sp #(.WIDTH(36), .DEPTH(1024)) ram_sp (
        .clk        (fast_clk),
        .enable     (sp_enable),
        .write      (sp_write),
        .address    (sp_address),
        .write_data (sp_write_data),
        .read_data  (sp_read_data)
    );

    cell_ram_sp #(.WIDTH(36), .DEPTH(1024), .OUTPUT_REGISTER(1'b1)) ram_sp_registered (
        .clk        (fast_clk),
        .enable     (sp_enable),
        .write      (sp_write),
        .address    (sp_address),
        .write_data (sp_write_data),
        .read_data  (sp_registered_read_data)
    );

    logic       dp_write_enable = 1'b0;
    logic [7:0] dp_write_address = '0;
    logic [7:0] dp_write_data = '0;
    logic       dp_read_enable = 1'b0;
    logic [7:0] dp_read_address = '0;
    logic [7:0] dp_read_data;
    logic [7:0] dp_registered_read_data;

    cell_ram_dp #(.WIDTH(8), .DEPTH(256)) ram_dp (
        .write_clk     (fast_clk),
        .write_enable  (dp_write_enable),
        .write_address (dp_write_address),
        .write_data    (dp_write_data),
        .read_clk      (fast_clk),
        .read_enable   (dp_read_enable),
        .read_address  (dp_read_address),
        .read_data     (dp_read_data)
    );

    cell_ram_dp #(.WIDTH(8), .DEPTH(256), .OUTPUT_REGISTER(1'b1)) ram_dp_registered (
        .write_clk     (fast_clk),
        .write_enable  (dp_write_enable),
        .write_address (dp_write_address),
        .write_data    (dp_write_data),
        .read_clk      (fast_clk),
        .read_enable   (dp_read_enable),
        .read_address  (dp_read_address),
        .read_data     (dp_registered_read_data)
    );

    // clock gate and divider
    logic gate_enable = 1'b0;
    logic gated_clk;
    logic clk_enable;
    logic divided_clk;
    logic phase;

    cell_clock_gate gate (
        .clk         (fast_clk),
        .enable      (gate_enable),
        .test_enable (1'b0),
        .gated_clk   (gated_clk),
        .clk_enable  (clk_enable)
    );

    cell_clock_divider #(.RATIO(4)) divider (
        .clk         (fast_clk),
        .rst_n       (fast_rst_n),
        .divided_clk (divided_clk),
        .phase       (phase)
    );

    // crossings, fast to slow
    logic fifo_write_rst_n = 1'b0;
    logic fifo_read_rst_n = 1'b0;
    logic        fifo_write_enable = 1'b0;
    logic [15:0] fifo_write_data = '0;
    logic        fifo_write_full;
    logic [4:0]  fifo_write_level;
    logic        fifo_read_enable = 1'b0;
    logic [15:0] fifo_read_data;
    logic        fifo_read_empty;
    logic [4:0]  fifo_read_level;

    cell_fifo_async #(.WIDTH(16), .DEPTH_LOG2(4)) fifo (
        .write_clk    (fast_clk),
        .write_rst_n  (fifo_write_rst_n),
        .write_enable (fifo_write_enable),
        .write_data   (fifo_write_data),
        .write_full   (fifo_write_full),
        .write_level  (fifo_write_level),
        .read_clk     (slow_clk),
        .read_rst_n   (fifo_read_rst_n),
        .read_enable  (fifo_read_enable),
        .read_data    (fifo_read_data),
        .read_empty   (fifo_read_empty),
        .read_level   (fifo_read_level)
    );

    // the same cell with its output register, which shows the oldest word, filled slow and
    // read fast as the write data fifos of the memory requesters are
    logic        registered_write_enable = 1'b0;
    logic [15:0] registered_write_data = '0;
    logic        registered_write_full;
    logic [4:0]  registered_write_level;
    logic        registered_read_enable = 1'b0;
    logic [15:0] registered_read_data;
    logic        registered_read_empty;
    logic [4:0]  registered_read_level;

    cell_fifo_async #(.WIDTH(16), .DEPTH_LOG2(4), .OUTPUT_REGISTER(1'b1)) fifo_registered (
        .write_clk    (slow_clk),
        .write_rst_n  (fifo_write_rst_n),
        .write_enable (registered_write_enable),
        .write_data   (registered_write_data),
        .write_full   (registered_write_full),
        .write_level  (registered_write_level),
        .read_clk     (fast_clk),
        .read_rst_n   (fifo_read_rst_n),
        .read_enable  (registered_read_enable),
        .read_data    (registered_read_data),
        .read_empty   (registered_read_empty),
        .read_level   (registered_read_level)
    );

    // each variant filled to full and drained to empty at both clock ratios
    logic       bench_start = 1'b0;
    logic [3:0] bench_done;
    int         bench_errors [4];

    cells_fifo_bench #(.OUTPUT_REGISTER(1'b0), .NAME("fifo, fast writer")) plain_fast_writer (
        .write_clk (fast_clk), .read_clk (slow_clk), .start (bench_start), .done (bench_done[0]),
        .errors (bench_errors[0]));
    cells_fifo_bench #(.OUTPUT_REGISTER(1'b0), .NAME("fifo, slow writer")) plain_slow_writer (
        .write_clk (slow_clk), .read_clk (fast_clk), .start (bench_start), .done (bench_done[1]),
        .errors (bench_errors[1]));
    cells_fifo_bench #(.OUTPUT_REGISTER(1'b1), .NAME("registered fifo, fast writer")) registered_fast_writer (
        .write_clk (fast_clk), .read_clk (slow_clk), .start (bench_start), .done (bench_done[2]),
        .errors (bench_errors[2]));
    cells_fifo_bench #(.OUTPUT_REGISTER(1'b1), .NAME("registered fifo, slow writer")) registered_slow_writer (
        .write_clk (slow_clk), .read_clk (fast_clk), .start (bench_start), .done (bench_done[3]),
        .errors (bench_errors[3]));

    logic        handshake_source_valid = 1'b0;
    logic        handshake_source_ready;
    logic [23:0] handshake_source_data = '0;
    logic        handshake_dest_valid;
    logic        handshake_dest_ready = 1'b0;
    logic [23:0] handshake_dest_data;

    cell_handshake #(.WIDTH(24)) handshake (
        .source_clk   (fast_clk),
        .source_rst_n (fast_rst_n),
        .source_valid (handshake_source_valid),
        .source_ready (handshake_source_ready),
        .source_data  (handshake_source_data),
        .dest_clk     (slow_clk),
        .dest_rst_n   (slow_rst_n),
        .dest_valid   (handshake_dest_valid),
        .dest_ready   (handshake_dest_ready),
        .dest_data    (handshake_dest_data)
    );

    logic source_pulse = 1'b0;
    logic dest_pulse;

    cell_sync_pulse pulse_sync (
        .source_clk   (fast_clk),
        .source_rst_n (fast_rst_n),
        .source_pulse (source_pulse),
        .dest_clk     (slow_clk),
        .dest_rst_n   (slow_rst_n),
        .dest_pulse   (dest_pulse)
    );

    logic level_in = 1'b0;
    logic level_out;

    cell_sync_bit #(.STAGES(3), .RESET_VALUE(1'b1)) level_sync (
        .clk   (slow_clk),
        .rst_n (slow_rst_n),
        .d     (level_in),
        .q     (level_out)
    );

    logic async_rst_n = 1'b0;
    logic synced_rst_n;

    cell_reset_sync reset_sync (
        .clk         (slow_clk),
        .async_rst_n (async_rst_n),
        .rst_n       (synced_rst_n)
    );

    // pll
    logic memory_clk;
    logic core_clk;
    logic locked;

    cell_pll pll (
        .reference_clk (reference_clk),
        .memory_clk    (memory_clk),
        .core_clk      (core_clk),
        .locked        (locked)
    );

    // fifo traffic
    int unsigned fifo_sent = 0;
    int unsigned fifo_received = 0;
    bit          fifo_traffic = 1'b0;
    bit          fifo_drain = 1'b0;
    bit          fifo_read_pending = 1'b0;

    always @(posedge fast_clk) begin
        if (fifo_write_enable && !fifo_write_full)
            fifo_sent <= fifo_sent + 1;
        fifo_write_enable <= fifo_traffic && ($urandom_range(3) != 0);
        fifo_write_data   <= 16'(fifo_sent + ((fifo_write_enable && !fifo_write_full) ? 1 : 0));
        if (fifo_write_level > 16)
            check(0, "fifo write level above depth");
    end

    always @(posedge slow_clk) begin
        if (fifo_read_pending) begin
            check(fifo_read_data == 16'(fifo_received), $sformatf("fifo word %0d read as %0d", fifo_received, fifo_read_data));
            fifo_received <= fifo_received + 1;
        end
        fifo_read_pending <= fifo_read_enable && !fifo_read_empty;
        fifo_read_enable  <= (fifo_traffic || fifo_drain) && ($urandom_range(2) != 0);
    end

    int unsigned registered_sent = 0;
    int unsigned registered_received = 0;
    bit          registered_burst = 1'b0;
    int unsigned registered_stalls = 0;

    always @(posedge slow_clk) begin
        if (registered_write_enable && !registered_write_full)
            registered_sent <= registered_sent + 1;
        registered_write_enable <= fifo_traffic && ($urandom_range(3) != 0);
        registered_write_data   <= 16'(registered_sent + ((registered_write_enable && !registered_write_full) ? 1 : 0));
    end

    always @(posedge fast_clk) begin
        if (registered_read_enable && !registered_read_empty) begin
            check(registered_read_data == 16'(registered_received),
                  $sformatf("registered fifo word %0d read as %0d", registered_received, registered_read_data));
            registered_received <= registered_received + 1;
        end
        if (registered_burst && registered_read_enable && registered_read_empty && registered_read_level != 0)
            registered_stalls <= registered_stalls + 1;
        registered_read_enable <= registered_burst || ((fifo_traffic || fifo_drain) && ($urandom_range(2) != 0));
    end

    // pulse count
    int unsigned pulses_seen = 0;

    always @(posedge slow_clk)
        if (dest_pulse)
            pulses_seen <= pulses_seen + 1;

    // divider phase against the divided clock
    int unsigned phase_count = 0;

    logic        divider_running = 1'b0;

    always @(posedge fast_clk) begin
        divider_running <= fast_rst_n;
        if (phase && fast_rst_n)
            phase_count <= phase_count + 1;
    end

    // The silicon divided clock is the input clock gated by the phase, so out
    // of reset it rises only at an input edge that ends a phase cycle. Its gate
    // is open in reset, so the edge at the release is not checked.
`ifdef CELLS_SILICON
    always @(posedge divided_clk)
        if (fast_rst_n && divider_running)
            check(phase === 1'b1 && fast_clk === 1'b1, "divided clock rose outside a phase cycle");
`else
    always @(posedge fast_clk)
        check(divided_clk === fast_clk, "board divided clock is not the input clock");
`endif

    realtime memory_edge = 0.0;
    realtime core_edge = 0.0;
    realtime memory_period = 0.0;
    realtime core_period = 0.0;

    always @(posedge memory_clk) begin
        memory_period = $realtime - memory_edge;
        memory_edge   = $realtime;
    end

    always @(posedge core_clk) begin
        core_period = $realtime - core_edge;
        core_edge   = $realtime;
    end

    int unsigned gated_edges = 0;

    always @(posedge gated_clk)
        gated_edges++;

    initial begin
        int unsigned start_count;
        #100;
        fast_rst_n       = 1'b1;
        slow_rst_n       = 1'b1;
        fifo_write_rst_n = 1'b1;
        fifo_read_rst_n  = 1'b1;
        async_rst_n      = 1'b1;

        // single-port memories: one cycle of latency, two with the output register, output held
        @(negedge fast_clk);
        sp_enable = 1'b1; sp_write = 1'b1; sp_address = 10'd5; sp_write_data = 36'h123456789;
        @(negedge fast_clk);
        sp_write = 1'b0; sp_address = 10'd5;
        @(negedge fast_clk);
        check(sp_read_data == 36'h123456789, "single-port read after write");
        check(sp_registered_read_data !== 36'h123456789, "registered single-port read after one cycle");
        sp_enable = 1'b0; sp_address = 10'd6;
        @(negedge fast_clk);
        check(sp_read_data == 36'h123456789, "single-port output not held");
        check(sp_registered_read_data == 36'h123456789, "registered single-port read after write");
        sp_enable = 1'b1;
        @(negedge fast_clk);
        sp_enable = 1'b0;
        check(sp_registered_read_data == 36'h123456789, "registered single-port output not held");
`ifndef VERILATOR
        check($isunknown(sp_read_data), "unwritten word did not read as X");
`endif
        @(negedge fast_clk);
`ifndef VERILATOR
        check($isunknown(sp_registered_read_data), "registered unwritten word did not read as X");
`endif

        // dual-port memory: read of the address written on the same edge, a word already held
        dp_write_enable = 1'b1; dp_write_address = 8'd9; dp_write_data = 8'hC3;
        @(negedge fast_clk);
        dp_write_data = 8'h5A;
        dp_read_enable = 1'b1; dp_read_address = 8'd9;
        @(negedge fast_clk);
        dp_write_enable = 1'b0;
`ifndef VERILATOR
        check($isunknown(dp_read_data), "same-edge read of a written address did not read as X");
`endif
        @(negedge fast_clk);
        dp_read_enable = 1'b0;
        check(dp_read_data == 8'h5A, "dual-port read after write");
`ifndef VERILATOR
        check($isunknown(dp_registered_read_data), "registered same-edge read did not read as X");
`endif
        @(negedge fast_clk);
        check(dp_registered_read_data == 8'h5A, "registered dual-port read after write");
        dp_read_address = 8'd10;
        repeat (3) @(negedge fast_clk);
        check(dp_registered_read_data == 8'h5A, "registered dual-port output not held");

        // clock gate
        start_count = gated_edges;
        repeat (8) @(negedge fast_clk);
`ifdef CELLS_SILICON
        check(gated_edges == start_count, "gated clock ran while disabled");
`endif
        check(clk_enable == 1'b1 || clk_enable == gate_enable, "clock enable");
        gate_enable = 1'b1;
        repeat (8) @(negedge fast_clk);
        check(gated_edges >= start_count + 7, "gated clock stopped while enabled");
        check(clk_enable == 1'b1, "clock enable low while enabled");
        gate_enable = 1'b0;

        // divider
        start_count = phase_count;
        repeat (40) @(negedge fast_clk);
        check(phase_count - start_count == 10, $sformatf("divider gave %0d phases in 40 cycles", phase_count - start_count));

        // bit synchronizer and reset synchronizer
        check(level_out == 1'b0 || level_out == 1'b1, "level");
        level_in = 1'b1;
        repeat (4) @(posedge slow_clk);
        #1 check(level_out == 1'b1, "bit synchronizer did not pass a high level");
        async_rst_n = 1'b0;
        #1 check(synced_rst_n == 1'b0, "reset synchronizer did not assert at once");
        async_rst_n = 1'b1;
        @(posedge slow_clk); #1 check(synced_rst_n == 1'b0, "reset released after one edge");
        @(posedge slow_clk); #1 check(synced_rst_n == 1'b1, "reset not released after two edges");

        // fifo under random traffic, then a write-side reset in mid-traffic
        fifo_traffic = 1'b1;
        wait (fifo_received >= 500);
        fifo_traffic = 1'b0;
        fifo_drain = 1'b1;
        repeat (60) @(posedge slow_clk);
        fifo_drain = 1'b0;
        check(fifo_received == fifo_sent, "fifo lost words");
        check(fifo_read_empty && fifo_write_level == 0, "fifo not empty after draining");
        check(registered_received == registered_sent && registered_sent > 200, "registered fifo lost words");
        check(registered_read_empty && registered_write_level == 0, "registered fifo not empty after draining");

        // registered fifo filled, then read in every cycle: one word per cycle once the first has landed
        for (int n = 0; n < 16; n++) begin
            @(negedge slow_clk);
            registered_write_enable = 1'b1;
            registered_write_data = 16'(registered_sent);
            @(posedge slow_clk);
            #1 registered_write_enable = 1'b0;
        end
        repeat (8) @(negedge fast_clk);
        check(registered_write_full && registered_read_level == 16, "registered fifo not full");
        start_count = registered_received;
        registered_burst = 1'b1;
        repeat (18) @(negedge fast_clk);
        registered_burst = 1'b0;
        @(negedge fast_clk);
        check(registered_received == registered_sent && registered_received - start_count == 16,
              "registered fifo did not give 16 words");
        check(registered_stalls == 0, $sformatf("registered fifo stalled %0d times in a burst", registered_stalls));
        fifo_traffic = 1'b1;
        wait (fifo_write_level > 8);
        fifo_traffic = 1'b0;
        @(negedge fast_clk);
        fifo_write_rst_n = 1'b0;
        #1 check(fifo_read_empty, "fifo read side not empty while the write side is in reset");
        check(registered_read_empty, "registered fifo read side not empty while the write side is in reset");
        @(negedge slow_clk);
        check(fifo_write_full, "fifo write side accepts while in reset");
        check(registered_write_full, "registered fifo write side accepts while in reset");
        fifo_write_rst_n = 1'b1;
        repeat (4) @(posedge slow_clk);
        check(fifo_read_empty, "fifo kept words across a reset");
        check(registered_read_empty && registered_read_level == 0, "registered fifo kept words across a reset");
        fifo_sent = 0;
        fifo_received = 0;
        registered_sent = 0;
        registered_received = 0;
        fifo_traffic = 1'b1;
        wait (fifo_received >= 100);
        fifo_traffic = 1'b0;
        fifo_drain = 1'b1;
        repeat (60) @(posedge slow_clk);
        fifo_drain = 1'b0;
        check(fifo_received == fifo_sent, "fifo lost words after a reset");
        check(registered_received == registered_sent && registered_sent > 50, "registered fifo lost words after a reset");

        // fill to full and drain to empty
        bench_start = 1'b1;
        wait (bench_done == 4'hF);
        for (int bench = 0; bench < 4; bench++)
            errors += bench_errors[bench];

        // handshake: transfers, then a destination reset with a word in flight
        for (int n = 0; n < 20; n++) begin
            @(negedge fast_clk);
            handshake_source_valid = 1'b1;
            handshake_source_data  = 24'(n * 977);
            do @(posedge fast_clk); while (!handshake_source_ready);
            #1 handshake_source_valid = 1'b0;
            handshake_source_data = '1;
            @(negedge slow_clk);
            while (!handshake_dest_valid) @(negedge slow_clk);
            check(handshake_dest_data == 24'(n * 977), "handshake data");
            handshake_dest_ready = 1'b1;
            @(negedge slow_clk);
            handshake_dest_ready = 1'b0;
        end
        @(negedge fast_clk);
        handshake_source_valid = 1'b1;
        handshake_source_data  = 24'h00BEEF;
        do @(posedge fast_clk); while (!handshake_source_ready);
        #1 handshake_source_valid = 1'b0;
        repeat (6) @(negedge slow_clk);
        check(handshake_dest_valid, "handshake word not offered");
        slow_rst_n = 1'b0;
        #1 check(!handshake_dest_valid, "handshake valid during a destination reset");
        check(!handshake_source_ready, "handshake ready during a destination reset");
        repeat (3) @(negedge slow_clk);
        slow_rst_n = 1'b1;
        repeat (8) @(negedge slow_clk);
        check(!handshake_dest_valid, "handshake word survived a reset");
        check(handshake_source_ready, "handshake source not ready after the reset");

        // pulse synchronizer
        start_count = pulses_seen;
        for (int n = 0; n < 30; n++) begin
            @(negedge fast_clk);
            source_pulse = 1'b1;
            @(negedge fast_clk);
            source_pulse = 1'b0;
            repeat (7) @(negedge fast_clk);
        end
        repeat (6) @(negedge slow_clk);
        check(pulses_seen - start_count == 30, $sformatf("pulse synchronizer passed %0d of 30 pulses", pulses_seen - start_count));
        start_count = pulses_seen;
        @(negedge fast_clk);
        source_pulse = 1'b1;
        @(negedge fast_clk);
        source_pulse = 1'b0;
        @(negedge fast_clk);
        fast_rst_n = 1'b0;
        repeat (10) @(negedge slow_clk);
        fast_rst_n = 1'b1;
        repeat (10) @(negedge slow_clk);
        check(pulses_seen - start_count <= 1, "source reset made a pulse");

        // pll
        wait (locked);
        repeat (4) @(posedge core_clk);
        check(memory_period > 7.99 && memory_period < 8.01, $sformatf("memory clock period %0.3f ns", memory_period));
        check(core_period > 19.99 && core_period < 20.01, $sformatf("core clock period %0.3f ns", core_period));
        check($realtime > 3900.0, "pll locked too early");

        if (errors == 0)
            $display("PASS cells_tb");
        else
            $display("FAIL cells_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL cells_tb: time-out");
        $finish;
    end

endmodule

// One FIFO of 16 words filled until full with the reader stopped, drained until empty with the
// writer stopped, then run with both sides at full rate. Every accepted word is numbered, so a
// word accepted with 16 unread (overflow), a read while no unread word was accepted (underflow)
// and a lost or repeated word are each reported.
module cells_fifo_bench #(
    parameter bit    OUTPUT_REGISTER = 1'b0,
    parameter string NAME            = "fifo"
) (
    input  logic write_clk,
    input  logic read_clk,
    input  logic start,
    output logic done,
    output int   errors
);

    localparam int DEPTH = 16;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("FAIL %0t: %s: %s", $time, NAME, message);
        end
    endtask

    logic        write_rst_n = 1'b0;
    logic        read_rst_n = 1'b0;
    logic        write_enable = 1'b0;
    logic [15:0] write_data;
    logic        write_full;
    logic [4:0]  write_level;
    logic        read_enable = 1'b0;
    logic [15:0] read_data;
    logic        read_empty;
    logic [4:0]  read_level;

    cell_fifo_async #(.WIDTH(16), .DEPTH_LOG2(4), .OUTPUT_REGISTER(OUTPUT_REGISTER)) fifo (
        .write_clk    (write_clk),
        .write_rst_n  (write_rst_n),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_full   (write_full),
        .write_level  (write_level),
        .read_clk     (read_clk),
        .read_rst_n   (read_rst_n),
        .read_enable  (read_enable),
        .read_data    (read_data),
        .read_empty   (read_empty),
        .read_level   (read_level)
    );

    int unsigned sent = 0;
    int unsigned taken = 0;
    int unsigned checked = 0;
    bit          word_pending = 1'b0;
    bit          writing = 1'b0;
    bit          reading = 1'b0;

    assign write_data = 16'(sent);

    initial begin
        errors = 0;
        done = 1'b0;
    end

    // writer: a word is accepted with enable and full low
    always @(posedge write_clk) begin
        if (write_enable && !write_full) begin
            check(sent - taken < DEPTH, $sformatf("accepted word %0d with %0d unread", sent, sent - taken));
            sent <= sent + 1;
        end
        if (write_rst_n)
            check(write_level <= DEPTH, $sformatf("write level %0d above the depth", write_level));
        write_enable <= writing;
    end

    // reader: a word is taken with enable and empty low, and is on read_data in the same cycle
    // with the output register and in the next without it
    always @(posedge read_clk) begin
        if (word_pending) begin
            check(read_data == 16'(checked), $sformatf("word %0d read as %0d", checked, read_data));
            checked <= checked + 1;
        end
        word_pending <= 1'b0;
        if (read_enable && !read_empty) begin
            check(taken < sent, $sformatf("read word %0d, which was never written", taken));
            taken <= taken + 1;
            if (OUTPUT_REGISTER) begin
                check(read_data == 16'(taken), $sformatf("word %0d read as %0d", taken, read_data));
                checked <= checked + 1;
            end else begin
                word_pending <= 1'b1;
            end
        end
        if (read_rst_n)
            check(read_level <= DEPTH, $sformatf("read level %0d above the depth", read_level));
        read_enable <= reading;
    end

    initial begin
        wait (start);
        write_rst_n = 1'b1;
        read_rst_n = 1'b1;
        repeat (8) @(posedge write_clk);
        repeat (8) @(posedge read_clk);

        // fill
        writing = 1'b1;
        repeat (60) @(posedge write_clk);
        writing = 1'b0;
        repeat (12) @(posedge read_clk);
        check(write_full && sent == DEPTH && write_level == DEPTH,
              $sformatf("filled to %0d words, full %b, write level %0d", sent, write_full, write_level));
        check(!read_empty && read_level == DEPTH, $sformatf("full fifo shows empty %b, read level %0d",
                                                             read_empty, read_level));

        // drain
        reading = 1'b1;
        repeat (60) @(posedge read_clk);
        reading = 1'b0;
        repeat (12) @(posedge write_clk);
        check(checked == DEPTH && taken == DEPTH, $sformatf("drained %0d of %0d words", checked, DEPTH));
        check(read_empty && read_level == 0, $sformatf("drained fifo shows empty %b, read level %0d",
                                                        read_empty, read_level));
        check(!write_full && write_level == 0, $sformatf("drained fifo shows full %b, write level %0d",
                                                          write_full, write_level));

        // both sides at full rate, then drained
        writing = 1'b1;
        reading = 1'b1;
        wait (sent >= 300);
        writing = 1'b0;
        repeat (60) @(posedge read_clk);
        reading = 1'b0;
        repeat (4) @(posedge read_clk);
        check(checked == sent && taken == sent, $sformatf("%0d words written, %0d read", sent, checked));
        check(read_empty && !write_full, "fifo not empty after the run at full rate");
        $display("%s: filled to %0d and drained, then %0d words at full rate, %0d errors", NAME, DEPTH,
                 sent - DEPTH, errors);
        done = 1'b1;
    end

endmodule
