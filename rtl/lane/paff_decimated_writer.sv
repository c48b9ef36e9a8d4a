module paff_decimated_writer #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        cancel,
    input  logic        buffer,
    /* verilator lint_off UNUSEDSIGNAL */
    // W is a multiple of 128
    input  logic [10:0] width,
    /* verilator lint_on UNUSEDSIGNAL */

    // staging buffer
    input  logic        chunk_valid,
    input  logic [3:0]  chunk_index,
    input  logic        chunk_final,
    output logic        chunk_written,
    output logic        read,
    output logic [3:0]  read_row,
    output logic [3:0]  read_group,
    input  logic        grant,
    input  logic [31:0] read_data,

    // memory requester
    output logic        write_request_valid,
    input  logic        write_request_ready,
    output logic [24:0] write_address,
    output logic [6:0]  write_words,
    output logic        write_data_valid,
    input  logic        write_data_ready,
    output logic [31:0] write_data,
    input  logic        write_done,

    output logic        done
);

    // decimated buffer d of lane l at 130,636,800 + (2 l + d) * 522,240 bytes
    localparam logic [24:0] BASE_WORD = 25'(32659200 + 2 * CHANNEL * 130560);
    localparam logic [24:0] BUFFER_WORDS = 25'd130560;

    typedef enum logic [1:0] {IDLE, REQUEST, DATA} phase_t;

    phase_t      phase;
    logic [24:0] band_address;
    logic [24:0] strip_address;
    logic [1:0]  strip;
    logic [6:0]  words_read;
    logic [6:0]  words_sent;
    logic        in_flight;
    logic        all_issued;
    logic [3:0]  open_writes;
    logic        send;
    logic [9:0]  decimated_width;

    assign decimated_width = width[10:1];
    assign write_words = 7'd64;
    assign write_request_valid = phase == REQUEST;
    assign send = write_data_valid && write_data_ready;

    // strip s of chunk c in band b at base + (4 b + s) Wd + 64 c words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            band_address <= '0;
            strip_address <= '0;
            write_address <= '0;
            strip <= '0;
            chunk_written <= 1'b0;
            all_issued <= 1'b0;
            done <= 1'b0;
        end else if (cancel) begin
            phase <= IDLE;
            chunk_written <= 1'b0;
            all_issued <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            phase <= IDLE;
            band_address <= buffer ? BASE_WORD + BUFFER_WORDS : BASE_WORD;
            strip <= '0;
            chunk_written <= 1'b0;
            all_issued <= 1'b0;
            done <= 1'b0;
        end else begin
            chunk_written <= 1'b0;
            done <= 1'b0;
            case (phase)
                IDLE:
                    if (all_issued && open_writes == 4'd0) begin
                        all_issued <= 1'b0;
                        done <= 1'b1;
                    end else if (chunk_valid && !chunk_written) begin
                        strip <= '0;
                        strip_address <= band_address + {15'd0, chunk_index, 6'd0};
                        write_address <= band_address + {15'd0, chunk_index, 6'd0};
                        phase <= REQUEST;
                    end
                REQUEST:
                    if (write_request_ready)
                        phase <= DATA;
                DATA:
                    if (send && words_sent == 7'd63) begin
                        strip <= strip + 2'd1;
                        strip_address <= strip_address + 25'(decimated_width);
                        write_address <= strip_address + 25'(decimated_width);
                        phase <= REQUEST;
                        if (strip == 2'd3) begin
                            chunk_written <= 1'b1;
                            phase <= IDLE;
                            if (chunk_index == width[10:7] - 4'd1)
                                band_address <= band_address + (25'(decimated_width) << 2);
                            if (chunk_final)
                                all_issued <= 1'b1;
                        end
                    end
                default: phase <= IDLE;
            endcase
        end
    end

    // staging words, one read ahead of the data register
    assign read = phase == DATA && words_read != 7'd64 && !in_flight && (!write_data_valid || send);
    assign read_row = {strip, words_read[5:4]};
    assign read_group = words_read[3:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            words_read <= '0;
            words_sent <= '0;
            in_flight <= 1'b0;
            write_data_valid <= 1'b0;
            write_data <= '0;
        end else if (cancel || phase != DATA) begin
            words_read <= '0;
            words_sent <= '0;
            in_flight <= 1'b0;
            write_data_valid <= 1'b0;
        end else begin
            in_flight <= grant;
            if (grant)
                words_read <= words_read + 7'd1;
            if (send) begin
                write_data_valid <= 1'b0;
                words_sent <= words_sent + 7'd1;
            end
            if (in_flight) begin
                write_data_valid <= 1'b1;
                write_data <= read_data;
            end
        end
    end

    // bursts written and not yet done, the picture is done after the last
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            open_writes <= '0;
        else if (cancel)
            open_writes <= '0;
        else
            open_writes <= open_writes + 4'(write_request_valid && write_request_ready) - 4'(write_done);
    end

endmodule
