module paff_global_registers #(
    parameter logic [31:0] VERSION
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [15:0] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_claim,
    output logic        bus_answer,
    output logic [31:0] bus_read_data,
    output logic        bus_error,

    input  logic [4:0]  clock_status,
    input  logic [5:0]  reset_active,
    input  logic [31:0] link_status,
    output logic [1:0]  result_control
);

    localparam logic [31:0] ID = 32'h5041_4646;

    localparam logic [15:0] ADDRESS_ID = 16'h0000;
    localparam logic [15:0] ADDRESS_VERSION = 16'h0001;
    localparam logic [15:0] ADDRESS_RESET_COMMAND = 16'h0002;
    localparam logic [15:0] ADDRESS_STATUS = 16'h0003;
    localparam logic [15:0] ADDRESS_SCRATCH = 16'h0004;
    localparam logic [15:0] ADDRESS_LINK_STATUS = 16'h0400;
    localparam logic [15:0] ADDRESS_RESULT_CONTROL = 16'h0401;

    logic        hit;
    logic [31:0] scratch;
    logic [31:0] read_value;

    always_comb begin
        hit        = 1'b1;
        read_value = 32'h0;
        case (bus_address)
            ADDRESS_ID:             read_value = ID;
            ADDRESS_VERSION:        read_value = VERSION;
            ADDRESS_RESET_COMMAND:  read_value = 32'h0;
            ADDRESS_STATUS:         read_value = {18'h0, reset_active, 3'h0, clock_status};
            ADDRESS_SCRATCH:        read_value = scratch;
            ADDRESS_LINK_STATUS:    read_value = link_status;
            ADDRESS_RESULT_CONTROL: read_value = {30'h0, result_control};
            default:                hit = 1'b0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scratch        <= 32'h0;
            result_control <= 2'b11;
            bus_claim      <= 1'b0;
            bus_answer     <= 1'b0;
            bus_read_data  <= 32'h0;
        end else begin
            bus_claim     <= bus_request && hit;
            bus_answer    <= bus_request && hit;
            bus_read_data <= bus_request && hit && !bus_write ? read_value : 32'h0;
            if (bus_request && bus_write) begin
                if (bus_address == ADDRESS_SCRATCH)
                    scratch <= bus_write_data;
                if (bus_address == ADDRESS_RESULT_CONTROL)
                    result_control <= bus_write_data[1:0];
            end
        end
    end

    assign bus_error = 1'b0;

endmodule
