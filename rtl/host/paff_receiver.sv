module paff_receiver (
    input  logic        clk,
    input  logic        rst_n,

    // bytes from the phy
    input  logic        receive_valid,
    output logic        receive_ready,
    input  logic [7:0]  receive_data,

    // core domain state
    input  logic        core_running,

    // requests to the core
    output logic        request_valid,
    input  logic        request_ready,
    output logic [48:0] request_data,
    input  logic        reply_valid,
    output logic        reply_ready,
    input  logic [34:0] reply_data,

    // reset controller
    output logic        reset_command_valid,
    input  logic        reset_command_ready,
    output logic [5:0]  reset_command_mask,
    output logic [7:0]  reset_command_sequence,
    output logic [15:0] reset_command_address,
    input  logic        reset_done_valid,
    output logic        reset_done_ready,
    input  logic [7:0]  reset_done_sequence,
    input  logic [15:0] reset_done_address,

    // answers to the framer: sequence, status, address, data
    output logic        answer_valid,
    input  logic        answer_ready,
    output logic [63:0] answer_data,

    output logic        crc_failed
);

    localparam int BUFFER_DEPTH = 16;
    localparam int IDLE_LIMIT = 4096;
    localparam int REPLY_LIMIT = 16384;
    localparam logic [15:0] RESET_COMMAND_ADDRESS = 16'h0002;

    localparam logic [2:0] STATUS_WRITE_DONE = 3'd0;
    localparam logic [2:0] STATUS_IN_RESET = 3'd3;
    localparam logic [2:0] STATUS_TIME_OUT = 3'd4;

    typedef enum logic [1:0] {
        HUNT_FIRST,
        HUNT_SECOND,
        BODY
    } parse_t;

    // byte buffer, kept until the request it belongs to is decided
    logic [7:0] buffer [BUFFER_DEPTH];
    logic [4:0] write_pointer;
    logic [4:0] parse_pointer;
    logic [4:0] start_pointer;
    logic [4:0] buffer_used;
    logic       byte_accepted;
    logic       byte_pending;
    logic [7:0] parse_byte;

    assign buffer_used   = write_pointer - start_pointer;
    assign receive_ready = buffer_used < 5'(BUFFER_DEPTH);
    assign byte_accepted = receive_valid && receive_ready;
    assign byte_pending  = parse_pointer != write_pointer;
    assign parse_byte    = buffer[parse_pointer[3:0]];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < BUFFER_DEPTH; entry++)
                buffer[entry] <= 8'h00;
        end else if (byte_accepted) begin
            buffer[write_pointer[3:0]] <= receive_data;
        end
    end

    // crc over type to data
    logic [15:0] crc;
    logic [15:0] crc_next;

    paff_crc16 request_crc (
        .crc_in  (crc),
        .data    (parse_byte),
        .crc_out (crc_next)
    );

    // parser
    parse_t      parse_state;
    logic [3:0]  body_index;
    logic [7:0]  field_type;
    logic [7:0]  field_sequence;
    logic [15:0] field_address;
    logic [31:0] field_data;
    logic [7:0]  field_crc_low;
    logic [12:0] idle_count;
    logic        idle_expired;
    logic        request_done;
    logic        request_good;
    logic        outstanding;

    assign idle_expired = parse_state != HUNT_FIRST && idle_count == 13'(IDLE_LIMIT);
    assign request_done = parse_state == BODY && byte_pending && body_index == 4'd9;
    assign request_good = request_done && {parse_byte, field_crc_low} == crc
                          && (field_type == 8'h01 || field_type == 8'h02);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer  <= 5'd0;
            parse_pointer  <= 5'd0;
            start_pointer  <= 5'd0;
            parse_state    <= HUNT_FIRST;
            body_index     <= 4'd0;
            crc            <= 16'hFFFF;
            field_type     <= 8'h00;
            field_sequence <= 8'h00;
            field_address  <= 16'h0000;
            field_data     <= 32'h0;
            field_crc_low  <= 8'h00;
            idle_count     <= 13'd0;
            crc_failed     <= 1'b0;
        end else begin
            crc_failed <= 1'b0;
            if (byte_accepted)
                write_pointer <= write_pointer + 5'd1;

            if (byte_accepted || byte_pending || parse_state == HUNT_FIRST)
                idle_count <= 13'd0;
            else
                idle_count <= idle_count + 13'd1;

            if (idle_expired) begin
                parse_state   <= HUNT_FIRST;
                start_pointer <= parse_pointer;
            end else if (byte_pending) begin
                parse_pointer <= parse_pointer + 5'd1;
                case (parse_state)
                    HUNT_FIRST: begin
                        if (parse_byte == 8'hA5) begin
                            start_pointer <= parse_pointer;
                            parse_state   <= HUNT_SECOND;
                        end else begin
                            start_pointer <= parse_pointer + 5'd1;
                        end
                    end
                    HUNT_SECOND: begin
                        if (parse_byte == 8'h5A) begin
                            parse_state <= BODY;
                            body_index  <= 4'd0;
                            crc         <= 16'hFFFF;
                        end else if (parse_byte == 8'hA5) begin
                            start_pointer <= parse_pointer;
                        end else begin
                            parse_state   <= HUNT_FIRST;
                            start_pointer <= parse_pointer + 5'd1;
                        end
                    end
                    default: begin
                        body_index <= body_index + 4'd1;
                        if (body_index < 4'd8)
                            crc <= crc_next;
                        case (body_index)
                            4'd0: field_type           <= parse_byte;
                            4'd1: field_sequence       <= parse_byte;
                            4'd2: field_address[7:0]   <= parse_byte;
                            4'd3: field_address[15:8]  <= parse_byte;
                            4'd4: field_data[7:0]      <= parse_byte;
                            4'd5: field_data[15:8]     <= parse_byte;
                            4'd6: field_data[23:16]    <= parse_byte;
                            4'd7: field_data[31:24]    <= parse_byte;
                            4'd8: field_crc_low        <= parse_byte;
                            default: ;
                        endcase
                        if (request_done) begin
                            parse_state <= HUNT_FIRST;
                            if (request_good) begin
                                start_pointer <= parse_pointer + 5'd1;
                            end else begin
                                // parse again from the byte after the failed sync
                                start_pointer <= start_pointer + 5'd1;
                                parse_pointer <= start_pointer + 5'd1;
                                crc_failed    <= 1'b1;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // request dispatch
    typedef enum logic [2:0] {
        IDLE,
        LOCAL_ANSWER,
        CORE_SEND,
        CORE_WAIT,
        RESET_SEND
    } dispatch_t;

    dispatch_t   dispatch_state;
    logic        request_write;
    logic [7:0]  request_sequence;
    logic [15:0] request_address;
    logic [31:0] request_write_data;
    logic [2:0]  answer_status;
    logic [31:0] answer_read_data;
    logic [14:0] reply_count;
    logic        request_answer_valid;
    logic        done_answer_valid;
    logic [7:0]  done_sequence;
    logic [15:0] done_address;
    logic        accept_request;
    logic        reset_waiting;

    assign accept_request = request_good && !outstanding;

    assign request_valid = dispatch_state == CORE_SEND;
    assign request_data  = {request_write, request_address, request_write_data};
    assign reply_ready   = 1'b1;

    assign reset_command_valid    = dispatch_state == RESET_SEND;
    assign reset_command_mask     = request_write_data[5:0];
    assign reset_command_sequence = request_sequence;
    assign reset_command_address  = request_address;
    assign reset_done_ready       = !done_answer_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dispatch_state       <= IDLE;
            outstanding          <= 1'b0;
            request_write        <= 1'b0;
            request_sequence     <= 8'h00;
            request_address      <= 16'h0000;
            request_write_data   <= 32'h0;
            answer_status        <= 3'd0;
            answer_read_data     <= 32'h0;
            reply_count          <= 15'd0;
            request_answer_valid <= 1'b0;
            reset_waiting        <= 1'b0;
        end else begin
            case (dispatch_state)
                IDLE: begin
                    if (accept_request) begin
                        outstanding        <= 1'b1;
                        request_write      <= field_type == 8'h01;
                        request_sequence   <= field_sequence;
                        request_address    <= field_address;
                        request_write_data <= field_type == 8'h01 ? field_data : 32'h0;
                        reply_count        <= 15'd0;
                        if (field_type == 8'h01 && field_address == RESET_COMMAND_ADDRESS) begin
                            if (field_data[5:0] == 6'd0) begin
                                answer_status    <= STATUS_WRITE_DONE;
                                answer_read_data <= field_data;
                                dispatch_state   <= LOCAL_ANSWER;
                            end else begin
                                dispatch_state <= RESET_SEND;
                            end
                        end else if (!core_running) begin
                            answer_status    <= STATUS_IN_RESET;
                            answer_read_data <= field_type == 8'h01 ? field_data : 32'h0;
                            dispatch_state   <= LOCAL_ANSWER;
                        end else begin
                            dispatch_state <= CORE_SEND;
                        end
                    end
                end
                LOCAL_ANSWER: begin
                    request_answer_valid <= 1'b1;
                    dispatch_state       <= IDLE;
                end
                CORE_SEND: begin
                    if (request_ready)
                        dispatch_state <= CORE_WAIT;
                end
                CORE_WAIT: begin
                    reply_count <= reply_count + 15'd1;
                    if (reply_valid) begin
                        answer_status    <= reply_data[34:32];
                        answer_read_data <= reply_data[31:0];
                        dispatch_state   <= LOCAL_ANSWER;
                    end else if (!core_running) begin
                        answer_status    <= STATUS_IN_RESET;
                        answer_read_data <= request_write_data;
                        dispatch_state   <= LOCAL_ANSWER;
                    end else if (reply_count == 15'(REPLY_LIMIT)) begin
                        answer_status    <= STATUS_TIME_OUT;
                        answer_read_data <= request_write_data;
                        dispatch_state   <= LOCAL_ANSWER;
                    end
                end
                RESET_SEND: begin
                    if (reset_command_ready)
                        dispatch_state <= IDLE;
                end
                default: dispatch_state <= IDLE;
            endcase

            if (request_answer_valid && answer_ready && !done_answer_valid) begin
                request_answer_valid <= 1'b0;
                outstanding          <= 1'b0;
            end

            // a reset command stays outstanding until the controller reports it done
            if (dispatch_state == RESET_SEND && reset_command_ready)
                reset_waiting <= 1'b1;
            if (done_answer_valid && answer_ready && reset_waiting) begin
                reset_waiting <= 1'b0;
                outstanding   <= 1'b0;
            end
        end
    end

    // answers of finished reset commands
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_answer_valid <= 1'b0;
            done_sequence     <= 8'h00;
            done_address      <= 16'h0000;
        end else if (reset_done_valid && reset_done_ready) begin
            done_answer_valid <= 1'b1;
            done_sequence     <= reset_done_sequence;
            done_address      <= reset_done_address;
        end else if (done_answer_valid && answer_ready) begin
            done_answer_valid <= 1'b0;
        end
    end

    assign answer_valid = done_answer_valid || request_answer_valid;
    assign answer_data  = done_answer_valid
                          ? {done_sequence, 5'd0, STATUS_WRITE_DONE, done_address, 32'h0}
                          : {request_sequence, 5'd0, answer_status, request_address, answer_read_data};

endmodule
