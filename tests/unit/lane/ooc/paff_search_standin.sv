// small synthesizable search stand-in, keeps the lane's own logic live in out-of-context runs
module paff_search #(
    parameter int RANGE_X = 8,
    parameter int RANGE_FRAME_Y = 8,
    parameter int RANGE_FIELD_Y = 4
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic [7:0]  regions_per_band,
    input  logic [5:0]  bands,
    input  logic [24:0] reference_base,
    input  logic [7:0]  lambda,
    output logic        idle,
    output logic        done,
    output logic        reference_read_request_valid,
    input  logic        reference_read_request_ready,
    output logic [24:0] reference_read_address,
    output logic [6:0]  reference_read_words,
    input  logic        reference_read_data_valid,
    output logic        reference_read_data_ready,
    input  logic [31:0] reference_read_data,
    input  logic        region_valid,
    output logic        region_ready,
    input  logic [63:0] region_row,
    input  logic        region_first,
    input  logic        region_last,
    input  logic [7:0]  region_x,
    input  logic [5:0]  region_y,
    input  logic        region_final,
    output logic        search_valid,
    input  logic        search_ready,
    output logic [63:0] search_cost,
    output logic [63:0] search_vector,
    output logic [5:0]  trace_step,
    output logic [4:0]  trace_state
);

    logic final_held;

    assign region_ready = !search_valid;
    assign reference_read_request_valid = 1'b0;
    assign reference_read_address = reference_base;
    assign reference_read_words = 7'd64;
    assign reference_read_data_ready = 1'b1;
    assign search_vector = {reference_read_data, regions_per_band, bands, lambda, region_x, region_y, 4'd0};
    assign trace_step = {region_first, region_final, reference_read_data_valid, reference_read_request_ready, 2'd0};
    assign trace_state = {idle, search_valid, final_held, 2'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
            done <= 1'b0;
            final_held <= 1'b0;
            search_valid <= 1'b0;
            search_cost <= '0;
        end else begin
            done <= 1'b0;
            if (start)
                idle <= 1'b0;
            if (region_valid && region_ready) begin
                search_cost <= search_cost ^ region_row;
                if (region_last) begin
                    search_valid <= 1'b1;
                    final_held <= region_final;
                end
            end
            if (search_valid && search_ready) begin
                search_valid <= 1'b0;
                if (final_held) begin
                    idle <= 1'b1;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule
