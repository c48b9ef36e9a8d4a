/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module paff_search #(
    parameter int RANGE_X = 8,
    parameter int RANGE_FRAME_Y = 8,
    parameter int RANGE_FIELD_Y = 4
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

    // port list first, the unit follows
    assign idle = 1'b1;
    assign done = 1'b0;
    assign reference_read_request_valid = 1'b0;
    assign reference_read_address = '0;
    assign reference_read_words = '0;
    assign reference_read_data_ready = 1'b0;
    assign region_ready = 1'b0;
    assign search_valid = 1'b0;
    assign search_cost = '0;
    assign search_vector = '0;
    assign trace_step = '0;
    assign trace_state = '0;

endmodule
