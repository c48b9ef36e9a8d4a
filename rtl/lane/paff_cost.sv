module paff_cost #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        start,
    input  logic        cancel,

    // active picture
    input  logic        use_reference,
    input  logic [10:0] width,
    input  logic [10:0] height,
    input  logic [31:0] count,
    input  logic [15:0] missed,
    input  logic [15:0] set_number,
    input  logic [31:0] weights,
    input  logic [31:0] cycles,
    input  logic [6:0]  regions_per_band,
    input  logic [5:0]  bands,

    // block results
    input  logic        search_valid,
    output logic        search_ready,
    input  logic [63:0] search_cost,
    input  logic        intra_valid,
    output logic        intra_ready,
    input  logic [63:0] intra_cost,

    // result buffer
    output logic        write_valid,
    input  logic        write_ready,
    output logic [31:0] write_data,
    output logic        close_valid,
    input  logic        close_ready,
    output logic [12:0] close_words,

    output logic        done,
    output logic        record_done,
    output logic [11:0] region_index,
    output logic [15:0] trace_cost,
    output logic [4:0]  state
);

    typedef enum logic [2:0] {TAKE, REGION, DECIDE, TRAILER, CLOSE} phase_t;

    phase_t      phase;
    logic        picture_reference;
    logic [6:0]  last_region_x;
    logic [5:0]  last_band;
    logic [6:0]  region_x;
    logic [5:0]  region_y;
    logic [15:0] frame_cost;
    logic [15:0] field_cost;
    logic [31:0] sum_frame;
    logic [31:0] sum_field;
    logic [2:0]  step;
    logic        final_region;

    function automatic logic [15:0] block_cost(input logic [15:0] inter, input logic [15:0] intra,
                                               input logic with_inter);
        if (with_inter && inter < intra)
            return inter;
        else
            return intra;
    endfunction

    function automatic logic [15:0] add_sat16(input logic [15:0] a, input logic [15:0] b);
        logic [16:0] sum;
        sum = {1'b0, a} + {1'b0, b};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    function automatic logic [31:0] add_sat32(input logic [31:0] a, input logic [15:0] b);
        logic [32:0] sum;
        sum = {1'b0, a} + 33'(b);
        return sum[32] ? 32'hFFFFFFFF : sum[31:0];
    endfunction

    logic [15:0] cost_u;
    logic [15:0] cost_l;
    logic [15:0] cost_t;
    logic [15:0] cost_b;

    assign cost_u = block_cost(search_cost[15:0], intra_cost[15:0], picture_reference);
    assign cost_l = block_cost(search_cost[31:16], intra_cost[31:16], picture_reference);
    assign cost_t = block_cost(search_cost[47:32], intra_cost[47:32], picture_reference);
    assign cost_b = block_cost(search_cost[63:48], intra_cost[63:48], picture_reference);

    // both results of a region are taken together
    assign search_ready = phase == TAKE && search_valid && intra_valid;
    assign intra_ready = search_ready;

    assign final_region = region_x == last_region_x && region_y == last_band;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            picture_reference <= 1'b0;
            last_region_x <= '0;
            last_band <= '0;
        end else if (enable && start) begin
            picture_reference <= use_reference;
            last_region_x <= regions_per_band - 7'd1;
            last_band <= bands - 6'd1;
        end
    end

    // trailer fields, latched with the last region cost
    logic [7:0]  flags_reference;
    logic [15:0] trailer_set_number;
    logic [31:0] trailer_count;
    logic [15:0] trailer_missed;
    logic [10:0] trailer_width;
    logic [10:0] trailer_height;
    logic [12:0] trailer_regions;
    logic [31:0] trailer_sum_frame;
    logic [31:0] trailer_sum_field;
    logic [31:0] trailer_cycles;
    logic [15:0] w_frame;
    logic [15:0] w_field;
    logic        field_pair;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= TAKE;
            region_x <= '0;
            region_y <= '0;
            region_index <= '0;
            frame_cost <= '0;
            field_cost <= '0;
            sum_frame <= '0;
            sum_field <= '0;
            step <= '0;
            done <= 1'b0;
            record_done <= 1'b0;
        end else if (enable && cancel) begin
            phase <= TAKE;
            region_x <= '0;
            region_y <= '0;
            region_index <= '0;
            sum_frame <= '0;
            sum_field <= '0;
            done <= 1'b0;
            record_done <= 1'b0;
        end else if (enable) begin
            done <= 1'b0;
            record_done <= 1'b0;
            case (phase)
                TAKE:
                    if (search_ready) begin
                        frame_cost <= add_sat16(cost_u, cost_l);
                        field_cost <= add_sat16(cost_t, cost_b);
                        phase <= REGION;
                    end
                REGION:
                    if (write_ready) begin
                        region_index <= region_index + 12'd1;
                        region_x <= region_x + 7'd1;
                        phase <= TAKE;
                        if (region_x == last_region_x) begin
                            region_x <= '0;
                            region_y <= region_y + 6'd1;
                        end
                        if (final_region) begin
                            region_x <= '0;
                            region_y <= '0;
                            region_index <= '0;
                            sum_frame <= '0;
                            sum_field <= '0;
                            done <= 1'b1;
                            step <= '0;
                            phase <= DECIDE;
                        end else begin
                            sum_frame <= add_sat32(sum_frame, frame_cost);
                            sum_field <= add_sat32(sum_field, field_cost);
                        end
                    end
                DECIDE: begin
                    step <= step + 3'd1;
                    if (step == 3'd3) begin
                        step <= '0;
                        phase <= TRAILER;
                    end
                end
                TRAILER:
                    if (write_ready) begin
                        step <= step + 3'd1;
                        if (step == 3'd6)
                            phase <= CLOSE;
                    end
                CLOSE:
                    if (close_ready) begin
                        record_done <= 1'b1;
                        phase <= TAKE;
                    end
                default: phase <= TAKE;
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (enable && phase == REGION && write_ready && final_region) begin
            flags_reference <= {6'd0, picture_reference, 1'b0};
            trailer_set_number <= set_number;
            trailer_count <= count;
            trailer_missed <= missed;
            trailer_width <= width;
            trailer_height <= height;
            trailer_regions <= 13'(region_index) + 13'd1;
            trailer_sum_frame <= add_sat32(sum_frame, frame_cost);
            trailer_sum_field <= add_sat32(sum_field, field_cost);
            trailer_cycles <= cycles;
            w_frame <= weights[15:0];
            w_field <= weights[31:16];
        end
    end

    // decision, w_field * S_field < w_frame * S_frame with 48-bit products in three stages
    logic [31:0] frame_low;
    logic [31:0] frame_high;
    logic [31:0] field_low;
    logic [31:0] field_high;
    logic [47:0] frame_product;
    logic [47:0] field_product;

    always_ff @(posedge clk)
        if (enable) begin
            frame_low <= w_frame * trailer_sum_frame[15:0];
            frame_high <= w_frame * trailer_sum_frame[31:16];
            field_low <= w_field * trailer_sum_field[15:0];
            field_high <= w_field * trailer_sum_field[31:16];
            frame_product <= {frame_high, 16'd0} + 48'(frame_low);
            field_product <= {field_high, 16'd0} + 48'(field_low);
            if (phase == DECIDE && step == 3'd3)
                field_pair <= field_product < frame_product;
        end

    // region pairs, then the seven trailer words
    assign write_valid = phase == REGION || phase == TRAILER;
    assign close_valid = phase == CLOSE;
    assign close_words = trailer_regions + 13'd7;

    always_comb begin
        if (phase == REGION) begin
            write_data = {field_cost, frame_cost};
        end else begin
            case (step)
                3'd0: write_data = {trailer_set_number, flags_reference | {7'd0, field_pair}, 8'(CHANNEL)};
                3'd1: write_data = trailer_count;
                3'd2: write_data = {5'd0, trailer_width, trailer_missed};
                3'd3: write_data = {3'd0, trailer_regions, 5'd0, trailer_height};
                3'd4: write_data = trailer_sum_frame;
                3'd5: write_data = trailer_sum_field;
                default: write_data = trailer_cycles;
            endcase
        end
    end

    assign trace_cost = frame_cost;
    assign state = {phase, step[1:0]};

endmodule
