`timescale 1ns / 1ps

module sdram_model #(
    parameter int ROW_BITS         = 13,
    parameter real CLOCK_PERIOD    = 8.0,
    parameter int T_RCD            = 3,
    parameter int T_RP             = 3,
    parameter int T_RAS            = 6,
    parameter int T_RC             = 8,
    parameter int T_RRD            = 2,
    parameter int T_WR             = 2,
    parameter int T_RFC            = 10,
    parameter int T_MRD            = 2,
    parameter real T_INIT          = 200000.0,
    parameter real T_RAS_MAX       = 100000.0,
    parameter real T_REFI          = 7812.5,
    parameter int REFRESH_POSTPONE = 8
) (
    input  logic        clk,
    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    inout  wire  [31:0] dq
);

    localparam int CL = 3;
    localparam int BL = 8;
    localparam int WORDS = 4 * (2 ** ROW_BITS) * 1024;

    bit [31:0] memory [WORDS];

    int errors = 0;
    int cycle = 0;
    int refresh_count = 0;
    int activate_count = 0;
    int read_commands = 0;
    int write_commands = 0;
    real first_command_time = -1.0;
    real init_start_time = 0.0;
    bit  cke_seen_high = 0;
    bit  powered_up = 0;
    bit  ras_max_reported = 0;
    real first_refresh_time = -1.0;
    real last_refresh_time = -1.0;
    bit mode_set = 0;
    bit precharged_after_init = 0;
    int init_refreshes = 0;

    bit        bank_active [4];
    int        bank_row [4];
    int        bank_activate_cycle [4];
    real       bank_activate_time [4];
    int        bank_precharge_cycle [4];
    int        bank_read_cycle [4];
    int        bank_write_cycle [4];
    int        last_activate_cycle = -1000;
    int        last_refresh_cycle = -1000;
    int        last_mode_cycle = -1000;
    int        last_column_cycle = -1000;

    // data beats: reads are driven from the cas latency edge, writes sampled from the command edge
    bit        beat_due [16];
    int        beat_address [16];
    int        last_beat_cycle = -1000;
    int        write_beats = 0;
    int        write_address_base;
    int        write_word;
    int        write_bank;

    logic [31:0] drive_data;
    logic        drive_enable = 1'b0;

    assign dq = drive_enable ? drive_data : 'z;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20)
            $display("sdram_model: %0.0f ns, cycle %0d: %s", $realtime, cycle, message);
    endtask

    function automatic int word_index(input int bank, input int row, input int column);
        return ((row % (2 ** ROW_BITS)) * 4 + bank) * 1024 + column;
    endfunction

    initial
        for (int bank = 0; bank < 4; bank++) begin
            bank_active[bank] = 0;
            bank_activate_cycle[bank] = -1000;
            bank_activate_time[bank] = 0.0;
            bank_precharge_cycle[bank] = -1000;
            bank_read_cycle[bank] = -1000;
            bank_write_cycle[bank] = -1000;
        end

    always @(posedge clk) begin : edge_process
        logic [3:0] code;
        int bank;
        cycle++;
        code = {cs_n, ras_n, cas_n, we_n};
        bank = int'(ba);

        // a driven read beat must not meet a driving controller
        if (drive_enable && dq !== drive_data)
            fail("data bus contention during a read beat");

        // write beats of the open write burst
        if (write_beats > 0) begin
            for (int lane = 0; lane < 4; lane++)
                if (!dqm[lane]) begin
                    if ($isunknown(dq[8*lane +: 8]))
                        fail("unknown write data");
                    memory[write_address_base + write_word][8*lane +: 8] = dq[8*lane +: 8];
                end
            bank_write_cycle[write_bank] = cycle;
            write_word = (write_word & ~7) | ((write_word + 1) & 7);
            write_beats--;
        end

        // open banks stay open through power-down, so tRAS max runs on
        for (int each = 0; each < 4; each++)
            if (bank_active[each] && $realtime - bank_activate_time[each] > T_RAS_MAX && !ras_max_reported) begin
                ras_max_reported = 1;
                fail($sformatf("bank %0d open for more than tRAS max (%0.0f ns)", each, T_RAS_MAX));
            end

        // cke low starts a new initialization, which the controller does after its own reset
        if (cke !== 1'b1 && cke_seen_high) begin
            cke_seen_high = 0;
            init_start_time = $realtime;
            first_command_time = -1.0;
            first_refresh_time = -1.0;
            mode_set = 0;
            precharged_after_init = 0;
            init_refreshes = 0;
            write_beats = 0;
            for (int each = 0; each < 16; each++)
                beat_due[each] = 0;
        end
        if (cke === 1'b1)
            cke_seen_high = 1;

        if (cke === 1'b1 && !$isunknown(code) && code != 4'b0111 && cs_n == 1'b0) begin
            // after the first initialization the clock never stopped, so a precharge all may come at once
            if (first_command_time < 0.0 && !(powered_up && code == 4'b0010 && a[10])) begin
                first_command_time = $realtime;
                if ($realtime - init_start_time < T_INIT)
                    fail($sformatf("first command before the %0.0f ns power-up wait", T_INIT));
            end

            case (code)
                4'b0011: begin
                    activate_count++;
                    if (!mode_set)
                        fail("activate before the mode register is set");
                    if (bank_active[bank])
                        fail($sformatf("activate of open bank %0d", bank));
                    if (cycle - bank_precharge_cycle[bank] < T_RP)
                        fail($sformatf("tRP: activate %0d cycles after precharge", cycle - bank_precharge_cycle[bank]));
                    if (cycle - bank_activate_cycle[bank] < T_RC)
                        fail($sformatf("tRC: activate %0d cycles after activate", cycle - bank_activate_cycle[bank]));
                    if (cycle - last_activate_cycle < T_RRD)
                        fail("tRRD violated");
                    if (cycle - last_refresh_cycle < T_RFC)
                        fail("tRFC violated by an activate");
                    if (cycle - last_mode_cycle < T_MRD)
                        fail("tMRD violated by an activate");
                    bank_active[bank] = 1;
                    bank_row[bank] = int'(a);
                    bank_activate_cycle[bank] = cycle;
                    bank_activate_time[bank] = $realtime;
                    last_activate_cycle = cycle;
                end

                4'b0101, 4'b0100: begin : column_command
                    bit write;
                    write = code == 4'b0100;
                    if (!bank_active[bank])
                        fail($sformatf("column command to idle bank %0d", bank));
                    if (cycle - bank_activate_cycle[bank] < T_RCD)
                        fail($sformatf("tRCD: column command %0d cycles after activate", cycle - bank_activate_cycle[bank]));
                    if (a[10])
                        fail("auto precharge is not expected");
                    if (cycle - last_column_cycle < BL)
                        fail("burst interrupted by a column command");
                    if (write && cycle <= last_beat_cycle)
                        fail("write while read data is still due");
                    last_column_cycle = cycle;
                    if (write) begin
                        write_commands++;
                        write_beats = BL;
                        write_bank = bank;
                        write_address_base = word_index(bank, bank_row[bank], 0);
                        write_word = int'(a[9:0]);
                        // first beat is on this edge
                        for (int lane = 0; lane < 4; lane++)
                            if (!dqm[lane]) begin
                                if ($isunknown(dq[8*lane +: 8]))
                                    fail("unknown write data");
                                memory[write_address_base + write_word][8*lane +: 8] = dq[8*lane +: 8];
                            end
                        bank_write_cycle[bank] = cycle;
                        write_word = (write_word & ~7) | ((write_word + 1) & 7);
                        write_beats--;
                    end else begin
                        read_commands++;
                        for (int beat = 0; beat < BL; beat++) begin
                            beat_due[(cycle + CL + beat) % 16] = 1;
                            beat_address[(cycle + CL + beat) % 16] = word_index(bank, bank_row[bank],
                                int'({a[9:3], 3'(int'(a[2:0]) + beat)}));
                        end
                        last_beat_cycle = cycle + CL + BL - 1;
                        bank_read_cycle[bank] = cycle;
                    end
                end

                4'b0010: begin
                    if (a[10]) begin
                        precharged_after_init = 1;
                        for (int each = 0; each < 4; each++)
                            if (bank_active[each]) begin
                                if (cycle - bank_activate_cycle[each] < T_RAS)
                                    fail("tRAS violated by precharge all");
                                if (cycle - bank_write_cycle[each] < T_WR)
                                    fail("tWR violated by precharge all");
                                if (cycle - bank_read_cycle[each] < BL)
                                    fail("read burst truncated by precharge all");
                                bank_active[each] = 0;
                                bank_precharge_cycle[each] = cycle;
                            end
                    end else begin
                        if (!bank_active[bank])
                            fail($sformatf("precharge of idle bank %0d", bank));
                        if (cycle - bank_activate_cycle[bank] < T_RAS)
                            fail($sformatf("tRAS: precharge %0d cycles after activate", cycle - bank_activate_cycle[bank]));
                        if (cycle - bank_write_cycle[bank] < T_WR)
                            fail($sformatf("tWR: precharge %0d cycles after the last write beat", cycle - bank_write_cycle[bank]));
                        if (cycle - bank_read_cycle[bank] < BL)
                            fail("read burst truncated by precharge");
                        bank_active[bank] = 0;
                        bank_precharge_cycle[bank] = cycle;
                    end
                end

                4'b0001: begin
                    for (int each = 0; each < 4; each++) begin
                        if (bank_active[each])
                            fail("refresh with an open bank");
                        if (cycle - bank_precharge_cycle[each] < T_RP)
                            fail("tRP violated by refresh");
                        if (cycle - bank_activate_cycle[each] < T_RC)
                            fail("tRC violated by refresh");
                    end
                    if (cycle - last_refresh_cycle < T_RFC)
                        fail("tRFC violated by refresh");
                    if (!precharged_after_init)
                        fail("refresh before the first precharge all");
                    if (!mode_set) begin
                        init_refreshes++;
                    end else begin
                        if (first_refresh_time < 0.0)
                            first_refresh_time = $realtime;
                        refresh_count++;
                        if ($realtime - first_refresh_time > (refresh_count - 1 + REFRESH_POSTPONE) * T_REFI)
                            fail("refresh rate below 8192 per 64 ms");
                    end
                    last_refresh_cycle = cycle;
                    last_refresh_time = $realtime;
                end

                4'b0000: begin
                    if (init_refreshes < 2)
                        fail("mode register set before two refreshes");
                    for (int each = 0; each < 4; each++)
                        if (bank_active[each])
                            fail("mode register set with an open bank");
                    if (cycle - last_refresh_cycle < T_RFC)
                        fail("tRFC violated by mode register set");
                    if (a != 13'h0033 || ba != 2'd0)
                        fail($sformatf("mode word %h, expected CL 3, BL 8, sequential", a));
                    mode_set = 1;
                    powered_up = 1;
                    last_mode_cycle = cycle;
                end

                default:
                    fail($sformatf("unexpected command %b", code));
            endcase
        end else if (cke === 1'b1 && $isunknown(code)) begin
            fail("unknown command");
        end

        if (mode_set && first_refresh_time >= 0.0
            && $realtime - last_refresh_time > (REFRESH_POSTPONE + 1) * T_REFI)
            fail("refresh overdue");

        // read beats: the word addressed by a read appears on the cas latency edge
        drive_enable <= beat_due[cycle % 16];
        if (beat_due[cycle % 16])
            drive_data <= memory[beat_address[cycle % 16]];
        beat_due[cycle % 16] = 0;
    end

    function automatic logic [31:0] peek(input int word_address);
        return memory[word_index(word_address[11:10], word_address[24:12], word_address[9:0])];
    endfunction

endmodule
