module paff_result_buffer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cancel,

    // cost unit
    input  logic        write_valid,
    output logic        write_ready,
    input  logic [31:0] write_data,
    input  logic        close_valid,
    output logic        close_ready,
    input  logic [12:0] close_words,

    // result stream
    output logic        record_ready,
    output logic [12:0] record_words,
    input  logic        record_start,
    input  logic        record_read,
    output logic [31:0] record_data
);

    logic [12:0] write_pointer;
    logic [12:0] read_pointer;
    logic [12:0] record_base;

    // full when every word written is still unsent
    assign write_ready = !(write_pointer[12] != read_pointer[12]
                           && write_pointer[11:0] == read_pointer[11:0]);

    // one complete record waits at most, the next one is closed after it is taken
    assign close_ready = !record_ready || record_start;

    cell_ram_dp #(.WIDTH(32), .DEPTH(4096)) record_memory (
        .write_clk(clk),
        .write_enable(write_valid && write_ready),
        .write_address(write_pointer[11:0]),
        .write_data(write_data),
        .read_clk(clk),
        .read_enable(record_read),
        .read_address(read_pointer[11:0]),
        .read_data(record_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            record_base <= '0;
            record_ready <= 1'b0;
            record_words <= '0;
        end else begin
            if (cancel)
                write_pointer <= record_base;
            else if (write_valid && write_ready)
                write_pointer <= write_pointer + 13'd1;
            if (record_read)
                read_pointer <= read_pointer + 13'd1;
            if (record_start)
                record_ready <= 1'b0;
            if (close_valid && close_ready && !cancel) begin
                record_ready <= 1'b1;
                record_words <= close_words;
                record_base <= write_pointer;
            end
        end
    end

endmodule
