module paff_framer (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        core_running,

    // answers: sequence, status, address, data
    input  logic        answer_valid,
    output logic        answer_ready,
    input  logic [63:0] answer_data,

    // core stream, mark in bit 8
    input  logic        stream_valid,
    output logic        stream_ready,
    input  logic [8:0]  stream_data,

    // bytes to the phy
    output logic        send_valid,
    input  logic        send_ready,
    output logic [7:0]  send_data,

    output logic        packet_aborted
);

    localparam logic [7:0] TYPE_ANSWER = 8'h81;

    typedef enum logic [3:0] {
        BOUNDARY,
        HEADER,
        SYNC_FIRST,
        SYNC_SECOND,
        TYPE,
        LENGTH_LOW,
        LENGTH_HIGH,
        PAYLOAD,
        CRC_LOW,
        CRC_HIGH
    } state_t;

    state_t      state;
    logic        from_answer;
    logic [1:0]  header_count;
    logic [7:0]  packet_type;
    logic [15:0] packet_length;
    logic [15:0] payload_count;
    logic [63:0] answer_bytes;
    logic        aborting;
    logic        awaiting_mark;
    logic [15:0] crc;
    logic [15:0] crc_next;
    logic        byte_sent;
    logic        stream_mark;
    logic        payload_from_stream;

    assign byte_sent   = send_valid && send_ready;
    assign stream_mark = stream_data[8];

    paff_crc16 packet_crc (
        .crc_in  (crc),
        .data    (send_data),
        .crc_out (crc_next)
    );

    // answer payload order: sequence, status, address, data
    function automatic logic [7:0] answer_byte(input logic [63:0] fields, input logic [2:0] index);
        case (index)
            3'd0:    answer_byte = fields[63:56];
            3'd1:    answer_byte = fields[55:48];
            3'd2:    answer_byte = fields[39:32];
            3'd3:    answer_byte = fields[47:40];
            3'd4:    answer_byte = fields[7:0];
            3'd5:    answer_byte = fields[15:8];
            3'd6:    answer_byte = fields[23:16];
            default: answer_byte = fields[31:24];
        endcase
    endfunction

    assign payload_from_stream = state == PAYLOAD && !from_answer && !aborting;

    always_comb begin
        send_valid = 1'b0;
        send_data  = 8'h00;
        case (state)
            SYNC_FIRST: begin
                send_valid = 1'b1;
                send_data  = 8'hA5;
            end
            SYNC_SECOND: begin
                send_valid = 1'b1;
                send_data  = 8'h5A;
            end
            TYPE: begin
                send_valid = 1'b1;
                send_data  = packet_type;
            end
            LENGTH_LOW: begin
                send_valid = 1'b1;
                send_data  = packet_length[7:0];
            end
            LENGTH_HIGH: begin
                send_valid = 1'b1;
                send_data  = packet_length[15:8];
            end
            PAYLOAD: begin
                if (from_answer) begin
                    send_valid = 1'b1;
                    send_data  = answer_byte(answer_bytes, payload_count[2:0]);
                end else if (aborting) begin
                    send_valid = 1'b1;
                end else begin
                    send_valid = stream_valid && !stream_mark && core_running;
                    send_data  = stream_data[7:0];
                end
            end
            CRC_LOW: begin
                send_valid = 1'b1;
                send_data  = aborting ? ~crc[7:0] : crc[7:0];
            end
            CRC_HIGH: begin
                send_valid = 1'b1;
                send_data  = aborting ? ~crc[15:8] : crc[15:8];
            end
            default: ;
        endcase
    end

    // stream words are taken in the header, with the payload bytes, and while a cut packet is dropped
    always_comb begin
        stream_ready = 1'b0;
        if (awaiting_mark)
            stream_ready = state != PAYLOAD || aborting;
        else if (state == BOUNDARY && !answer_valid)
            stream_ready = 1'b1;
        else if (state == HEADER)
            stream_ready = 1'b1;
        else if (payload_from_stream)
            stream_ready = stream_mark || (core_running && send_ready);
    end

    assign answer_ready = state == BOUNDARY && answer_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state          <= BOUNDARY;
            from_answer    <= 1'b0;
            header_count   <= 2'd0;
            packet_type    <= 8'h00;
            packet_length  <= 16'h0000;
            payload_count  <= 16'h0000;
            answer_bytes   <= 64'h0;
            aborting       <= 1'b0;
            awaiting_mark  <= 1'b0;
            crc            <= 16'hFFFF;
            packet_aborted <= 1'b0;
        end else begin
            packet_aborted <= 1'b0;

            if (!core_running)
                awaiting_mark <= 1'b1;
            else if (awaiting_mark && stream_valid && stream_ready && stream_mark)
                awaiting_mark <= 1'b0;

            if (byte_sent && (state == TYPE || state == LENGTH_LOW || state == LENGTH_HIGH || state == PAYLOAD))
                crc <= crc_next;

            case (state)
                BOUNDARY: begin
                    crc      <= 16'hFFFF;
                    aborting <= 1'b0;
                    if (answer_valid) begin
                        from_answer   <= 1'b1;
                        packet_type   <= TYPE_ANSWER;
                        packet_length <= 16'd8;
                        answer_bytes  <= answer_data;
                        state         <= SYNC_FIRST;
                    end else if (stream_valid && !stream_mark && !awaiting_mark && core_running) begin
                        from_answer  <= 1'b0;
                        packet_type  <= stream_data[7:0];
                        header_count <= 2'd1;
                        state        <= HEADER;
                    end
                end
                HEADER: begin
                    if (awaiting_mark || !core_running) begin
                        state <= BOUNDARY;
                    end else if (stream_valid) begin
                        if (stream_mark) begin
                            state <= BOUNDARY;
                        end else if (header_count == 2'd1) begin
                            packet_length[7:0] <= stream_data[7:0];
                            header_count       <= 2'd2;
                        end else begin
                            packet_length[15:8] <= stream_data[7:0];
                            state               <= SYNC_FIRST;
                        end
                    end
                end
                SYNC_FIRST:  if (byte_sent) state <= SYNC_SECOND;
                SYNC_SECOND: if (byte_sent) state <= TYPE;
                TYPE:        if (byte_sent) state <= LENGTH_LOW;
                LENGTH_LOW:  if (byte_sent) state <= LENGTH_HIGH;
                LENGTH_HIGH: begin
                    if (byte_sent) begin
                        payload_count <= 16'h0000;
                        if (packet_length == 16'h0000)
                            state <= CRC_LOW;
                        else
                            state <= PAYLOAD;
                    end
                end
                PAYLOAD: begin
                    if (payload_from_stream && (!core_running || (stream_valid && stream_mark)))
                        aborting <= 1'b1;
                    if (byte_sent) begin
                        payload_count <= payload_count + 16'h0001;
                        if (payload_count == packet_length - 16'h0001)
                            state <= CRC_LOW;
                    end
                end
                CRC_LOW: if (byte_sent) state <= CRC_HIGH;
                CRC_HIGH: begin
                    if (byte_sent) begin
                        packet_aborted <= aborting;
                        state          <= BOUNDARY;
                    end
                end
                default: state <= BOUNDARY;
            endcase
        end
    end

endmodule
