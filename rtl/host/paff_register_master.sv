module paff_register_master (
    input  logic        clk,
    input  logic        rst_n,

    // requests from the fifo domain: write, address, data
    input  logic        request_valid,
    output logic        request_ready,
    input  logic [48:0] request_data,

    // replies to the fifo domain: status, data
    output logic        reply_valid,
    input  logic        reply_ready,
    output logic [34:0] reply_data,

    output logic        bus_request,
    output logic        bus_write,
    output logic [15:0] bus_address,
    output logic [31:0] bus_write_data,
    input  logic        bus_claim,
    input  logic        bus_answer,
    input  logic [31:0] bus_read_data,
    input  logic        bus_error
);

    localparam int CLAIM_LIMIT = 4;
    localparam int TIME_OUT = 4096;

    localparam logic [2:0] STATUS_WRITE_DONE = 3'd0;
    localparam logic [2:0] STATUS_READ_DONE = 3'd1;
    localparam logic [2:0] STATUS_UNMAPPED = 3'd2;
    localparam logic [2:0] STATUS_IN_RESET = 3'd3;
    localparam logic [2:0] STATUS_TIME_OUT = 3'd4;

    typedef enum logic [1:0] {
        IDLE,
        ACCESS,
        REPLY
    } state_t;

    state_t      state;
    logic [12:0] cycle_count;
    logic        claim_seen;
    logic [2:0]  reply_status;
    logic [31:0] reply_word;

    assign request_ready = state == IDLE;
    assign reply_valid   = state == REPLY;
    assign reply_data    = {reply_status, reply_word};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= IDLE;
            bus_request    <= 1'b0;
            bus_write      <= 1'b0;
            bus_address    <= 16'h0000;
            bus_write_data <= 32'h0;
            cycle_count    <= 13'd0;
            claim_seen     <= 1'b0;
            reply_status   <= 3'd0;
            reply_word     <= 32'h0;
        end else begin
            bus_request <= 1'b0;
            case (state)
                IDLE: begin
                    if (request_valid) begin
                        bus_request    <= 1'b1;
                        bus_write      <= request_data[48];
                        bus_address    <= request_data[47:32];
                        bus_write_data <= request_data[31:0];
                        cycle_count    <= 13'd0;
                        claim_seen     <= 1'b0;
                        state          <= ACCESS;
                    end
                end
                ACCESS: begin
                    if (!bus_request)
                        cycle_count <= cycle_count + 13'd1;
                    if (bus_claim)
                        claim_seen <= 1'b1;
                    if (bus_answer) begin
                        reply_status <= bus_error ? STATUS_IN_RESET
                                      : bus_write ? STATUS_WRITE_DONE : STATUS_READ_DONE;
                        reply_word   <= bus_write ? bus_write_data : bus_error ? 32'h0 : bus_read_data;
                        state        <= REPLY;
                    end else if (!claim_seen && !bus_claim && cycle_count == 13'(CLAIM_LIMIT - 1)) begin
                        reply_status <= STATUS_UNMAPPED;
                        reply_word   <= bus_write ? bus_write_data : 32'h0;
                        state        <= REPLY;
                    end else if (cycle_count == 13'(TIME_OUT - 1)) begin
                        reply_status <= STATUS_TIME_OUT;
                        reply_word   <= bus_write ? bus_write_data : 32'h0;
                        state        <= REPLY;
                    end
                end
                REPLY: begin
                    if (reply_ready)
                        state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

endmodule
