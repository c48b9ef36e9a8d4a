module paff_video_port (
    // receiver pins, pixel domain
    input  logic        pixel_clk,
    input  logic        pixel_rst_n,
    input  logic        pad_hsync,
    input  logic        pad_vsync,
    input  logic        pad_de,
    input  logic [9:0]  pad_y,
    input  logic [9:0]  pad_c,

    // capture fifo read side and clock monitor, memory domain
    input  logic        memory_clk,
    input  logic        memory_rst_n,
    input  logic        pixel_clock_stopped,
    input  logic        fifo_read_enable,
    output logic [35:0] fifo_read_data,
    output logic        fifo_read_empty,

    // settings, status and events, core domain
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        port_enable,
    input  logic        port_edge,
    input  logic [10:0] port_width,
    input  logic [10:0] port_field_lines,
    output logic        port_locked,
    output logic        port_capturing,
    output logic [31:0] port_picture_count,
    output logic        event_source_loss,
    output logic        event_lock
);

    localparam logic [3:0] TAG_PIXELS = 4'd0;
    localparam logic [3:0] TAG_START = 4'd1;
    localparam logic [3:0] TAG_END = 4'd2;
    localparam logic [3:0] TAG_ABORT = 4'd3;
    localparam logic [3:0] TAG_LINE = 4'd4;

    localparam int POSITION_WIDTH = 13;

    // input cells
    // Each used pin is sampled at both PCLK edges, and both samples reach the
    // fabric at the rising edge after the falling one. Chroma and the two low
    // luma bits keep plain input registers, which synthesis removes unloaded.
    logic [10:0] rise_pins;
    logic [10:0] fall_pins;

    cell_io_in_ddr #(.WIDTH(11)) pins (
        .clk    (pixel_clk),
        .pad    ({pad_y[9:2], pad_de, pad_vsync, pad_hsync}),
        .q_rise (rise_pins),
        .q_fall (fall_pins)
    );

    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] unused_pins;
    /* verilator lint_on UNUSEDSIGNAL */

    cell_io_in #(.WIDTH(12)) unused_inputs (
        .clk (pixel_clk),
        .pad ({pad_c, pad_y[1:0]}),
        .q   (unused_pins)
    );

    // sample of the capture edge, in a second stage in the fabric, so that each
    // pad register drives one load and the long route from the pin edge has a
    // cycle of its own
    logic       active_edge;
    logic       hsync_in;
    logic       vsync_in;
    logic       de_in;
    logic [7:0] luma_in;

    always_ff @(posedge pixel_clk)
        {luma_in, de_in, vsync_in, hsync_in} <= active_edge ? fall_pins : rise_pins;

    // edges
    logic       hsync_last;
    logic       vsync_last;
    logic       de_last;

    always_ff @(posedge pixel_clk or negedge pixel_rst_n)
        if (!pixel_rst_n) begin
            hsync_last <= 1'b0;
            vsync_last <= 1'b0;
            de_last    <= 1'b0;
        end else begin
            hsync_last <= hsync_in;
            vsync_last <= vsync_in;
            de_last    <= de_in;
        end

    logic hsync_rise;
    logic vsync_rise;

    assign hsync_rise = hsync_in & ~hsync_last;
    assign vsync_rise = vsync_in & ~vsync_last;

    // line period and position of the vsync edge within the line, where
    // position counts clocks since the last hsync edge
    logic [POSITION_WIDTH-1:0] position;
    logic [POSITION_WIDTH-1:0] line_period;
    logic [POSITION_WIDTH-1:0] quarter_line;
    logic [POSITION_WIDTH-1:0] three_quarter_line;
    logic [1:0]                hsync_edges;
    logic                      period_known;

    assign period_known = hsync_edges == 2'd2;

    always_ff @(posedge pixel_clk or negedge pixel_rst_n)
        if (!pixel_rst_n) begin
            position           <= '0;
            line_period        <= '0;
            quarter_line       <= '0;
            three_quarter_line <= '0;
            hsync_edges        <= '0;
        end else if (hsync_rise) begin
            position           <= POSITION_WIDTH'(1);
            line_period        <= position;
            quarter_line       <= position >> 2;
            three_quarter_line <= POSITION_WIDTH'(({1'b0, position, 1'b0} + (POSITION_WIDTH + 2)'(position)) >> 2);
            if (!period_known)
                hsync_edges <= hsync_edges + 1'b1;
        end else if (position != '1) begin
            position <= position + 1'b1;
        end

    // a vsync edge on the clock of an hsync edge is at position 0
    logic [POSITION_WIDTH-1:0] edge_position;
    logic                      field1_vsync;
    logic                      field2_vsync;

    assign edge_position = hsync_rise ? '0 : position;
    assign field2_vsync  = vsync_rise & period_known
                         & edge_position >= quarter_line & edge_position < three_quarter_line;
    assign field1_vsync  = vsync_rise & period_known & ~field2_vsync;

    // decoded edges
    // The tracker reads only these flops, so that the vsync position compares
    // end here and not in its break decision. This puts the tracker one clock
    // further behind the pins.
    logic       field1_edge;
    logic       field2_edge;
    logic       de_rise;
    logic       de_fall;
    logic       de_active;
    logic       sync_lost;
    logic [7:0] luma;

    always_ff @(posedge pixel_clk or negedge pixel_rst_n)
        if (!pixel_rst_n) begin
            field1_edge <= 1'b0;
            field2_edge <= 1'b0;
            de_rise     <= 1'b0;
            de_fall     <= 1'b0;
            de_active   <= 1'b0;
            sync_lost   <= 1'b0;
        end else begin
            field1_edge <= field1_vsync;
            field2_edge <= field2_vsync;
            de_rise     <= de_in & ~de_last;
            de_fall     <= ~de_in & de_last;
            de_active   <= de_in;
            sync_lost   <= {1'b0, position} > {line_period, 1'b0};
        end

    always_ff @(posedge pixel_clk)
        luma <= luma_in;

    // settings from the core, taken at a field-1 start
    logic        settings_valid;
    logic [23:0] settings_data;
    logic        pending_edge;
    logic        pending_enable;
    logic [10:0] pending_width;
    logic [10:0] pending_lines;
    logic [10:0] active_width;
    logic [10:0] active_lines;

    always_ff @(posedge pixel_clk or negedge pixel_rst_n)
        if (!pixel_rst_n) begin
            pending_edge   <= 1'b0;
            pending_enable <= 1'b0;
            pending_width  <= 11'd1920;
            pending_lines  <= 11'd540;
        end else if (settings_valid) begin
            {pending_edge, pending_enable, pending_width, pending_lines} <= settings_data;
        end

    // abort request from the memory-domain clock monitor
    logic abort_request_seen;
    logic abort_acknowledge;

    // tracking
    typedef enum logic [1:0] {
        HUNT,
        FIELD1,
        FIELD2,
        GAP
    } track_state_t;

    track_state_t state;
    logic         picture_open;
    logic         in_line;
    logic [10:0]  run_length;
    logic [10:0]  field_line;
    logic [31:0]  next_count;
    logic [31:0]  picture_count;
    logic [23:0]  pixel_group;
    logic [1:0]   group_fill;

    // fifo words waiting to be written, highest priority first
    logic         abort_pending;
    logic [31:0]  abort_count;
    logic         start_pending;
    logic         line_pending;
    logic [10:0]  line_row;
    logic         pixel_pending;
    logic [31:0]  pixel_word;
    logic         end_pending;

    logic         write_full;
    logic         write_enable;
    logic [35:0]  write_data;

    always_comb begin
        write_enable = 1'b0;
        write_data   = '0;
        if (abort_pending) begin
            write_enable = 1'b1;
            write_data   = {TAG_ABORT, abort_count};
        end else if (start_pending) begin
            write_enable = 1'b1;
            write_data   = {TAG_START, picture_count};
        end else if (line_pending) begin
            write_enable = 1'b1;
            write_data   = {TAG_LINE, 21'd0, line_row};
        end else if (pixel_pending) begin
            write_enable = 1'b1;
            write_data   = {TAG_PIXELS, pixel_word};
        end else if (end_pending) begin
            write_enable = 1'b1;
            write_data   = {TAG_END, picture_count};
        end
    end

    // A full fifo breaks the picture like a bad line, because a dropped word
    // would shift the rest of the picture.
    logic overflow;
    assign overflow = write_full & picture_open & (start_pending | line_pending | pixel_pending | end_pending);

    // Besides the format checks, two line periods without an hsync edge break
    // the picture, because a source cut with the clock still running would
    // otherwise leave the port counting lines of whatever follows.
    logic line_too_long;
    logic line_wrong_length;
    logic extra_line;
    logic early_vsync;
    logic break_now;
    logic restart_now;

    assign line_too_long     = in_line & de_active & run_length == active_width;
    assign line_wrong_length = in_line & de_fall & run_length != active_width;
    assign extra_line        = de_rise & ((state == FIELD1 && field_line == active_lines) || state == GAP);
    assign early_vsync       = field2_edge & (state != FIELD1 || field_line != active_lines) & state != HUNT;
    assign restart_now       = field1_edge & (state == FIELD1 || state == FIELD2);
    assign break_now         = (state != HUNT && (line_too_long || line_wrong_length || extra_line || early_vsync || sync_lost))
                             || overflow || (abort_request_seen && !abort_acknowledge);

    logic source_loss_pulse;
    logic lock_pulse;

    always_ff @(posedge pixel_clk or negedge pixel_rst_n)
        if (!pixel_rst_n) begin
            state             <= HUNT;
            picture_open      <= 1'b0;
            in_line           <= 1'b0;
            run_length        <= '0;
            field_line        <= '0;
            next_count        <= '0;
            picture_count     <= '0;
            pixel_group       <= '0;
            group_fill        <= '0;
            abort_pending     <= 1'b0;
            abort_count       <= '0;
            start_pending     <= 1'b0;
            line_pending      <= 1'b0;
            line_row          <= '0;
            pixel_pending     <= 1'b0;
            pixel_word        <= '0;
            end_pending       <= 1'b0;
            active_width      <= 11'd1920;
            active_lines      <= 11'd540;
            abort_acknowledge <= 1'b0;
            source_loss_pulse <= 1'b0;
            lock_pulse        <= 1'b0;
        end else begin
            source_loss_pulse <= 1'b0;
            lock_pulse        <= 1'b0;

            // fifo write
            if (write_enable && !write_full) begin
                if (abort_pending)
                    abort_pending <= 1'b0;
                else if (start_pending)
                    start_pending <= 1'b0;
                else if (line_pending)
                    line_pending <= 1'b0;
                else if (pixel_pending)
                    pixel_pending <= 1'b0;
                else
                    end_pending <= 1'b0;
            end

            if (!abort_request_seen)
                abort_acknowledge <= 1'b0;

            // active lines
            if (de_rise && !extra_line && (state == FIELD1 || state == FIELD2)) begin
                in_line      <= 1'b1;
                run_length   <= 11'd1;
                pixel_group  <= {luma, 16'd0};
                group_fill   <= 2'd1;
                line_pending <= picture_open;
                line_row     <= {field_line[9:0], state == FIELD2};
            end else if (in_line && de_active) begin
                run_length  <= run_length + 1'b1;
                pixel_group <= {luma, pixel_group[23:8]};
                group_fill  <= group_fill + 1'b1;
                if (group_fill == 2'd3 && picture_open) begin
                    pixel_pending <= 1'b1;
                    pixel_word    <= {luma, pixel_group};
                end
            end else if (in_line && de_fall) begin
                in_line    <= 1'b0;
                field_line <= field_line + 1'b1;
                if (state == FIELD2 && field_line + 1'b1 == active_lines && !line_wrong_length) begin
                    state        <= GAP;
                    end_pending  <= picture_open;
                    picture_open <= 1'b0;
                end
            end

            // vsync edges
            if (field1_edge) begin
                active_width  <= pending_width;
                active_lines  <= pending_lines;
                state         <= FIELD1;
                field_line    <= '0;
                in_line       <= 1'b0;
                if (state == HUNT)
                    lock_pulse <= 1'b1;
                if (pending_enable) begin
                    picture_open  <= 1'b1;
                    start_pending <= 1'b1;
                    picture_count <= next_count;
                    next_count    <= next_count + 1'b1;
                end else begin
                    picture_open <= 1'b0;
                    next_count   <= '0;
                end
            end else if (field2_edge && state == FIELD1 && field_line == active_lines) begin
                state      <= FIELD2;
                field_line <= '0;
                in_line    <= 1'b0;
            end

            // Breaks. A restart has already opened the next picture above,
            // so only a start word of the old picture that never reached the
            // fifo is dropped, and no abort is needed for it.
            if (break_now || restart_now) begin
                if (picture_open) begin
                    if (!start_pending) begin
                        abort_pending <= 1'b1;
                        abort_count   <= picture_count;
                    end else if (!restart_now || !pending_enable) begin
                        start_pending <= 1'b0;
                    end
                    line_pending  <= 1'b0;
                    pixel_pending <= 1'b0;
                    end_pending   <= 1'b0;
                end
                if (state != HUNT)
                    source_loss_pulse <= 1'b1;
                if (abort_request_seen)
                    abort_acknowledge <= 1'b1;
            end

            if (break_now) begin
                state         <= HUNT;
                picture_open  <= 1'b0;
                in_line       <= 1'b0;
                start_pending <= 1'b0;
            end
        end

    // A change of capture edge skips or repeats half a cycle of the pins, so it
    // is taken at a field-1 edge, in the blanking ahead of the first active
    // line. A hunting port takes it at once, because it opens no picture and
    // the other edge's samples may not decode the syncs it is hunting for.
    always_ff @(posedge pixel_clk or negedge pixel_rst_n)
        if (!pixel_rst_n)
            active_edge <= 1'b0;
        else if (field1_edge || state == HUNT)
            active_edge <= pending_edge;

    // capture fifo, 1,024 words, and the crossings' unused outputs
    /* verilator lint_off UNUSEDSIGNAL */
    logic [10:0] fifo_write_level;
    logic [10:0] fifo_read_level;
    logic        settings_ready;
    logic        count_ready;
    /* verilator lint_on UNUSEDSIGNAL */

    // The memory side takes the fifo's head from the staging registers that the block RAM
    // fills through its output register, and the popped word is held in a register for the
    // cycle after the read enable, where a plain block RAM read would have put it. The block
    // RAM's own output (about 5 ns) so drives no memory-domain path across the die.
    logic [35:0] fifo_head;

    cell_fifo_async #(
        .WIDTH           (36),
        .DEPTH_LOG2      (10),
        .OUTPUT_REGISTER (1'b1)
    ) capture_fifo (
        .write_clk    (pixel_clk),
        .write_rst_n  (pixel_rst_n),
        .write_enable (write_enable),
        .write_data   (write_data),
        .write_full   (write_full),
        .write_level  (fifo_write_level),
        .read_clk     (memory_clk),
        .read_rst_n   (memory_rst_n),
        .read_enable  (fifo_read_enable),
        .read_data    (fifo_head),
        .read_empty   (fifo_read_empty),
        .read_level   (fifo_read_level)
    );

    // The head is registered in every cycle, so the register holds the popped word in the cycle
    // after the read, which is the only cycle in which the capture writer takes it. An enable
    // from the pop crossed from the writer's read enable to the register beside the writer in
    // the same cycle, 6.47 ns of routing on a routed seed.
    always_ff @(posedge memory_clk)
        fifo_read_data <= fifo_head;

    // clock-stop abort request, held until the port acknowledges
    logic stopped_last;
    logic abort_request;
    logic abort_acknowledge_seen;

    always_ff @(posedge memory_clk or negedge memory_rst_n)
        if (!memory_rst_n) begin
            stopped_last  <= 1'b0;
            abort_request <= 1'b0;
        end else begin
            stopped_last <= pixel_clock_stopped;
            if (abort_acknowledge_seen)
                abort_request <= 1'b0;
            else if (pixel_clock_stopped && !stopped_last)
                abort_request <= 1'b1;
        end

    cell_sync_bit abort_request_sync (
        .clk   (pixel_clk),
        .rst_n (pixel_rst_n),
        .d     (abort_request),
        .q     (abort_request_seen)
    );

    cell_sync_bit abort_acknowledge_sync (
        .clk   (memory_clk),
        .rst_n (memory_rst_n),
        .d     (abort_acknowledge),
        .q     (abort_acknowledge_seen)
    );

    // settings, resent whenever the crossing is free
    cell_handshake #(.WIDTH(24)) settings_crossing (
        .source_clk   (core_clk),
        .source_rst_n (core_rst_n),
        .source_valid (1'b1),
        .source_ready (settings_ready),
        .source_data  ({port_edge, port_enable, port_width, port_field_lines}),
        .dest_clk     (pixel_clk),
        .dest_rst_n   (pixel_rst_n),
        .dest_valid   (settings_valid),
        .dest_ready   (1'b1),
        .dest_data    (settings_data)
    );

    // status and events to the core
    logic locked;

    always_ff @(posedge pixel_clk or negedge pixel_rst_n)
        if (!pixel_rst_n)
            locked <= 1'b0;
        else
            locked <= state != HUNT;

    cell_sync_bit locked_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (locked),
        .q     (port_locked)
    );

    cell_sync_bit capturing_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (picture_open),
        .q     (port_capturing)
    );

    cell_sync_pulse source_loss_crossing (
        .source_clk   (pixel_clk),
        .source_rst_n (pixel_rst_n),
        .source_pulse (source_loss_pulse),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_rst_n),
        .dest_pulse   (event_source_loss)
    );

    cell_sync_pulse lock_crossing (
        .source_clk   (pixel_clk),
        .source_rst_n (pixel_rst_n),
        .source_pulse (lock_pulse),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_rst_n),
        .dest_pulse   (event_lock)
    );

    // picture count, resent whenever the crossing is free so that either
    // side's reset is followed by a fresh value
    logic        count_valid;
    logic [31:0] count_received;

    cell_handshake #(.WIDTH(32)) count_crossing (
        .source_clk   (pixel_clk),
        .source_rst_n (pixel_rst_n),
        .source_valid (1'b1),
        .source_ready (count_ready),
        .source_data  (picture_count),
        .dest_clk     (core_clk),
        .dest_rst_n   (core_rst_n),
        .dest_valid   (count_valid),
        .dest_ready   (1'b1),
        .dest_data    (count_received)
    );

    always_ff @(posedge core_clk or negedge core_rst_n)
        if (!core_rst_n)
            port_picture_count <= '0;
        else if (count_valid)
            port_picture_count <= count_received;

endmodule
