module cell_ram_sp #(
    parameter int WIDTH = 32,
    parameter int DEPTH = 512
) (
    input  logic                     clk,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(DEPTH)-1:0] address,
    input  logic [WIDTH-1:0]         write_data,
    output logic [WIDTH-1:0]         read_data
);

    logic [WIDTH-1:0] contents [DEPTH];

    always_ff @(posedge clk)
        if (enable) begin
            if (write)
                contents[address] <= write_data;
            else
                read_data <= contents[address];
        end

endmodule
