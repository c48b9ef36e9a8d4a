`timescale 1ns / 1ps

module fourstate_source #(
    parameter real HALF_PERIOD = 6.734,
    parameter real START       = 0.0,
    parameter int  WIDTH       = 256,
    parameter int  BLANK_LINES = 6,
    parameter int  FIELD_LINES = 16
) (
    output logic       pclk,
    output logic       hsync,
    output logic       vsync,
    output logic       de,
    output logic [9:0] y,
    output logic [9:0] c
);

    localparam int LINE_CLOCKS = WIDTH + 88;
    localparam int LINES = BLANK_LINES + FIELD_LINES;

    int x = 0;
    int line = 0;
    int field = 0;

    initial begin
        pclk = 1'b0;
        #(START);
        forever #(HALF_PERIOD) pclk = ~pclk;
    end

    // field-1 vsync rises with hsync, field-2 vsync half a line later, three lines long
    always @(negedge pclk) begin
        hsync <= x < 16;
        de    <= line >= BLANK_LINES && x >= 40 && x < 40 + WIDTH;
        if (field == 0)
            vsync <= line < 3;
        else
            vsync <= (line == 0 && x >= LINE_CLOCKS / 2) || line == 1 || line == 2
                     || (line == 3 && x < LINE_CLOCKS / 2);
        y <= 10'((x + 3 * line) * 4);
        c <= 10'h200;

        if (x == LINE_CLOCKS - 1) begin
            x <= 0;
            if (line == LINES - 1) begin
                line  <= 0;
                field <= 1 - field;
            end else begin
                line <= line + 1;
            end
        end else begin
            x <= x + 1;
        end
    end

endmodule

module fourstate_tb;

    logic clk_25m = 1'b0;
    logic usb_clkout = 1'b0;
    logic reset_n = 1'b0;

    always #20 clk_25m = ~clk_25m;

    initial begin
        #2.5;
        forever #8.333 usb_clkout = ~usb_clkout;
    end

    // video sources at unrelated phases
    logic [2:0]       video_pclk;
    logic [2:0]       video_hsync;
    logic [2:0]       video_vsync;
    logic [2:0]       video_de;
    logic [2:0][9:0]  video_y;
    logic [2:0][9:0]  video_c;

    fourstate_source #(.HALF_PERIOD(6.733), .START(1.1)) source0 (
        video_pclk[0], video_hsync[0], video_vsync[0], video_de[0], video_y[0], video_c[0]);
    fourstate_source #(.HALF_PERIOD(6.735), .START(3.7)) source1 (
        video_pclk[1], video_hsync[1], video_vsync[1], video_de[1], video_y[1], video_c[1]);
    fourstate_source #(.HALF_PERIOD(6.736), .START(5.3)) source2 (
        video_pclk[2], video_hsync[2], video_vsync[2], video_de[2], video_y[2], video_c[2]);

    // pins
    logic        sdram_clk;
    logic        sdram_cke;
    logic        sdram_cs_n;
    logic        sdram_ras_n;
    logic        sdram_cas_n;
    logic        sdram_we_n;
    logic [1:0]  sdram_ba;
    logic [12:0] sdram_a;
    logic [3:0]  sdram_dqm;
    logic        usb_rd_n;
    logic        usb_wr_n;
    logic        usb_oe_n;

    // pulled up on the board, so undriven data reads as ones
    tri1  [31:0] sdram_dq;
    tri1  [7:0]  usb_d;

    // no host data, room in the transmit buffer
    logic        usb_rxf_n = 1'b1;
    logic        usb_txe_n = 1'b0;

    paff_top dut (
        .clk_25m      (clk_25m),
        .reset_n      (reset_n),
        .video0_pclk  (video_pclk[0]),
        .video0_hsync (video_hsync[0]),
        .video0_vsync (video_vsync[0]),
        .video0_de    (video_de[0]),
        .video0_y     (video_y[0]),
        .video0_c     (video_c[0]),
        .video1_pclk  (video_pclk[1]),
        .video1_hsync (video_hsync[1]),
        .video1_vsync (video_vsync[1]),
        .video1_de    (video_de[1]),
        .video1_y     (video_y[1]),
        .video1_c     (video_c[1]),
        .video2_pclk  (video_pclk[2]),
        .video2_hsync (video_hsync[2]),
        .video2_vsync (video_vsync[2]),
        .video2_de    (video_de[2]),
        .video2_y     (video_y[2]),
        .video2_c     (video_c[2]),
        .sdram_clk    (sdram_clk),
        .sdram_cke    (sdram_cke),
        .sdram_cs_n   (sdram_cs_n),
        .sdram_ras_n  (sdram_ras_n),
        .sdram_cas_n  (sdram_cas_n),
        .sdram_we_n   (sdram_we_n),
        .sdram_ba     (sdram_ba),
        .sdram_a      (sdram_a),
        .sdram_dqm    (sdram_dqm),
        .sdram_dq     (sdram_dq),
        .usb_clkout   (usb_clkout),
        .usb_d        (usb_d),
        .usb_rxf_n    (usb_rxf_n),
        .usb_txe_n    (usb_txe_n),
        .usb_rd_n     (usb_rd_n),
        .usb_wr_n     (usb_wr_n),
        .usb_oe_n     (usb_oe_n)
    );

    // The sdram power-up wait is cut from 200 us to 20 us, so that the run reaches the
    // initialization commands and refresh within the time Icarus allows.
    defparam dut.memory.controller.INIT_CYCLES = 2500;

    // checking starts once every domain reset is released
    logic released = 1'b0;
    realtime released_at;
    int errors = 0;
    int memory_checks = 0;
    int core_checks = 0;
    int fifo_checks = 0;
    int pixel_checks = 0;

    always @(dut.pixel_rst_n or dut.memory_rst_n or dut.core_rst_n or dut.fifo_rst_n)
        if (!released && dut.pixel_rst_n === 3'b111 && dut.memory_rst_n === 1'b1
            && dut.core_rst_n === 1'b1 && dut.fifo_rst_n === 1'b1) begin
            released    = 1'b1;
            released_at = $realtime;
            $display("fourstate_tb: all domain resets released at %0.3f us", released_at / 1000.0);
        end

    // a reset seen again after the release is reported, because nothing here asks for one
    always @(negedge dut.memory_rst_n or negedge dut.core_rst_n or negedge dut.fifo_rst_n)
        if (released) begin
            $display("fourstate_tb: FAIL domain reset asserted again at %0.3f us", $realtime / 1000.0);
            errors++;
        end

    // every signal is reported at its first unknown and counted after that
    string   unknown_names[$];
    int      unknown_counts[$];
    realtime unknown_first[$];

    task automatic report(input string name, input logic [127:0] value);
        int index;
        index = -1;
        foreach (unknown_names[n])
            if (unknown_names[n] == name)
                index = n;
        if (index < 0) begin
            $display("fourstate_tb: FAIL %s unknown (%0b) at %0.3f us", name, value, $realtime / 1000.0);
            unknown_names.push_back(name);
            unknown_counts.push_back(0);
            unknown_first.push_back($realtime);
            index = unknown_names.size() - 1;
        end
        unknown_counts[index]++;
        errors++;
    endtask

    task automatic check(input string name, input logic [127:0] value);
        if ($isunknown(value))
            report(name, value);
    endtask

    task automatic check_channel(input int channel, input string name, input logic [127:0] value);
        if ($isunknown(value))
            report($sformatf("channel %0d %s", channel, name), value);
    endtask

    // memory domain: sdram pins, dq drive, controller and arbiter
    always @(negedge dut.memory_clk)
        if (released) begin
            memory_checks++;
            check("sdram_clk", sdram_clk);
            check("sdram_cke", sdram_cke);
            check("sdram_cs_n", sdram_cs_n);
            check("sdram_ras_n", sdram_ras_n);
            check("sdram_cas_n", sdram_cas_n);
            check("sdram_we_n", sdram_we_n);
            check("sdram_ba", sdram_ba);
            check("sdram_a", sdram_a);
            check("sdram_dqm", sdram_dqm);
            check("sdram_dq output enable", dut.memory.phy.data_io.output_drive);
            check("sdram controller init_state", dut.memory.controller.init_state);
            check("sdram controller ready", dut.memory.controller.ready);
            check("sdram controller burst_ready", dut.memory.controller.burst_ready);
            check("sdram controller read_valid", dut.memory.controller.read_valid);
            check("sdram controller write_pop", dut.memory.controller.write_pop);
            check("arbiter burst_valid", dut.memory.arbiter.burst_valid);
            check("arbiter message_take", dut.memory.arbiter.message_take);
            check("arbiter answer_valid", dut.memory.arbiter.answer_valid);
            check("arbiter full_take", dut.memory.arbiter.full_take);
            check("arbiter reference_take", dut.memory.arbiter.reference_take);
            check("arbiter decimated_take", dut.memory.arbiter.decimated_take);
            check("arbiter debug_take", dut.memory.arbiter.debug_take);
            check("arbiter offer_valid", dut.memory.arbiter.offer_valid);
            check("arbiter release_take", dut.memory.arbiter.release_take);
            check("arbiter hold", dut.memory.arbiter.hold);
            check("arbiter ring_paused", dut.memory.arbiter.ring_paused);
            check("pixel_clock_stopped", dut.pixel_clock_stopped);
            check("capture_read_enable", dut.capture_read_enable);
            check("capture_read_empty", dut.capture_read_empty);
        end

    // core domain: lanes, register bus, result mover, trace
    for (genvar channel = 0; channel < 3; channel++) begin : core_points
        always @(negedge dut.core_clk)
            if (released) begin
                check_channel(channel, "lane control picture_ready", dut.channels[channel].lane.control.picture_ready);
                check_channel(channel, "lane control start", dut.channels[channel].lane.control.start);
                check_channel(channel, "lane control cancel", dut.channels[channel].lane.control.cancel);
                check_channel(channel, "lane control busy", dut.channels[channel].lane.control.busy);
                check_channel(channel, "lane control release_valid", dut.channels[channel].lane.control.release_valid);
                check_channel(channel, "lane control reference_valid", dut.channels[channel].lane.control.reference_valid);
                check_channel(channel, "lane reader phase", dut.channels[channel].lane.reader.phase);
                check_channel(channel, "lane filter current_position", dut.channels[channel].lane.filter.current_position);
                check_channel(channel, "lane staging stream_phase", dut.channels[channel].lane.staging.stream_phase);
                check_channel(channel, "lane writer phase", dut.channels[channel].lane.writer.phase);
                check_channel(channel, "lane search trace_state", dut.channels[channel].lane.search.trace_state);
                check_channel(channel, "lane intra phase", dut.channels[channel].lane.intra.phase);
                check_channel(channel, "lane cost phase", dut.channels[channel].lane.cost.phase);
                check_channel(channel, "record_ready", dut.record_ready[channel]);
                check_channel(channel, "full_read_request_valid", dut.full_read_request_valid[channel]);
                check_channel(channel, "reference_read_request_valid", dut.reference_read_request_valid[channel]);
                check_channel(channel, "decimated_write_request_valid", dut.decimated_write_request_valid[channel]);
                check_channel(channel, "picture_valid", dut.picture_valid[channel]);
                check_channel(channel, "port_enable", dut.port_enable[channel]);
                check_channel(channel, "lane_enable", dut.channels[channel].lane_enable);
                check_channel(channel, "bus_claim", dut.channel_bus_claim[channel]);
                check_channel(channel, "bus_answer", dut.channel_bus_answer[channel]);
            end

        always @(negedge video_pclk[channel])
            if (released) begin
                check_channel(channel, "port state", dut.channels[channel].port.state);
                check_channel(channel, "port write_enable", dut.channels[channel].port.write_enable);
            end
    end

    always @(negedge dut.core_clk)
        if (released) begin
            core_checks++;
            check("register master state", dut.host.master.state);
            check("result mover state", dut.host.mover.state);
            check("trace state", dut.host.trace.state);
            check("memory registers state", dut.memory.registers.state);
            check("bus_request", dut.bus_request);
            check("bus_claim", dut.bus_claim);
            check("bus_answer", dut.bus_answer);
            check("event_source_loss", dut.event_source_loss);
            check("event_lock", dut.event_lock);
            check("event_pause", dut.event_pause);
            check("event_resume", dut.event_resume);
        end

    // fifo domain: bridge pins and framing
    always @(negedge usb_clkout)
        if (released) begin
            fifo_checks++;
            check("usb_rd_n", usb_rd_n);
            check("usb_wr_n", usb_wr_n);
            check("usb_oe_n", usb_oe_n);
            check("usb_d output enable", dut.host.phy.data_pins.output_drive);
            check("fifo phy mode", dut.host.phy.mode);
            check("framer state", dut.host.framer.state);
            check("receiver parse_state", dut.host.receiver.parse_state);
            check("receiver dispatch_state", dut.host.receiver.dispatch_state);
            check("reset controller state", dut.clock_reset.state);
            check("reset_command_valid", dut.reset_command_valid);
            check("reset_done_valid", dut.reset_done_valid);
        end

    always @(negedge video_pclk[0])
        if (released)
            pixel_checks++;

    // activity seen at the pins
    int sdram_commands = 0;
    int sdram_refreshes = 0;
    int usb_writes = 0;

    always @(posedge sdram_clk)
        if (released && sdram_cs_n === 1'b0 && {sdram_ras_n, sdram_cas_n, sdram_we_n} !== 3'b111) begin
            sdram_commands++;
            if ({sdram_ras_n, sdram_cas_n, sdram_we_n} === 3'b001)
                sdram_refreshes++;
        end

    always @(posedge usb_clkout)
        if (released && usb_wr_n === 1'b0)
            usb_writes++;

    // run
    realtime run_time;

    initial begin
        if (!$value$plusargs("run_us=%f", run_time))
            run_time = 200.0;
        #100 reset_n = 1'b1;
        #(run_time * 1000.0 - 100.0);

        if (!released) begin
            $display("fourstate_tb: FAIL domain resets never all released");
            errors++;
        end
        if (dut.clock_reset.pll_locked !== 1'b1) begin
            $display("fourstate_tb: FAIL pll not locked at the end");
            errors++;
        end
        if (run_time >= 40.0 && dut.memory.controller.ready !== 1'b1) begin
            $display("fourstate_tb: FAIL sdram initialization not finished at the end");
            errors++;
        end
        if (memory_checks == 0 || core_checks == 0 || fifo_checks == 0 || pixel_checks == 0) begin
            $display("fourstate_tb: FAIL a domain was never sampled (memory %0d, core %0d, fifo %0d, pixel %0d)",
                     memory_checks, core_checks, fifo_checks, pixel_checks);
            errors++;
        end

        $display("fourstate_tb: %0.1f us run, samples memory %0d core %0d fifo %0d pixel0 %0d",
                 run_time, memory_checks, core_checks, fifo_checks, pixel_checks);
        $display("fourstate_tb: sdram commands other than nop %0d (refresh %0d), sdram ready %b, usb bytes written %0d",
                 sdram_commands, sdram_refreshes, dut.memory.controller.ready, usb_writes);
        if (errors == 0) begin
            $display("fourstate_tb: PASS");
            $finish;
        end
        foreach (unknown_names[n])
            $display("fourstate_tb: %s unknown in %0d samples from %0.3f us", unknown_names[n], unknown_counts[n],
                     unknown_first[n] / 1000.0);
        $display("fourstate_tb: FAIL %0d unknowns or errors", errors);
        $fatal(1, "fourstate_tb: unknown control values");
    end

endmodule
