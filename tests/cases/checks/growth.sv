module growth_tree #(
    parameter int WIDTH = 16,
    parameter bit EMPTY = 1'b0
) (
    input  logic             clk,
    input  logic [7:0]       reference_pixel,
    input  logic [7:0]       current_pixel,
    output logic [WIDTH-1:0] sad
);

    if (EMPTY) begin : empty
        assign sad = '0;
    end else begin : sum
        logic [7:0]       difference;
        logic [WIDTH-1:0] total;

        always_ff @(posedge clk)
            difference <= reference_pixel > current_pixel ? reference_pixel - current_pixel
                                                          : current_pixel - reference_pixel;

        assign total = sad + WIDTH'(difference);

        always_ff @(posedge clk)
            sad <= total;
    end

endmodule

module growth_window (
    input  logic       clk,
    input  logic       write_enable,
    input  logic [9:0] write_address,
    input  logic [7:0] write_data,
    input  logic [9:0] read_address,
    output logic [7:0] read_data
);

    logic [7:0] rows [1024];

    always_ff @(posedge clk) begin
        if (write_enable)
            rows[write_address] <= write_data;
        read_data <= rows[read_address];
    end

endmodule

module growth_loader #(
    parameter int RANGE_FIELD_Y = 4
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       data_valid,
    output logic       write_enable,
    output logic [9:0] write_address
);

    logic [5:0] row;
    logic [3:0] column;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            row <= '0;
            column <= '0;
        end else if (data_valid) begin
            column <= column + 4'd1;
            if (column == 4'd15)
                row <= row == 6'(4 * RANGE_FIELD_Y + 15) ? 6'd0 : row + 6'd1;
        end

    assign write_enable = data_valid;
    assign write_address = {row, column};

endmodule

module growth_cost #(
    parameter int WIDTH = 16,
    parameter int RANGE_FIELD_Y = 4
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [4:0]       step,
    input  logic [7:0]       lambda,
    input  logic [WIDTH-1:0] sad,
    output logic [WIDTH-1:0] best
);

    logic [4:0]       distance;
    logic [WIDTH-1:0] cost;

    assign distance = step > 5'(2 * RANGE_FIELD_Y) ? step - 5'(2 * RANGE_FIELD_Y) : 5'(2 * RANGE_FIELD_Y) - step;
    assign cost = sad + WIDTH'(lambda * distance);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            best <= '1;
        else if (step == 5'd0)
            best <= cost;
        else if (cost < best)
            best <= cost;

endmodule

module growth_search #(
    parameter int RANGE_FIELD_Y = 4,
    parameter int TREE_WIDTH = 16,
    parameter bit EMPTY_TREE = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       data_valid,
    input  logic [7:0] data,
    input  logic [7:0] lambda,
    output logic [7:0] result
);

    localparam int STEPS = 2 * (2 * RANGE_FIELD_Y + 1);

    // step sequencer
    logic [4:0] step;
    logic [4:0] column;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            step <= '0;
            column <= '0;
        end else begin
            column <= column == 5'd23 ? 5'd0 : column + 5'd1;
            if (column == 5'd23)
                step <= step == 5'(STEPS - 1) ? 5'd0 : step + 5'd1;
        end

    // window and loader
    logic       write_enable;
    logic [9:0] write_address;
    logic [7:0] reference_pixel;

    growth_loader #(.RANGE_FIELD_Y(RANGE_FIELD_Y)) loader (
        .clk, .rst_n, .data_valid, .write_enable, .write_address);

    growth_window window (
        .clk, .write_enable, .write_address, .write_data(data),
        .read_address({step, column}), .read_data(reference_pixel));

    // trees
    logic [7:0]            current_pixel;
    logic [TREE_WIDTH-1:0] sad_upper;
    logic [TREE_WIDTH-1:0] sad_lower;
    logic [TREE_WIDTH-1:0] sad_top;
    logic [TREE_WIDTH-1:0] sad_bottom;

    always_ff @(posedge clk)
        current_pixel <= data;

    growth_tree #(.WIDTH(TREE_WIDTH)) upper_tree (
        .clk, .reference_pixel, .current_pixel, .sad(sad_upper));
    growth_tree #(.WIDTH(TREE_WIDTH)) lower_tree (
        .clk, .reference_pixel(reference_pixel ^ 8'h5a), .current_pixel, .sad(sad_lower));
    growth_tree #(.WIDTH(TREE_WIDTH)) top_tree (
        .clk, .reference_pixel(reference_pixel ^ 8'h33), .current_pixel, .sad(sad_top));
    growth_tree #(.WIDTH(TREE_WIDTH), .EMPTY(EMPTY_TREE)) bottom_tree (
        .clk, .reference_pixel(reference_pixel ^ 8'hc3), .current_pixel, .sad(sad_bottom));

    // cost loop
    logic [TREE_WIDTH-1:0] best;

    growth_cost #(.WIDTH(TREE_WIDTH), .RANGE_FIELD_Y(RANGE_FIELD_Y)) cost (
        .clk, .rst_n, .step, .lambda, .sad(sad_upper ^ sad_lower ^ sad_top ^ sad_bottom), .best);

    always_ff @(posedge clk)
        result <= best[TREE_WIDTH-1 -: 8] ^ best[7:0];

endmodule

module growth_lane #(
    parameter int RANGE_FIELD_Y = 4,
    parameter int TREE_WIDTH = 16,
    parameter bit EMPTY_TREE = 1'b0
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       data_valid,
    input  logic [7:0] data,
    input  logic [7:0] lambda,
    output logic [7:0] result
);

    logic [7:0] search_result;

    growth_search #(.RANGE_FIELD_Y(RANGE_FIELD_Y), .TREE_WIDTH(TREE_WIDTH), .EMPTY_TREE(EMPTY_TREE)) search (
        .clk, .rst_n, .data_valid, .data, .lambda, .result(search_result));

    always_ff @(posedge clk)
        result <= search_result + data;

endmodule

module growth #(
    parameter int RANGE_FIELD_Y = 4,
    parameter int TREE_WIDTH = 16,
    parameter bit EMPTY_TREE = 1'b0
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic [1:0]      data_valid,
    input  logic [1:0][7:0] data,
    input  logic [7:0]      lambda,
    output logic [1:0][7:0] result
);

    for (genvar channel = 0; channel < 2; channel++) begin : channels
        growth_lane #(.RANGE_FIELD_Y(RANGE_FIELD_Y), .TREE_WIDTH(TREE_WIDTH), .EMPTY_TREE(EMPTY_TREE)) lane (
            .clk, .rst_n, .data_valid(data_valid[channel]), .data(data[channel]), .lambda, .result(result[channel]));
    end

endmodule
