module paff_picture_reader #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,
    input  logic        cancel,
    input  logic [4:0]  slot,
    input  logic [10:0] width,
    input  logic [10:0] height,

    output logic        read_request_valid,
    input  logic        read_request_ready,
    output logic [24:0] read_address,
    output logic [6:0]  read_words,
    input  logic        read_data_valid,
    input  logic        read_data_ready,

    output logic        done,
    output logic [4:0]  state
);

    localparam int MAX_OPEN_BURSTS = 4;

    typedef enum logic [1:0] {IDLE, SETUP, ISSUE, DRAIN} phase_t;

    phase_t      phase;
    logic [5:0]  slot_index;
    logic [24:0] slot_base;
    logic [24:0] chunk_address;
    logic [10:0] rows_left;
    logic [4:0]  row;
    logic [3:0]  chunk;
    logic [2:0]  open_bursts;
    logic [4:0]  words_received;
    logic        burst_received;
    logic        taken;
    logic        last_row;
    logic        last_chunk;
    logic        last_band;

    // slot base in words, (21 c + s) * 518,400
    assign slot_index = 6'(21 * CHANNEL) + {1'b0, slot};
    assign slot_base = (25'(slot_index) << 19) - (25'(slot_index) << 12) - (25'(slot_index) << 10)
                     - (25'(slot_index) << 9) - (25'(slot_index) << 8);

    assign read_words = 7'd32;
    assign read_request_valid = phase == ISSUE && open_bursts < 3'(MAX_OPEN_BURSTS);
    assign taken = read_request_valid && read_request_ready;
    assign burst_received = read_data_valid && read_data_ready && words_received == 5'd31;
    assign last_row = rows_left <= 11'd32 ? row == 5'(rows_left - 11'd1) : row == 5'd31;
    assign last_chunk = chunk == width[10:7] - 4'd1;
    assign last_band = rows_left <= 11'd32;
    assign state = {open_bursts, phase};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= IDLE;
            read_address <= '0;
            chunk_address <= '0;
            rows_left <= '0;
            row <= '0;
            chunk <= '0;
            done <= 1'b0;
        end else if (cancel) begin
            phase <= IDLE;
            done <= 1'b0;
        end else begin
            done <= 1'b0;
            case (phase)
                IDLE:
                    if (start)
                        phase <= SETUP;
                SETUP: begin
                    read_address <= slot_base;
                    chunk_address <= slot_base;
                    rows_left <= height;
                    row <= '0;
                    chunk <= '0;
                    phase <= ISSUE;
                end
                ISSUE:
                    if (taken) begin
                        if (!last_row) begin
                            row <= row + 5'd1;
                            read_address <= read_address + 25'(width[10:2]);
                        end else if (!last_chunk) begin
                            row <= '0;
                            chunk <= chunk + 4'd1;
                            chunk_address <= chunk_address + 25'd32;
                            read_address <= chunk_address + 25'd32;
                        end else if (!last_band) begin
                            // next band starts 32 rows below this band's first row
                            row <= '0;
                            chunk <= '0;
                            rows_left <= rows_left - 11'd32;
                            chunk_address <= chunk_address - 25'(width[10:2]) + 25'd32 + (25'(width) << 3);
                            read_address <= chunk_address - 25'(width[10:2]) + 25'd32 + (25'(width) << 3);
                        end else begin
                            phase <= DRAIN;
                        end
                    end
                DRAIN:
                    if (open_bursts == 3'd0 || (open_bursts == 3'd1 && burst_received)) begin
                        done <= 1'b1;
                        phase <= IDLE;
                    end
                default: phase <= IDLE;
            endcase
        end
    end

    // bursts requested and not yet received whole
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open_bursts <= '0;
            words_received <= '0;
        end else if (cancel) begin
            open_bursts <= '0;
            words_received <= '0;
        end else begin
            open_bursts <= open_bursts + 3'(taken) - 3'(burst_received);
            if (read_data_valid && read_data_ready)
                words_received <= words_received + 5'd1;
        end
    end

endmodule
