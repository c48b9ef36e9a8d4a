module paff_search #(
    parameter int RANGE_X = 8,
    parameter int RANGE_FRAME_Y = 12,
    parameter int RANGE_FIELD_Y = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    // picture
    input  logic        start,
    input  logic [7:0]  regions_per_band,
    input  logic [5:0]  bands,
    input  logic [24:0] reference_base,
    input  logic [7:0]  lambda,
    output logic        idle,
    output logic        done,

    // reference reader
    output logic        reference_read_request_valid,
    input  logic        reference_read_request_ready,
    output logic [24:0] reference_read_address,
    output logic [6:0]  reference_read_words,
    input  logic        reference_read_data_valid,
    output logic        reference_read_data_ready,
    input  logic [31:0] reference_read_data,

    // region stream
    input  logic        region_valid,
    output logic        region_ready,
    input  logic [63:0] region_row,
    input  logic        region_first,
    input  logic        region_last,
    input  logic [7:0]  region_x,
    input  logic [5:0]  region_y,
    input  logic        region_final,

    // search result
    output logic        search_valid,
    input  logic        search_ready,
    output logic [63:0] search_cost,
    output logic [63:0] search_vector,

    // trace
    output logic [5:0]  trace_step,
    output logic [4:0]  trace_state
);

    localparam int STEPS = 2 * (2 * RANGE_FIELD_Y + 1);
    localparam int REACH = 2 * RANGE_FIELD_Y;

    // the window, the 24-column sweep and the strip-aligned loads fix these
    if (RANGE_X != 8 || RANGE_FRAME_Y != 2 * RANGE_FIELD_Y
            || (RANGE_FIELD_Y != 4 && RANGE_FIELD_Y != 6)) begin : range_check
        $error("paff_search: unsupported search range");
    end

    // picture settings
    logic        running;
    logic [7:0]  picture_regions;
    logic [5:0]  picture_bands;
    logic [7:0]  picture_lambda;
    logic        starting;

    assign starting = start && idle;

    always_ff @(posedge clk)
        if (starting) begin
            picture_regions <= regions_per_band;
            picture_bands <= bands;
            picture_lambda <= lambda;
        end

    logic [9:0] last_row;

    assign last_row = {picture_bands, 4'd0} - 10'd1;

    // next step, its window controls settle one cycle after it changes
    logic [4:0]         next_step;
    logic [7:0]         next_rx;
    logic [5:0]         next_by;
    logic signed [11:0] next_row;
    logic [5:0]         next_row_mod40;
    logic [5:0]         next_band_mod40;

    logic [19:0] next_slot;
    logic [3:0]  next_rotate;
    logic [3:0]  next_edge_pair;
    logic [16:0] next_above;
    logic [16:0] next_below;

    function automatic logic [5:0] add_mod40(input logic [5:0] value, input logic [5:0] increment);
        logic [6:0] sum;
        sum = {1'b0, value} + {1'b0, increment};
        return sum >= 7'd40 ? 6'(sum - 7'd40) : sum[5:0];
    endfunction

    always_ff @(posedge clk) begin
        logic [4:0] offset;
        logic [4:0] edge_bank;
        logic [4:0] band_mod20;
        offset = next_row_mod40 >= 6'd20 ? 5'(next_row_mod40 - 6'd20) : next_row_mod40[4:0];
        for (int bank = 0; bank < 20; bank++)
            next_slot[bank] <= (next_row_mod40 >= 6'd20) ^ (5'(bank) < offset);
        next_rotate <= {2'(offset[4:1] >> 2), offset[2:1]};
        band_mod20 = next_band_mod40 >= 6'd20 ? 5'(next_band_mod40 - 6'd20) : next_band_mod40[4:0];
        edge_bank = band_mod20 + 5'd14 >= 5'd20 ? band_mod20 - 5'd6 : band_mod20 + 5'd14;
        next_edge_pair <= 4'(edge_bank >> 1);
        for (int k = 0; k < 17; k++) begin
            next_above[k] <= next_row + 12'(k) < 0;
            next_below[k] <= next_row + 12'(k) > $signed({2'b00, last_row});
        end
    end

    // issue, one column of the window per cycle
    logic        issuing;
    logic [4:0]  step;
    logic [7:0]  rx;
    logic [4:0]  column;
    logic [9:0]  read_column;
    logic [19:0] slot;
    logic [3:0]  rotate;
    logic [3:0]  edge_pair;
    logic [16:0] above;
    logic [16:0] below;

    logic        go;
    logic        issued_all;
    logic        final_started;
    logic [1:0]  in_flight;
    logic        step_end;
    logic        region_end;
    logic        advance;
    logic        region_start;
    logic        result_taken;

    logic [5:0]  read_band;
    logic [7:0]  read_regions;
    logic [5:0]  load_band;
    logic [3:0]  load_chunks;

    logic        last_column;
    logic        last_step;

    assign step_end = issuing && last_column;
    assign region_end = step_end && last_step;
    assign region_start = (region_end || (running && !issuing)) && go;
    assign advance = (step_end && !last_step) || region_start;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            issuing <= 1'b0;
            issued_all <= 1'b0;
            final_started <= 1'b0;
            next_step <= '0;
            next_rx <= '0;
            next_by <= '0;
            next_row <= '0;
            next_row_mod40 <= '0;
            next_band_mod40 <= '0;
        end else if (starting) begin
            issuing <= 1'b0;
            issued_all <= 1'b0;
            final_started <= 1'b0;
            next_step <= '0;
            next_rx <= '0;
            next_by <= '0;
            next_row <= -12'(REACH);
            next_row_mod40 <= 6'(40 - REACH);
            next_band_mod40 <= '0;
        end else begin
            if (region_end && !region_start)
                issuing <= 1'b0;
            if (region_start) begin
                issuing <= 1'b1;
                if (next_rx == picture_regions - 8'd1 && next_by == picture_bands - 6'd1)
                    final_started <= 1'b1;
            end
            if (region_end && final_started)
                issued_all <= 1'b1;
            if (advance) begin
                if (next_step == 5'(STEPS - 1)) begin
                    logic [5:0] band_mod40;
                    logic [5:0] by_after;
                    band_mod40 = next_band_mod40;
                    by_after = next_by;
                    next_step <= '0;
                    if (next_rx == picture_regions - 8'd1) begin
                        next_rx <= '0;
                        by_after = next_by + 6'd1;
                        band_mod40 = add_mod40(next_band_mod40, 6'd16);
                    end else
                        next_rx <= next_rx + 8'd1;
                    next_by <= by_after;
                    next_band_mod40 <= band_mod40;
                    next_row <= $signed({2'b00, by_after, 4'd0}) - 12'(REACH);
                    next_row_mod40 <= add_mod40(band_mod40, 6'(40 - REACH));
                end else begin
                    next_step <= next_step + 5'd1;
                    if (next_step[0]) begin
                        next_row <= next_row + 12'sd2;
                        next_row_mod40 <= add_mod40(next_row_mod40, 6'd2);
                    end
                end
            end
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step <= '0;
            last_step <= 1'b0;
            last_column <= 1'b0;
        end else begin
            last_column <= !advance && column == 5'd22;
            if (advance) begin
                step <= next_step;
                last_step <= next_step == 5'(STEPS - 1);
            end
        end

    always_ff @(posedge clk) begin
        if (advance) begin
            rx <= next_rx;
            column <= '0;
            read_column <= {next_rx[6:0], 3'b000};
            slot <= next_slot;
            rotate <= next_rotate;
            edge_pair <= next_edge_pair;
            above <= next_above;
            below <= next_below;
        end else begin
            column <= column + 5'd1;
            read_column <= read_column + 10'd1;
        end
    end

    // progress shared with the loader
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_band <= '0;
            read_regions <= '0;
            in_flight <= '0;
        end else if (starting) begin
            read_band <= '0;
            read_regions <= '0;
            in_flight <= '0;
        end else begin
            if (region_end) begin
                if (rx == picture_regions - 8'd1) begin
                    read_band <= read_band + 6'd1;
                    read_regions <= '0;
                end else
                    read_regions <= read_regions + 8'd1;
            end
            in_flight <= in_flight + {1'b0, region_start} - {1'b0, result_taken};
        end

    // region intake, double-buffered
    logic [15:0][63:0] shadow;
    logic        shadow_full;
    logic [3:0]  beat;
    logic [7:0]  received_rx;
    logic [5:0]  received_by;
    logic        received_all;
    logic        beat_taken;
    logic        switch_5;

    assign region_ready = running && !shadow_full && !received_all;
    assign beat_taken = region_valid && region_ready;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            shadow_full <= 1'b0;
            beat <= '0;
            received_rx <= '0;
            received_by <= '0;
            received_all <= 1'b0;
        end else if (starting) begin
            shadow_full <= 1'b0;
            beat <= '0;
            received_rx <= '0;
            received_by <= '0;
            received_all <= 1'b0;
        end else begin
            if (beat_taken) begin
                beat <= beat + 4'd1;
                if (beat == 4'd15) begin
                    shadow_full <= 1'b1;
                    if (received_rx == picture_regions - 8'd1) begin
                        received_rx <= '0;
                        received_by <= received_by + 6'd1;
                        if (received_by == picture_bands - 6'd1)
                            received_all <= 1'b1;
                    end else
                        received_rx <= received_rx + 8'd1;
                end
            end
            if (switch_5)
                shadow_full <= 1'b0;
        end

    // rows pass one register on the way in, so the beat handshake does not
    // drive the enables of the whole buffer
    logic [15:0] row_enable;
    logic [63:0] row_data;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            row_enable <= '0;
        else
            row_enable <= beat_taken ? 16'd1 << beat : 16'd0;

    always_ff @(posedge clk) begin
        row_data <= region_row;
        for (int row = 0; row < 16; row++)
            if (row_enable[row])
                shadow[row] <= row_data;
    end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (beat_taken) begin
            if (region_first != (beat == 4'd0) || region_last != (beat == 4'd15))
                $error("paff_search: region beat %0d framed wrongly", beat);
            if (region_x != received_rx || region_y != received_by)
                $error("paff_search: region (%0d, %0d) arrived, (%0d, %0d) expected",
                       region_x, region_y, received_rx, received_by);
            if (region_final != (received_rx == picture_regions - 8'd1
                                 && received_by == picture_bands - 6'd1))
                $error("paff_search: region_final wrong at (%0d, %0d)", region_x, region_y);
        end
`endif

    // window and loader
    logic [19:0]  write_enable;
    logic [10:0]  write_address;
    logic [7:0]   write_data;
    logic [135:0] frame_rows;
    logic [127:0] field_rows;

    paff_reference_loader #(.RANGE_FIELD_Y(RANGE_FIELD_Y)) loader (
        .clk,
        .rst_n,
        .start(starting),
        .regions_per_band(picture_regions),
        .bands(picture_bands),
        .base(reference_base),
        .read_band,
        .read_regions,
        .load_band,
        .load_chunks,
        .read_request_valid(reference_read_request_valid),
        .read_request_ready(reference_read_request_ready),
        .read_address(reference_read_address),
        .read_words(reference_read_words),
        .read_data_valid(reference_read_data_valid),
        .read_data_ready(reference_read_data_ready),
        .read_data(reference_read_data),
        .write_enable,
        .write_address,
        .write_data
    );

    paff_window window (
        .clk,
        .write_enable,
        .write_address,
        .write_data,
        .read_enable(issuing),
        .read_column,
        .read_slot(slot),
        .rotate,
        .edge_pair,
        .above,
        .below,
        .frame_rows,
        .field_rows
    );

    // a region may start when its rows are in the window, its pixels are in
    // the shadow buffer and the result buffer will have room for it, and not in
    // the cycle after the next step has moved, while its window controls settle
    logic [3:0] chunk_reach;
    logic [3:0] last_chunk;
    logic [3:0] chunks_needed;

    assign chunk_reach = 4'((9'(next_rx) + 9'd1) >> 3);
    assign last_chunk = picture_regions[6:3] - 4'd1;
    assign chunks_needed = chunk_reach > last_chunk ? last_chunk : chunk_reach;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            go <= 1'b0;
        else
            go <= !starting && !advance && !final_started && next_step == 5'd0
                  && shadow_full && in_flight != 2'd2
                  && (load_band > next_by || (load_band == next_by && load_chunks > chunks_needed));

    // column controls down the pipeline, index is the stage
    logic       valid_p [1:8];
    logic [4:0] column_p [1:8];
    logic [4:0] step_p [1:8];
    logic       band_start_p [1:8];
    logic       switch_p [1:5];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            for (int stage = 1; stage <= 8; stage++)
                valid_p[stage] <= 1'b0;
        else begin
            valid_p[1] <= issuing;
            for (int stage = 2; stage <= 8; stage++)
                valid_p[stage] <= valid_p[stage - 1];
        end

    always_ff @(posedge clk) begin
        column_p[1] <= column;
        step_p[1] <= step;
        band_start_p[1] <= rx == 8'd0;
        switch_p[1] <= issuing && step == 5'd0 && column == 5'd0;
        for (int stage = 2; stage <= 8; stage++) begin
            column_p[stage] <= column_p[stage - 1];
            step_p[stage] <= step_p[stage - 1];
            band_start_p[stage] <= band_start_p[stage - 1];
        end
        for (int stage = 2; stage <= 5; stage++)
            switch_p[stage] <= switch_p[stage - 1];
    end

    assign switch_5 = switch_p[5];

    // The matcher clock runs while a column is anywhere between issue and the
    // cost pipeline. Its enable is a register, so it is set a cycle ahead from
    // region_start and from the column flags of the stage before. It resets to
    // 1, so the gated registers see clock edges while the reset is asserted.
    logic matcher_active;
    logic matcher_clk;
    logic matcher_enable;
    logic columns_in_flight;
    logic scoring;

    always_comb begin
        columns_in_flight = issuing;
        for (int stage = 1; stage <= 8; stage++)
            columns_in_flight |= valid_p[stage];
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            matcher_active <= 1'b1;
        else
            matcher_active <= region_start || columns_in_flight || scoring;

    cell_clock_gate matcher_gate (
        .clk,
        .enable(matcher_active),
        .test_enable(1'b0),
        .gated_clk(matcher_clk),
        .clk_enable(matcher_enable)
    );

    // tree operands
    logic [63:0]  upper_reference;
    logic [63:0]  lower_reference;
    logic [127:0] field_reference_6;
    logic [63:0]  top_reference;
    logic [63:0]  bottom_reference;
    logic [511:0] upper_current;
    logic [511:0] lower_current;
    logic [511:0] field_current;
    logic         bottom_6;

    always_ff @(posedge matcher_clk)
        if (matcher_enable) begin
            upper_reference <= step_p[5][0] ? frame_rows[8 +: 64] : frame_rows[0 +: 64];
            lower_reference <= step_p[5][0] ? frame_rows[72 +: 64] : frame_rows[64 +: 64];
            field_reference_6 <= field_rows;
            bottom_6 <= step_p[5][0];
            for (int row = 0; row < 8; row++) begin
                top_reference[8 * row +: 8] <= field_reference_6[16 * row +: 8];
                bottom_reference[8 * row +: 8] <= field_reference_6[16 * row + 8 +: 8];
            end
            if (switch_5)
                for (int row = 0; row < 8; row++) begin
                    upper_current[64 * row +: 64] <= shadow[row];
                    lower_current[64 * row +: 64] <= shadow[row + 8];
                end
            for (int row = 0; row < 8; row++) begin
                logic [63:0] even_row;
                logic [63:0] odd_row;
                even_row = row < 4 ? upper_current[128 * row +: 64] : lower_current[128 * (row - 4) +: 64];
                odd_row = row < 4 ? upper_current[128 * row + 64 +: 64] : lower_current[128 * (row - 4) + 64 +: 64];
                field_current[64 * row +: 64] <= bottom_6 ? odd_row : even_row;
            end
        end

    // difference trees, which have no enable and keep running on the board
    logic [13:0] sad_upper_11;
    logic [13:0] sad_lower_11;
    logic [13:0] sad_upper;
    logic [13:0] sad_lower;
    logic [13:0] sad_field_top;
    logic [13:0] sad_field_bottom;

    paff_matcher_tree upper_tree (
        .clk(matcher_clk), .reference_column(upper_reference), .current_block(upper_current), .sad(sad_upper_11));
    paff_matcher_tree lower_tree (
        .clk(matcher_clk), .reference_column(lower_reference), .current_block(lower_current), .sad(sad_lower_11));
    paff_matcher_tree top_tree (
        .clk(matcher_clk), .reference_column(top_reference), .current_block(field_current), .sad(sad_field_top));
    paff_matcher_tree bottom_tree (
        .clk(matcher_clk), .reference_column(bottom_reference), .current_block(field_current), .sad(sad_field_bottom));

    always_ff @(posedge matcher_clk)
        if (matcher_enable) begin
            sad_upper <= sad_upper_11;
            sad_lower <= sad_lower_11;
        end

    // costs, minimum search, predictors
    logic        result_valid;
    logic [63:0] result_cost;
    logic [63:0] result_vector;

    paff_search_cost #(.RANGE_FIELD_Y(RANGE_FIELD_Y)) cost (
        .clk(matcher_clk),
        .rst_n,
        .enable(matcher_enable),
        .lambda(picture_lambda),
        .tag_valid(valid_p[8]),
        .tag_column(column_p[8]),
        .tag_step(step_p[8]),
        .tag_band_start(band_start_p[8]),
        .sad_upper,
        .sad_lower,
        .sad_field_top,
        .sad_field_bottom,
        .result_valid,
        .result_cost,
        .result_vector,
        .busy(scoring)
    );

    // result buffer, two entries
    logic         spare_full;
    logic [127:0] spare;

    assign result_taken = search_valid && search_ready;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            search_valid <= 1'b0;
            spare_full <= 1'b0;
        end else if (starting) begin
            search_valid <= 1'b0;
            spare_full <= 1'b0;
        end else if (!search_valid || result_taken) begin
            search_valid <= spare_full || result_valid;
            spare_full <= spare_full && result_valid;
        end else if (result_valid)
            spare_full <= 1'b1;

    always_ff @(posedge clk)
        if (!search_valid || result_taken) begin
            {search_vector, search_cost} <= spare_full ? spare : {result_vector, result_cost};
            if (spare_full)
                spare <= {result_vector, result_cost};
        end else if (result_valid)
            spare <= {result_vector, result_cost};

    // picture done when its last result is taken
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            running <= 1'b0;
            idle <= 1'b1;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            if (starting) begin
                running <= 1'b1;
                idle <= 1'b0;
            end else if (running && issued_all && in_flight == 2'd1 && result_taken) begin
                running <= 1'b0;
                idle <= 1'b1;
                done <= 1'b1;
            end
        end

    assign trace_step = {1'b0, step};
    assign trace_state = {running, issuing, shadow_full, go, search_valid};

endmodule
