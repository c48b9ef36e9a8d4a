/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
module paff_lane #(
    parameter int CHANNEL = 0,
    parameter int RANGE_X = 8,
    parameter int RANGE_FRAME_Y = 8,
    parameter int RANGE_FIELD_Y = 4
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

    // skeleton with the final ports, the units follow
    assign picture_ready = 1'b0;
    assign release_valid = 1'b0;
    assign release_slot = '0;
    assign full_read_request_valid = 1'b0;
    assign full_read_address = '0;
    assign full_read_words = '0;
    assign full_read_data_ready = 1'b0;
    assign decimated_write_request_valid = 1'b0;
    assign decimated_write_address = '0;
    assign decimated_write_words = '0;
    assign decimated_write_data_valid = 1'b0;
    assign decimated_write_data = '0;
    assign reference_read_request_valid = 1'b0;
    assign reference_read_address = '0;
    assign reference_read_words = '0;
    assign reference_read_data_ready = 1'b0;
    assign record_ready = 1'b0;
    assign record_words = '0;
    assign record_data = '0;
    assign trace_vector = '0;
    assign reference_valid = 1'b0;
    assign busy = 1'b0;
    assign stalled = 1'b0;
    assign last_cycles = '0;
    assign record_count = '0;
    assign active_set_number = '0;

endmodule
