module paff_matcher_tree (
    input  logic         clk,
    input  logic [63:0]  reference_column,
    input  logic [511:0] current_block,
    output logic [13:0]  sad
);

    // offset chain, column c adds its SAD one cycle after column c - 1, so the
    // last stage holds one offset's SAD per column
    logic [13:0] partial [9];

    assign partial[0] = '0;

    for (genvar column = 0; column < 8; column++) begin : columns
        // wide enough for the SAD of columns 0 to c, at most 2,040 each
        localparam int WIDTH = $clog2(2040 * (column + 1) + 1);

        logic [63:0]      current_pixels;
        logic [WIDTH-1:0] sum_out;

        for (genvar row = 0; row < 8; row++) begin : rows
            assign current_pixels[8 * row +: 8] = current_block[64 * row + 8 * column +: 8];
        end

        cell_sad_column #(.WIDTH(WIDTH)) adder (
            .clk,
            .current_pixels,
            .reference_pixels (reference_column),
            .sum_in           (partial[column][WIDTH-1:0]),
            .sum_out
        );

        assign partial[column + 1] = 14'(sum_out);
    end

    assign sad = partial[8];

endmodule
