module paff_host #(
    parameter logic [31:0] VERSION
) (
    // each reset is also sampled as data by the other domain's synchronizer
    // verilator lint_off SYNCASYNCNET
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             fifo_clk,
    input  logic             fifo_rst_n,
    // verilator lint_on SYNCASYNCNET

    // bridge pins
    inout  wire  [7:0]       usb_d,
    input  logic             usb_rxf_n,
    input  logic             usb_txe_n,
    output logic             usb_rd_n,
    output logic             usb_wr_n,
    output logic             usb_oe_n,

    // reset controller, fifo domain
    output logic             reset_command_valid,
    input  logic             reset_command_ready,
    output logic [5:0]       reset_command_mask,
    output logic [7:0]       reset_command_sequence,
    output logic [15:0]      reset_command_address,
    input  logic             reset_done_valid,
    output logic             reset_done_ready,
    input  logic [7:0]       reset_done_sequence,
    input  logic [15:0]      reset_done_address,

    // status levels, asynchronous
    input  logic [4:0]       clock_status,
    input  logic [5:0]       reset_active,

    // register bus, core domain
    output logic             bus_request,
    output logic             bus_write,
    output logic [15:0]      bus_address,
    output logic [31:0]      bus_write_data,
    input  logic             bus_claim,
    input  logic             bus_answer,
    input  logic [31:0]      bus_read_data,
    input  logic             bus_error,

    // result streams of the lanes
    input  logic [2:0]       record_ready,
    input  logic [2:0][12:0] record_words,
    output logic [2:0]       record_start,
    output logic [2:0]       record_read,
    input  logic [2:0][31:0] record_data,

    // port and ring events
    input  logic [2:0]       event_source_loss,
    input  logic [2:0]       event_lock,
    input  logic [2:0]       event_pause,
    input  logic [2:0]       event_resume,
    input  logic [2:0][31:0] event_picture_count,

    // lane state vectors
    input  logic [2:0][71:0] trace_vector
);

    // Reset of the other domain, sampled as data. It is taken high-true, as the
    // reset synchronizer's stages hold it, so no gate comes before the first stage.
    logic core_held, fifo_held;
    logic core_running, fifo_running;

    cell_sync_bit #(.RESET_VALUE(0)) core_reset_sync (
        .clk   (fifo_clk),
        .rst_n (fifo_rst_n),
        .d     (~core_rst_n),
        .q     (core_held)
    );

    cell_sync_bit #(.RESET_VALUE(0)) fifo_reset_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (~fifo_rst_n),
        .q     (fifo_held)
    );

    assign core_running = ~core_held;
    assign fifo_running = ~fifo_held;

    // fifo domain
    logic        receive_valid;
    logic        receive_ready;
    logic [7:0]  receive_data;
    logic        send_valid;
    logic        send_ready;
    logic [7:0]  send_data;

    paff_fifo_phy phy (
        .clk           (fifo_clk),
        .rst_n         (fifo_rst_n),
        .usb_d         (usb_d),
        .usb_rxf_n     (usb_rxf_n),
        .usb_txe_n     (usb_txe_n),
        .usb_rd_n      (usb_rd_n),
        .usb_wr_n      (usb_wr_n),
        .usb_oe_n      (usb_oe_n),
        .receive_valid (receive_valid),
        .receive_ready (receive_ready),
        .receive_data  (receive_data),
        .send_valid    (send_valid),
        .send_ready    (send_ready),
        .send_data     (send_data)
    );

    logic        request_valid;
    logic        request_ready;
    logic [48:0] request_data;
    logic        reply_valid;
    logic        reply_ready;
    logic [34:0] reply_data;
    logic        answer_valid;
    logic        answer_ready;
    logic [63:0] answer_data;
    logic        crc_failed;

    paff_receiver receiver (
        .clk                    (fifo_clk),
        .rst_n                  (fifo_rst_n),
        .receive_valid          (receive_valid),
        .receive_ready          (receive_ready),
        .receive_data           (receive_data),
        .core_running           (core_running),
        .request_valid          (request_valid),
        .request_ready          (request_ready),
        .request_data           (request_data),
        .reply_valid            (reply_valid),
        .reply_ready            (reply_ready),
        .reply_data             (reply_data),
        .reset_command_valid    (reset_command_valid),
        .reset_command_ready    (reset_command_ready),
        .reset_command_mask     (reset_command_mask),
        .reset_command_sequence (reset_command_sequence),
        .reset_command_address  (reset_command_address),
        .reset_done_valid       (reset_done_valid),
        .reset_done_ready       (reset_done_ready),
        .reset_done_sequence    (reset_done_sequence),
        .reset_done_address     (reset_done_address),
        .answer_valid           (answer_valid),
        .answer_ready           (answer_ready),
        .answer_data            (answer_data),
        .crc_failed             (crc_failed)
    );

    logic       stream_out_valid;
    logic       stream_out_ready;
    logic [8:0] stream_out_data;
    logic       packet_aborted;

    paff_framer framer (
        .clk            (fifo_clk),
        .rst_n          (fifo_rst_n),
        .core_running   (core_running),
        .answer_valid   (answer_valid),
        .answer_ready   (answer_ready),
        .answer_data    (answer_data),
        .stream_valid   (stream_out_valid),
        .stream_ready   (stream_out_ready),
        .stream_data    (stream_out_data),
        .send_valid     (send_valid),
        .send_ready     (send_ready),
        .send_data      (send_data),
        .packet_aborted (packet_aborted)
    );

    // link counters, copied to the core domain whenever the handshake is free
    logic [15:0] crc_fail_count;
    logic [15:0] abort_count;
    // verilator lint_off UNUSEDSIGNAL
    // the counts are offered whenever the handshake is free, so its ready is not needed
    logic        counts_ready;
    // verilator lint_on UNUSEDSIGNAL
    logic        counts_valid;
    logic [31:0] counts_core;
    logic [31:0] link_status;

    always_ff @(posedge fifo_clk or negedge fifo_rst_n) begin
        if (!fifo_rst_n) begin
            crc_fail_count <= 16'h0000;
            abort_count    <= 16'h0000;
        end else begin
            if (crc_failed)
                crc_fail_count <= crc_fail_count + 16'h0001;
            if (packet_aborted)
                abort_count <= abort_count + 16'h0001;
        end
    end

    cell_handshake #(.WIDTH(32)) counts_crossing (
        .source_clk   (fifo_clk),
        .source_rst_n (fifo_rst_n),
        .source_valid (1'b1),
        .source_ready (counts_ready),
        .source_data  ({abort_count, crc_fail_count}),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_rst_n),
        .dest_valid   (counts_valid),
        .dest_ready   (1'b1),
        .dest_data    (counts_core)
    );

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n)
            link_status <= 32'h0;
        else if (counts_valid)
            link_status <= counts_core;
    end

    // requests and replies
    logic        core_request_valid;
    logic        core_request_ready;
    logic [48:0] core_request_data;
    logic        core_reply_valid;
    logic        core_reply_ready;
    logic [34:0] core_reply_data;

    cell_handshake #(.WIDTH(49)) request_crossing (
        .source_clk   (fifo_clk),
        .source_rst_n (fifo_rst_n),
        .source_valid (request_valid),
        .source_ready (request_ready),
        .source_data  (request_data),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_rst_n),
        .dest_valid   (core_request_valid),
        .dest_ready   (core_request_ready),
        .dest_data    (core_request_data)
    );

    cell_handshake #(.WIDTH(35)) reply_crossing (
        .source_clk   (core_clk),
        .source_rst_n (core_rst_n),
        .source_valid (core_reply_valid),
        .source_ready (core_reply_ready),
        .source_data  (core_reply_data),
        .dest_clk     (fifo_clk),
        .dest_rst_n   (fifo_rst_n),
        .dest_valid   (reply_valid),
        .dest_ready   (reply_ready),
        .dest_data    (reply_data)
    );

    // packet stream
    logic       stream_in_valid;
    logic       stream_in_ready;
    logic [8:0] stream_in_data;
    logic       stream_full;
    logic       stream_empty;
    // verilator lint_off UNUSEDSIGNAL
    // full and empty are enough for a byte stream
    logic [9:0] stream_write_level;
    logic [9:0] stream_read_level;
    // verilator lint_on UNUSEDSIGNAL

    logic       stream_pop;
    logic       stream_pending;
    logic       stream_held;
    logic [8:0] stream_word;
    logic [8:0] stream_read_data;

    assign stream_in_ready = !stream_full;

    // the fifo's word arrives a cycle after the pop and is registered once more before the framer
    assign stream_pop       = !stream_empty && !stream_pending && (!stream_held || stream_out_ready);
    assign stream_out_valid = stream_held;
    assign stream_out_data  = stream_word;

    always_ff @(posedge fifo_clk or negedge fifo_rst_n) begin
        if (!fifo_rst_n) begin
            stream_pending <= 1'b0;
            stream_held    <= 1'b0;
            stream_word    <= 9'h000;
        end else begin
            stream_pending <= stream_pop;
            if (stream_pending) begin
                stream_held <= 1'b1;
                stream_word <= stream_read_data;
            end else if (stream_out_ready) begin
                stream_held <= 1'b0;
            end
        end
    end

    cell_fifo_async #(.WIDTH(9), .DEPTH_LOG2(9)) stream_crossing (
        .write_clk    (core_clk),
        .write_rst_n  (core_rst_n),
        .write_enable (stream_in_valid && !stream_full),
        .write_data   (stream_in_data),
        .write_full   (stream_full),
        .write_level  (stream_write_level),
        .read_clk     (fifo_clk),
        .read_rst_n   (fifo_rst_n),
        .read_enable  (stream_pop),
        .read_data    (stream_read_data),
        .read_empty   (stream_empty),
        .read_level   (stream_read_level)
    );

    // core domain
    logic [4:0]  clock_status_core;
    logic [5:0]  reset_active_core;

    for (genvar index = 0; index < 5; index++) begin : clock_status_sync
        cell_sync_bit clock_bit (
            .clk   (core_clk),
            .rst_n (core_rst_n),
            .d     (clock_status[index]),
            .q     (clock_status_core[index])
        );
    end

    for (genvar index = 0; index < 6; index++) begin : reset_active_sync
        cell_sync_bit reset_bit (
            .clk   (core_clk),
            .rst_n (core_rst_n),
            .d     (reset_active[index]),
            .q     (reset_active_core[index])
        );
    end

    logic        master_request;
    logic        master_write;
    logic [15:0] master_address;
    logic [31:0] master_write_data;
    logic        global_claim;
    logic        global_answer;
    logic [31:0] global_read_data;
    logic        global_error;
    logic        trace_claim;
    logic        trace_answer;
    logic [31:0] trace_read_data;
    logic        trace_error;

    paff_register_master master (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .request_valid  (core_request_valid),
        .request_ready  (core_request_ready),
        .request_data   (core_request_data),
        .reply_valid    (core_reply_valid),
        .reply_ready    (core_reply_ready),
        .reply_data     (core_reply_data),
        .bus_request    (master_request),
        .bus_write      (master_write),
        .bus_address    (master_address),
        .bus_write_data (master_write_data),
        .bus_claim      (bus_claim | global_claim | trace_claim),
        .bus_answer     (bus_answer | global_answer | trace_answer),
        .bus_read_data  (bus_read_data | global_read_data | trace_read_data),
        .bus_error      (bus_error | global_error | trace_error)
    );

    assign bus_request    = master_request;
    assign bus_write      = master_write;
    assign bus_address    = master_address;
    assign bus_write_data = master_write_data;

    logic [1:0] result_control;

    paff_global_registers #(.VERSION(VERSION)) global_registers (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .bus_request    (master_request),
        .bus_write      (master_write),
        .bus_address    (master_address),
        .bus_write_data (master_write_data),
        .bus_claim      (global_claim),
        .bus_answer     (global_answer),
        .bus_read_data  (global_read_data),
        .bus_error      (global_error),
        .clock_status   (clock_status_core),
        .reset_active   (reset_active_core),
        .link_status    (link_status),
        .result_control (result_control)
    );

    logic        dump_ready;
    logic        dump_start;
    logic [1:0]  dump_lane;
    logic [12:0] dump_trigger_index;
    logic [12:0] dump_count;
    logic        sample_valid;
    logic        sample_ready;
    logic [71:0] sample_data;

    paff_trace trace (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .bus_request        (master_request),
        .bus_write          (master_write),
        .bus_address        (master_address),
        .bus_write_data     (master_write_data),
        .bus_claim          (trace_claim),
        .bus_answer         (trace_answer),
        .bus_read_data      (trace_read_data),
        .bus_error          (trace_error),
        .trace_vector       (trace_vector),
        .event_source_loss  (event_source_loss),
        .dump_ready         (dump_ready),
        .dump_start         (dump_start),
        .dump_lane          (dump_lane),
        .dump_trigger_index (dump_trigger_index),
        .dump_count         (dump_count),
        .sample_valid       (sample_valid),
        .sample_ready       (sample_ready),
        .sample_data        (sample_data)
    );

    paff_result_mover mover (
        .clk                 (core_clk),
        .rst_n               (core_rst_n),
        .fifo_running        (fifo_running),
        .result_control      (result_control),
        .record_ready        (record_ready),
        .record_words        (record_words),
        .record_start        (record_start),
        .record_read         (record_read),
        .record_data         (record_data),
        .event_source_loss   (event_source_loss),
        .event_lock          (event_lock),
        .event_pause         (event_pause),
        .event_resume        (event_resume),
        .event_picture_count (event_picture_count),
        .dump_ready          (dump_ready),
        .dump_start          (dump_start),
        .dump_lane           (dump_lane),
        .dump_trigger_index  (dump_trigger_index),
        .dump_count          (dump_count),
        .sample_valid        (sample_valid),
        .sample_ready        (sample_ready),
        .sample_data         (sample_data),
        .stream_valid        (stream_in_valid),
        .stream_ready        (stream_in_ready),
        .stream_data         (stream_in_data)
    );

endmodule
