// unused inputs are waived until the units behind them are connected
/* verilator lint_off UNUSEDSIGNAL */
module paff_memory (
    input  logic               memory_clk,
    input  logic               memory_rst_n,
    input  logic               core_clk,
    input  logic               core_rst_n,

    // sdram pads
    output logic               sdram_clk,
    output logic               sdram_cke,
    output logic               sdram_cs_n,
    output logic               sdram_ras_n,
    output logic               sdram_cas_n,
    output logic               sdram_we_n,
    output logic [1:0]         sdram_ba,
    output logic [12:0]        sdram_a,
    output logic [3:0]         sdram_dqm,
    inout  wire  [31:0]        sdram_dq,

    // capture fifo read sides, memory domain
    output logic [2:0]         capture_read_enable,
    input  logic [2:0][35:0]   capture_read_data,
    input  logic [2:0]         capture_read_empty,
    input  logic [2:0]         capture_stop,

    // full-resolution readers, core domain
    input  logic [2:0]         full_read_request_valid,
    output logic [2:0]         full_read_request_ready,
    input  logic [2:0][24:0]   full_read_address,
    input  logic [2:0][6:0]    full_read_words,
    output logic [2:0]         full_read_data_valid,
    input  logic [2:0]         full_read_data_ready,
    output logic [2:0][31:0]   full_read_data,

    // reference readers, core domain
    input  logic [2:0]         reference_read_request_valid,
    output logic [2:0]         reference_read_request_ready,
    input  logic [2:0][24:0]   reference_read_address,
    input  logic [2:0][6:0]    reference_read_words,
    output logic [2:0]         reference_read_data_valid,
    input  logic [2:0]         reference_read_data_ready,
    output logic [2:0][31:0]   reference_read_data,

    // decimated writers, core domain
    input  logic [2:0]         decimated_write_request_valid,
    output logic [2:0]         decimated_write_request_ready,
    input  logic [2:0][24:0]   decimated_write_address,
    input  logic [2:0][6:0]    decimated_write_words,
    input  logic [2:0]         decimated_write_data_valid,
    output logic [2:0]         decimated_write_data_ready,
    input  logic [2:0][31:0]   decimated_write_data,
    output logic [2:0]         decimated_write_done,

    // picture interface, core domain
    output logic [2:0]         picture_valid,
    input  logic [2:0]         picture_ready,
    output logic [2:0][4:0]    picture_slot,
    output logic [2:0][31:0]   picture_count,
    output logic [2:0][15:0]   picture_missed,
    output logic [2:0][10:0]   picture_width,
    output logic [2:0][10:0]   picture_height,
    input  logic [2:0]         release_valid,
    output logic [2:0]         release_ready,
    input  logic [2:0][4:0]    release_slot,

    // channel register fields, core domain
    input  logic [2:0][4:0]    ring_resume,
    output logic [2:0][4:0]    ring_committed,
    output logic [2:0][4:0]    ring_free,
    output logic [2:0]         ring_paused,
    output logic [2:0][31:0]   missed_total,
    output logic               memory_ready,

    // register bus, core domain
    input  logic               bus_request,
    input  logic               bus_write,
    input  logic [15:0]        bus_address,
    input  logic [31:0]        bus_write_data,
    output logic               bus_claim,
    output logic               bus_answer,
    output logic [31:0]        bus_read_data,
    output logic               bus_error
);

    assign sdram_clk = memory_clk;
    assign sdram_cke = 1'b0;
    assign sdram_cs_n = 1'b1;
    assign sdram_ras_n = 1'b1;
    assign sdram_cas_n = 1'b1;
    assign sdram_we_n = 1'b1;
    assign sdram_ba = '0;
    assign sdram_a = '0;
    assign sdram_dqm = '1;
    assign sdram_dq = 'z;

    assign capture_read_enable = '0;
    assign full_read_request_ready = '0;
    assign full_read_data_valid = '0;
    assign full_read_data = '0;
    assign reference_read_request_ready = '0;
    assign reference_read_data_valid = '0;
    assign reference_read_data = '0;
    assign decimated_write_request_ready = '0;
    assign decimated_write_data_ready = '0;
    assign decimated_write_done = '0;
    assign picture_valid = '0;
    assign picture_slot = '0;
    assign picture_count = '0;
    assign picture_missed = '0;
    assign picture_width = '0;
    assign picture_height = '0;
    assign release_ready = '0;
    assign ring_committed = '0;
    assign ring_free = '0;
    assign ring_paused = '0;
    assign missed_total = '0;
    assign memory_ready = 1'b0;
    assign bus_claim = 1'b0;
    assign bus_answer = 1'b0;
    assign bus_read_data = '0;
    assign bus_error = 1'b0;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
