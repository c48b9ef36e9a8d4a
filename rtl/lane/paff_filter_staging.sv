module paff_filter_staging (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        cancel,

    // filter side
    output logic [1:0]  buffer_busy,
    input  logic        chunk_begin,
    input  logic        chunk_buffer,
    input  logic [5:0]  chunk_band,
    input  logic [3:0]  chunk_index,
    input  logic [4:0]  chunk_rows,
    input  logic        chunk_final,
    input  logic        chunk_done,
    input  logic        chunk_done_buffer,
    input  logic        stage_write,
    input  logic [8:0]  stage_address,
    input  logic [31:0] stage_data,

    // region stream
    output logic        region_valid,
    input  logic        region_ready,
    output logic [63:0] region_row,
    output logic        region_first,
    output logic        region_last,
    output logic [7:0]  region_x,
    output logic [5:0]  region_y,
    output logic        region_final,

    // decimated writer
    output logic        writer_chunk_valid,
    output logic [3:0]  writer_chunk,
    output logic        writer_final,
    input  logic        writer_chunk_done,
    input  logic        writer_read,
    input  logic [3:0]  writer_row,
    input  logic [3:0]  writer_group,
    output logic        writer_grant,
    output logic [31:0] writer_data
);

    // per buffer chunk description and progress
    logic [5:0] band [2];
    logic [3:0] chunk [2];
    logic [4:0] rows [2];
    logic [1:0] final_chunk;
    logic [1:0] full;
    logic [1:0] streamed;
    logic [1:0] written;

    logic       stream_buffer;
    logic       write_buffer;

    logic       stream_read;
    logic [8:0] stream_address;
    logic       stream_granted;
    logic [31:0] read_data;

    // rows past the content repeat the last content row of their field
    function automatic logic [3:0] content_row(input logic [3:0] row, input logic [4:0] content);
        if (5'(row) < content)
            return row;
        else
            return 4'(content - 5'd2) | {3'd0, row[0]};
    endfunction

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_busy <= '0;
            full <= '0;
            streamed <= '0;
            written <= '0;
            final_chunk <= '0;
            for (int b = 0; b < 2; b++) begin
                band[b] <= '0;
                chunk[b] <= '0;
                rows[b] <= '0;
            end
        end else if (cancel || start) begin
            buffer_busy <= '0;
            full <= '0;
            streamed <= '0;
            written <= '0;
        end else begin
            if (chunk_begin) begin
                buffer_busy[chunk_buffer] <= 1'b1;
                band[chunk_buffer] <= chunk_band;
                chunk[chunk_buffer] <= chunk_index;
                rows[chunk_buffer] <= chunk_rows;
                final_chunk[chunk_buffer] <= chunk_final;
            end
            if (chunk_done)
                full[chunk_done_buffer] <= 1'b1;
            if (region_valid && region_ready && region_last && region_x[2:0] == 3'd7)
                streamed[stream_buffer] <= 1'b1;
            if (writer_chunk_done)
                written[write_buffer] <= 1'b1;
            for (int b = 0; b < 2; b++)
                if (full[b] && streamed[b] && written[b]) begin
                    buffer_busy[b] <= 1'b0;
                    full[b] <= 1'b0;
                    streamed[b] <= 1'b0;
                    written[b] <= 1'b0;
                end
        end
    end

    cell_ram_dp #(.WIDTH(32), .DEPTH(512)) stage_memory (
        .write_clk(clk),
        .write_enable(stage_write),
        .write_address(stage_address),
        .write_data(stage_data),
        .read_clk(clk),
        .read_enable(stream_read || writer_grant),
        .read_address(stream_read ? stream_address
                      : {write_buffer, content_row(writer_row, rows[write_buffer]), writer_group}),
        .read_data(read_data)
    );

    // the region stream has the read port first
    assign writer_grant = writer_read && !stream_read;
    assign writer_data = read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            stream_granted <= 1'b0;
        else
            stream_granted <= stream_read;
    end

    // decimated writer takes the buffers in order
    assign writer_chunk_valid = full[write_buffer] && !written[write_buffer];
    assign writer_chunk = chunk[write_buffer];
    assign writer_final = final_chunk[write_buffer];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_buffer <= 1'b0;
        else if (cancel || start)
            write_buffer <= 1'b0;
        else if (writer_chunk_done)
            write_buffer <= !write_buffer;
    end

    // region stream, two reads per beat
    typedef enum logic [1:0] {WAIT_CHUNK, READ_LOW, READ_HIGH, SEND} stream_phase_t;

    stream_phase_t stream_phase;
    logic [2:0]    region;
    logic [3:0]    beat;
    logic          high_captured;

    assign stream_read = stream_phase == READ_LOW || stream_phase == READ_HIGH;
    assign stream_address = {stream_buffer, content_row(beat, rows[stream_buffer]), region,
                             stream_phase == READ_HIGH};
    assign region_first = beat == 4'd0;
    assign region_last = beat == 4'd15;
    assign region_x = {1'b0, chunk[stream_buffer], region};
    assign region_y = band[stream_buffer];
    assign region_final = final_chunk[stream_buffer] && region == 3'd7;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_phase <= WAIT_CHUNK;
            stream_buffer <= 1'b0;
            region <= '0;
            beat <= '0;
            region_valid <= 1'b0;
            region_row <= '0;
            high_captured <= 1'b0;
        end else if (cancel || start) begin
            stream_phase <= WAIT_CHUNK;
            stream_buffer <= 1'b0;
            region <= '0;
            beat <= '0;
            region_valid <= 1'b0;
            high_captured <= 1'b0;
        end else begin
            high_captured <= 1'b0;
            if (stream_granted && stream_phase == READ_HIGH)
                region_row[31:0] <= read_data;
            if (high_captured) begin
                region_row[63:32] <= read_data;
                region_valid <= 1'b1;
            end
            case (stream_phase)
                WAIT_CHUNK:
                    if (full[stream_buffer] && !streamed[stream_buffer])
                        stream_phase <= READ_LOW;
                READ_LOW:
                    stream_phase <= READ_HIGH;
                READ_HIGH: begin
                    high_captured <= 1'b1;
                    stream_phase <= SEND;
                end
                SEND:
                    if (region_valid && region_ready) begin
                        region_valid <= 1'b0;
                        beat <= beat + 4'd1;
                        stream_phase <= READ_LOW;
                        if (region_last) begin
                            region <= region + 3'd1;
                            if (region == 3'd7) begin
                                stream_buffer <= !stream_buffer;
                                stream_phase <= WAIT_CHUNK;
                            end
                        end
                    end
                default: stream_phase <= WAIT_CHUNK;
            endcase
        end
    end

endmodule
