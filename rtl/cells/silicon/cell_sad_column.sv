module cell_sad_column #(
    parameter int WIDTH = 14
) (
    input  logic             clk,
    input  logic [63:0]      current_pixels,
    input  logic [63:0]      reference_pixels,
    input  logic [WIDTH-1:0] sum_in,
    output logic [WIDTH-1:0] sum_out
);

    // absolute differences as magnitude and borrow, the borrows are added back
    // as carry inputs of the adders below, so each difference costs one subtractor
    logic [7:0] magnitude [8];
    logic [7:0] borrow;

    always_ff @(posedge clk)
        for (int pixel = 0; pixel < 8; pixel++) begin
            logic [8:0] difference;
            difference = {1'b0, current_pixels[8 * pixel +: 8]} - {1'b0, reference_pixels[8 * pixel +: 8]};
            magnitude[pixel] <= difference[7:0] ^ {8{difference[8]}};
            borrow[pixel] <= difference[8];
        end

    // column sum
    logic [8:0]  pair_sum [4];
    logic [9:0]  half_sum [2];
    logic [10:0] column_sum;
    logic [3:0]  borrow_pair;
    logic [1:0]  borrow_half;
    logic        borrow_column;

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            pair_sum[pair] <= {1'b0, magnitude[2 * pair]} + {1'b0, magnitude[2 * pair + 1]}
                              + {8'd0, borrow[2 * pair]};
            borrow_pair[pair] <= borrow[2 * pair + 1];
        end
        for (int half = 0; half < 2; half++) begin
            half_sum[half] <= {1'b0, pair_sum[2 * half]} + {1'b0, pair_sum[2 * half + 1]}
                              + {9'd0, borrow_pair[half]};
            borrow_half[half] <= borrow_pair[half + 2];
        end
        column_sum <= {1'b0, half_sum[0]} + {1'b0, half_sum[1]} + {10'd0, borrow_half[0]};
        borrow_column <= borrow_half[1];
    end

    // running sum
    always_ff @(posedge clk)
        sum_out <= sum_in + WIDTH'(column_sum) + WIDTH'(borrow_column);

endmodule
