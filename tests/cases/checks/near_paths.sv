module near_paths_parity #(
    parameter int WIDTH = 64
) (
    input  logic [WIDTH-1:0] word,
    output logic             parity
);
    // every kept level is one LUT4 of four nets of the level before, so 64 bits are three LUT4
    // levels deep and 16 bits two
    (* keep *) logic [WIDTH/4-1:0]  first_level;
    (* keep *) logic [WIDTH/16-1:0] second_level;

    always_comb begin
        for (int index = 0; index < WIDTH / 4; index++)
            first_level[index] = ^word[4 * index +: 4];
        for (int index = 0; index < WIDTH / 16; index++)
            second_level[index] = ^first_level[4 * index +: 4];
    end

    assign parity = ^second_level;
endmodule

module near_paths (
    input  logic        memory_clk,
    input  logic        core_clk,
    input  logic        reset,
    input  logic [63:0] data,
    input  logic [7:0]  first,
    input  logic [7:0]  second,
    output logic        slow_a,
    output logic        slow_b,
    output logic        fast,
    output logic        top,
    output logic        cleared,
    output logic        crossed,
    output logic        core_top
);
    logic [63:0] word_a, word_b;
    logic [7:0]  first_held, second_held, core_first, core_second;
    logic [8:0]  sum, core_sum;
    logic        parity_a, parity_b, parity_fast, reset_held;

    near_paths_parity #(.WIDTH(64)) tree_a (.word(word_a), .parity(parity_a));
    near_paths_parity #(.WIDTH(64)) tree_b (.word(word_b), .parity(parity_b));
    near_paths_parity #(.WIDTH(16)) tree_fast (.word(word_a[15:0]), .parity(parity_fast));

    // only the top bit of each sum is read, so both chains carry the same arcs
    assign sum = first_held + second_held;
    assign core_sum = core_first + core_second;

    always_ff @(posedge memory_clk) begin
        word_a <= data;
        word_b <= word_a;
        first_held <= first;
        second_held <= second;
        slow_a <= parity_a;
        slow_b <= parity_b;
        fast <= parity_fast;
        top <= sum[8];
        reset_held <= reset;
    end

    always_ff @(posedge memory_clk or posedge reset_held)
        if (reset_held)
            cleared <= 1'b0;
        else
            cleared <= fast;

    always_ff @(posedge core_clk) begin
        core_first <= first;
        core_second <= second;
        core_top <= core_sum[8];
        crossed <= slow_a;
    end
endmodule
