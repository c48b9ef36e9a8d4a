module logic_depth_stage (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] word,
    input  logic [15:0] select,
    output logic        parity
);
    // each kept level is one LUT4 of four nets of the level before, so the parity is three LUT4
    // levels deep and its enable two
    (* keep *) logic [15:0] first_level;
    (* keep *) logic [3:0]  second_level;
    (* keep *) logic [3:0]  select_level;

    always_comb begin
        for (int index = 0; index < 16; index++)
            first_level[index] = ^word[4 * index +: 4];
        for (int index = 0; index < 4; index++) begin
            second_level[index] = ^first_level[4 * index +: 4];
            select_level[index] = ^select[4 * index +: 4];
        end
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            parity <= 1'b0;
        else if (^select_level)
            parity <= ^second_level;
endmodule

module logic_depth (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [63:0] data,
    input  logic [7:0]  first,
    input  logic [7:0]  second,
    output logic        parity,
    output logic        echo,
    output logic [7:0]  sum
);
    logic [63:0] word;
    logic [15:0] select;
    logic [7:0]  first_held, second_held;

    always_ff @(posedge clk) begin
        word <= data;
        select <= data[15:0] ^ data[63:48];
        first_held <= first;
        second_held <= second;
        sum <= first_held + second_held;
        echo <= parity;
    end

    logic_depth_stage stage (.clk, .rst_n, .word, .select, .parity);
endmodule
