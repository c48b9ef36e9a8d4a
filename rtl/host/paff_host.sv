module paff_host #(
    parameter logic [31:0] VERSION = 32'h0001_0000
) (
    input  logic             core_clk,
    input  logic             core_rst_n,
    input  logic             fifo_clk,
    input  logic             fifo_rst_n,

    // bridge pins
    inout  wire  [7:0]       usb_d,
    input  logic             usb_rxf_n,
    input  logic             usb_txe_n,
    output logic             usb_rd_n,
    output logic             usb_wr_n,
    output logic             usb_oe_n,

    // reset controller, fifo domain
    output logic             reset_command_valid,
    input  logic             reset_command_ready,
    output logic [5:0]       reset_command_mask,
    output logic [7:0]       reset_command_sequence,
    output logic [15:0]      reset_command_address,
    input  logic             reset_done_valid,
    output logic             reset_done_ready,
    input  logic [7:0]       reset_done_sequence,
    input  logic [15:0]      reset_done_address,

    // status levels, asynchronous
    input  logic [4:0]       clock_status,
    input  logic [5:0]       reset_active,

    // register bus, core domain
    output logic             bus_request,
    output logic             bus_write,
    output logic [15:0]      bus_address,
    output logic [31:0]      bus_write_data,
    input  logic             bus_claim,
    input  logic             bus_answer,
    input  logic [31:0]      bus_read_data,
    input  logic             bus_error,

    // result streams of the lanes
    input  logic [2:0]       record_ready,
    input  logic [2:0][12:0] record_words,
    output logic [2:0]       record_start,
    output logic [2:0]       record_read,
    input  logic [2:0][31:0] record_data,

    // port and ring events
    input  logic [2:0]       event_source_loss,
    input  logic [2:0]       event_lock,
    input  logic [2:0]       event_pause,
    input  logic [2:0]       event_resume,
    input  logic [2:0][31:0] event_picture_count,

    // lane state vectors
    input  logic [2:0][71:0] trace_vector
);

endmodule
