module paff_intra (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cancel,

    // region stream
    input  logic        region_valid,
    output logic        region_ready,
    input  logic [63:0] region_row,
    input  logic        region_first,
    input  logic        region_last,
    input  logic [7:0]  region_x,
    input  logic [5:0]  region_y,

    // intra result
    output logic        intra_valid,
    input  logic        intra_ready,
    output logic [63:0] intra_cost
);

    typedef enum logic [2:0] {CAPTURE, LINE_READ, PREDICT, ROWS, SELECT, SEND} phase_t;

    localparam int U = 0;
    localparam int L = 1;
    localparam int T = 2;
    localparam int B = 3;

    phase_t          phase;
    logic [15:0][63:0] rows;
    logic [15:0][7:0]  left;
    logic            left_exists;
    logic            top_exists;
    logic [6:0]      column;
    logic [63:0]     top_odd;
    logic [63:0]     top_even;
    logic [63:0]     row_seven;
    logic [2:0]      step;
    logic [4:0]      row_index;
    logic [2:0]      mode;
    logic            last_mode;

    // The clock runs from the first beat of a region until its result is in
    // the output register. The enable is a register, so a waiting region is
    // taken one cycle after it is offered, and the middle of a region keeps
    // the clock running between its beats. The enable resets to 1, so the
    // gated registers see clock edges while the reset is asserted.
    logic intra_active;
    logic intra_clk;
    logic intra_enable;
    logic receiving;
    logic beat_taken;
    logic result_sent;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            intra_active <= 1'b1;
        else
            intra_active <= region_valid || receiving || phase != CAPTURE;

    cell_clock_gate intra_gate (
        .clk,
        .enable(intra_active),
        .test_enable(1'b0),
        .gated_clk(intra_clk),
        .clk_enable(intra_enable)
    );

    // region rows shift in from the stream
    assign region_ready = phase == CAPTURE && intra_active;
    assign beat_taken = region_valid && region_ready;

    always_ff @(posedge intra_clk)
        if (intra_enable) begin
            if (beat_taken)
                rows <= {region_row, rows[15:1]};
            else if (phase == ROWS && last_mode)
                rows <= {rows[0], rows[15:1]};
        end

    // line buffer, rows 16 by - 2 and 16 by - 1 of the band above at each region column
    logic        line_enable;
    logic        line_write;
    logic [8:0]  line_address;
    logic [31:0] line_write_data;
    logic [31:0] line_read_data;

    cell_ram_sp #(.WIDTH(32), .DEPTH(512)) line_memory (
        .clk(clk),
        .enable(line_enable),
        .write(line_write),
        .address(line_address),
        .write_data(line_write_data),
        .read_data(line_read_data)
    );

    // four reads (odd row low and high, even row low and high), then four writes
    always_comb begin
        line_enable = phase == LINE_READ;
        line_write = step[2];
        line_address = {~step[1], column, step[0]};
        case (step[1:0])
            2'd0: line_write_data = rows[15][31:0];
            2'd1: line_write_data = rows[15][63:32];
            2'd2: line_write_data = rows[14][31:0];
            default: line_write_data = rows[14][63:32];
        endcase
    end

    always_ff @(posedge intra_clk)
        if (intra_enable && phase == LINE_READ)
            case (step)
                3'd1: top_odd[31:0] <= line_read_data;
                3'd2: top_odd[63:32] <= line_read_data;
                3'd3: top_even[31:0] <= line_read_data;
                3'd4: top_even[63:32] <= line_read_data;
                default: ;
            endcase

    // prediction sums and DC values
    logic [10:0] left_sum [4];
    logic [10:0] top_sum [4];
    logic [7:0]  dc [4];

    function automatic logic [10:0] row_sum(input logic [63:0] row);
        logic [10:0] sum;
        sum = '0;
        for (int j = 0; j < 8; j++)
            sum = sum + 11'(row[8*j +: 8]);
        return sum;
    endfunction

    always_comb begin
        for (int k = 0; k < 4; k++)
            left_sum[k] = '0;
        for (int i = 0; i < 16; i++) begin
            if (i < 8)
                left_sum[U] = left_sum[U] + 11'(left[i]);
            else
                left_sum[L] = left_sum[L] + 11'(left[i]);
            if (i % 2 == 0)
                left_sum[T] = left_sum[T] + 11'(left[i]);
            else
                left_sum[B] = left_sum[B] + 11'(left[i]);
        end
        top_sum[U] = row_sum(top_odd);
        top_sum[L] = row_sum(row_seven);
        top_sum[T] = row_sum(top_even);
        top_sum[B] = top_sum[U];
    end

    function automatic logic [7:0] dc_value(input logic [10:0] left_total, input logic [10:0] top_total,
                                            input logic with_left, input logic with_top);
        if (with_left && with_top)
            return 8'((12'(left_total) + 12'(top_total) + 12'd8) >> 4);
        else if (with_left)
            return 8'((left_total + 11'd4) >> 3);
        else if (with_top)
            return 8'((top_total + 11'd4) >> 3);
        else
            return 8'd128;
    endfunction

    always_ff @(posedge intra_clk)
        if (intra_enable && phase == PREDICT) begin
            dc[U] <= dc_value(left_sum[U], top_sum[U], left_exists, top_exists);
            dc[L] <= dc_value(left_sum[L], top_sum[L], left_exists, 1'b1);
            dc[T] <= dc_value(left_sum[T], top_sum[T], left_exists, top_exists);
            dc[B] <= dc_value(left_sum[B], top_sum[B], left_exists, top_exists);
        end

    // row SADs, the horizontal one is shared by the frame and the field block
    function automatic logic [10:0] row_sad(input logic [63:0] row, input logic [63:0] prediction);
        logic [10:0] sum;
        logic [8:0]  difference;
        logic [8:0]  magnitude;
        sum = '0;
        for (int j = 0; j < 8; j++) begin
            difference = {1'b0, row[8*j +: 8]} - {1'b0, prediction[8*j +: 8]};
            magnitude = difference[8] ? 9'd0 - difference : difference;
            sum = sum + 11'(magnitude);
        end
        return sum;
    endfunction

    logic [63:0] current;
    logic        frame_block;
    logic        field_block;
    logic [63:0] top_frame;
    logic [63:0] top_field;

    assign current = rows[0];
    assign frame_block = row_index[3];
    assign field_block = row_index[0];
    assign top_frame = frame_block ? row_seven : top_odd;
    assign top_field = field_block ? top_odd : top_even;

    // one row and one prediction per cycle: horizontal, frame vertical, field vertical,
    // frame DC, field DC
    logic        prediction_valid;
    logic [63:0] prediction_row;
    logic [63:0] prediction;
    logic [2:0]  prediction_mode;
    logic        prediction_frame_block;
    logic        prediction_field_block;
    logic        sad_valid;
    logic [2:0]  sad_mode;
    logic        sad_frame_block;
    logic        sad_field_block;
    logic [10:0] sad;

    assign last_mode = mode == 3'd4;

    always_ff @(posedge intra_clk or negedge rst_n) begin
        if (!rst_n) begin
            prediction_valid <= 1'b0;
            sad_valid <= 1'b0;
        end else if (intra_enable) begin
            prediction_valid <= phase == ROWS && !cancel;
            sad_valid <= prediction_valid && !cancel;
        end
    end

    always_ff @(posedge intra_clk)
        if (intra_enable) begin
            prediction_row <= current;
            prediction_mode <= mode;
            prediction_frame_block <= frame_block;
            prediction_field_block <= field_block;
            case (mode)
                3'd0: prediction <= {8{left[0]}};
                3'd1: prediction <= top_frame;
                3'd2: prediction <= top_field;
                3'd3: prediction <= {8{dc[frame_block ? L : U]}};
                default: prediction <= {8{dc[field_block ? B : T]}};
            endcase

            sad <= row_sad(prediction_row, prediction);
            sad_mode <= prediction_mode;
            sad_frame_block <= prediction_frame_block;
            sad_field_block <= prediction_field_block;
        end

    // block SADs per mode, the horizontal SAD of a row counts for its frame and its field block
    logic [13:0] sad_mode_dc [4];
    logic [13:0] sad_mode_h [4];
    logic [13:0] sad_mode_v [4];
    logic [1:0]  frame_target;
    logic [1:0]  field_target;

    assign frame_target = {1'b0, sad_frame_block};
    assign field_target = {1'b1, sad_field_block};

    always_ff @(posedge intra_clk)
        if (intra_enable) begin
            if (phase == PREDICT) begin
                for (int k = 0; k < 4; k++) begin
                    sad_mode_dc[k] <= '0;
                    sad_mode_h[k] <= '0;
                    sad_mode_v[k] <= '0;
                end
            end else if (sad_valid) begin
                case (sad_mode)
                    3'd0: begin
                        sad_mode_h[frame_target] <= sad_mode_h[frame_target] + 14'(sad);
                        sad_mode_h[field_target] <= sad_mode_h[field_target] + 14'(sad);
                    end
                    3'd1: sad_mode_v[frame_target] <= sad_mode_v[frame_target] + 14'(sad);
                    3'd2: sad_mode_v[field_target] <= sad_mode_v[field_target] + 14'(sad);
                    3'd3: sad_mode_dc[frame_target] <= sad_mode_dc[frame_target] + 14'(sad);
                    default: sad_mode_dc[field_target] <= sad_mode_dc[field_target] + 14'(sad);
                endcase
            end
        end

    // lowest SAD of the modes that exist
    function automatic logic [15:0] lowest(input logic [13:0] dc_sad, input logic [13:0] h_sad,
                                           input logic [13:0] v_sad, input logic with_left,
                                           input logic with_top);
        logic [13:0] best;
        best = dc_sad;
        if (with_left && h_sad < best)
            best = h_sad;
        if (with_top && v_sad < best)
            best = v_sad;
        return {2'b00, best};
    endfunction

    logic [63:0] selected_cost;

    always_ff @(posedge intra_clk)
        if (intra_enable && phase == SELECT) begin
            selected_cost[15:0] <= lowest(sad_mode_dc[U], sad_mode_h[U], sad_mode_v[U], left_exists, top_exists);
            selected_cost[31:16] <= lowest(sad_mode_dc[L], sad_mode_h[L], sad_mode_v[L], left_exists, 1'b1);
            selected_cost[47:32] <= lowest(sad_mode_dc[T], sad_mode_h[T], sad_mode_v[T], left_exists, top_exists);
            selected_cost[63:48] <= lowest(sad_mode_dc[B], sad_mode_h[B], sad_mode_v[B], left_exists, top_exists);
        end

    // sequence per region
    always_ff @(posedge intra_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= CAPTURE;
            receiving <= 1'b0;
            step <= '0;
            row_index <= '0;
            mode <= '0;
            column <= '0;
            left_exists <= 1'b0;
            top_exists <= 1'b0;
        end else if (intra_enable) begin
            if (cancel) begin
                phase <= CAPTURE;
                receiving <= 1'b0;
            end else
                case (phase)
                    CAPTURE:
                        if (beat_taken) begin
                            receiving <= !region_last;
                            if (region_first) begin
                                column <= region_x[6:0];
                                left_exists <= region_x != 8'd0;
                                top_exists <= region_y != 6'd0;
                            end
                            if (region_last) begin
                                step <= '0;
                                phase <= LINE_READ;
                            end
                        end
                    LINE_READ: begin
                        step <= step + 3'd1;
                        if (step == 3'd7)
                            phase <= PREDICT;
                    end
                    PREDICT: begin
                        row_index <= '0;
                        mode <= '0;
                        phase <= ROWS;
                    end
                    ROWS: begin
                        mode <= mode + 3'd1;
                        if (last_mode) begin
                            mode <= '0;
                            row_index <= row_index + 5'd1;
                            if (row_index == 5'd15)
                                phase <= SELECT;
                        end
                    end
                    SELECT:
                        if (!prediction_valid && !sad_valid)
                            phase <= SEND;
                    SEND:
                        if (result_sent)
                            phase <= CAPTURE;
                    default: phase <= CAPTURE;
                endcase
        end
    end

    // The output register stays on the core clock, so the estimator's clock can
    // stop while the result waits for the cost unit. It frees the estimator for
    // the next region at once.
    assign result_sent = intra_active && phase == SEND && !cancel && (!intra_valid || intra_ready);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            intra_valid <= 1'b0;
            intra_cost <= '0;
        end else if (cancel)
            intra_valid <= 1'b0;
        else if (result_sent) begin
            intra_valid <= 1'b1;
            intra_cost <= selected_cost;
        end else if (intra_ready)
            intra_valid <= 1'b0;

    // row 7 is the top row of the lower frame block
    always_ff @(posedge intra_clk)
        if (intra_enable && phase == LINE_READ && step == 3'd0)
            row_seven <= rows[7];

    // the region's last column is the next region's left column
    always_ff @(posedge intra_clk)
        if (intra_enable && phase == ROWS && last_mode)
            left <= {current[63:56], left[15:1]};

endmodule
