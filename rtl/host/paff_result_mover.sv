module paff_result_mover (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             fifo_running,
    input  logic [1:0]       result_control,

    // result streams
    input  logic [2:0]       record_ready,
    input  logic [2:0][12:0] record_words,
    output logic [2:0]       record_start,
    output logic [2:0]       record_read,
    input  logic [2:0][31:0] record_data,

    // events
    input  logic [2:0]       event_source_loss,
    input  logic [2:0]       event_lock,
    input  logic [2:0]       event_pause,
    input  logic [2:0]       event_resume,
    input  logic [2:0][31:0] event_picture_count,

    // trace dump
    input  logic             dump_ready,
    output logic             dump_start,
    input  logic [1:0]       dump_lane,
    input  logic [12:0]      dump_trigger_index,
    input  logic [12:0]      dump_count,
    input  logic             sample_valid,
    output logic             sample_ready,
    input  logic [71:0]      sample_data,

    // stream to the framer, mark in bit 8
    output logic             stream_valid,
    input  logic             stream_ready,
    output logic [8:0]       stream_data
);

    localparam logic [7:0] TYPE_RECORD = 8'h90;
    localparam logic [7:0] TYPE_TRACE = 8'h91;
    localparam logic [7:0] TYPE_EVENT = 8'h92;

    typedef enum logic [3:0] {
        MARK,
        IDLE,
        HEADER,
        EVENT,
        RECORD_FETCH,
        RECORD_CAPTURE,
        RECORD_BYTES,
        DUMP_INFO,
        DUMP_FETCH,
        DUMP_BYTES
    } state_t;

    // event flags, channel c and code k at index 4 c + k - 1
    logic [11:0]       event_pulse;
    logic [11:0]       event_pending;
    logic [11:0][31:0] event_count;
    logic [3:0]        event_index;
    logic              event_waiting;
    logic              event_taken;

    always_comb begin
        for (int channel = 0; channel < 3; channel++) begin
            event_pulse[4 * channel]     = event_source_loss[channel];
            event_pulse[4 * channel + 1] = event_lock[channel];
            event_pulse[4 * channel + 2] = event_pause[channel];
            event_pulse[4 * channel + 3] = event_resume[channel];
        end
    end

    always_comb begin
        event_index = 4'd0;
        for (int index = 11; index >= 0; index--)
            if (event_pending[index])
                event_index = 4'(index);
    end

    assign event_waiting = event_pending != 12'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            event_pending <= 12'd0;
            event_count   <= '0;
        end else begin
            for (int index = 0; index < 12; index++) begin
                if (!result_control[1]) begin
                    event_pending[index] <= 1'b0;
                end else if (event_pulse[index] && !event_pending[index]) begin
                    event_pending[index] <= 1'b1;
                    event_count[index]   <= event_picture_count[index / 4];
                end else if (event_taken && event_index == 4'(index)) begin
                    event_pending[index] <= 1'b0;
                end
            end
        end
    end

    // packet sequencing
    state_t      state;
    logic [1:0]  source;
    logic [1:0]  next_source;
    logic        source_found;
    logic [3:0]  sources_ready;
    logic        discard;
    logic [7:0]  packet_type;
    logic [15:0] packet_length;
    logic [1:0]  header_index;
    logic [3:0]  byte_index;
    logic [12:0] words_left;
    logic [31:0] word;
    logic [71:0] sample;
    logic [3:0]  event_code;
    logic [1:0]  event_channel;
    logic [31:0] event_picture;
    logic [7:0]  body_byte;
    logic        emit;
    logic        advance;

    assign sources_ready = {dump_ready, record_ready};

    // round robin from the source after the last one served
    always_comb begin
        next_source  = source;
        source_found = 1'b0;
        for (int step = 3; step >= 0; step--) begin
            logic [1:0] candidate;
            candidate = source + 2'(step) + 2'd1;
            if (sources_ready[candidate]) begin
                next_source  = candidate;
                source_found = 1'b1;
            end
        end
    end

    always_comb begin
        emit      = 1'b0;
        body_byte = 8'h00;
        case (state)
            HEADER: begin
                emit = 1'b1;
                case (header_index)
                    2'd0:    body_byte = packet_type;
                    2'd1:    body_byte = packet_length[7:0];
                    default: body_byte = packet_length[15:8];
                endcase
            end
            EVENT: begin
                emit = 1'b1;
                case (byte_index)
                    4'd0:    body_byte = {6'd0, event_channel};
                    4'd1:    body_byte = {4'd0, event_code};
                    4'd2:    body_byte = event_picture[7:0];
                    4'd3:    body_byte = event_picture[15:8];
                    4'd4:    body_byte = event_picture[23:16];
                    default: body_byte = event_picture[31:24];
                endcase
            end
            RECORD_BYTES: begin
                emit      = 1'b1;
                body_byte = word[8 * byte_index[1:0] +: 8];
            end
            DUMP_INFO: begin
                emit = 1'b1;
                case (byte_index)
                    4'd0:    body_byte = {6'd0, dump_lane};
                    4'd1:    body_byte = dump_trigger_index[7:0];
                    4'd2:    body_byte = {3'd0, dump_trigger_index[12:8]};
                    4'd3:    body_byte = dump_count[7:0];
                    default: body_byte = {3'd0, dump_count[12:8]};
                endcase
            end
            DUMP_BYTES: begin
                emit      = 1'b1;
                body_byte = sample[8 * byte_index +: 8];
            end
            default: ;
        endcase
    end

    // a packet cut by a fifo reset is read on from its source and dropped
    assign stream_valid = state == MARK || (emit && !discard && fifo_running);
    assign stream_data  = state == MARK ? 9'h100 : {1'b0, body_byte};
    assign advance      = emit && (discard || !fifo_running || stream_ready);

    assign event_taken  = state == IDLE && fifo_running && event_waiting;
    assign record_read  = state == RECORD_FETCH ? 3'b001 << source : 3'b000;
    assign sample_ready = state == DUMP_FETCH;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= MARK;
            source        <= 2'd3;
            discard       <= 1'b0;
            packet_type   <= 8'h00;
            packet_length <= 16'h0000;
            header_index  <= 2'd0;
            byte_index    <= 4'd0;
            words_left    <= 13'd0;
            word          <= 32'h0;
            sample        <= 72'h0;
            event_code    <= 4'd0;
            event_channel <= 2'd0;
            event_picture <= 32'h0;
            record_start  <= 3'b000;
            dump_start    <= 1'b0;
        end else begin
            record_start <= 3'b000;
            dump_start   <= 1'b0;

            if (emit && !fifo_running)
                discard <= 1'b1;

            case (state)
                MARK: begin
                    if (stream_ready)
                        state <= IDLE;
                end
                IDLE: begin
                    discard      <= 1'b0;
                    header_index <= 2'd0;
                    byte_index   <= 4'd0;
                    if (!fifo_running) begin
                        state <= IDLE;
                    end else if (event_waiting) begin
                        event_channel <= event_index[3:2];
                        event_code    <= {2'd0, event_index[1:0]} + 4'd1;
                        event_picture <= event_count[event_index];
                        packet_type   <= TYPE_EVENT;
                        packet_length <= 16'd6;
                        state         <= HEADER;
                    end else if (source_found) begin
                        source <= next_source;
                        if (next_source == 2'd3) begin
                            dump_start    <= 1'b1;
                            packet_type   <= TYPE_TRACE;
                            packet_length <= 16'd5 + {dump_count, 3'd0} + {3'd0, dump_count};
                        end else begin
                            record_start[next_source] <= 1'b1;
                            words_left                <= record_words[next_source];
                            packet_type               <= TYPE_RECORD;
                            packet_length             <= {1'b0, record_words[next_source], 2'b00};
                            discard                   <= !result_control[0];
                        end
                        state <= HEADER;
                    end
                end
                HEADER: begin
                    if (advance) begin
                        header_index <= header_index + 2'd1;
                        if (header_index == 2'd2) begin
                            case (packet_type)
                                TYPE_EVENT:  state <= EVENT;
                                TYPE_TRACE:  state <= DUMP_INFO;
                                default: begin
                                    if (words_left == 13'd0)
                                        state <= IDLE;
                                    else
                                        state <= RECORD_FETCH;
                                end
                            endcase
                        end
                    end
                end
                EVENT: begin
                    if (advance) begin
                        byte_index <= byte_index + 4'd1;
                        if (byte_index == 4'd5)
                            state <= IDLE;
                    end
                end
                RECORD_FETCH: begin
                    words_left <= words_left - 13'd1;
                    state      <= RECORD_CAPTURE;
                end
                RECORD_CAPTURE: begin
                    word  <= record_data[source];
                    state <= RECORD_BYTES;
                end
                RECORD_BYTES: begin
                    if (advance) begin
                        byte_index <= byte_index == 4'd3 ? 4'd0 : byte_index + 4'd1;
                        if (byte_index == 4'd3)
                            if (words_left == 13'd0)
                                state <= IDLE;
                            else
                                state <= RECORD_FETCH;
                    end
                end
                DUMP_INFO: begin
                    if (advance) begin
                        byte_index <= byte_index + 4'd1;
                        if (byte_index == 4'd4) begin
                            byte_index <= 4'd0;
                            words_left <= dump_count;
                            if (dump_count == 13'd0)
                                state <= IDLE;
                            else
                                state <= DUMP_FETCH;
                        end
                    end
                end
                DUMP_FETCH: begin
                    if (sample_valid) begin
                        sample     <= sample_data;
                        words_left <= words_left - 13'd1;
                        state      <= DUMP_BYTES;
                    end
                end
                DUMP_BYTES: begin
                    if (advance) begin
                        byte_index <= byte_index == 4'd8 ? 4'd0 : byte_index + 4'd1;
                        if (byte_index == 4'd8)
                            if (words_left == 13'd0)
                                state <= IDLE;
                            else
                                state <= DUMP_FETCH;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

endmodule
