module paff_lane #(
    parameter int CHANNEL = 0,
    parameter int RANGE_X = 8,
    parameter int RANGE_FRAME_Y = 12,
    parameter int RANGE_FIELD_Y = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    // control and settings
    input  logic        lane_enable,
    input  logic        memory_in_reset,
    input  logic [31:0] pending_h_taps,
    input  logic [31:0] pending_v_taps,
    input  logic [7:0]  pending_lambda,
    input  logic [31:0] pending_weights,
    input  logic [15:0] pending_set_number,

    // picture interface
    input  logic        picture_valid,
    output logic        picture_ready,
    input  logic [4:0]  picture_slot,
    input  logic [31:0] picture_count,
    input  logic [15:0] picture_missed,
    input  logic [10:0] picture_width,
    input  logic [10:0] picture_height,
    output logic        release_valid,
    input  logic        release_ready,
    output logic [4:0]  release_slot,

    // full-resolution reader
    output logic        full_read_request_valid,
    input  logic        full_read_request_ready,
    output logic [24:0] full_read_address,
    output logic [6:0]  full_read_words,
    input  logic        full_read_data_valid,
    output logic        full_read_data_ready,
    input  logic [31:0] full_read_data,

    // decimated writer
    output logic        decimated_write_request_valid,
    input  logic        decimated_write_request_ready,
    output logic [24:0] decimated_write_address,
    output logic [6:0]  decimated_write_words,
    output logic        decimated_write_data_valid,
    input  logic        decimated_write_data_ready,
    output logic [31:0] decimated_write_data,
    input  logic        decimated_write_done,

    // reference reader
    output logic        reference_read_request_valid,
    input  logic        reference_read_request_ready,
    output logic [24:0] reference_read_address,
    output logic [6:0]  reference_read_words,
    input  logic        reference_read_data_valid,
    output logic        reference_read_data_ready,
    input  logic [31:0] reference_read_data,

    // result stream
    output logic        record_ready,
    output logic [12:0] record_words,
    input  logic        record_start,
    input  logic        record_read,
    output logic [31:0] record_data,

    output logic [71:0] trace_vector,

    // status
    output logic        reference_valid,
    output logic        busy,
    output logic        stalled,
    output logic [31:0] last_cycles,
    output logic [31:0] record_count,
    output logic [15:0] active_set_number
);


    localparam logic [24:0] DECIMATED_BASE = 25'(32659200 + 2 * CHANNEL * 130560);
    localparam logic [24:0] DECIMATED_WORDS = 25'd130560;

    // lane controller
    logic        start;
    logic        cancel;
    logic [4:0]  slot;
    logic [31:0] count;
    logic [15:0] missed;
    logic [10:0] width;
    logic [10:0] height;
    logic        use_reference;
    logic        write_buffer;
    logic [31:0] h_taps;
    logic [31:0] v_taps;
    logic [7:0]  lambda;
    logic [31:0] weights;
    logic [31:0] cycles;
    logic        reader_done;
    logic        writer_done;
    logic        cost_done;
    logic        record_done;
    logic        search_rst_n;
    logic        search_idle;
    logic        units_ready;
    logic        picture_offered;

    assign units_ready = search_rst_n && search_idle;
    assign picture_offered = picture_valid && units_ready;

    paff_lane_control control (
        .clk(clk),
        .rst_n(rst_n),
        .lane_enable(lane_enable && units_ready),
        .memory_in_reset(memory_in_reset),
        .pending_h_taps(pending_h_taps),
        .pending_v_taps(pending_v_taps),
        .pending_lambda(pending_lambda),
        .pending_weights(pending_weights),
        .pending_set_number(pending_set_number),
        .picture_valid(picture_offered),
        .picture_ready(picture_ready),
        .picture_slot(picture_slot),
        .picture_count(picture_count),
        .picture_missed(picture_missed),
        .picture_width(picture_width),
        .picture_height(picture_height),
        .release_valid(release_valid),
        .release_ready(release_ready),
        .release_slot(release_slot),
        .reader_done(reader_done),
        .writer_done(writer_done),
        .cost_done(cost_done),
        .start(start),
        .cancel(cancel),
        .slot(slot),
        .count(count),
        .missed(missed),
        .width(width),
        .height(height),
        .use_reference(use_reference),
        .write_buffer(write_buffer),
        .h_taps(h_taps),
        .v_taps(v_taps),
        .lambda(lambda),
        .weights(weights),
        .set_number(active_set_number),
        .cycles(cycles),
        .reference_valid(reference_valid),
        .busy(busy)
    );

    // picture reader and filter
    logic [4:0] reader_state;

    paff_picture_reader #(.CHANNEL(CHANNEL)) reader (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .cancel(cancel),
        .slot(slot),
        .width(width),
        .height(height),
        .read_request_valid(full_read_request_valid),
        .read_request_ready(full_read_request_ready),
        .read_address(full_read_address),
        .read_words(full_read_words),
        .read_data_valid(full_read_data_valid),
        .read_data_ready(full_read_data_ready),
        .done(reader_done),
        .state(reader_state)
    );

    logic [1:0]  buffer_busy;
    logic        chunk_begin;
    logic        chunk_buffer;
    logic [5:0]  chunk_band;
    logic [3:0]  chunk_index;
    logic [4:0]  chunk_rows;
    logic        chunk_final;
    logic        chunk_done;
    logic        chunk_done_buffer;
    logic        stage_write;
    logic [8:0]  stage_address;
    logic [31:0] stage_data;
    logic [4:0]  filter_state;

    paff_filter filter (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .cancel(cancel),
        .width(width),
        .height(height),
        .h_taps(h_taps),
        .v_taps(v_taps),
        .data_valid(full_read_data_valid),
        .data_ready(full_read_data_ready),
        .data(full_read_data),
        .buffer_busy(buffer_busy),
        .chunk_begin(chunk_begin),
        .chunk_buffer(chunk_buffer),
        .chunk_band(chunk_band),
        .chunk_index(chunk_index),
        .chunk_rows(chunk_rows),
        .chunk_final(chunk_final),
        .chunk_done(chunk_done),
        .chunk_done_buffer(chunk_done_buffer),
        .stage_write(stage_write),
        .stage_address(stage_address),
        .stage_data(stage_data),
        .state(filter_state)
    );

    // staging buffer, region stream and decimated writer
    logic        region_valid;
    logic        region_ready;
    logic [63:0] region_row;
    logic        region_first;
    logic        region_last;
    logic [7:0]  region_x;
    logic [5:0]  region_y;
    logic        region_final;
    logic        search_region_ready;
    logic        intra_region_ready;
    logic        writer_chunk_valid;
    logic [3:0]  writer_chunk;
    logic        writer_final;
    logic        writer_chunk_done;
    logic        writer_read;
    logic [3:0]  writer_row;
    logic [3:0]  writer_group;
    logic        writer_grant;
    logic [31:0] writer_data;

    paff_filter_staging staging (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .cancel(cancel),
        .buffer_busy(buffer_busy),
        .chunk_begin(chunk_begin),
        .chunk_buffer(chunk_buffer),
        .chunk_band(chunk_band),
        .chunk_index(chunk_index),
        .chunk_rows(chunk_rows),
        .chunk_final(chunk_final),
        .chunk_done(chunk_done),
        .chunk_done_buffer(chunk_done_buffer),
        .stage_write(stage_write),
        .stage_address(stage_address),
        .stage_data(stage_data),
        .region_valid(region_valid),
        .region_ready(region_ready),
        .region_row(region_row),
        .region_first(region_first),
        .region_last(region_last),
        .region_x(region_x),
        .region_y(region_y),
        .region_final(region_final),
        .writer_chunk_valid(writer_chunk_valid),
        .writer_chunk(writer_chunk),
        .writer_final(writer_final),
        .writer_chunk_done(writer_chunk_done),
        .writer_read(writer_read),
        .writer_row(writer_row),
        .writer_group(writer_group),
        .writer_grant(writer_grant),
        .writer_data(writer_data)
    );

    paff_decimated_writer #(.CHANNEL(CHANNEL)) writer (
        .clk(clk),
        .rst_n(rst_n),
        .start(start),
        .cancel(cancel),
        .buffer(write_buffer),
        .width(width),
        .chunk_valid(writer_chunk_valid),
        .chunk_index(writer_chunk),
        .chunk_final(writer_final),
        .chunk_written(writer_chunk_done),
        .read(writer_read),
        .read_row(writer_row),
        .read_group(writer_group),
        .grant(writer_grant),
        .read_data(writer_data),
        .write_request_valid(decimated_write_request_valid),
        .write_request_ready(decimated_write_request_ready),
        .write_address(decimated_write_address),
        .write_words(decimated_write_words),
        .write_data_valid(decimated_write_data_valid),
        .write_data_ready(decimated_write_data_ready),
        .write_data(decimated_write_data),
        .write_done(decimated_write_done),
        .done(writer_done)
    );

    // a beat leaves when both consumers take it, and neither ready depends on valid
    assign region_ready = search_region_ready && intra_region_ready;

    // search unit, held in reset with the memory domain because its reader is flushed
    logic [5:0]  bands;
    logic [24:0] reference_base;
    logic        search_valid;
    logic        search_ready;
    logic [63:0] search_cost;
    logic [5:0]  search_step;
    logic [4:0]  search_state;
    /* verilator lint_off UNUSEDSIGNAL */
    // the record carries no vectors, and the controller waits for idle instead of done
    logic [63:0] search_vector;
    logic        search_done;
    /* verilator lint_on UNUSEDSIGNAL */

    cell_reset_sync search_reset (
        .clk(clk),
        .async_rst_n(rst_n && !memory_in_reset),
        .rst_n(search_rst_n)
    );

    assign bands = 6'((height + 11'd31) >> 5);
    assign reference_base = write_buffer ? DECIMATED_BASE : DECIMATED_BASE + DECIMATED_WORDS;

    paff_search #(
        .RANGE_X(RANGE_X),
        .RANGE_FRAME_Y(RANGE_FRAME_Y),
        .RANGE_FIELD_Y(RANGE_FIELD_Y)
    ) search (
        .clk(clk),
        .rst_n(search_rst_n),
        .start(start),
        .regions_per_band({1'b0, width[10:4]}),
        .bands(bands),
        .reference_base(reference_base),
        .lambda(lambda),
        .idle(search_idle),
        .done(search_done),
        .reference_read_request_valid(reference_read_request_valid),
        .reference_read_request_ready(reference_read_request_ready),
        .reference_read_address(reference_read_address),
        .reference_read_words(reference_read_words),
        .reference_read_data_valid(reference_read_data_valid),
        .reference_read_data_ready(reference_read_data_ready),
        .reference_read_data(reference_read_data),
        .region_valid(region_valid && intra_region_ready),
        .region_ready(search_region_ready),
        .region_row(region_row),
        .region_first(region_first),
        .region_last(region_last),
        .region_x(region_x),
        .region_y(region_y),
        .region_final(region_final),
        .search_valid(search_valid),
        .search_ready(search_ready),
        .search_cost(search_cost),
        .search_vector(search_vector),
        .trace_step(search_step),
        .trace_state(search_state)
    );

    // intra estimator
    logic        intra_valid;
    logic        intra_ready;
    logic [63:0] intra_cost;

    paff_intra intra (
        .clk(clk),
        .rst_n(rst_n),
        .cancel(cancel),
        .region_valid(region_valid && search_region_ready),
        .region_ready(intra_region_ready),
        .region_row(region_row),
        .region_first(region_first),
        .region_last(region_last),
        .region_x(region_x),
        .region_y(region_y),
        .intra_valid(intra_valid),
        .intra_ready(intra_ready),
        .intra_cost(intra_cost)
    );

    // The cost unit runs on the core clock divided by COST_RATIO. Its inputs are
    // sampled on the divided edge, so start and cancel are held until then, and
    // every handshake and pulse it returns counts only in the phase cycle.
    localparam int COST_RATIO = 4;

    logic cost_clk;
    logic cost_phase;
    logic start_held;
    logic cancel_held;
    logic cost_start;
    logic cost_cancel;

    cell_clock_divider #(.RATIO(COST_RATIO)) cost_divider (
        .clk,
        .rst_n,
        .divided_clk(cost_clk),
        .phase(cost_phase)
    );

    assign cost_start = start || start_held;
    assign cost_cancel = cancel || cancel_held;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            start_held <= 1'b0;
            cancel_held <= 1'b0;
        end else begin
            start_held <= cost_start && !cost_phase;
            cancel_held <= cost_cancel && !cost_phase;
        end

    // cost unit and result buffer
    logic        cost_ready;
    logic        cost_intra_ready;
    logic        cost_write_valid;
    logic        cost_close_valid;
    logic        cost_finished;
    logic        cost_recorded;
    logic        result_write_valid;
    logic        result_write_ready;
    logic [31:0] result_write_data;
    logic        close_valid;
    logic        close_ready;
    logic [12:0] close_words;
    logic [11:0] region_index;
    logic [15:0] trace_cost;
    logic [4:0]  cost_state;

    paff_cost #(.CHANNEL(CHANNEL)) cost (
        .clk(cost_clk),
        .rst_n(rst_n),
        .enable(cost_phase),
        .start(cost_start),
        .cancel(cost_cancel),
        .use_reference(use_reference),
        .width(width),
        .height(height),
        .count(count),
        .missed(missed),
        .set_number(active_set_number),
        .weights(weights),
        .cycles(cycles),
        .regions_per_band(width[10:4]),
        .bands(bands),
        .search_valid(search_valid),
        .search_ready(cost_ready),
        .search_cost(search_cost),
        .intra_valid(intra_valid),
        .intra_ready(cost_intra_ready),
        .intra_cost(intra_cost),
        .write_valid(cost_write_valid),
        .write_ready(result_write_ready),
        .write_data(result_write_data),
        .close_valid(cost_close_valid),
        .close_ready(close_ready),
        .close_words(close_words),
        .done(cost_finished),
        .record_done(cost_recorded),
        .region_index(region_index),
        .trace_cost(trace_cost),
        .state(cost_state)
    );

    assign search_ready = cost_ready && cost_phase;
    assign intra_ready = cost_intra_ready && cost_phase;
    assign result_write_valid = cost_write_valid && cost_phase;
    assign close_valid = cost_close_valid && cost_phase;
    assign cost_done = cost_finished && cost_phase;
    assign record_done = cost_recorded && cost_phase;
    // a record too small to fill the buffer holds the lane at its close instead
    assign stalled = (cost_write_valid && !result_write_ready) || (cost_close_valid && !close_ready);

    paff_result_buffer results (
        .clk(clk),
        .rst_n(rst_n),
        .cancel(cost_cancel),
        .write_valid(result_write_valid),
        .write_ready(result_write_ready),
        .write_data(result_write_data),
        .close_valid(close_valid),
        .close_ready(close_ready),
        .close_words(close_words),
        .record_ready(record_ready),
        .record_words(record_words),
        .record_start(record_start),
        .record_read(record_read),
        .record_data(record_data)
    );

    // status
    logic [6:0] free_cycles;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_cycles <= '0;
            record_count <= '0;
            free_cycles <= '0;
        end else begin
            free_cycles <= free_cycles + 7'd1;
            // the trailer samples the counter a divided cycle before done is seen here
            if (cost_done)
                last_cycles <= cycles - 32'(COST_RATIO);
            if (record_done)
                record_count <= record_count + 32'd1;
        end
    end

    assign trace_vector = {free_cycles, stalled, decimated_write_data_valid,
                           full_read_data_valid && full_read_data_ready, cost_done, start,
                           reference_valid, slot, trace_cost, cost_state, search_state,
                           filter_state, reader_state, search_step, region_index};

endmodule
