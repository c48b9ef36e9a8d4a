`timescale 1ns / 1ps

module tb_host;

    // clocks
    logic core_clk = 1'b0;
    logic fifo_clk = 1'b0;
    logic reference_clk = 1'b0;

    always #10.0   core_clk = !core_clk;
    always #8.3335 fifo_clk = !fifo_clk;
    always #20.0   reference_clk = !reference_clk;

    int errors = 0;

    task automatic fail(input string message);
        $display("%t FAIL %s", $realtime, message);
        errors++;
    endtask

    // reset controller model
    logic board_reset = 1'b1;
    logic core_pulse = 1'b0;
    logic fifo_pulse = 1'b0;
    logic core_force = 1'b0;
    logic core_rst_n;
    logic fifo_rst_n;
    logic [1:0] core_release;
    logic [1:0] fifo_release;

    always_ff @(posedge core_clk or posedge board_reset or posedge core_pulse or posedge core_force)
        if (board_reset || core_pulse || core_force)
            core_release <= 2'b00;
        else
            core_release <= {core_release[0], 1'b1};

    always_ff @(posedge fifo_clk or posedge board_reset or posedge fifo_pulse)
        if (board_reset || fifo_pulse)
            fifo_release <= 2'b00;
        else
            fifo_release <= {fifo_release[0], 1'b1};

    assign core_rst_n = core_release[1];
    assign fifo_rst_n = fifo_release[1];

    logic        reset_command_valid;
    logic        reset_command_ready = 1'b0;
    logic [5:0]  reset_command_mask;
    logic [7:0]  reset_command_sequence;
    logic [15:0] reset_command_address;
    logic        reset_done_valid = 1'b0;
    logic        reset_done_ready;
    logic [7:0]  reset_done_sequence = 8'h00;
    logic [15:0] reset_done_address = 16'h0000;
    int          reset_commands = 0;

    initial begin
        forever begin
            logic [5:0]  mask;
            logic [7:0]  sequence_number;
            logic [15:0] address;
            @(posedge fifo_clk);
            if (fifo_rst_n && reset_command_valid) begin
                mask            = reset_command_mask;
                sequence_number = reset_command_sequence;
                address         = reset_command_address;
                #1 reset_command_ready = 1'b1;
                @(posedge fifo_clk);
                #1 reset_command_ready = 1'b0;
                reset_commands++;
                repeat (3) @(posedge reference_clk);
                core_pulse = mask[4];
                fifo_pulse = mask[5];
                repeat (64) @(posedge reference_clk);
                core_pulse = 1'b0;
                fifo_pulse = 1'b0;
                repeat (3) @(posedge reference_clk);
                while (!fifo_rst_n)
                    @(posedge fifo_clk);
                @(posedge fifo_clk);
                #1;
                reset_done_valid    = 1'b1;
                reset_done_sequence = sequence_number;
                reset_done_address  = address;
                do
                    @(posedge fifo_clk);
                while (!reset_done_ready);
                #1 reset_done_valid = 1'b0;
            end
        end
    end

    // bridge model
    logic [7:0] to_device [$];
    logic [7:0] to_host [$];
    wire  [7:0] usb_d;
    logic       usb_rxf_n = 1'b1;
    logic       usb_txe_n = 1'b1;
    wire        usb_rd_n;
    wire        usb_wr_n;
    wire        usb_oe_n;
    logic [7:0] bridge_data = 8'h00;
    int         receive_pause = 0;
    int         transmit_pause = 0;
    int         stall_percent = 0;
    int         contention = 0;
    int         host_bytes = 0;

    assign usb_d = usb_oe_n ? 8'hzz : bridge_data;

    always @(posedge fifo_clk) begin
        if (!usb_oe_n && !usb_rd_n && !usb_rxf_n)
            void'(to_device.pop_front());
        if (!usb_wr_n && !usb_txe_n) begin
            to_host.push_back(usb_d);
            host_bytes++;
        end
        if (!usb_oe_n && device.phy.drive_pin)
            contention++;
        #1;
        if (receive_pause > 0)
            receive_pause--;
        else if ($urandom_range(99) < stall_percent)
            receive_pause = $urandom_range(3);
        if (transmit_pause > 0)
            transmit_pause--;
        else if ($urandom_range(99) < stall_percent)
            transmit_pause = $urandom_range(4);
        usb_rxf_n = to_device.size() == 0 || receive_pause > 0;
        usb_txe_n = transmit_pause > 0;
        bridge_data = to_device.size() != 0 ? to_device[0] : 8'hEE;
    end

    // crc-16, polynomial 0x1021, initial 0xFFFF
    function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
        logic [15:0] value;
        value = crc ^ {data, 8'h00};
        for (int i = 0; i < 8; i++)
            value = value[15] ? {value[14:0], 1'b0} ^ 16'h1021 : {value[14:0], 1'b0};
        return value;
    endfunction

    // host side: requests
    task automatic push_request(input logic [7:0] kind, input logic [7:0] sequence_number,
                                input logic [15:0] address, input logic [31:0] data,
                                input int cut = 12, input bit bad_crc = 1'b0);
        logic [7:0]  bytes [12];
        logic [15:0] crc;
        bytes[0] = 8'hA5;
        bytes[1] = 8'h5A;
        bytes[2] = kind;
        bytes[3] = sequence_number;
        bytes[4] = address[7:0];
        bytes[5] = address[15:8];
        for (int i = 0; i < 4; i++)
            bytes[6 + i] = data[8 * i +: 8];
        crc = 16'hFFFF;
        for (int i = 2; i < 10; i++)
            crc = crc_byte(crc, bytes[i]);
        if (bad_crc)
            crc = crc ^ 16'h0100;
        bytes[10] = crc[7:0];
        bytes[11] = crc[15:8];
        for (int i = 0; i < cut; i++)
            to_device.push_back(bytes[i]);
    endtask

    // host side: packets
    typedef struct {
        logic [7:0] kind;
        logic [7:0] payload [$];
        bit         aborted;
    } packet_t;

    function automatic int whole_packet_after(ref logic [7:0] window [$]);
        for (int start = 1; start + 7 <= window.size(); start++) begin
            int          length;
            logic [15:0] crc;
            logic [15:0] sent;
            if (window[start] != 8'hA5 || window[start + 1] != 8'h5A)
                continue;
            length = {window[start + 4], window[start + 3]};
            if (start + length + 7 > window.size())
                continue;
            crc = 16'hFFFF;
            for (int i = start + 2; i < start + length + 5; i++)
                crc = crc_byte(crc, window[i]);
            sent = {window[start + length + 6], window[start + length + 5]};
            if (sent == crc || sent == ~crc)
                return start;
        end
        return -1;
    endfunction

    packet_t packets [$];
    int      broken_packets = 0;
    int      aborted_packets = 0;
    int      stray_bytes = 0;

    initial begin
        logic [7:0] window [$];
        int         quiet_cycles = 0;
        forever begin
            @(posedge fifo_clk);
            quiet_cycles = to_host.size() != 0 ? 0 : quiet_cycles + 1;
            while (to_host.size() != 0)
                window.push_back(to_host.pop_front());
            forever begin
                int          length;
                logic [15:0] crc;
                logic [15:0] sent;
                packet_t     packet;
                if (window.size() < 2)
                    break;
                if (window[0] != 8'hA5 || window[1] != 8'h5A) begin
                    void'(window.pop_front());
                    stray_bytes++;
                    continue;
                end
                if (window.size() < 5)
                    break;
                length = {window[4], window[3]};
                if (window.size() < length + 7) begin
                    // a packet cut by a fifo reset never completes, so look for a whole one behind it once the link is quiet
                    int later;
                    later = quiet_cycles == 100 ? whole_packet_after(window) : -1;
                    if (later < 0)
                        break;
                    repeat (later)
                        void'(window.pop_front());
                    broken_packets++;
                    continue;
                end
                crc = 16'hFFFF;
                for (int i = 2; i < length + 5; i++)
                    crc = crc_byte(crc, window[i]);
                sent = {window[length + 6], window[length + 5]};
                if (sent != crc && sent != ~crc) begin
                    // parse again from the byte after the sync, as the device does
                    void'(window.pop_front());
                    broken_packets++;
                    continue;
                end
                packet.kind = window[2];
                packet.aborted = sent != crc;
                packet.payload = {};
                for (int i = 5; i < length + 5; i++)
                    packet.payload.push_back(window[i]);
                repeat (length + 7)
                    void'(window.pop_front());
                if (packet.aborted)
                    aborted_packets++;
                packets.push_back(packet);
            end
        end
    end

    function automatic logic [31:0] word_at(input packet_t packet, input int offset);
        return {packet.payload[offset + 3], packet.payload[offset + 2],
                packet.payload[offset + 1], packet.payload[offset]};
    endfunction

    // answers and other packets are taken from the host queue in arrival order
    packet_t answers [$];
    packet_t records [$];
    packet_t events [$];
    packet_t dumps [$];

    initial begin
        forever begin
            @(posedge fifo_clk);
            while (packets.size() != 0) begin
                packet_t packet;
                packet = packets.pop_front();
                case (packet.kind)
                    8'h81: answers.push_back(packet);
                    8'h90: records.push_back(packet);
                    8'h91: dumps.push_back(packet);
                    8'h92: events.push_back(packet);
                    default: fail($sformatf("packet of unknown type %02x", packet.kind));
                endcase
            end
        end
    end

    logic [7:0] next_sequence = 8'h10;

    task automatic wait_answer(output packet_t answer, input int limit = 40000);
        int cycles = 0;
        while (answers.size() == 0 && cycles < limit) begin
            @(posedge fifo_clk);
            cycles++;
        end
        if (answers.size() == 0) begin
            fail("no answer");
            answer.kind = 8'h00;
            answer.aborted = 1'b1;
            answer.payload = {};
            repeat (8) answer.payload.push_back(8'h00);
        end else begin
            answer = answers.pop_front();
        end
    endtask

    task automatic access(input logic [7:0] kind, input logic [15:0] address, input logic [31:0] data,
                          input logic [2:0] expect_status, output logic [31:0] result);
        packet_t     answer;
        logic [7:0]  sequence_number;
        sequence_number = next_sequence;
        next_sequence++;
        push_request(kind, sequence_number, address, data);
        wait_answer(answer);
        result = word_at(answer, 4);
        if (answer.aborted)
            fail("answer aborted");
        if (answer.payload[0] != sequence_number)
            fail($sformatf("answer sequence %02x, expected %02x", answer.payload[0], sequence_number));
        if ({answer.payload[3], answer.payload[2]} != address)
            fail($sformatf("answer address %04x, expected %04x", {answer.payload[3], answer.payload[2]}, address));
        if (answer.payload[1] != 8'(expect_status))
            fail($sformatf("access %04x status %0d, expected %0d", address, answer.payload[1], expect_status));
        if (kind == 8'h01 && result != data)
            fail($sformatf("write answer data %08x, expected %08x", result, data));
    endtask

    task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                  input logic [2:0] expect_status = 3'd0);
        logic [31:0] result;
        access(8'h01, address, data, expect_status, result);
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] data,
                                 input logic [2:0] expect_status = 3'd1);
        access(8'h02, address, 32'h0, expect_status, data);
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
        logic [31:0] data;
        read_register(address, data);
        if (data != value)
            fail($sformatf("read %04x gave %08x, expected %08x", address, data, value));
    endtask

    // other register blocks: a register file, a claim without answer, a block in reset
    logic        bus_request;
    logic        bus_write;
    logic [15:0] bus_address;
    logic [31:0] bus_write_data;
    logic        bus_claim;
    logic        bus_answer;
    logic [31:0] bus_read_data;
    logic        bus_error;
    logic [31:0] register_file [64];
    logic [1:0]  answer_delay;
    logic        file_claim;
    logic        file_pending;
    logic        file_write;
    logic [5:0]  file_index;
    logic        silent_claim;
    logic        reset_claim;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            file_claim    <= 1'b0;
            file_pending  <= 1'b0;
            file_write    <= 1'b0;
            file_index    <= 6'd0;
            answer_delay  <= 2'd0;
            silent_claim  <= 1'b0;
            reset_claim   <= 1'b0;
            bus_answer    <= 1'b0;
            bus_read_data <= 32'h0;
            bus_error     <= 1'b0;
        end else begin
            bus_answer    <= 1'b0;
            bus_read_data <= 32'h0;
            bus_error     <= 1'b0;
            reset_claim   <= 1'b0;
            if (bus_request && bus_address[15:6] == 10'h004) begin
                file_claim   <= 1'b1;
                file_pending <= 1'b1;
                file_write   <= bus_write;
                file_index   <= bus_address[5:0];
                answer_delay <= 2'd3;
                if (bus_write)
                    register_file[bus_address[5:0]] <= bus_write_data;
            end else if (file_pending) begin
                answer_delay <= answer_delay - 2'd1;
                if (answer_delay == 2'd1) begin
                    file_pending  <= 1'b0;
                    file_claim    <= 1'b0;
                    bus_answer    <= 1'b1;
                    bus_read_data <= file_write ? 32'h0 : register_file[file_index];
                end
            end
            if (bus_request)
                silent_claim <= bus_address == 16'h0150;
            if (bus_request && bus_address == 16'h0160) begin
                reset_claim <= 1'b1;
                bus_answer  <= 1'b1;
                bus_error   <= 1'b1;
            end
        end
    end

    // a block that claims in the fourth cycle after the request and one that claims in the fifth
    int         late_count;
    int         late_limit;
    logic       late_claim;
    logic [7:0] late_value;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            late_count <= 0;
            late_limit <= 0;
            late_claim <= 1'b0;
            late_value <= 8'h00;
        end else begin
            late_claim <= 1'b0;
            if (bus_request && (bus_address == 16'h0170 || bus_address == 16'h0171)) begin
                late_count <= 1;
                late_limit <= bus_address == 16'h0170 ? 5 : 4;
                late_value <= bus_address[7:0];
            end else if (late_count != 0) begin
                late_count <= late_count + 1;
                if (late_count == late_limit - 1) begin
                    late_claim <= 1'b1;
                    late_count <= 0;
                end
            end
        end
    end

    assign bus_claim = file_claim || silent_claim || reset_claim || late_claim;

    // lanes
    logic [2:0]       record_ready = 3'b000;
    logic [2:0][12:0] record_words = '0;
    logic [2:0]       record_start;
    logic [2:0]       record_read;
    logic [2:0][31:0] record_data = '0;
    int               record_length [3];
    int               record_position [3];
    int               record_seed [3];
    int               records_released [3];

    function automatic logic [31:0] record_word(input int seed, input int index, input int length);
        return index == 0 ? 32'(length) : 32'(seed) * 32'h9E37_79B9 + 32'(index) * 32'h0101_0101;
    endfunction

    always_ff @(posedge core_clk) begin
        for (int lane = 0; lane < 3; lane++) begin
            if (record_start[lane]) begin
                record_ready[lane]    <= 1'b0;
                record_position[lane] <= 0;
            end
            if (record_read[lane]) begin
                record_data[lane]     <= record_word(record_seed[lane], record_position[lane], record_length[lane]);
                record_position[lane] <= record_position[lane] + 1;
                if (record_position[lane] == record_length[lane] - 1)
                    records_released[lane] <= records_released[lane] + 1;
            end else begin
                record_data[lane] <= 32'hDEAD_BEEF;
            end
        end
        if (!core_rst_n)
            record_ready <= 3'b000;
    end

    task automatic offer_record(input int lane, input int words, input int seed);
        @(posedge core_clk);
        record_length[lane] = words;
        record_seed[lane]   = seed;
        record_words[lane]  = 13'(words);
        record_ready[lane]  <= 1'b1;
    endtask

    task automatic check_record(input packet_t packet, input int words, input int seed);
        if (packet.aborted)
            fail("record aborted");
        if (packet.payload.size() != 4 * words) begin
            fail($sformatf("record of %0d bytes, expected %0d", packet.payload.size(), 4 * words));
            return;
        end
        for (int i = 0; i < words; i++)
            if (word_at(packet, 4 * i) != record_word(seed, i, words)) begin
                fail($sformatf("record word %0d is %08x", i, word_at(packet, 4 * i)));
                return;
            end
    endtask

    task automatic wait_packets(ref packet_t queue [$], input int count, input int limit, input string name);
        int cycles = 0;
        while (queue.size() < count && cycles < limit) begin
            @(posedge fifo_clk);
            cycles++;
        end
        if (queue.size() < count)
            fail($sformatf("%0d %s packets, expected %0d", queue.size(), name, count));
    endtask

    // events
    logic [2:0]       event_source_loss = 3'b000;
    logic [2:0]       event_lock = 3'b000;
    logic [2:0]       event_pause = 3'b000;
    logic [2:0]       event_resume = 3'b000;
    logic [2:0][31:0] event_picture_count;

    assign event_picture_count[0] = 32'h0000_1000;
    assign event_picture_count[1] = 32'h0000_2000;
    assign event_picture_count[2] = 32'h0000_3000;

    task automatic pulse_event(input int channel, input int code);
        @(posedge core_clk);
        case (code)
            1: event_source_loss[channel] <= 1'b1;
            2: event_lock[channel]        <= 1'b1;
            3: event_pause[channel]       <= 1'b1;
            default: event_resume[channel] <= 1'b1;
        endcase
        @(posedge core_clk);
        event_source_loss <= 3'b000;
        event_lock        <= 3'b000;
        event_pause       <= 3'b000;
        event_resume      <= 3'b000;
    endtask

    // lane state vectors
    logic [31:0]      core_cycle = 32'h0;
    logic [2:0][71:0] trace_vector;

    always_ff @(posedge core_clk)
        core_cycle <= core_cycle + 32'h1;

    for (genvar lane = 0; lane < 3; lane++) begin : vectors
        assign trace_vector[lane] = {core_cycle[6:0], 4'h0, core_cycle[9:0] == 10'd0, 2'(lane),
                                     core_cycle, 12'h000, core_cycle[13:2]};
    end

    // device
    localparam logic [31:0] VERSION = 32'h0002_0102;

    paff_host #(.VERSION(VERSION)) device (
        .core_clk               (core_clk),
        .core_rst_n             (core_rst_n),
        .fifo_clk               (fifo_clk),
        .fifo_rst_n             (fifo_rst_n),
        .usb_d                  (usb_d),
        .usb_rxf_n              (usb_rxf_n),
        .usb_txe_n              (usb_txe_n),
        .usb_rd_n               (usb_rd_n),
        .usb_wr_n               (usb_wr_n),
        .usb_oe_n               (usb_oe_n),
        .reset_command_valid    (reset_command_valid),
        .reset_command_ready    (reset_command_ready),
        .reset_command_mask     (reset_command_mask),
        .reset_command_sequence (reset_command_sequence),
        .reset_command_address  (reset_command_address),
        .reset_done_valid       (reset_done_valid),
        .reset_done_ready       (reset_done_ready),
        .reset_done_sequence    (reset_done_sequence),
        .reset_done_address     (reset_done_address),
        .clock_status           (5'b10101),
        .reset_active           ({1'b0, !core_rst_n, 4'b0000}),
        .bus_request            (bus_request),
        .bus_write              (bus_write),
        .bus_address            (bus_address),
        .bus_write_data         (bus_write_data),
        .bus_claim              (bus_claim),
        .bus_answer             (bus_answer || late_claim),
        .bus_read_data          (bus_read_data | (late_claim ? {24'h0, late_value} : 32'h0)),
        .bus_error              (bus_error),
        .record_ready           (record_ready),
        .record_words           (record_words),
        .record_start           (record_start),
        .record_read            (record_read),
        .record_data            (record_data),
        .event_source_loss      (event_source_loss),
        .event_lock             (event_lock),
        .event_pause            (event_pause),
        .event_resume           (event_resume),
        .event_picture_count    (event_picture_count),
        .trace_vector           (trace_vector)
    );

    // scenarios
    task automatic idle_fifo(input int cycles);
        repeat (cycles) @(posedge fifo_clk);
    endtask

    task automatic test_basic_access();
        logic [31:0] data;
        expect_read(16'h0000, 32'h5041_4646);
        expect_read(16'h0001, VERSION);
        expect_read(16'h0003, 32'h0000_0015);
        write_register(16'h0004, 32'hCAFE_F00D);
        expect_read(16'h0004, 32'hCAFE_F00D);
        expect_read(16'h0401, 32'h0000_0003);
        write_register(16'h0105, 32'h1234_5678);
        expect_read(16'h0105, 32'h1234_5678);
        read_register(16'h7777, data, 3'd2);
        write_register(16'h7778, 32'h0000_0001, 3'd2);
        read_register(16'h0160, data, 3'd3);
        read_register(16'h0150, data, 3'd4);
        expect_read(16'h0171, 32'h0000_0071);
        read_register(16'h0170, data, 3'd2);
        write_register(16'h0002, 32'h0000_0000);
    endtask

    task automatic test_resync();
        packet_t     answer;
        logic [31:0] link;
        // a bad crc, then a good request behind it
        push_request(8'h02, 8'h40, 16'h0004, 32'h0, 12, 1'b1);
        push_request(8'h02, 8'h41, 16'h0004, 32'h0);
        wait_answer(answer);
        if (answer.payload[0] != 8'h41 || word_at(answer, 4) != 32'hCAFE_F00D)
            fail("request after a crc failure not answered");

        // a request that starts inside a failed one
        to_device.push_back(8'hA5);
        to_device.push_back(8'h5A);
        push_request(8'h02, 8'h42, 16'h0000, 32'h0);
        wait_answer(answer);
        if (answer.payload[0] != 8'h42 || word_at(answer, 4) != 32'h5041_4646)
            fail("request inside a failed one not found");

        // an unknown type
        push_request(8'h07, 8'h43, 16'h0000, 32'h0);
        idle_fifo(2000);
        if (answers.size() != 0)
            fail("unknown type answered");

        read_register(16'h0400, link);
        if (link[15:0] != 16'd3)
            fail($sformatf("crc drop count %0d, expected 3", link[15:0]));
    endtask

    task automatic test_link_cut();
        packet_t answer;
        // cut in mid-read, silence, then a whole read
        push_request(8'h02, 8'h50, 16'h0004, 32'h0, 7);
        idle_fifo(4200);
        expect_read(16'h0004, 32'hCAFE_F00D);

        // cut in mid-write, silence, then a whole write and a read back
        push_request(8'h01, 8'h51, 16'h0004, 32'h1111_1111, 9);
        idle_fifo(4200);
        expect_read(16'h0004, 32'hCAFE_F00D);
        write_register(16'h0004, 32'h2222_2222);
        expect_read(16'h0004, 32'h2222_2222);

        // cut in mid-write and the host starts again at once
        push_request(8'h01, 8'h52, 16'h0004, 32'h3333_3333, 8);
        write_register(16'h0004, 32'h4444_4444);
        expect_read(16'h0004, 32'h4444_4444);

        // a second request while one is unanswered is dropped
        push_request(8'h02, 8'h53, 16'h0150, 32'h0);
        idle_fifo(50);
        push_request(8'h02, 8'h54, 16'h0004, 32'h0);
        wait_answer(answer);
        if (answer.payload[0] != 8'h53 || answer.payload[1] != 8'd4)
            fail("time-out answer not first");
        idle_fifo(3000);
        if (answers.size() != 0)
            fail("request sent while one was outstanding was answered");
    endtask

    task automatic test_records();
        int lane_order [$];
        // one record per lane, then two more on lane 0 behind the others
        offer_record(0, 40, 1);
        offer_record(1, 23, 2);
        offer_record(2, 9, 3);
        wait_packets(records, 3, 100000, "record");
        for (int i = 0; i < 3; i++) begin
            packet_t packet;
            packet = records.pop_front();
            case (word_at(packet, 0))
                40: check_record(packet, 40, 1);
                23: check_record(packet, 23, 2);
                9:  check_record(packet, 9, 3);
                default: fail("record of unknown length");
            endcase
        end

        offer_record(0, 300, 4);
        wait_packets(records, 1, 100000, "record");
        check_record(records.pop_front(), 300, 4);

        // events and records off
        pulse_event(1, 2);
        wait_packets(events, 1, 10000, "event");
        if (events.size() != 0) begin
            packet_t packet;
            packet = events.pop_front();
            if (packet.payload[0] != 8'd1 || packet.payload[1] != 8'd2 || word_at(packet, 2) != 32'h2000)
                fail("event fields");
        end
        write_register(16'h0401, 32'h0);
        pulse_event(2, 1);
        offer_record(2, 50, 5);
        idle_fifo(3000);
        if (records.size() != 0 || events.size() != 0)
            fail("records or events sent while off");
        if (record_ready[2])
            fail("record not drained while records are off");
        write_register(16'h0401, 32'h3);
    endtask

    task automatic test_core_reset_in_record();
        packet_t     answer;
        logic [31:0] link;
        int          aborted_before;
        int          bytes_before;
        aborted_before = aborted_packets;

        // core reset by command in the middle of a long record
        bytes_before = host_bytes;
        offer_record(1, 3000, 6);
        while (host_bytes == bytes_before)
            @(posedge fifo_clk);
        idle_fifo(2000);
        push_request(8'h01, 8'h60, 16'h0002, 32'h0000_0010);
        wait_answer(answer);
        if (answer.payload[0] != 8'h60 || answer.payload[1] != 8'd0 || core_rst_n != 1'b1)
            fail("reset command answer");
        wait_packets(records, 1, 10000, "aborted record");
        if (records.size() != 0) begin
            packet_t packet;
            packet = records.pop_front();
            if (!packet.aborted || packet.payload.size() != 12000)
                fail($sformatf("record cut by a core reset not closed as aborted at its length (%0d bytes, aborted %0d)",
                               packet.payload.size(), packet.aborted));
        end

        // access in the first cycles after the reset, then an event and a record
        expect_read(16'h0004, 32'h0000_0000);
        pulse_event(0, 1);
        wait_packets(events, 1, 10000, "event");
        if (events.size() != 0 && events.pop_front().aborted)
            fail("event after the abort");
        offer_record(2, 100, 7);
        wait_packets(records, 1, 100000, "record");
        if (records.size() != 0)
            check_record(records.pop_front(), 100, 7);
        read_register(16'h0400, link);
        if (link[31:16] != 16'd1)
            fail($sformatf("abort count %0d, expected 1", link[31:16]));
        if (aborted_packets != aborted_before + 1)
            fail("host saw no aborted packet");

        // status 3 while the core domain is held in reset
        core_force = 1'b1;
        idle_fifo(20);
        begin
            logic [31:0] data;
            read_register(16'h0004, data, 3'd3);
            write_register(16'h0004, 32'h5555_5555, 3'd3);
        end
        core_force = 1'b0;
        idle_fifo(20);
        expect_read(16'h0000, 32'h5041_4646);
    endtask

    task automatic test_fifo_reset_in_record();
        packet_t answer;
        int      broken_before;
        int      bytes_before;
        broken_before = broken_packets;
        bytes_before = host_bytes;
        offer_record(0, 3000, 8);
        while (host_bytes == bytes_before)
            @(posedge fifo_clk);
        idle_fifo(2000);
        push_request(8'h01, 8'h70, 16'h0002, 32'h0000_0020);
        wait_answer(answer);
        if (answer.payload[0] != 8'h70 || answer.payload[1] != 8'd0)
            fail("fifo reset command answer");
        idle_fifo(200);
        expect_read(16'h0004, 32'h0000_0000);
        offer_record(0, 64, 9);
        wait_packets(records, 1, 100000, "record after a fifo reset");
        while (records.size() != 0) begin
            packet_t packet;
            packet = records.pop_front();
            if (packet.payload.size() == 256)
                check_record(packet, 64, 9);
            else
                fail("part of the record cut by the fifo reset was delivered");
        end
        if (records_released[0] < 1)
            fail("lane 0 record not released");
        if (broken_packets == broken_before)
            fail("no cut packet seen by the host");
    endtask

    task automatic test_trace();
        packet_t     packet;
        logic [31:0] status;
        int          count;
        int          index;
        logic [71:0] sample;
        logic [71:0] previous;

        write_register(16'h0201, 32'd100);
        write_register(16'h0202, 32'h0000_0ABC);
        write_register(16'h0200, 32'h0000_0033);
        read_register(16'h0203, status);
        if (!status[0] && !status[1])
            fail("trace not armed");
        wait_packets(dumps, 1, 400000, "trace dump");
        if (dumps.size() == 0)
            return;
        packet = dumps.pop_front();
        count = {packet.payload[4], packet.payload[3]};
        index = {packet.payload[2], packet.payload[1]};
        if (packet.payload[0] != 8'd1)
            fail("dump lane");
        if (count != 6144 || index != 100)
            fail($sformatf("dump count %0d index %0d", count, index));
        if (packet.payload.size() != 5 + 9 * count)
            fail("dump length");
        for (int i = 0; i < count; i++) begin
            for (int j = 0; j < 9; j++)
                sample[8 * j +: 8] = packet.payload[5 + 9 * i + j];
            if (sample[57:56] != 2'd1)
                fail("sample of another lane");
            if (i != 0 && sample[55:24] != previous[55:24] + 32'd1) begin
                fail($sformatf("sample %0d not consecutive", i));
                break;
            end
            if (i == index && sample[11:0] != 12'hABC)
                fail("trigger sample does not match");
            if (i < index && sample[11:0] == 12'hABC && previous[11:0] != 12'hABC && i != 0)
                fail("trigger missed an earlier match");
            previous = sample;
        end
        read_register(16'h0203, status);
        if (status != 32'h6)
            fail($sformatf("trace status %x after the upload", status));

        // trigger at once with a short record behind it
        write_register(16'h0200, 32'h0000_0005);
        offer_record(1, 10, 10);
        wait_packets(dumps, 1, 400000, "trace dump");
        wait_packets(records, 1, 10000, "record");
        if (dumps.size() != 0) begin
            packet = dumps.pop_front();
            if ({packet.payload[2], packet.payload[1]} != 16'd0 || packet.payload[0] != 8'd2)
                fail("trigger at once");
        end
        if (records.size() != 0)
            check_record(records.pop_front(), 10, 10);
    endtask

    initial begin
        if ($test$plusargs("stall"))
            stall_percent = 20;
        for (int lane = 0; lane < 3; lane++)
            records_released[lane] = 0;
        repeat (10) @(posedge reference_clk);
        board_reset = 1'b0;
        idle_fifo(50);

        test_basic_access();
        $display("%t basic access done", $realtime);
        test_resync();
        $display("%t resync done", $realtime);
        test_link_cut();
        $display("%t link cut done", $realtime);
        test_records();
        $display("%t records done", $realtime);
        test_core_reset_in_record();
        $display("%t core reset done", $realtime);
        test_fifo_reset_in_record();
        $display("%t fifo reset done", $realtime);
        test_trace();
        $display("%t trace done", $realtime);

        idle_fifo(2000);
        if (answers.size() != 0 || records.size() != 0 || events.size() != 0 || dumps.size() != 0)
            fail("packets left over");
        if (contention != 0)
            fail($sformatf("%0d cycles of contention on usb_d", contention));
        if (errors != 0)
            $fatal(1, "tb_host: %0d errors", errors);
        $display("tb_host: PASS, %0d cut and %0d aborted packets, %0d bytes outside packets",
                 broken_packets, aborted_packets, stray_bytes);
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "tb_host: time limit");
    end

endmodule
