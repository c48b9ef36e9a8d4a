module paff_bus_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bus_word,

    input  logic        window_valid,
    input  logic [31:0] window_length,

    output logic        counts_valid,
    input  logic        counts_ready,
    output logic [63:0] counts
);

    logic [31:0] length;
    logic [31:0] cycles;
    logic [31:0] data_cycles;
    logic        ending;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            length <= 32'h00FFFFFF;
            cycles <= '0;
            data_cycles <= '0;
            ending <= 1'b0;
            counts_valid <= 1'b0;
            counts <= '0;
        end else begin
            if (counts_valid && counts_ready)
                counts_valid <= 1'b0;

            // the last cycle of a window is known one cycle ahead
            if (window_valid) begin
                length <= window_length;
                cycles <= '0;
                data_cycles <= '0;
                ending <= window_length <= 32'd1;
            end else if (ending) begin
                // a window that ends while the last result is still crossing is dropped
                if (!counts_valid) begin
                    counts_valid <= 1'b1;
                    counts <= {cycles + 32'd1, data_cycles + 32'(bus_word)};
                end
                cycles <= '0;
                data_cycles <= '0;
                ending <= length <= 32'd1;
            end else begin
                cycles <= cycles + 32'd1;
                data_cycles <= data_cycles + 32'(bus_word);
                ending <= {1'b0, cycles} + 33'd2 >= {1'b0, length};
            end
        end

endmodule
