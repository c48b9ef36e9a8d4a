module paff_bus_counters (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [1:0]  bus_words,

    input  logic        window_valid,
    input  logic [31:0] window_length,

    output logic        counts_valid,
    input  logic        counts_ready,
    output logic [63:0] counts
);

    logic [32:0] reload;
    logic        short_window;
    logic [31:0] cycles;
    logic [31:0] data_cycles;
    logic [32:0] remaining;
    logic        ending;

    // The cycles left in the window are counted down, so the last cycle is known one cycle
    // ahead from a compare with a constant. The count never falls below 1 before the window
    // ends, so an equal compare is enough. The reload value is kept with the window length.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            reload <= 33'h00FFFFFE;
            short_window <= 1'b0;
            cycles <= '0;
            data_cycles <= '0;
            remaining <= 33'h00FFFFFE;
            ending <= 1'b0;
            counts_valid <= 1'b0;
            counts <= '0;
        end else begin
            if (counts_valid && counts_ready)
                counts_valid <= 1'b0;

            if (window_valid) begin
                reload <= {1'b0, window_length} - 33'd1;
                short_window <= window_length <= 32'd1;
                cycles <= '0;
                data_cycles <= '0;
                remaining <= {1'b0, window_length} - 33'd1;
                ending <= window_length <= 32'd1;
            end else if (ending) begin
                // a window that ends while the last result is still crossing is dropped
                if (!counts_valid) begin
                    counts_valid <= 1'b1;
                    counts <= {cycles + 32'd1, data_cycles + 32'(bus_words)};
                end
                cycles <= '0;
                data_cycles <= '0;
                remaining <= reload;
                ending <= short_window;
            end else begin
                cycles <= cycles + 32'd1;
                data_cycles <= data_cycles + 32'(bus_words);
                remaining <= remaining - 33'd1;
                ending <= remaining == 33'd1;
            end
        end

endmodule
