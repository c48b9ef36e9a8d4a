module paff_reference_loader #(
    parameter int RANGE_FIELD_Y = 6
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    input  logic [7:0]  regions_per_band,
    input  logic [5:0]  bands,
    input  logic [24:0] base,

    // matcher progress
    input  logic [5:0]  read_band,
    input  logic [7:0]  read_regions,

    // load progress
    output logic [5:0]  load_band,
    output logic [3:0]  load_chunks,

    // reference reader
    output logic        read_request_valid,
    input  logic        read_request_ready,
    output logic [24:0] read_address,
    output logic [6:0]  read_words,
    input  logic        read_data_valid,
    output logic        read_data_ready,
    input  logic [31:0] read_data,

    // window write port
    output logic [19:0] write_enable,
    output logic [10:0] write_address,
    output logic [7:0]  write_data
);

    localparam int HALF_RANGE = RANGE_FIELD_Y / 2;

    logic [3:0] chunks;
    logic [3:0] last_chunk;
    logic [7:0] last_strip;
    logic [24:0] strip_stride;
    logic [24:0] band_stride;
    logic [24:0] first_band_stride;

    assign chunks = regions_per_band[6:3];
    assign last_chunk = chunks - 4'd1;
    assign last_strip = {bands, 2'b00} - 8'd1;
    assign strip_stride = {15'd0, chunks, 6'd0};
    assign band_stride = {13'd0, chunks, 8'd0};
    assign first_band_stride = band_stride + {14'd0, chunks, 7'd0}
                               + (HALF_RANGE == 3 ? strip_stride : 25'd0);

    // request walker
    logic        walking;
    logic [5:0]  walk_band;
    logic [3:0]  walk_chunk;
    logic [7:0]  walk_strip;
    logic [3:0]  walk_strip_mod10;
    logic [7:0]  first_strip;
    logic [3:0]  first_strip_mod10;
    logic [7:0]  final_strip;
    logic [24:0] chunk_address;
    logic [24:0] band_address;
    logic [7:0]  gate_regions;
    logic [1:0]  outstanding;
    logic        gate_open;
    logic        request_taken;

    // the gate is registered and closed for a cycle after each request, so it
    // never opens on the position the walker has just left
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            gate_open <= 1'b0;
        else
            gate_open <= !start && !request_taken && walking
                         && (walk_band == 6'd0
                             || read_band >= walk_band
                             || (read_band == walk_band - 6'd1 && read_regions >= gate_regions));

    assign read_request_valid = gate_open && outstanding != 2'd2;
    assign read_words = 7'd64;
    assign request_taken = read_request_valid && read_request_ready;

    function automatic logic [3:0] add_mod10(input logic [3:0] value, input logic [3:0] increment);
        logic [4:0] sum;
        sum = {1'b0, value} + {1'b0, increment};
        return sum >= 5'd10 ? 4'(sum - 5'd10) : sum[3:0];
    endfunction

    function automatic logic [7:0] strip_limit(input logic [7:0] strip, input logic [7:0] limit);
        return strip > limit ? limit : strip;
    endfunction

    // burst descriptors, one per request not yet received
    logic [1:0][3:0] queue_strip_mod10;
    logic [1:0][3:0] queue_chunk;
    logic [1:0]      queue_chunk_end;
    logic [1:0]      queue_band_end;
    logic       queue_write;
    logic       queue_read;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            walking <= 1'b0;
            walk_band <= '0;
            walk_chunk <= '0;
            walk_strip <= '0;
            walk_strip_mod10 <= '0;
            first_strip <= '0;
            first_strip_mod10 <= '0;
            final_strip <= '0;
            chunk_address <= '0;
            band_address <= '0;
            read_address <= '0;
            gate_regions <= '0;
        end else if (start) begin
            walking <= 1'b1;
            walk_band <= '0;
            walk_chunk <= '0;
            walk_strip <= '0;
            walk_strip_mod10 <= '0;
            first_strip <= '0;
            first_strip_mod10 <= '0;
            final_strip <= 8'(3 + HALF_RANGE);
            chunk_address <= base;
            band_address <= base;
            read_address <= base;
            gate_regions <= 8'd9;
        end else if (request_taken) begin
            if (walk_strip != final_strip) begin
                walk_strip <= walk_strip + 8'd1;
                walk_strip_mod10 <= add_mod10(walk_strip_mod10, 4'd1);
                read_address <= read_address + strip_stride;
            end else if (walk_chunk != last_chunk) begin
                walk_chunk <= walk_chunk + 4'd1;
                walk_strip <= first_strip;
                walk_strip_mod10 <= first_strip_mod10;
                chunk_address <= chunk_address + 25'd64;
                read_address <= chunk_address + 25'd64;
                gate_regions <= gate_regions + 8'd8 > regions_per_band
                                ? regions_per_band : gate_regions + 8'd8;
            end else if (walk_band == bands - 6'd1) begin
                walking <= 1'b0;
            end else begin
                walk_band <= walk_band + 6'd1;
                walk_chunk <= '0;
                gate_regions <= 8'd9;
                if (walk_band == 6'd0) begin
                    first_strip <= 8'(4 + HALF_RANGE);
                    first_strip_mod10 <= 4'(4 + HALF_RANGE);
                    walk_strip <= 8'(4 + HALF_RANGE);
                    walk_strip_mod10 <= 4'(4 + HALF_RANGE);
                    final_strip <= strip_limit(8'(7 + HALF_RANGE), last_strip);
                    band_address <= band_address + first_band_stride;
                    chunk_address <= band_address + first_band_stride;
                    read_address <= band_address + first_band_stride;
                end else begin
                    first_strip <= first_strip + 8'd4;
                    first_strip_mod10 <= add_mod10(first_strip_mod10, 4'd4);
                    walk_strip <= first_strip + 8'd4;
                    walk_strip_mod10 <= add_mod10(first_strip_mod10, 4'd4);
                    final_strip <= strip_limit(first_strip + 8'd7, last_strip);
                    band_address <= band_address + band_stride;
                    chunk_address <= band_address + band_stride;
                    read_address <= band_address + band_stride;
                end
            end
        end

    // descriptor queue
    logic queue_head;
    logic queue_tail;

    assign queue_write = request_taken;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            outstanding <= '0;
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
        end else if (start) begin
            outstanding <= '0;
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
        end else begin
            outstanding <= outstanding + {1'b0, queue_write} - {1'b0, queue_read};
            if (queue_write)
                queue_tail <= !queue_tail;
            if (queue_read)
                queue_head <= !queue_head;
        end

    always_ff @(posedge clk)
        if (queue_write) begin
            queue_strip_mod10[queue_tail] <= walk_strip_mod10;
            queue_chunk[queue_tail] <= walk_chunk;
            queue_chunk_end[queue_tail] <= walk_strip == final_strip;
            queue_band_end[queue_tail] <= walk_strip == final_strip && walk_chunk == last_chunk;
        end

    // data writer
    logic [5:0]  word;
    logic        word_taken;
    logic [3:0]  bytes_left;
    logic [3:0]  hold;
    logic [31:0] bytes;
    logic [9:0]  column;
    logic        slot;
    logic [19:0] bank_select;
    logic        closes_chunk;
    logic        closes_band;

    logic [3:0] head_mod10;
    logic [3:0] head_chunk;
    logic [2:0] head_bank_base;
    logic [4:0] word_bank;
    logic [9:0] word_column;
    logic       left_edge;
    logic       right_edge;

    assign read_data_ready = bytes_left <= 4'd1;
    assign word_taken = read_data_valid && read_data_ready;
    assign queue_read = word_taken && word == 6'd63;

    assign head_mod10 = queue_strip_mod10[queue_head];
    assign head_chunk = queue_chunk[queue_head];
    assign head_bank_base = head_mod10 >= 4'd5 ? 3'(head_mod10 - 4'd5) : head_mod10[2:0];
    assign word_bank = {head_bank_base, 2'b00} + {3'b000, word[5:4]};
    assign word_column = {head_chunk, word[3:0], 2'b00} + 10'd8;
    assign left_edge = head_chunk == 4'd0 && word[3:0] == 4'd0;
    assign right_edge = head_chunk == last_chunk && word[3:0] == 4'd15;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            word <= '0;
            bytes_left <= '0;
            load_band <= '0;
            load_chunks <= '0;
        end else if (start) begin
            word <= '0;
            bytes_left <= '0;
            load_band <= '0;
            load_chunks <= '0;
        end else begin
            if (bytes_left == 4'd1 && closes_chunk) begin
                if (closes_band) begin
                    load_band <= load_band + 6'd1;
                    load_chunks <= '0;
                end else
                    load_chunks <= load_chunks + 4'd1;
            end
            if (word_taken) begin
                word <= word + 6'd1;
                bytes_left <= left_edge || right_edge ? 4'd12 : 4'd4;
            end else if (bytes_left != 4'd0)
                bytes_left <= bytes_left - 4'd1;
        end

    // byte writes: eight copies of the first column before the left edge word,
    // eight of the last column after the right edge word
    always_ff @(posedge clk)
        if (word_taken) begin
            bytes <= read_data;
            column <= left_edge ? 10'd0 : word_column;
            hold <= left_edge ? 4'd8 : 4'd0;
            slot <= head_mod10 >= 4'd5;
            bank_select <= 20'd1 << word_bank;
            closes_chunk <= word == 6'd63 && queue_chunk_end[queue_head];
            closes_band <= queue_band_end[queue_head];
        end else if (bytes_left != 4'd0) begin
            column <= column + 10'd1;
            if (hold != 4'd0)
                hold <= hold - 4'd1;
            else
                bytes <= {bytes[31:24], bytes[31:8]};
        end

    assign write_enable = bytes_left != 4'd0 ? bank_select : 20'd0;
    assign write_address = {slot, column};
    assign write_data = bytes[7:0];

endmodule
