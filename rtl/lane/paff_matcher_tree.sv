module paff_matcher_tree (
    input  logic         clk,
    input  logic [63:0]  reference,
    input  logic [511:0] current,
    output logic [13:0]  sad
);

    // absolute differences as magnitude and borrow, the borrows are added
    // back as a count so that each difference costs one subtractor
    logic [7:0] magnitude [8][8];
    logic [7:0] borrow [8];

    always_ff @(posedge clk)
        for (int column = 0; column < 8; column++)
            for (int row = 0; row < 8; row++) begin
                logic [8:0] difference;
                difference = {1'b0, current[64 * row + 8 * column +: 8]} - {1'b0, reference[8 * row +: 8]};
                magnitude[column][row] <= difference[7:0] ^ {8{difference[8]}};
                borrow[column][row] <= difference[8];
            end

    // column sums
    logic [8:0]  pair_sum [8][4];
    logic [3:0]  borrow_count [8];
    logic [9:0]  upper_sum [8];
    logic [10:0] lower_sum [8];
    logic [10:0] column_sum [8];

    function automatic logic [3:0] count_ones(input logic [7:0] bits);
        logic [3:0] count;
        count = '0;
        for (int i = 0; i < 8; i++)
            count = count + {3'b000, bits[i]};
        return count;
    endfunction

    always_ff @(posedge clk)
        for (int column = 0; column < 8; column++) begin
            for (int pair = 0; pair < 4; pair++)
                pair_sum[column][pair] <= {1'b0, magnitude[column][2 * pair]}
                                          + {1'b0, magnitude[column][2 * pair + 1]};
            borrow_count[column] <= count_ones(borrow[column]);
            upper_sum[column] <= {1'b0, pair_sum[column][0]} + {1'b0, pair_sum[column][1]};
            lower_sum[column] <= {2'b00, pair_sum[column][2]} + {2'b00, pair_sum[column][3]}
                                 + {7'd0, borrow_count[column]};
            column_sum[column] <= {1'b0, upper_sum[column]} + lower_sum[column];
        end

    // offset chain, the last stage holds one offset's SAD per column
    logic [13:0] partial [8];

    always_ff @(posedge clk) begin
        partial[0] <= {3'b000, column_sum[0]};
        for (int column = 1; column < 8; column++)
            partial[column] <= partial[column - 1] + {3'b000, column_sum[column]};
    end

    assign sad = partial[7];

endmodule
