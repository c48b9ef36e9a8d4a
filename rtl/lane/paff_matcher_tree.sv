module paff_matcher_tree (
    input  logic         clk,
    input  logic [63:0]  reference_column,
    input  logic [511:0] current_block,
    output logic [13:0]  sad
);

    // absolute differences as magnitude and borrow, the borrows are added back
    // as carry inputs of the adders below, so each difference costs one subtractor
    logic [7:0] magnitude [8][8];
    logic [7:0] borrow [8];

    always_ff @(posedge clk)
        for (int column = 0; column < 8; column++)
            for (int row = 0; row < 8; row++) begin
                logic [8:0] difference;
                difference = {1'b0, current_block[64 * row + 8 * column +: 8]}
                             - {1'b0, reference_column[8 * row +: 8]};
                magnitude[column][row] <= difference[7:0] ^ {8{difference[8]}};
                borrow[column][row] <= difference[8];
            end

    // column sums
    logic [8:0]  pair_sum [8][4];
    logic [9:0]  half_sum [8][2];
    logic [10:0] column_sum [8];
    logic [3:0]  borrow_b [8];
    logic [1:0]  borrow_c [8];
    logic        borrow_d [8];

    always_ff @(posedge clk)
        for (int column = 0; column < 8; column++) begin
            for (int pair = 0; pair < 4; pair++) begin
                pair_sum[column][pair] <= {1'b0, magnitude[column][2 * pair]}
                                          + {1'b0, magnitude[column][2 * pair + 1]}
                                          + {8'd0, borrow[column][2 * pair]};
                borrow_b[column][pair] <= borrow[column][2 * pair + 1];
            end
            for (int half = 0; half < 2; half++) begin
                half_sum[column][half] <= {1'b0, pair_sum[column][2 * half]}
                                          + {1'b0, pair_sum[column][2 * half + 1]}
                                          + {9'd0, borrow_b[column][half]};
                borrow_c[column][half] <= borrow_b[column][half + 2];
            end
            column_sum[column] <= {1'b0, half_sum[column][0]} + {1'b0, half_sum[column][1]}
                                  + {10'd0, borrow_c[column][0]};
            borrow_d[column] <= borrow_c[column][1];
        end

    // offset chain, the last stage holds one offset's SAD per column
    logic [13:0] partial [8];

    always_ff @(posedge clk) begin
        partial[0] <= {3'b000, column_sum[0]} + {13'd0, borrow_d[0]};
        for (int column = 1; column < 8; column++)
            partial[column] <= partial[column - 1] + {3'b000, column_sum[column]} + {13'd0, borrow_d[column]};
    end

    assign sad = partial[7];

endmodule
