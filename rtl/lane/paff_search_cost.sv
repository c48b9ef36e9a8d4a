module paff_search_cost #(
    parameter int RANGE_FIELD_Y = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         enable,
    input  logic [7:0]   lambda,

    // column tags, four cycles ahead of the SADs
    input  logic         tag_valid,
    input  logic [4:0]   tag_column,
    input  logic [4:0]   tag_step,
    input  logic         tag_band_start,

    input  logic [13:0]  sad_upper,
    input  logic [13:0]  sad_lower,
    input  logic [13:0]  sad_field_top,
    input  logic [13:0]  sad_field_bottom,

    output logic         result_valid,
    output logic [63:0]  result_cost,
    output logic [63:0]  result_vector,
    output logic         busy
);

    localparam int STEPS = 2 * (2 * RANGE_FIELD_Y + 1);
    localparam int LAST_FRAME_STEP = STEPS - 2;

    // blocks
    localparam int U = 0;
    localparam int L = 1;
    localparam int T = 2;
    localparam int B = 3;

    logic [9:0] lambda_triple;

    assign lambda_triple = {2'b00, lambda} + {1'b0, lambda, 1'b0};

    // tags down the pipeline, index is the stage after the input
    logic       valid [1:6];
    logic [4:0] column [1:6];
    logic [4:0] step [1:6];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            for (int stage = 1; stage <= 6; stage++)
                valid[stage] <= 1'b0;
        else if (enable) begin
            valid[1] <= tag_valid;
            for (int stage = 2; stage <= 6; stage++)
                valid[stage] <= valid[stage - 1];
        end

    always_ff @(posedge clk)
        if (enable) begin
            column[1] <= tag_column;
            step[1] <= tag_step;
            for (int stage = 2; stage <= 6; stage++) begin
                column[stage] <= column[stage - 1];
                step[stage] <= step[stage - 1];
            end
        end

    // predictors, signed dx and dy per block
    logic signed [5:0] predictor_x [4];
    logic signed [5:0] predictor_y [4];

    function automatic logic [4:0] offset(input logic signed [5:0] value, input logic signed [5:0] predicted);
        logic signed [6:0] difference;
        difference = 7'(value) - 7'(predicted);
        return difference < 0 ? 5'(-difference) : 5'(difference);
    endfunction

    // vector cost, lambda times a 6-bit distance in three 2-bit digits
    logic signed [5:0] tag_dx;
    logic signed [5:0] tag_frame_dy;
    logic signed [5:0] tag_field_dy;
    logic signed [5:0] field_x;
    logic signed [5:0] field_y;
    logic [4:0]        horizontal_1 [3];
    logic [4:0]        vertical_1 [3];
    logic [5:0]        distance_2 [3];

    assign tag_dx = 6'(tag_column) - 6'sd15;
    assign tag_frame_dy = 6'(tag_step) - 6'(2 * RANGE_FIELD_Y);
    assign tag_field_dy = 6'(tag_step[4:1]) - 6'(RANGE_FIELD_Y);
    assign field_x = tag_step[0] ? predictor_x[B] : predictor_x[T];
    assign field_y = tag_step[0] ? predictor_y[B] : predictor_y[T];

    always_ff @(posedge clk)
        if (enable) begin
            horizontal_1[U] <= offset(tag_dx, tag_band_start ? 6'sd0 : predictor_x[U]);
            vertical_1[U] <= offset(tag_frame_dy, tag_band_start ? 6'sd0 : predictor_y[U]);
            horizontal_1[L] <= offset(tag_dx, tag_band_start ? 6'sd0 : predictor_x[L]);
            vertical_1[L] <= offset(tag_frame_dy, tag_band_start ? 6'sd0 : predictor_y[L]);
            horizontal_1[2] <= offset(tag_dx, tag_band_start ? 6'sd0 : field_x);
            vertical_1[2] <= offset(tag_field_dy, tag_band_start ? 6'sd0 : field_y);
            for (int unit = 0; unit < 3; unit++)
                distance_2[unit] <= {1'b0, horizontal_1[unit]} + {1'b0, vertical_1[unit]};
        end

    function automatic logic [9:0] digit_product(input logic [1:0] digit, input logic [7:0] factor,
                                                 input logic [9:0] factor_triple);
        case (digit)
            2'd1:    return {2'b00, factor};
            2'd2:    return {1'b0, factor, 1'b0};
            2'd3:    return factor_triple;
            default: return '0;
        endcase
    endfunction

    logic [11:0] low_3 [3];
    logic [9:0]  high_3 [3];
    logic [13:0] vector_cost_4 [3];

    always_ff @(posedge clk)
        if (enable) begin
            for (int unit = 0; unit < 3; unit++) begin
                low_3[unit] <= {2'b00, digit_product(distance_2[unit][1:0], lambda, lambda_triple)}
                               + {digit_product(distance_2[unit][3:2], lambda, lambda_triple), 2'b00};
                high_3[unit] <= digit_product(distance_2[unit][5:4], lambda, lambda_triple);
                vector_cost_4[unit] <= {2'b00, low_3[unit]} + {high_3[unit], 4'b0000};
            end
        end

    // candidate costs
    logic [14:0] cost_5 [4];

    always_ff @(posedge clk)
        if (enable) begin
            cost_5[0] <= {1'b0, sad_upper} + {1'b0, vector_cost_4[U]};
            cost_5[1] <= {1'b0, sad_lower} + {1'b0, vector_cost_4[L]};
            cost_5[2] <= {1'b0, sad_field_top} + {1'b0, vector_cost_4[2]};
            cost_5[3] <= {1'b0, sad_field_bottom} + {1'b0, vector_cost_4[2]};
        end

    // minimum search, strictly lower cost replaces the winner to keep the first in scan order
    logic [14:0]       best_cost [4];
    logic signed [5:0] best_x [4];
    logic signed [5:0] best_y [4];
    logic              best_field [4];

    logic signed [5:0] dx_5;
    logic              frame_candidate;
    logic              frame_first;
    logic              frame_last;

    assign dx_5 = 6'(column[5]) - 6'sd15;
    assign frame_candidate = valid[5] && column[5] >= 5'd7 && step[5] <= 5'(LAST_FRAME_STEP);
    assign frame_first = step[5] == 5'd0 && column[5] == 5'd7;
    assign frame_last = step[5] == 5'(LAST_FRAME_STEP) && column[5] == 5'd23;

    always_ff @(posedge clk)
        if (enable && frame_candidate)
            for (int block = U; block <= L; block++)
                if (frame_first || cost_5[block] < best_cost[block]) begin
                    best_cost[block] <= cost_5[block];
                    best_x[block] <= dx_5;
                    best_y[block] <= 6'(step[5]) - 6'(2 * RANGE_FIELD_Y);
                    best_field[block] <= 1'b0;
                end

    // field pair at one offset, the reference field of the block's own parity first
    logic [14:0] field_cost_6;
    logic        field_reference_6;

    always_ff @(posedge clk)
        if (enable) begin
            logic [14:0] same;
            logic [14:0] opposite;
            same = step[5][0] ? cost_5[3] : cost_5[2];
            opposite = step[5][0] ? cost_5[2] : cost_5[3];
            field_cost_6 <= opposite < same ? opposite : same;
            field_reference_6 <= opposite < same ? !step[5][0] : step[5][0];
        end

    logic signed [5:0] dx_6;
    logic              field_candidate;
    logic              field_first;
    logic              field_last;
    logic              field_block;

    assign dx_6 = 6'(column[6]) - 6'sd15;
    assign field_block = step[6][0];
    assign field_candidate = valid[6] && column[6] >= 5'd7;
    assign field_first = step[6][4:1] == 4'd0 && column[6] == 5'd7;
    assign field_last = step[6][4:1] == 4'(STEPS / 2 - 1) && column[6] == 5'd23;

    always_ff @(posedge clk)
        if (enable && field_candidate)
            for (int block = T; block <= B; block++)
                if (field_block == (block == B)
                        && (field_first || field_cost_6 < best_cost[block])) begin
                    best_cost[block] <= field_cost_6;
                    best_x[block] <= dx_6;
                    best_y[block] <= 6'(step[6][4:1]) - 6'(RANGE_FIELD_Y);
                    best_field[block] <= field_reference_6;
                end

    // winners become the next region's predictors one cycle after their last candidate
    logic frame_done;
    logic top_done;
    logic bottom_done;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            frame_done <= 1'b0;
            top_done <= 1'b0;
            bottom_done <= 1'b0;
        end else if (enable) begin
            frame_done <= frame_candidate && frame_last;
            top_done <= field_candidate && field_last && !field_block;
            bottom_done <= field_candidate && field_last && field_block;
        end

    always_ff @(posedge clk)
        if (enable) begin
            if (frame_done) begin
                predictor_x[U] <= best_x[U];
                predictor_y[U] <= best_y[U];
                predictor_x[L] <= best_x[L];
                predictor_y[L] <= best_y[L];
            end
            if (top_done) begin
                predictor_x[T] <= best_x[T];
                predictor_y[T] <= best_y[T];
            end
            if (bottom_done) begin
                predictor_x[B] <= best_x[B];
                predictor_y[B] <= best_y[B];
            end
        end

    assign result_valid = bottom_done;

    always_comb begin
        busy = frame_done || top_done || bottom_done;
        for (int stage = 1; stage <= 6; stage++)
            busy |= valid[stage];
    end

    always_comb
        for (int block = 0; block < 4; block++) begin
            result_cost[16 * block +: 16] = {1'b0, best_cost[block]};
            result_vector[16 * block +: 16] = {3'b000, best_field[block], best_y[block], best_x[block]};
        end

endmodule
