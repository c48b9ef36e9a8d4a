module paff_memory (
    input  logic               memory_clk,
    input  logic               memory_rst_n,
    input  logic               core_clk,
    input  logic               core_rst_n,

    // sdram pads
    output logic               sdram_clk,
    output logic               sdram_cke,
    output logic               sdram_cs_n,
    output logic               sdram_ras_n,
    output logic               sdram_cas_n,
    output logic               sdram_we_n,
    output logic [1:0]         sdram_ba,
    output logic [12:0]        sdram_a,
    output logic [3:0]         sdram_dqm,
    inout  wire  [31:0]        sdram_dq,

    // capture fifo read sides, memory domain
    output logic [2:0]         capture_read_enable,
    input  logic [2:0][35:0]   capture_read_data,
    input  logic [2:0]         capture_read_empty,
    input  logic [2:0]         capture_stop,
    input  logic [2:0]         capture_pixel_rst_n,

    // full-resolution readers, core domain
    input  logic [2:0]         full_read_request_valid,
    output logic [2:0]         full_read_request_ready,
    input  logic [2:0][24:0]   full_read_address,
    input  logic [2:0][6:0]    full_read_words,
    output logic [2:0]         full_read_data_valid,
    input  logic [2:0]         full_read_data_ready,
    output logic [2:0][31:0]   full_read_data,

    // reference readers, core domain
    input  logic [2:0]         reference_read_request_valid,
    output logic [2:0]         reference_read_request_ready,
    input  logic [2:0][24:0]   reference_read_address,
    input  logic [2:0][6:0]    reference_read_words,
    output logic [2:0]         reference_read_data_valid,
    input  logic [2:0]         reference_read_data_ready,
    output logic [2:0][31:0]   reference_read_data,

    // decimated writers, core domain
    input  logic [2:0]         decimated_write_request_valid,
    output logic [2:0]         decimated_write_request_ready,
    input  logic [2:0][24:0]   decimated_write_address,
    input  logic [2:0][6:0]    decimated_write_words,
    input  logic [2:0]         decimated_write_data_valid,
    output logic [2:0]         decimated_write_data_ready,
    input  logic [2:0][31:0]   decimated_write_data,
    output logic [2:0]         decimated_write_done,

    // picture interface, core domain
    output logic [2:0]         picture_valid,
    input  logic [2:0]         picture_ready,
    output logic [2:0][4:0]    picture_slot,
    output logic [2:0][31:0]   picture_count,
    output logic [2:0][15:0]   picture_missed,
    output logic [2:0][10:0]   picture_width,
    output logic [2:0][10:0]   picture_height,
    input  logic [2:0]         release_valid,
    output logic [2:0]         release_ready,
    input  logic [2:0][4:0]    release_slot,

    // channel register fields, core domain
    input  logic [2:0][4:0]    ring_resume,
    output logic [2:0][4:0]    ring_committed,
    output logic [2:0][4:0]    ring_free,
    output logic [2:0]         ring_paused,
    output logic [2:0][31:0]   missed_total,
    output logic               memory_ready,

    // reset entry, request from the reference domain
    input  logic               memory_request,
    output logic               memory_drained,

    // register bus, core domain
    input  logic               bus_request,
    input  logic               bus_write,
    input  logic [15:0]        bus_address,
    input  logic [31:0]        bus_write_data,
    output logic               bus_claim,
    output logic               bus_answer,
    output logic [31:0]        bus_read_data,
    output logic               bus_error
);

    // Local reset synchronizers, one per block, so that the domain resets reach no flop through
    // logic placed elsewhere. Each releases its block two cycles after the domain reset. On the
    // core side only the crossing cells and the requester bridges take one, and the register
    // slave stays on the domain reset, because it must answer in the first cycle after it.
    logic       arbiter_rst_n, status_rst_n, counters_rst_n;
    logic [2:0] capture_rst_n;
    logic       core_side_rst_n;
    logic [2:0] requester_rst_n;

    cell_reset_sync #(.LOCAL(1'b1)) arbiter_reset_sync (
        .clk         (memory_clk),
        .async_rst_n (memory_rst_n),
        .rst_n       (arbiter_rst_n)
    );

    cell_reset_sync #(.LOCAL(1'b1)) status_reset_sync (
        .clk         (memory_clk),
        .async_rst_n (memory_rst_n),
        .rst_n       (status_rst_n)
    );

    cell_reset_sync #(.LOCAL(1'b1)) counters_reset_sync (
        .clk         (memory_clk),
        .async_rst_n (memory_rst_n),
        .rst_n       (counters_rst_n)
    );

    cell_reset_sync #(.LOCAL(1'b1)) core_side_reset_sync (
        .clk         (core_clk),
        .async_rst_n (core_rst_n),
        .rst_n       (core_side_rst_n)
    );

    for (genvar channel = 0; channel < 3; channel++) begin : local_reset
        cell_reset_sync #(.LOCAL(1'b1)) capture_reset_sync (
            .clk         (memory_clk),
            .async_rst_n (memory_rst_n),
            .rst_n       (capture_rst_n[channel])
        );

        cell_reset_sync #(.LOCAL(1'b1)) requester_reset_sync (
            .clk         (core_clk),
            .async_rst_n (core_rst_n),
            .rst_n       (requester_rst_n[channel])
        );
    end

    // reset views across the domains
    logic core_in_reset, memory_alive;
    logic controller_ready;
    logic core_reset_seen;
    logic [2:0] lane_rst_n;
    logic debug_rst_n;
    logic picture_rst_n;

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            core_in_reset <= 1'b1;
        else
            core_in_reset <= 1'b0;

    // The memory domain counts as in reset until the sdram is initialized. The controller's
    // ready flag passes two registers on its way to the capture writers and the core, because
    // the one net from the controller at the pins took 8.2 ns on a routed seed.
    logic controller_ready_seen;

    always_ff @(posedge memory_clk or negedge arbiter_rst_n)
        if (!arbiter_rst_n) begin
            controller_ready_seen <= 1'b0;
            memory_alive <= 1'b0;
        end else begin
            controller_ready_seen <= controller_ready;
            memory_alive <= controller_ready_seen;
        end

    cell_sync_bit #(.RESET_VALUE(1'b1)) core_reset_sync (
        .clk   (memory_clk),
        .rst_n (arbiter_rst_n),
        .d     (core_in_reset),
        .q     (core_reset_seen)
    );

    cell_sync_bit memory_ready_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (memory_alive),
        .q     (memory_ready)
    );

    logic [2:0] hold;

    always_ff @(posedge memory_clk or negedge arbiter_rst_n)
        if (!arbiter_rst_n) begin
            lane_rst_n <= '0;
            debug_rst_n <= 1'b0;
        end else begin
            lane_rst_n <= ~hold;
            debug_rst_n <= !core_reset_seen;
        end

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            picture_rst_n <= 1'b0;
        else
            picture_rst_n <= memory_ready;

    // sdram controller and phy
    logic        burst_valid, burst_valid_copy, burst_ready, burst_write;
    logic [24:0] burst_address;
    logic [6:0]  burst_words;
    logic [3:0]  burst_tag;
    logic        write_pop;
    logic [3:0]  write_pop_tag;
    logic [5:0]  write_pop_hot;
    logic [31:0] write_data;
    logic        write_done;
    logic [3:0]  write_done_tag;
    logic        read_valid;
    logic [3:0]  read_tag;
    logic        read_last;
    logic [31:0] read_data;
    logic [1:0]  bus_words;

    logic        phy_cke, phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n;
    logic [1:0]  phy_ba;
    logic [12:0] phy_a;
    logic [3:0]  phy_dqm;
    logic [31:0] phy_dq_out;
    logic        phy_dq_oe;
    logic [31:0] phy_dq_in;

    logic controller_rst_n;
    logic drain;

    cell_reset_sync #(.LOCAL(1'b1)) controller_reset_sync (
        .clk         (memory_clk),
        .async_rst_n (memory_rst_n),
        .rst_n       (controller_rst_n)
    );

    cell_sync_bit drain_sync (
        .clk   (memory_clk),
        .rst_n (controller_rst_n),
        .d     (memory_request),
        .q     (drain)
    );

    paff_sdram_controller controller (
        .clk            (memory_clk),
        .rst_n          (controller_rst_n),
        .burst_valid    (burst_valid),
        .burst_valid_copy (burst_valid_copy),
        .burst_ready    (burst_ready),
        .burst_write    (burst_write),
        .burst_address  (burst_address),
        .burst_words    (burst_words),
        .burst_tag      (burst_tag),
        .write_pop      (write_pop),
        .write_pop_tag  (write_pop_tag),
        .write_pop_hot  (write_pop_hot),
        .write_data     (write_data),
        .write_done     (write_done),
        .write_done_tag (write_done_tag),
        .read_valid     (read_valid),
        .read_tag       (read_tag),
        .read_last      (read_last),
        .read_data      (read_data),
        .ready          (controller_ready),
        .bus_words      (bus_words),
        .drain          (drain),
        .drained        (memory_drained),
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
        .clk         (memory_clk),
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

    // ring resume levels, sent again whenever they change
    logic [14:0] resume_sent;
    logic        resume_current;
    logic        resume_valid, resume_ready;
    logic        resume_arrived;
    logic [14:0] resume_data;
    logic [2:0][4:0] resume_level;

    assign resume_valid = !resume_current && memory_ready;

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            resume_current <= 1'b0;
            resume_sent <= '0;
        end else if (!memory_ready || ring_resume != resume_sent) begin
            resume_current <= 1'b0;
            resume_sent <= ring_resume;
        end else if (resume_valid && resume_ready) begin
            resume_current <= 1'b1;
        end

    cell_handshake #(.WIDTH(15)) resume_crossing (
        .source_clk   (core_clk),
        .source_rst_n (core_side_rst_n),
        .source_valid (resume_valid),
        .source_ready (resume_ready),
        .source_data  (resume_sent),
        .dest_clk     (memory_clk),
        .dest_rst_n   (status_rst_n),
        .dest_valid   (resume_arrived),
        .dest_ready   (1'b1),
        .dest_data    (resume_data)
    );

    always_ff @(posedge memory_clk or negedge status_rst_n)
        if (!status_rst_n)
            resume_level <= {3{5'd2}};
        else if (resume_arrived)
            resume_level <= resume_data;

    // capture writers
    logic [2:0]       message_valid;
    logic [2:0][1:0]  message_kind;
    logic [2:0][24:0] message_address;
    logic [2:0][31:0] message_count;
    logic [2:0][10:0] message_width;
    logic [2:0][10:0] message_height;
    logic [2:0][4:0]  message_resume;
    logic [2:0]       message_take;
    logic [2:0]       answer_valid;
    logic             answer_granted;
    logic [4:0]       answer_slot;
    logic [2:0]       capture_fetch;
    logic [2:0][31:0] capture_data;

    for (genvar channel = 0; channel < 3; channel++) begin : capture
        logic pixel_reset_seen;

        // The port's reset flushes the capture fifo. The reset synchronizer's flop holds the
        // reset high, so the inverse taken here leaves no LUT in front of this synchronizer.
        cell_sync_bit flush_sync (
            .clk   (memory_clk),
            .rst_n (capture_rst_n[channel]),
            .d     (!capture_pixel_rst_n[channel]),
            .q     (pixel_reset_seen)
        );

        paff_capture_writer #(.CHANNEL(channel)) writer (
            .clk              (memory_clk),
            .rst_n            (capture_rst_n[channel]),
            .fifo_read_enable (capture_read_enable[channel]),
            .fifo_read_data   (capture_read_data[channel]),
            .fifo_read_empty  (capture_read_empty[channel]),
            .capture_stop     (capture_stop[channel]),
            .capture_flush    (pixel_reset_seen),
            .enable           (memory_alive),
            .resume_level     (resume_level[channel]),
            .message_valid    (message_valid[channel]),
            .message_kind     (message_kind[channel]),
            .message_address  (message_address[channel]),
            .message_count    (message_count[channel]),
            .message_width    (message_width[channel]),
            .message_height   (message_height[channel]),
            .message_resume   (message_resume[channel]),
            .message_take     (message_take[channel]),
            .answer_valid     (answer_valid[channel]),
            .answer_granted   (answer_granted),
            .answer_slot      (answer_slot),
            .data_fetch       (capture_fetch[channel]),
            .data             (capture_data[channel])
        );
    end

    // lane requesters
    logic [2:0]       full_eligible, full_take, full_push;
    logic [2:0][24:0] full_address;
    logic [2:0][6:0]  full_words;
    logic [2:0]       reference_eligible, reference_take, reference_push;
    logic [2:0][24:0] reference_address;
    logic [2:0][6:0]  reference_words;
    logic [31:0]      push_data;
    logic [2:0]       decimated_eligible, decimated_take, decimated_fetch, decimated_done;
    logic [2:0][24:0] decimated_address;
    logic [2:0][6:0]  decimated_words;
    logic [2:0][31:0] decimated_data;

    logic [2:0]       offer_ready, offer_valid;
    logic [74:0]      offer_data;
    logic [2:0]       release_arrived, release_take;
    logic [2:0][4:0]  release_arrived_slot;

    for (genvar channel = 0; channel < 3; channel++) begin : lane
        logic [31:0] unused_fetch_full, unused_fetch_reference;
        logic        unused_write_ready_full, unused_write_ready_reference;
        logic        unused_done_full, unused_done_reference;
        logic        unused_read_valid;
        logic [31:0] unused_read_data;

        paff_requester_bridge #(.WRITE(1'b0)) full (
            .core_clk         (core_clk),
            .core_rst_n       (requester_rst_n[channel]),
            .memory_clk       (memory_clk),
            .memory_rst_n     (lane_rst_n[channel]),
            .request_valid    (full_read_request_valid[channel]),
            .request_ready    (full_read_request_ready[channel]),
            .request_address  (full_read_address[channel]),
            .request_words    (full_read_words[channel]),
            .read_data_valid  (full_read_data_valid[channel]),
            .read_data_ready  (full_read_data_ready[channel]),
            .read_data        (full_read_data[channel]),
            .write_data_valid (1'b0),
            .write_data_ready (unused_write_ready_full),
            .write_data       (32'd0),
            .write_done       (unused_done_full),
            .eligible         (full_eligible[channel]),
            .address          (full_address[channel]),
            .words            (full_words[channel]),
            .take             (full_take[channel]),
            .push             (full_push[channel]),
            .push_data        (push_data),
            .fetch            (1'b0),
            .fetch_data       (unused_fetch_full),
            .done             (1'b0)
        );

        paff_requester_bridge #(.WRITE(1'b0)) reference (
            .core_clk         (core_clk),
            .core_rst_n       (requester_rst_n[channel]),
            .memory_clk       (memory_clk),
            .memory_rst_n     (lane_rst_n[channel]),
            .request_valid    (reference_read_request_valid[channel]),
            .request_ready    (reference_read_request_ready[channel]),
            .request_address  (reference_read_address[channel]),
            .request_words    (reference_read_words[channel]),
            .read_data_valid  (reference_read_data_valid[channel]),
            .read_data_ready  (reference_read_data_ready[channel]),
            .read_data        (reference_read_data[channel]),
            .write_data_valid (1'b0),
            .write_data_ready (unused_write_ready_reference),
            .write_data       (32'd0),
            .write_done       (unused_done_reference),
            .eligible         (reference_eligible[channel]),
            .address          (reference_address[channel]),
            .words            (reference_words[channel]),
            .take             (reference_take[channel]),
            .push             (reference_push[channel]),
            .push_data        (push_data),
            .fetch            (1'b0),
            .fetch_data       (unused_fetch_reference),
            .done             (1'b0)
        );

        paff_requester_bridge #(.WRITE(1'b1)) decimated (
            .core_clk         (core_clk),
            .core_rst_n       (requester_rst_n[channel]),
            .memory_clk       (memory_clk),
            .memory_rst_n     (lane_rst_n[channel]),
            .request_valid    (decimated_write_request_valid[channel]),
            .request_ready    (decimated_write_request_ready[channel]),
            .request_address  (decimated_write_address[channel]),
            .request_words    (decimated_write_words[channel]),
            .read_data_valid  (unused_read_valid),
            .read_data_ready  (1'b0),
            .read_data        (unused_read_data),
            .write_data_valid (decimated_write_data_valid[channel]),
            .write_data_ready (decimated_write_data_ready[channel]),
            .write_data       (decimated_write_data[channel]),
            .write_done       (decimated_write_done[channel]),
            .eligible         (decimated_eligible[channel]),
            .address          (decimated_address[channel]),
            .words            (decimated_words[channel]),
            .take             (decimated_take[channel]),
            .push             (1'b0),
            .push_data        (32'd0),
            .fetch            (decimated_fetch[channel]),
            .fetch_data       (decimated_data[channel]),
            .done             (decimated_done[channel])
        );

        // picture interface
        logic [74:0] offer_seen;

        cell_handshake #(.WIDTH(75)) offer_crossing (
            .source_clk   (memory_clk),
            .source_rst_n (lane_rst_n[channel]),
            .source_valid (offer_valid[channel]),
            .source_ready (offer_ready[channel]),
            .source_data  (offer_data),
            .dest_clk     (core_clk),
            .dest_rst_n   (picture_rst_n),
            .dest_valid   (picture_valid[channel]),
            .dest_ready   (picture_ready[channel]),
            .dest_data    (offer_seen)
        );

        assign {picture_slot[channel], picture_count[channel], picture_missed[channel],
                picture_width[channel], picture_height[channel]} = offer_seen;

        cell_handshake #(.WIDTH(5)) release_crossing (
            .source_clk   (core_clk),
            .source_rst_n (picture_rst_n),
            .source_valid (release_valid[channel]),
            .source_ready (release_ready[channel]),
            .source_data  (release_slot[channel]),
            .dest_clk     (memory_clk),
            .dest_rst_n   (lane_rst_n[channel]),
            .dest_valid   (release_arrived[channel]),
            .dest_ready   (release_take[channel]),
            .dest_data    (release_arrived_slot[channel])
        );
    end

    // debug port
    logic        debug_command_valid, debug_command_ready;
    logic [57:0] debug_command;
    logic        debug_valid, debug_take;
    logic [57:0] debug_request;
    logic        debug_answer, debug_answer_pending, debug_answer_ready;
    logic [31:0] debug_read_data;
    logic        debug_answer_valid;
    logic [31:0] debug_answer_data;

    cell_handshake #(.WIDTH(58)) debug_command_crossing (
        .source_clk   (core_clk),
        .source_rst_n (core_side_rst_n),
        .source_valid (debug_command_valid),
        .source_ready (debug_command_ready),
        .source_data  (debug_command),
        .dest_clk     (memory_clk),
        .dest_rst_n   (debug_rst_n),
        .dest_valid   (debug_valid),
        .dest_ready   (debug_take),
        .dest_data    (debug_request)
    );

    always_ff @(posedge memory_clk or negedge debug_rst_n)
        if (!debug_rst_n)
            debug_answer_pending <= 1'b0;
        else if (debug_answer)
            debug_answer_pending <= 1'b1;
        else if (debug_answer_ready)
            debug_answer_pending <= 1'b0;

    cell_handshake #(.WIDTH(32)) debug_answer_crossing (
        .source_clk   (memory_clk),
        .source_rst_n (debug_rst_n),
        .source_valid (debug_answer_pending),
        .source_ready (debug_answer_ready),
        .source_data  (debug_read_data),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_side_rst_n),
        .dest_valid   (debug_answer_valid),
        .dest_ready   (1'b1),
        .dest_data    (debug_answer_data)
    );

    // arbiter and rings
    logic [2:0][4:0]  status_committed, status_free;
    logic [2:0]       status_paused;
    logic [2:0][31:0] status_missed_total;

    paff_arbiter arbiter (
        .clk                (memory_clk),
        .rst_n              (arbiter_rst_n),
        .core_reset_seen    (core_reset_seen),
        .message_valid      (message_valid),
        .message_kind       (message_kind),
        .message_address    (message_address),
        .message_count      (message_count),
        .message_width      (message_width),
        .message_height     (message_height),
        .message_resume     (message_resume),
        .message_take       (message_take),
        .answer_valid       (answer_valid),
        .answer_granted     (answer_granted),
        .answer_slot        (answer_slot),
        .capture_fetch      (capture_fetch),
        .capture_data       (capture_data),
        .full_eligible      (full_eligible),
        .full_address       (full_address),
        .full_words         (full_words),
        .full_take          (full_take),
        .full_push          (full_push),
        .reference_eligible (reference_eligible),
        .reference_address  (reference_address),
        .reference_words    (reference_words),
        .reference_take     (reference_take),
        .reference_push     (reference_push),
        .push_data          (push_data),
        .decimated_eligible (decimated_eligible),
        .decimated_address  (decimated_address),
        .decimated_words    (decimated_words),
        .decimated_take     (decimated_take),
        .decimated_fetch    (decimated_fetch),
        .decimated_data     (decimated_data),
        .decimated_done     (decimated_done),
        .debug_valid        (debug_valid),
        .debug_write        (debug_request[57]),
        .debug_address      (debug_request[56:32]),
        .debug_write_data   (debug_request[31:0]),
        .debug_take         (debug_take),
        .debug_answer       (debug_answer),
        .debug_read_data    (debug_read_data),
        .offer_ready        (offer_ready),
        .offer_valid        (offer_valid),
        .offer_data         (offer_data),
        .release_valid      (release_arrived),
        .release_slot       (release_arrived_slot),
        .release_take       (release_take),
        .hold               (hold),
        .ring_committed     (status_committed),
        .ring_free          (status_free),
        .ring_paused        (status_paused),
        .ring_missed_total  (status_missed_total),
        .burst_valid        (burst_valid),
        .burst_valid_copy   (burst_valid_copy),
        .burst_ready        (burst_ready),
        .burst_write        (burst_write),
        .burst_address      (burst_address),
        .burst_words        (burst_words),
        .burst_tag          (burst_tag),
        .write_pop          (write_pop),
        .write_pop_tag      (write_pop_tag),
        .write_pop_hot      (write_pop_hot),
        .write_data         (write_data),
        .write_done         (write_done),
        .write_done_tag     (write_done_tag),
        .read_valid         (read_valid),
        .read_tag           (read_tag),
        .read_last          (read_last),
        .read_data          (read_data)
    );

    // ring status snapshots, renewed continuously
    logic [128:0] status_seen;
    logic         status_arrived;
    // the snapshot is offered in every cycle, so its ready is not needed
    /* verilator lint_off UNUSEDSIGNAL */
    logic         status_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    cell_handshake #(.WIDTH(129)) status_crossing (
        .source_clk   (memory_clk),
        .source_rst_n (status_rst_n),
        .source_valid (1'b1),
        .source_ready (status_ready),
        .source_data  ({status_committed, status_free, status_paused, status_missed_total}),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_side_rst_n),
        .dest_valid   (status_arrived),
        .dest_ready   (1'b1),
        .dest_data    (status_seen)
    );

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n) begin
            ring_committed <= '0;
            ring_free <= '0;
            ring_paused <= '0;
            missed_total <= '0;
        end else if (status_arrived) begin
            {ring_committed, ring_free, ring_paused, missed_total} <= status_seen;
        end

    // bus efficiency counters and register slave
    logic        window_valid, window_ready, window_arrived;
    logic [31:0] window_length, window_seen;
    logic        counts_valid, counts_ready, counts_arrived;
    logic [63:0] counts, counts_seen;

    paff_memory_registers registers (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .memory_ready       (memory_ready),
        .bus_request        (bus_request),
        .bus_write          (bus_write),
        .bus_address        (bus_address),
        .bus_write_data     (bus_write_data),
        .bus_claim          (bus_claim),
        .bus_answer         (bus_answer),
        .bus_read_data      (bus_read_data),
        .bus_error          (bus_error),
        .window_valid       (window_valid),
        .window_ready       (window_ready),
        .window_length      (window_length),
        .counts_valid       (counts_arrived),
        .counts             (counts_seen),
        .debug_valid        (debug_command_valid),
        .debug_ready        (debug_command_ready),
        .debug_command      (debug_command),
        .debug_answer_valid (debug_answer_valid),
        .debug_answer_data  (debug_answer_data)
    );

    cell_handshake #(.WIDTH(32)) window_crossing (
        .source_clk   (core_clk),
        .source_rst_n (core_side_rst_n),
        .source_valid (window_valid),
        .source_ready (window_ready),
        .source_data  (window_length),
        .dest_clk     (memory_clk),
        .dest_rst_n   (counters_rst_n),
        .dest_valid   (window_arrived),
        .dest_ready   (1'b1),
        .dest_data    (window_seen)
    );

    paff_bus_counters bus_counters (
        .clk           (memory_clk),
        .rst_n         (counters_rst_n),
        .bus_words     (bus_words),
        .window_valid  (window_arrived),
        .window_length (window_seen),
        .counts_valid  (counts_valid),
        .counts_ready  (counts_ready),
        .counts        (counts)
    );

    cell_handshake #(.WIDTH(64)) counts_crossing (
        .source_clk   (memory_clk),
        .source_rst_n (counters_rst_n),
        .source_valid (counts_valid),
        .source_ready (counts_ready),
        .source_data  (counts),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_side_rst_n),
        .dest_valid   (counts_arrived),
        .dest_ready   (1'b1),
        .dest_data    (counts_seen)
    );

endmodule
