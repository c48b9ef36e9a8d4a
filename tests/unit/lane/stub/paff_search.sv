// testbench stand-in for the search unit, the costs come from the model through DPI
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

    import "DPI-C" function longint stub_search_cost(input int rx, input int by, input int final_region);

    localparam int CYCLES = 48 * (2 * RANGE_FIELD_Y + 1);

    // one region in the shadow buffer while the previous one is searched
    logic        shadow_full;
    logic [7:0]  shadow_x;
    logic [5:0]  shadow_y;
    logic        shadow_final;
    logic        searching;
    logic [15:0] wait_cycles;
    logic        search_final;
    logic [63:0] result;
    logic        final_held;

    assign region_ready = !shadow_full;
    assign reference_read_request_valid = 1'b0;
    assign reference_read_address = '0;
    assign reference_read_words = 7'd64;
    assign reference_read_data_ready = 1'b1;
    assign search_vector = '0;
    assign trace_step = wait_cycles[5:0];
    assign trace_state = {searching, search_valid, shadow_full, final_held, 1'b0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            idle <= 1'b1;
            done <= 1'b0;
            shadow_full <= 1'b0;
            shadow_x <= '0;
            shadow_y <= '0;
            shadow_final <= 1'b0;
            searching <= 1'b0;
            wait_cycles <= '0;
            search_final <= 1'b0;
            result <= '0;
            final_held <= 1'b0;
            search_valid <= 1'b0;
            search_cost <= '0;
        end else begin
            done <= 1'b0;
            if (start)
                idle <= 1'b0;
            if (region_valid && region_ready && region_first) begin
                shadow_x <= region_x;
                shadow_y <= region_y;
            end
            if (region_valid && region_ready && region_last) begin
                shadow_full <= 1'b1;
                shadow_final <= region_final;
            end
            if (!searching && shadow_full) begin
                searching <= 1'b1;
                shadow_full <= 1'b0;
                wait_cycles <= 16'(CYCLES - 1);
                search_final <= shadow_final;
                result <= stub_search_cost(int'(shadow_x), int'(shadow_y), int'(shadow_final));
            end
            if (searching) begin
                if (wait_cycles != 0)
                    wait_cycles <= wait_cycles - 16'd1;
                else if (!search_valid || search_ready) begin
                    searching <= 1'b0;
                end
            end
            if (search_valid && search_ready) begin
                search_valid <= 1'b0;
                if (final_held) begin
                    idle <= 1'b1;
                    done <= 1'b1;
                end
            end
            if (searching && wait_cycles == 0 && (!search_valid || search_ready)) begin
                search_valid <= 1'b1;
                search_cost <= result;
                final_held <= search_final;
            end
        end
    end

    wire unused = &{1'b0, regions_per_band, bands, reference_base, lambda, reference_read_request_ready,
                    reference_read_data_valid, reference_read_data, region_row};

endmodule
