module paff_filter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        cancel,
    /* verilator lint_off UNUSEDSIGNAL */
    // only the chunk count W / 128 is used
    input  logic [10:0] width,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [10:0] height,
    input  logic [31:0] h_taps,
    input  logic [31:0] v_taps,

    // full-resolution words
    input  logic        data_valid,
    output logic        data_ready,
    input  logic [31:0] data,

    // staging buffer
    input  logic [1:0]  buffer_busy,
    output logic        chunk_begin,
    output logic        chunk_buffer,
    output logic [5:0]  chunk_band,
    output logic [3:0]  chunk_index,
    output logic [4:0]  chunk_rows,
    output logic        chunk_final,
    output logic        chunk_done,
    output logic        chunk_done_buffer,
    output logic        stage_write,
    output logic [8:0]  stage_address,
    output logic [31:0] stage_data,

    output logic [4:0]  state
);

    typedef struct packed {
        logic       buffer;
        logic [5:0] band;
        logic [3:0] chunk;
        logic [4:0] row;
        logic [5:0] column;
        logic       last;
    } position_t;

    // input counters
    logic        running;
    logic [4:0]  word;
    logic [4:0]  row;
    logic [3:0]  chunk;
    logic [5:0]  band;
    logic [10:0] rows_left;
    logic        buffer;
    logic        last_word;
    logic        last_row;
    logic        last_chunk;
    logic        last_band;
    logic        accept;

    // horizontal window
    logic        loaded;
    logic        phase;
    logic [31:0] current;
    logic [15:0] previous;
    position_t   current_position;
    logic        carry_fetched;
    logic [15:0] carry_data;

    assign last_word = word == 5'd31;
    assign last_band = rows_left <= 11'd32;
    assign last_row = last_band ? row == 5'(rows_left - 11'd1) : row == 5'd31;
    assign last_chunk = chunk == width[10:7] - 4'd1;

    // a chunk starts only into a free staging buffer, a row only after its carry is read
    always_comb begin
        data_ready = running && (!loaded || phase);
        if (word == 5'd0 && !carry_fetched)
            data_ready = 1'b0;
        if (word == 5'd0 && row == 5'd0 && buffer_busy[buffer])
            data_ready = 1'b0;
    end
    assign accept = data_valid && data_ready;

    assign chunk_begin = accept && word == 5'd0 && row == 5'd0;
    assign chunk_buffer = buffer;
    assign chunk_band = band;
    assign chunk_index = chunk;
    assign chunk_rows = last_band ? rows_left[5:1] : 5'd16;
    assign chunk_final = last_band && last_chunk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            word <= '0;
            row <= '0;
            chunk <= '0;
            band <= '0;
            rows_left <= '0;
            buffer <= 1'b0;
        end else if (cancel) begin
            running <= 1'b0;
        end else if (start) begin
            running <= 1'b1;
            word <= '0;
            row <= '0;
            chunk <= '0;
            band <= '0;
            rows_left <= height;
            buffer <= 1'b0;
        end else if (accept) begin
            word <= word + 5'd1;
            if (last_word) begin
                row <= row + 5'd1;
                if (last_row) begin
                    row <= '0;
                    buffer <= !buffer;
                    chunk <= chunk + 4'd1;
                    if (last_chunk) begin
                        chunk <= '0;
                        band <= band + 6'd1;
                        rows_left <= rows_left - 11'd32;
                        if (last_band)
                            running <= 1'b0;
                    end
                end
            end
        end
    end

    // two input pixels per row carried from one chunk to the next
    logic carry_read;

    assign carry_read = running && word == 5'd0 && !carry_fetched;

    cell_ram_dp #(.WIDTH(16), .DEPTH(32)) carry_memory (
        .write_clk(clk),
        .write_enable(accept && last_word),
        .write_address(row),
        .write_data(data[31:16]),
        .read_clk(clk),
        .read_enable(carry_read),
        .read_address(row),
        .read_data(carry_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            carry_fetched <= 1'b0;
        else if (cancel || start)
            carry_fetched <= 1'b0;
        else if (carry_read)
            carry_fetched <= 1'b1;
        else if (accept && word == 5'd0)
            carry_fetched <= 1'b0;
    end

    // word register, two outputs per word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
            phase <= 1'b0;
            current <= '0;
            previous <= '0;
            current_position <= '0;
        end else if (cancel) begin
            loaded <= 1'b0;
            phase <= 1'b0;
        end else begin
            if (loaded && !phase)
                phase <= 1'b1;
            else if (loaded && phase && !accept)
                loaded <= 1'b0;
            if (accept) begin
                loaded <= 1'b1;
                phase <= 1'b0;
                current <= data;
                if (word != 5'd0)
                    previous <= current[31:16];
                else if (chunk == 4'd0)
                    previous <= {data[7:0], data[7:0]};
                else
                    previous <= carry_data;
                current_position <= {buffer, band, chunk, row, word, 1'b0, last_word && last_row};
            end
        end
    end

    // The pipeline clock runs while a word is loaded or any stage holds a
    // pixel. The enable is a register, so it is set a cycle ahead from the
    // accepted word and the valid flags. It resets to 1, so the gated
    // registers see clock edges while the reset is asserted.
    logic filter_active;
    logic filter_clk;
    logic filter_enable;
    logic pipeline_busy;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            filter_active <= 1'b1;
        else
            filter_active <= accept || loaded || pipeline_busy;

    cell_clock_gate filter_gate (
        .clk,
        .enable(filter_active),
        .test_enable(1'b0),
        .gated_clk(filter_clk),
        .clk_enable(filter_enable)
    );

    // horizontal pass
    logic        h1_valid;
    logic [3:0][7:0] h1_pixel;
    position_t   h1_position;
    logic        h2_valid;
    logic [3:0][16:0] h2_product;
    position_t   h2_position;
    logic        h3_valid;
    logic [7:0]  h3_value;
    position_t   h3_position;

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
            h2_valid <= 1'b0;
            h3_valid <= 1'b0;
        end else if (filter_enable && cancel) begin
            h1_valid <= 1'b0;
            h2_valid <= 1'b0;
            h3_valid <= 1'b0;
        end else if (filter_enable) begin
            h1_valid <= loaded;
            h2_valid <= h1_valid;
            h3_valid <= h2_valid;
        end
    end

    always_ff @(posedge filter_clk)
        if (filter_enable) begin
            if (!phase) begin
                h1_pixel[0] <= previous[7:0];
                h1_pixel[1] <= previous[15:8];
                h1_pixel[2] <= current[7:0];
                h1_pixel[3] <= current[15:8];
            end else begin
                h1_pixel[0] <= current[7:0];
                h1_pixel[1] <= current[15:8];
                h1_pixel[2] <= current[23:16];
                h1_pixel[3] <= current[31:24];
            end
            h1_position <= current_position;
            h1_position.column[0] <= phase;
            h1_position.last <= current_position.last && phase;

            for (int k = 0; k < 4; k++)
                h2_product[k] <= $signed(h_taps[8*k +: 8]) * $signed({1'b0, h1_pixel[k]});
            h2_position <= h1_position;

            h3_value <= round_clip(h2_product[0], h2_product[1], h2_product[2], h2_product[3]);
            h3_position <= h2_position;
        end

    // vertical pass, field row i = row[4:1] of field row[0], outputs on odd i
    logic        odd_row;
    logic [10:0] history_address;
    logic [6:0]  even_address;
    logic [15:0] history_data;
    logic [7:0]  even_data;
    logic        v1_valid;
    logic        v1_odd;
    logic [7:0]  v1_value;
    position_t   v1_position;
    logic [3:0][7:0] v1_rows;
    logic        v2_valid;
    logic [3:0][7:0] v2_rows;
    position_t   v2_position;
    logic        v3_valid;
    logic [3:0][16:0] v3_product;
    position_t   v3_position;
    logic        v4_valid;
    logic [7:0]  v4_value;
    /* verilator lint_off UNUSEDSIGNAL */
    // band and chunk are not needed after the history address
    position_t   v4_position;
    /* verilator lint_on UNUSEDSIGNAL */

    assign odd_row = h3_position.row[1];
    assign history_address = {h3_position.row[0], h3_position.chunk, h3_position.column};
    assign even_address = {h3_position.row[0], h3_position.column};

    // two filtered rows per field at full width, kept across bands
    cell_ram_dp #(.WIDTH(16), .DEPTH(2048)) history_memory (
        .write_clk(clk),
        .write_enable(v1_valid && v1_odd),
        .write_address({v1_position.row[0], v1_position.chunk, v1_position.column}),
        .write_data({v1_value, even_data}),
        .read_clk(clk),
        .read_enable(h3_valid && odd_row),
        .read_address(history_address),
        .read_data(history_data)
    );

    cell_ram_dp #(.WIDTH(8), .DEPTH(128)) even_memory (
        .write_clk(clk),
        .write_enable(h3_valid && !odd_row),
        .write_address(even_address),
        .write_data(h3_value),
        .read_clk(clk),
        .read_enable(h3_valid && odd_row),
        .read_address(even_address),
        .read_data(even_data)
    );

    // rows above the picture repeat field row 0
    always_comb begin
        if (v1_position.band == 6'd0 && v1_position.row[4:2] == 3'd0) begin
            v1_rows[0] = even_data;
            v1_rows[1] = even_data;
        end else begin
            v1_rows[0] = history_data[7:0];
            v1_rows[1] = history_data[15:8];
        end
        v1_rows[2] = even_data;
        v1_rows[3] = v1_value;
    end

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
            v3_valid <= 1'b0;
            v4_valid <= 1'b0;
        end else if (filter_enable && cancel) begin
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
            v3_valid <= 1'b0;
            v4_valid <= 1'b0;
        end else if (filter_enable) begin
            v1_valid <= h3_valid;
            v2_valid <= v1_valid && v1_odd;
            v3_valid <= v2_valid;
            v4_valid <= v3_valid;
        end
    end

    always_ff @(posedge filter_clk)
        if (filter_enable) begin
            v1_odd <= odd_row;
            v1_value <= h3_value;
            v1_position <= h3_position;

            v2_rows <= v1_rows;
            v2_position <= v1_position;

            for (int k = 0; k < 4; k++)
                v3_product[k] <= $signed(v_taps[8*k +: 8]) * $signed({1'b0, v2_rows[k]});
            v3_position <= v2_position;

            v4_value <= round_clip(v3_product[0], v3_product[1], v3_product[2], v3_product[3]);
            v4_position <= v3_position;
        end

    assign pipeline_busy = h1_valid || h2_valid || h3_valid || v1_valid || v2_valid || v3_valid || v4_valid;

    // four outputs to a staging word, output row 2m + f
    logic [23:0] assembled;

    always_ff @(posedge filter_clk or negedge rst_n) begin
        if (!rst_n) begin
            assembled <= '0;
            stage_write <= 1'b0;
            stage_address <= '0;
            stage_data <= '0;
            chunk_done <= 1'b0;
            chunk_done_buffer <= 1'b0;
        end else if (filter_enable) begin
            stage_write <= 1'b0;
            chunk_done <= 1'b0;
            if (v4_valid && !cancel) begin
                assembled <= {v4_value, assembled[23:8]};
                if (v4_position.column[1:0] == 2'd3) begin
                    stage_write <= 1'b1;
                    stage_address <= {v4_position.buffer, v4_position.row[4:2], v4_position.row[0],
                                      v4_position.column[5:2]};
                    stage_data <= {v4_value, assembled};
                end
                chunk_done <= v4_position.last;
                chunk_done_buffer <= v4_position.buffer;
            end
        end
    end

    assign state = {running, loaded, phase, carry_fetched, h3_valid || v4_valid};

    function automatic logic [7:0] round_clip(input logic [16:0] a, input logic [16:0] b,
                                              input logic [16:0] c, input logic [16:0] d);
        logic signed [19:0] sum;
        sum = 20'($signed(a)) + 20'($signed(b)) + 20'($signed(c)) + 20'($signed(d)) + 20'sd32;
        sum = sum >>> 6;
        if (sum < 0)
            return 8'd0;
        else if (sum > 20'sd255)
            return 8'd255;
        else
            return sum[7:0];
    endfunction

endmodule
