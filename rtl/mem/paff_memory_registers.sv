module paff_memory_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        memory_ready,

    // register bus
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [15:0] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_claim,
    output logic        bus_answer,
    output logic [31:0] bus_read_data,
    output logic        bus_error,

    // bus efficiency window, to and from the memory domain
    output logic        window_valid,
    input  logic        window_ready,
    output logic [31:0] window_length,
    input  logic        counts_valid,
    input  logic [63:0] counts,

    // debug accesses, to and from the memory domain
    output logic        debug_valid,
    input  logic        debug_ready,
    output logic [57:0] debug_command,
    input  logic        debug_answer_valid,
    input  logic [31:0] debug_answer_data
);

    localparam logic [15:0] ADDRESS_BUS_CYCLES = 16'h0008;
    localparam logic [15:0] ADDRESS_BUS_DATA_CYCLES = 16'h0009;
    localparam logic [15:0] ADDRESS_BUS_WINDOW = 16'h000A;
    localparam logic [15:0] ADDRESS_DEBUG_ADDRESS = 16'h0300;
    localparam logic [15:0] ADDRESS_DEBUG_WRITE_DATA = 16'h0301;
    localparam logic [15:0] ADDRESS_DEBUG_COMMAND = 16'h0302;
    localparam logic [15:0] ADDRESS_DEBUG_READ_DATA = 16'h0303;

    logic mine, debug_register;
    assign mine = bus_address == ADDRESS_BUS_CYCLES || bus_address == ADDRESS_BUS_DATA_CYCLES
               || bus_address == ADDRESS_BUS_WINDOW || debug_register;
    assign debug_register = bus_address[15:2] == 14'h00C0;

    logic [31:0] bus_cycles;
    logic [31:0] bus_data_cycles;
    logic [24:0] debug_address;
    logic [31:0] debug_write_data;
    logic [31:0] debug_read_data;
    logic        window_sent;

    typedef enum logic [1:0] {
        IDLE,
        ANSWER,
        SEND,
        WAIT
    } state_t;

    state_t state;

    assign bus_claim = state != IDLE || bus_answer;
    assign debug_valid = state == SEND;
    assign debug_command = {bus_write_data[1:0] == 2'd2, debug_address, debug_write_data};

    // the window is sent again after every memory reset and every write
    assign window_valid = memory_ready && !window_sent;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            state <= IDLE;
            bus_answer <= 1'b0;
            bus_read_data <= '0;
            bus_error <= 1'b0;
            bus_cycles <= '0;
            bus_data_cycles <= '0;
            window_length <= 32'h00FFFFFF;
            window_sent <= 1'b0;
            debug_address <= '0;
            debug_write_data <= '0;
            debug_read_data <= '0;
        end else begin
            bus_answer <= 1'b0;
            bus_read_data <= '0;
            bus_error <= 1'b0;

            if (counts_valid)
                {bus_cycles, bus_data_cycles} <= counts;

            if (!memory_ready)
                window_sent <= 1'b0;
            else if (window_valid && window_ready)
                window_sent <= 1'b1;

            case (state)
                IDLE:
                    if (bus_request && mine)
                        state <= ANSWER;

                ANSWER: begin
                    state <= IDLE;
                    bus_answer <= 1'b1;
                    if (debug_register && !memory_ready) begin
                        bus_error <= 1'b1;
                    end else if (bus_write) begin
                        case (bus_address)
                            ADDRESS_BUS_WINDOW: begin
                                window_length <= bus_write_data;
                                window_sent <= 1'b0;
                            end
                            ADDRESS_DEBUG_ADDRESS:
                                debug_address <= bus_write_data[26:2];
                            ADDRESS_DEBUG_WRITE_DATA:
                                debug_write_data <= bus_write_data;
                            ADDRESS_DEBUG_COMMAND:
                                if (bus_write_data[1:0] == 2'd1 || bus_write_data[1:0] == 2'd2) begin
                                    state <= SEND;
                                    bus_answer <= 1'b0;
                                end
                            default: ;
                        endcase
                    end else begin
                        case (bus_address)
                            ADDRESS_BUS_CYCLES: bus_read_data <= bus_cycles;
                            ADDRESS_BUS_DATA_CYCLES: bus_read_data <= bus_data_cycles;
                            ADDRESS_BUS_WINDOW: bus_read_data <= window_length;
                            ADDRESS_DEBUG_ADDRESS: bus_read_data <= {5'd0, debug_address, 2'd0};
                            ADDRESS_DEBUG_WRITE_DATA: bus_read_data <= debug_write_data;
                            ADDRESS_DEBUG_READ_DATA: bus_read_data <= debug_read_data;
                            default: ;
                        endcase
                    end
                end

                // a memory reset cuts the access off, and it is answered with an error
                SEND:
                    if (!memory_ready) begin
                        state <= IDLE;
                        bus_answer <= 1'b1;
                        bus_error <= 1'b1;
                    end else if (debug_ready) begin
                        state <= WAIT;
                    end

                WAIT:
                    if (!memory_ready) begin
                        state <= IDLE;
                        bus_answer <= 1'b1;
                        bus_error <= 1'b1;
                    end else if (debug_answer_valid) begin
                        state <= IDLE;
                        bus_answer <= 1'b1;
                        if (bus_write_data[1:0] == 2'd1)
                            debug_read_data <= debug_answer_data;
                    end

                default:
                    state <= IDLE;
            endcase
        end

endmodule
