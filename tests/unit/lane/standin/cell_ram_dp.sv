module cell_ram_dp #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 512
) (
    input  logic                     write_clk,
    input  logic                     write_enable,
    input  logic [$clog2(DEPTH)-1:0] write_address,
    input  logic [WIDTH-1:0]         write_data,
    input  logic                     read_clk,
    input  logic                     read_enable,
    input  logic [$clog2(DEPTH)-1:0] read_address,
    output logic [WIDTH-1:0]         read_data
);

    logic [WIDTH-1:0] contents [DEPTH];

    always_ff @(posedge write_clk)
        if (write_enable)
            contents[write_address] <= write_data;

    always_ff @(posedge read_clk)
        if (read_enable)
            read_data <= (write_enable && write_address == read_address) ? 'x : contents[read_address];

endmodule
