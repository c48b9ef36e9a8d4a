module paff_top #(
    parameter int SEARCH_RELEASE = 2
) (
    input  logic        clk_25m,
    input  logic        reset_n,

    input  logic        video0_pclk,
    input  logic        video0_hsync,
    input  logic        video0_vsync,
    input  logic        video0_de,
    input  logic [9:0]  video0_y,
    input  logic [9:0]  video0_c,

    input  logic        video1_pclk,
    input  logic        video1_hsync,
    input  logic        video1_vsync,
    input  logic        video1_de,
    input  logic [9:0]  video1_y,
    input  logic [9:0]  video1_c,

    input  logic        video2_pclk,
    input  logic        video2_hsync,
    input  logic        video2_vsync,
    input  logic        video2_de,
    input  logic [9:0]  video2_y,
    input  logic [9:0]  video2_c,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    input  logic        usb_clkout,
    inout  wire  [7:0]  usb_d,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n
);

    // search range of the release
    localparam int RANGE_X       = 8;
    localparam int RANGE_FIELD_Y = SEARCH_RELEASE == 1 ? 4 : 6;
    localparam int RANGE_FRAME_Y = 2 * RANGE_FIELD_Y;

    if (SEARCH_RELEASE != 1 && SEARCH_RELEASE != 2) begin : release_check
        $error("SEARCH_RELEASE must be 1 or 2");
    end

    // release 2.1 and the range, R1 or R2
    localparam logic [15:0] VERSION_MAJOR = 16'd2;
    localparam logic [7:0]  VERSION_MINOR = 8'd1;
    localparam logic [31:0] VERSION       = {VERSION_MAJOR, VERSION_MINOR, 4'd0, 4'(SEARCH_RELEASE)};

    // clocks and resets
    logic        memory_clk;
    logic        core_clk;
    logic [2:0]  pixel_clk;
    logic [2:0]  pixel_rst_n;
    logic        memory_rst_n;
    logic        core_rst_n;
    logic        fifo_rst_n;
    logic [2:0]  pixel_clock_stopped;
    // the fifo monitor reaches the host through clock_status
    /* verilator lint_off UNUSEDSIGNAL */
    logic        fifo_clock_stopped;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [4:0]  clock_status;
    logic [5:0]  reset_active;

    logic        reset_command_valid;
    logic        reset_command_ready;
    logic [5:0]  reset_command_mask;
    logic [7:0]  reset_command_sequence;
    logic [15:0] reset_command_address;
    logic        reset_done_valid;
    logic        reset_done_ready;
    logic [7:0]  reset_done_sequence;
    logic [15:0] reset_done_address;
    logic        memory_ready;
    logic        memory_request;
    logic        memory_drained;

    assign pixel_clk = {video2_pclk, video1_pclk, video0_pclk};

    paff_clock_reset clock_reset (
        .clk_25m                (clk_25m),
        .reset_n                (reset_n),
        .memory_clk             (memory_clk),
        .core_clk               (core_clk),
        .pixel_clk              (pixel_clk),
        .fifo_clk               (usb_clkout),
        .pixel_rst_n            (pixel_rst_n),
        .memory_rst_n           (memory_rst_n),
        .core_rst_n             (core_rst_n),
        .fifo_rst_n             (fifo_rst_n),
        .reset_command_valid    (reset_command_valid),
        .reset_command_ready    (reset_command_ready),
        .reset_command_mask     (reset_command_mask),
        .reset_command_sequence (reset_command_sequence),
        .reset_command_address  (reset_command_address),
        .reset_done_valid       (reset_done_valid),
        .reset_done_ready       (reset_done_ready),
        .reset_done_sequence    (reset_done_sequence),
        .reset_done_address     (reset_done_address),
        .memory_ready           (memory_ready),
        .memory_request         (memory_request),
        .memory_drained         (memory_drained),
        .pixel_clock_stopped    (pixel_clock_stopped),
        .fifo_clock_stopped     (fifo_clock_stopped),
        .clock_status           (clock_status),
        .reset_active           (reset_active)
    );

    // receiver pins as arrays
    logic [2:0]       pad_hsync;
    logic [2:0]       pad_vsync;
    logic [2:0]       pad_de;
    logic [2:0][9:0]  pad_y;
    logic [2:0][9:0]  pad_c;

    assign pad_hsync = {video2_hsync, video1_hsync, video0_hsync};
    assign pad_vsync = {video2_vsync, video1_vsync, video0_vsync};
    assign pad_de    = {video2_de, video1_de, video0_de};
    assign pad_y     = {video2_y, video1_y, video0_y};
    assign pad_c     = {video2_c, video1_c, video0_c};

    // channel signals
    logic [2:0]        capture_read_enable;
    logic [2:0][35:0]  capture_read_data;
    logic [2:0]        capture_read_empty;

    logic [2:0]        port_enable;
    logic [2:0]        port_edge;
    logic [2:0][10:0]  port_width;
    logic [2:0][10:0]  port_field_lines;
    logic [2:0]        port_locked;
    logic [2:0]        port_capturing;
    logic [2:0][31:0]  port_picture_count;
    logic [2:0]        event_source_loss;
    logic [2:0]        event_lock;
    logic [2:0]        clock_stopped_core;
    logic [2:0]        event_pause;
    logic [2:0]        event_resume;
    logic [2:0]        clock_present;

    logic [2:0]        full_read_request_valid;
    logic [2:0]        full_read_request_ready;
    logic [2:0][24:0]  full_read_address;
    logic [2:0][6:0]   full_read_words;
    logic [2:0]        full_read_data_valid;
    logic [2:0]        full_read_data_ready;
    logic [2:0][31:0]  full_read_data;

    logic [2:0]        reference_read_request_valid;
    logic [2:0]        reference_read_request_ready;
    logic [2:0][24:0]  reference_read_address;
    logic [2:0][6:0]   reference_read_words;
    logic [2:0]        reference_read_data_valid;
    logic [2:0]        reference_read_data_ready;
    logic [2:0][31:0]  reference_read_data;

    logic [2:0]        decimated_write_request_valid;
    logic [2:0]        decimated_write_request_ready;
    logic [2:0][24:0]  decimated_write_address;
    logic [2:0][6:0]   decimated_write_words;
    logic [2:0]        decimated_write_data_valid;
    logic [2:0]        decimated_write_data_ready;
    logic [2:0][31:0]  decimated_write_data;
    logic [2:0]        decimated_write_done;

    logic [2:0]        picture_valid;
    logic [2:0]        picture_ready;
    logic [2:0][4:0]   picture_slot;
    logic [2:0][31:0]  picture_count;
    logic [2:0][15:0]  picture_missed;
    logic [2:0][10:0]  picture_width;
    logic [2:0][10:0]  picture_height;
    logic [2:0]        release_valid;
    logic [2:0]        release_ready;
    logic [2:0][4:0]   release_slot;

    logic [2:0][4:0]   ring_resume;
    logic [2:0][4:0]   ring_committed;
    logic [2:0][4:0]   ring_free;
    logic [2:0]        ring_paused;
    logic [2:0]        ring_paused_last;
    logic [2:0][31:0]  missed_total;

    logic [2:0]        record_ready;
    logic [2:0][12:0]  record_words;
    logic [2:0]        record_start;
    logic [2:0]        record_read;
    logic [2:0][31:0]  record_data;
    logic [2:0][71:0]  trace_vector;

    // register bus
    logic              bus_request;
    logic              bus_write;
    logic [15:0]       bus_address;
    logic [31:0]       bus_write_data;
    logic              memory_bus_claim;
    logic              memory_bus_answer;
    logic [31:0]       memory_bus_read_data;
    logic              memory_bus_error;
    logic [2:0]        channel_bus_claim;
    logic [2:0]        channel_bus_answer;
    logic [2:0][31:0]  channel_bus_read_data;
    logic [2:0]        channel_bus_error;
    logic              bus_claim;
    logic              bus_answer;
    logic [31:0]       bus_read_data;
    logic              bus_error;

    assign bus_claim     = memory_bus_claim | (|channel_bus_claim);
    assign bus_answer    = memory_bus_answer | (|channel_bus_answer);
    assign bus_read_data = memory_bus_read_data | channel_bus_read_data[0] | channel_bus_read_data[1]
                         | channel_bus_read_data[2];
    assign bus_error     = memory_bus_error | (|channel_bus_error);

    // ring pause edges as events
    // The ring status reads all zero after a core reset until its first snapshot arrives, and a
    // ring always holds 19 or more free or committed slots, so a nonzero count marks a real
    // snapshot. The first one is taken as the state without an event, so a pause is never
    // reported twice. A memory reset ends a pause with the rings emptied, not at a picture
    // start, so no edge is reported while the sdram is not ready.
    logic [2:0] ring_status_known;
    logic [2:0] ring_status_seen;
    logic [2:0] ring_events_on;

    for (genvar channel = 0; channel < 3; channel++) begin : ring_status_check
        assign ring_status_known[channel] = ring_free[channel] != '0 || ring_committed[channel] != '0;
    end

    // An edge is reported 32 core cycles after it arrives. The port's picture count reaches the
    // core through a crossing of its own that can trail the ring report by up to about 20 cycles,
    // and the event must carry the count of the picture that was skipped or granted.
    logic [2:0][4:0] report_wait;
    logic [2:0]      report_now;

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            ring_paused_last <= '0;
            ring_status_seen <= '0;
            report_wait <= '0;
        end else begin
            ring_status_seen <= ring_status_seen | ring_status_known;
            for (int channel = 0; channel < 3; channel++)
                if (!ring_events_on[channel] || report_now[channel]) begin
                    ring_paused_last[channel] <= ring_paused[channel];
                    report_wait[channel] <= '0;
                end else if (ring_paused[channel] != ring_paused_last[channel]) begin
                    report_wait[channel] <= report_wait[channel] + 5'd1;
                end else begin
                    report_wait[channel] <= '0;
                end
        end

    for (genvar channel = 0; channel < 3; channel++) begin : ring_report
        assign report_now[channel] = report_wait[channel] == 5'd31;
    end

    assign ring_events_on = ring_status_seen & {3{memory_ready}};
    assign event_pause    = ring_paused & ~ring_paused_last & ring_events_on & report_now;
    assign event_resume   = ~ring_paused & ring_paused_last & ring_events_on & report_now;

    for (genvar channel = 0; channel < 3; channel++) begin : channels
        logic        lane_enable;
        logic [31:0] pending_h_taps;
        logic [31:0] pending_v_taps;
        logic [7:0]  pending_lambda;
        logic [31:0] pending_weights;
        logic [15:0] pending_set_number;
        logic [15:0] active_set_number;
        logic        reference_valid;
        logic        busy;
        logic        stalled;
        logic [31:0] last_cycles;
        logic [31:0] record_count;

        // Local synchronizers of the memory and core resets, placed with the port. The memory one
        // is kept: merged into the arbiter's, it drove the read side of port 2's capture FIFO
        // across the die (7.60 ns into the FIFO's synchronizer on a routed seed).
        logic port_memory_rst_n;
        logic port_core_rst_n;

        cell_reset_sync #(.LOCAL(1'b1)) port_memory_reset_sync (
            .clk         (memory_clk),
            .async_rst_n (memory_rst_n),
            .rst_n       (port_memory_rst_n)
        );

        cell_reset_sync port_core_reset_sync (
            .clk         (core_clk),
            .async_rst_n (core_rst_n),
            .rst_n       (port_core_rst_n)
        );

        paff_video_port port (
            .pixel_clk           (pixel_clk[channel]),
            .pixel_rst_n         (pixel_rst_n[channel]),
            .pad_hsync           (pad_hsync[channel]),
            .pad_vsync           (pad_vsync[channel]),
            .pad_de              (pad_de[channel]),
            .pad_y               (pad_y[channel]),
            .pad_c               (pad_c[channel]),
            .memory_clk          (memory_clk),
            .memory_rst_n        (port_memory_rst_n),
            .pixel_clock_stopped (pixel_clock_stopped[channel]),
            .fifo_read_enable    (capture_read_enable[channel]),
            .fifo_read_data      (capture_read_data[channel]),
            .fifo_read_empty     (capture_read_empty[channel]),
            .core_clk            (core_clk),
            .core_rst_n          (port_core_rst_n),
            .port_enable         (port_enable[channel]),
            .port_edge           (port_edge[channel]),
            .port_width          (port_width[channel]),
            .port_field_lines    (port_field_lines[channel]),
            .port_locked         (port_locked[channel]),
            .port_capturing      (port_capturing[channel]),
            .port_picture_count  (port_picture_count[channel]),
            .event_source_loss   (event_source_loss[channel]),
            .event_lock          (event_lock[channel])
        );

        cell_sync_bit #(.RESET_VALUE(1'b1)) clock_stopped_sync (
            .clk   (core_clk),
            .rst_n (core_rst_n),
            .d     (pixel_clock_stopped[channel]),
            .q     (clock_stopped_core[channel])
        );

        assign clock_present[channel] = ~clock_stopped_core[channel];

        paff_channel_registers #(.CHANNEL(channel)) registers (
            .clk                  (core_clk),
            .rst_n                (core_rst_n),
            .bus_request          (bus_request),
            .bus_write            (bus_write),
            .bus_address          (bus_address),
            .bus_write_data       (bus_write_data),
            .bus_claim            (channel_bus_claim[channel]),
            .bus_answer           (channel_bus_answer[channel]),
            .bus_read_data        (channel_bus_read_data[channel]),
            .bus_error            (channel_bus_error[channel]),
            .port_enable          (port_enable[channel]),
            .port_edge            (port_edge[channel]),
            .port_width           (port_width[channel]),
            .port_field_lines     (port_field_lines[channel]),
            .ring_resume          (ring_resume[channel]),
            .port_status          ({ring_paused[channel], port_capturing[channel] & clock_present[channel],
                                    clock_present[channel], port_locked[channel] & clock_present[channel]}),
            .port_picture_count   (port_picture_count[channel]),
            .missed_total         (missed_total[channel]),
            .ring_committed       (ring_committed[channel]),
            .ring_free            (ring_free[channel]),
            .memory_in_reset      (~memory_ready),
            .lane_enable          (lane_enable),
            .pending_h_taps       (pending_h_taps),
            .pending_v_taps       (pending_v_taps),
            .pending_lambda       (pending_lambda),
            .pending_weights      (pending_weights),
            .pending_set_number   (pending_set_number),
            .active_set_number    (active_set_number),
            .lane_reference_valid (reference_valid),
            .lane_busy            (busy),
            .lane_stalled         (stalled),
            .lane_cycles          (last_cycles),
            .lane_record_count    (record_count)
        );

        paff_lane #(
            .CHANNEL       (channel),
            .RANGE_X       (RANGE_X),
            .RANGE_FRAME_Y (RANGE_FRAME_Y),
            .RANGE_FIELD_Y (RANGE_FIELD_Y)
        ) lane (
            .clk                           (core_clk),
            .rst_n                         (core_rst_n),
            .lane_enable                   (lane_enable),
            .memory_in_reset               (~memory_ready),
            .pending_h_taps                (pending_h_taps),
            .pending_v_taps                (pending_v_taps),
            .pending_lambda                (pending_lambda),
            .pending_weights               (pending_weights),
            .pending_set_number            (pending_set_number),
            .picture_valid                 (picture_valid[channel]),
            .picture_ready                 (picture_ready[channel]),
            .picture_slot                  (picture_slot[channel]),
            .picture_count                 (picture_count[channel]),
            .picture_missed                (picture_missed[channel]),
            .picture_width                 (picture_width[channel]),
            .picture_height                (picture_height[channel]),
            .release_valid                 (release_valid[channel]),
            .release_ready                 (release_ready[channel]),
            .release_slot                  (release_slot[channel]),
            .full_read_request_valid       (full_read_request_valid[channel]),
            .full_read_request_ready       (full_read_request_ready[channel]),
            .full_read_address             (full_read_address[channel]),
            .full_read_words               (full_read_words[channel]),
            .full_read_data_valid          (full_read_data_valid[channel]),
            .full_read_data_ready          (full_read_data_ready[channel]),
            .full_read_data                (full_read_data[channel]),
            .decimated_write_request_valid (decimated_write_request_valid[channel]),
            .decimated_write_request_ready (decimated_write_request_ready[channel]),
            .decimated_write_address       (decimated_write_address[channel]),
            .decimated_write_words         (decimated_write_words[channel]),
            .decimated_write_data_valid    (decimated_write_data_valid[channel]),
            .decimated_write_data_ready    (decimated_write_data_ready[channel]),
            .decimated_write_data          (decimated_write_data[channel]),
            .decimated_write_done          (decimated_write_done[channel]),
            .reference_read_request_valid  (reference_read_request_valid[channel]),
            .reference_read_request_ready  (reference_read_request_ready[channel]),
            .reference_read_address        (reference_read_address[channel]),
            .reference_read_words          (reference_read_words[channel]),
            .reference_read_data_valid     (reference_read_data_valid[channel]),
            .reference_read_data_ready     (reference_read_data_ready[channel]),
            .reference_read_data           (reference_read_data[channel]),
            .record_ready                  (record_ready[channel]),
            .record_words                  (record_words[channel]),
            .record_start                  (record_start[channel]),
            .record_read                   (record_read[channel]),
            .record_data                   (record_data[channel]),
            .trace_vector                  (trace_vector[channel]),
            .reference_valid               (reference_valid),
            .busy                          (busy),
            .stalled                       (stalled),
            .last_cycles                   (last_cycles),
            .record_count                  (record_count),
            .active_set_number             (active_set_number)
        );
    end

    paff_memory memory (
        .memory_clk                    (memory_clk),
        .memory_rst_n                  (memory_rst_n),
        .core_clk                      (core_clk),
        .core_rst_n                    (core_rst_n),
        .sdram_clk                     (sdram_clk),
        .sdram_cke                     (sdram_cke),
        .sdram_cs_n                    (sdram_cs_n),
        .sdram_ras_n                   (sdram_ras_n),
        .sdram_cas_n                   (sdram_cas_n),
        .sdram_we_n                    (sdram_we_n),
        .sdram_ba                      (sdram_ba),
        .sdram_a                       (sdram_a),
        .sdram_dqm                     (sdram_dqm),
        .sdram_dq                      (sdram_dq),
        .capture_read_enable           (capture_read_enable),
        .capture_read_data             (capture_read_data),
        .capture_read_empty            (capture_read_empty),
        .capture_stop                  (pixel_clock_stopped),
        .capture_pixel_rst_n           (pixel_rst_n),
        .full_read_request_valid       (full_read_request_valid),
        .full_read_request_ready       (full_read_request_ready),
        .full_read_address             (full_read_address),
        .full_read_words               (full_read_words),
        .full_read_data_valid          (full_read_data_valid),
        .full_read_data_ready          (full_read_data_ready),
        .full_read_data                (full_read_data),
        .reference_read_request_valid  (reference_read_request_valid),
        .reference_read_request_ready  (reference_read_request_ready),
        .reference_read_address        (reference_read_address),
        .reference_read_words          (reference_read_words),
        .reference_read_data_valid     (reference_read_data_valid),
        .reference_read_data_ready     (reference_read_data_ready),
        .reference_read_data           (reference_read_data),
        .decimated_write_request_valid (decimated_write_request_valid),
        .decimated_write_request_ready (decimated_write_request_ready),
        .decimated_write_address       (decimated_write_address),
        .decimated_write_words         (decimated_write_words),
        .decimated_write_data_valid    (decimated_write_data_valid),
        .decimated_write_data_ready    (decimated_write_data_ready),
        .decimated_write_data          (decimated_write_data),
        .decimated_write_done          (decimated_write_done),
        .picture_valid                 (picture_valid),
        .picture_ready                 (picture_ready),
        .picture_slot                  (picture_slot),
        .picture_count                 (picture_count),
        .picture_missed                (picture_missed),
        .picture_width                 (picture_width),
        .picture_height                (picture_height),
        .release_valid                 (release_valid),
        .release_ready                 (release_ready),
        .release_slot                  (release_slot),
        .ring_resume                   (ring_resume),
        .ring_committed                (ring_committed),
        .ring_free                     (ring_free),
        .ring_paused                   (ring_paused),
        .missed_total                  (missed_total),
        .memory_ready                  (memory_ready),
        .memory_request                (memory_request),
        .memory_drained                (memory_drained),
        .bus_request                   (bus_request),
        .bus_write                     (bus_write),
        .bus_address                   (bus_address),
        .bus_write_data                (bus_write_data),
        .bus_claim                     (memory_bus_claim),
        .bus_answer                    (memory_bus_answer),
        .bus_read_data                 (memory_bus_read_data),
        .bus_error                     (memory_bus_error)
    );

    logic host_core_rst_n;

    cell_reset_sync host_core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .rst_n       (host_core_rst_n)
    );

    paff_host #(
        .VERSION (VERSION)
    ) host (
        .core_clk               (core_clk),
        .core_rst_n             (host_core_rst_n),
        .fifo_clk               (usb_clkout),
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
        .clock_status           (clock_status),
        .reset_active           (reset_active),
        .bus_request            (bus_request),
        .bus_write              (bus_write),
        .bus_address            (bus_address),
        .bus_write_data         (bus_write_data),
        .bus_claim              (bus_claim),
        .bus_answer             (bus_answer),
        .bus_read_data          (bus_read_data),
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
        .event_picture_count    (port_picture_count),
        .trace_vector           (trace_vector)
    );

endmodule
