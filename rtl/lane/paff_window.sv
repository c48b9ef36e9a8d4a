module paff_window (
    input  logic         clk,

    // loader write port
    input  logic [19:0]  write_enable,
    input  logic [10:0]  write_address,
    input  logic [7:0]   write_data,

    // one column slice per cycle
    input  logic         read_enable,
    input  logic [9:0]   read_column,
    input  logic [19:0]  read_slot,
    input  logic [3:0]   rotate,
    input  logic [3:0]   edge_pair,
    input  logic [16:0]  above,
    input  logic [16:0]  below,

    // five cycles later, slice rows clamped per structure
    output logic [135:0] frame_rows,
    output logic [127:0] field_rows
);

    // banks
    logic [7:0] bank_data [20];

    for (genvar bank = 0; bank < 20; bank++) begin : banks
        cell_ram_dp #(.WIDTH(8), .DEPTH(2048)) ram (
            .write_clk(clk),
            .write_enable(write_enable[bank]),
            .write_address(write_address),
            .write_data(write_data),
            .read_clk(clk),
            .read_enable(read_enable),
            .read_address({read_slot[bank], read_column}),
            .read_data(bank_data[bank])
        );
    end

    // step controls follow their column
    logic [3:0]  rotate_1, rotate_2;
    logic [1:0]  rotate_3;
    logic [3:0]  edge_pair_1, edge_pair_2;
    logic [16:0] above_1, above_2, above_3, above_4;
    logic [16:0] below_1, below_2, below_3, below_4;

    always_ff @(posedge clk) begin
        rotate_1 <= rotate;
        rotate_2 <= rotate_1;
        rotate_3 <= rotate_2[3:2];
        edge_pair_1 <= edge_pair;
        edge_pair_2 <= edge_pair_1;
        above_1 <= above;
        above_2 <= above_1;
        above_3 <= above_2;
        above_4 <= above_3;
        below_1 <= below;
        below_2 <= below_1;
        below_3 <= below_2;
        below_4 <= below_3;
    end

    // bank outputs registered in the fabric
    logic [15:0] pair_2 [10];

    always_ff @(posedge clk)
        for (int pair = 0; pair < 10; pair++)
            pair_2[pair] <= {bank_data[2 * pair + 1], bank_data[2 * pair]};

    // rotate by 0 to 3 pairs, keep the edge rows
    logic [15:0] pair_3 [10];
    logic [7:0]  top_3 [2];
    logic [7:0]  bottom_3 [2];

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 10; pair++)
            pair_3[pair] <= pair_2[(pair + int'(rotate_2[1:0])) % 10];
        top_3[0] <= pair_2[0][7:0];
        top_3[1] <= pair_2[0][15:8];
        bottom_3[0] <= pair_2[edge_pair_2][7:0];
        bottom_3[1] <= pair_2[edge_pair_2][15:8];
    end

    // rotate by 0, 4 or 8 pairs
    logic [7:0] row_4 [18];
    logic [7:0] top_4 [2];
    logic [7:0] bottom_4 [2];

    always_ff @(posedge clk) begin
        for (int pair = 0; pair < 9; pair++) begin
            logic [15:0] rotated;
            case (rotate_3)
                2'd1:    rotated = pair_3[(pair + 4) % 10];
                2'd2:    rotated = pair_3[(pair + 8) % 10];
                default: rotated = pair_3[pair];
            endcase
            row_4[2 * pair] <= rotated[7:0];
            row_4[2 * pair + 1] <= rotated[15:8];
        end
        for (int row = 0; row < 2; row++) begin
            top_4[row] <= top_3[row];
            bottom_4[row] <= bottom_3[row];
        end
    end

    // clamp rows outside the picture, frame rows to the first and last row,
    // field rows to the first and last row of their own field
    always_ff @(posedge clk) begin
        for (int k = 0; k < 17; k++)
            frame_rows[8 * k +: 8] <= above_4[k] ? top_4[0] : below_4[k] ? bottom_4[1] : row_4[k];
        for (int k = 0; k < 16; k++)
            field_rows[8 * k +: 8] <= above_4[k] ? top_4[k % 2] : below_4[k] ? bottom_4[k % 2] : row_4[k];
    end

endmodule
