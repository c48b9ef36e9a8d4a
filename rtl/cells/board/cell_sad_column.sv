module cell_sad_column #(
    parameter int WIDTH = 14
) (
    input  logic             clk,
    input  logic [63:0]      current_pixels,
    input  logic [63:0]      reference_pixels,
    input  logic [WIDTH-1:0] sum_in,
    output logic [WIDTH-1:0] sum_out
);

    // Three carry chains. Each pair chain holds two pair adders, each between
    // its two subtractors, and the tail chain holds the column adder between
    // the two half adders, so each adder takes one operand from the west and
    // one from the east. Chains fill tiles eastward, and the eastward wires
    // along a chain's row are the ones that run out.
    localparam int GROUP = 54;
    localparam int TAIL = 2 * GROUP;
    localparam int COLUMN = TAIL + 10;
    localparam int LAST_HALF = COLUMN + 11;
    localparam int ACCUMULATE = LAST_HALF + 10;
    localparam int HALVES = ACCUMULATE + WIDTH + (WIDTH + 1) % 2;
    localparam int SLICES = HALVES / 2;

    // lut contents, propagate in the upper half (D high) and generate in bits 3:0
    localparam logic [15:0] LUT_PASS = 16'h000A;
    localparam logic [15:0] LUT_PASS_INVERTED = 16'h0005;
    localparam logic [15:0] LUT_ADD = 16'h660A;
    localparam logic [15:0] LUT_ADD_INVERTED = 16'h990A;
    localparam logic [15:0] LUT_EMPTY = 16'h0000;

    // The pair adders add (A ^ B) + (C ^ D) with D as a data input. Their
    // generate must then equal the LUT itself at C = D = 0, which is A ^ B,
    // the first operand, so the parity LUT carries both conditional inversions.
    localparam logic [15:0] LUT_ADD_FOLDED = 16'h6996;

    // pair chain halves in runs of 9: even subtractor, pair adder, odd
    // subtractor, each closed by a half with zero propagate
    function automatic logic [15:0] half_init(input int index);
        if (index < TAIL) begin
            if (index % 9 == 8)
                return LUT_PASS;
            return (index % 27) / 9 == 1 ? LUT_ADD_FOLDED : LUT_ADD_INVERTED;
        end
        if (index < COLUMN)
            return index == COLUMN - 1 ? LUT_PASS : LUT_ADD;
        if (index < LAST_HALF)
            return index == LAST_HALF - 1 ? LUT_PASS : LUT_ADD;
        if (index < ACCUMULATE)
            return index == ACCUMULATE - 1 ? LUT_PASS_INVERTED : LUT_ADD;
        if (index < ACCUMULATE + WIDTH)
            return LUT_ADD_INVERTED;
        return LUT_EMPTY;
    endfunction

    logic [HALVES-1:0] half_a;
    logic [HALVES-1:0] half_b;
    logic [HALVES-1:0] half_c;
    logic [HALVES-1:0] half_d;
    logic [SLICES-1:0] carry_in;

    // the sum of the spare half and the carry out of each chain are not used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [HALVES-1:0] half_sum;
    logic [SLICES-1:0] carry_out;
    /* verilator lint_on UNUSEDSIGNAL */

    // Sums from the pair adders on are kept inverted. With each operand
    // inverted and the inverted borrow as carry in, an adder of w-bit inputs
    // gives the inverse of the true (w + 1)-bit sum, so no stage needs a LUT.
    logic [7:0] difference [8];
    logic [7:0] borrow_n;
    logic [8:0] pair_sum_n [4];
    logic [3:0] borrow_n_pair;
    logic [9:0] half_sum_n [2];
    logic [1:0] borrow_n_half;
    logic [10:0] column_sum_n;
    logic       borrow_n_column;

    // pair chains
    for (genvar pair = 0; pair < 4; pair++) begin : pairs
        localparam int FIRST = 27 * pair;
        localparam int ADDER = FIRST + 9;

        // current + ~reference + 1, the carry out is the inverted borrow
        for (genvar side = 0; side < 2; side++) begin : subtract
            localparam int PIXEL = 2 * pair + side;
            localparam int BASE = FIRST + 18 * side;

            for (genvar position = 0; position < 8; position++) begin : bits
                assign half_a[BASE + position] = current_pixels[8 * PIXEL + position];
                assign half_b[BASE + position] = reference_pixels[8 * PIXEL + position];
            end

            assign half_a[BASE + 8] = side == 0 ? borrow_n[2 * pair] : 1'b1;
            assign half_b[BASE + 8] = 1'b0;
        end

        // sum of the inverted magnitudes
        for (genvar position = 0; position < 8; position++) begin : bits
            assign half_a[ADDER + position] = difference[2 * pair][position];
            assign half_b[ADDER + position] = borrow_n[2 * pair];
            assign half_c[ADDER + position] = difference[2 * pair + 1][position];
            assign half_d[ADDER + position] = borrow_n[2 * pair + 1];
        end

        assign half_a[ADDER + 8] = 1'b1;
        assign half_b[ADDER + 8] = 1'b0;
    end

    // half sums, the first takes its borrow through the chain input
    for (genvar half = 0; half < 2; half++) begin : halves
        localparam int FIRST = half == 0 ? TAIL : LAST_HALF;

        for (genvar position = 0; position < 9; position++) begin : bits
            assign half_a[FIRST + position] = pair_sum_n[2 * half][position];
            assign half_b[FIRST + position] = pair_sum_n[2 * half + 1][position];
        end
    end

    assign half_a[COLUMN - 1] = borrow_n_half[0];
    assign half_b[COLUMN - 1] = 1'b0;

    // column sum
    for (genvar position = 0; position < 10; position++) begin : column
        assign half_a[COLUMN + position] = half_sum_n[0][position];
        assign half_b[COLUMN + position] = half_sum_n[1][position];
    end

    assign half_a[LAST_HALF - 1] = borrow_n_pair[1];
    assign half_b[LAST_HALF - 1] = 1'b0;

    // the half closing the second half sum starts the running sum with the
    // true borrow
    assign half_a[ACCUMULATE - 1] = borrow_n_column;
    assign half_b[ACCUMULATE - 1] = 1'b0;

    // sum_in + column sum + borrow, back in true form
    for (genvar position = 0; position < WIDTH; position++) begin : accumulate
        assign half_a[ACCUMULATE + position] = sum_in[position];
        if (position < 11) begin : column_bit
            assign half_b[ACCUMULATE + position] = column_sum_n[position];
        end else begin : zero
            assign half_b[ACCUMULATE + position] = 1'b1;
        end
    end

    if (WIDTH % 2 == 0) begin : spare
        assign half_a[HALVES - 1] = 1'b0;
        assign half_b[HALVES - 1] = 1'b0;
    end

    // C and D of every half outside the pair adders
    for (genvar index = 0; index < HALVES; index++) begin : constants
        if (index >= TAIL || index % 27 / 9 != 1 || index % 9 == 8) begin : tied
            assign half_c[index] = 1'b0;
            assign half_d[index] = 1'b1;
        end
    end

    // Each chain takes its first carry at CIN. The packer feeds it through a
    // cell of its own, two LUT positions a chain.
    for (genvar slice = 0; slice < SLICES; slice++) begin : chain
        if (slice == 0 || slice == GROUP / 2) begin : pair_start
            assign carry_in[slice] = 1'b1;
        end else if (slice == TAIL / 2) begin : tail_start
            assign carry_in[slice] = borrow_n_pair[0];
        end else begin : link
            assign carry_in[slice] = carry_out[slice - 1];
        end
    end

    for (genvar slice = 0; slice < SLICES; slice++) begin : slices
        CCU2C #(
            .INIT0     (half_init(2 * slice)),
            .INIT1     (half_init(2 * slice + 1)),
            .INJECT1_0 ("NO"),
            .INJECT1_1 ("NO")
        ) carry_cell (
            .CIN  (carry_in[slice]),
            .A0   (half_a[2 * slice]),
            .B0   (half_b[2 * slice]),
            .C0   (half_c[2 * slice]),
            .D0   (half_d[2 * slice]),
            .A1   (half_a[2 * slice + 1]),
            .B1   (half_b[2 * slice + 1]),
            .C1   (half_c[2 * slice + 1]),
            .D1   (half_d[2 * slice + 1]),
            .S0   (half_sum[2 * slice]),
            .S1   (half_sum[2 * slice + 1]),
            .COUT (carry_out[slice])
        );
    end

    // stage registers, same timing as the silicon slice
    always_ff @(posedge clk) begin
        for (int pixel = 0; pixel < 8; pixel++) begin
            difference[pixel] <= half_sum[27 * (pixel / 2) + 18 * (pixel % 2) +: 8];
            borrow_n[pixel] <= half_sum[27 * (pixel / 2) + 18 * (pixel % 2) + 8];
        end
        for (int pair = 0; pair < 4; pair++) begin
            pair_sum_n[pair] <= half_sum[27 * pair + 9 +: 9];
            borrow_n_pair[pair] <= borrow_n[2 * pair + 1];
        end
        half_sum_n[0] <= half_sum[TAIL +: 10];
        half_sum_n[1] <= half_sum[LAST_HALF +: 10];
        for (int half = 0; half < 2; half++)
            borrow_n_half[half] <= borrow_n_pair[half + 2];
        column_sum_n <= half_sum[COLUMN +: 11];
        borrow_n_column <= borrow_n_half[1];
        sum_out <= half_sum[ACCUMULATE +: WIDTH];
    end

endmodule
