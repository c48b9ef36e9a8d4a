module cell_ram_sp #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 256
) (
    input  logic                     clk,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(DEPTH)-1:0] address,
    input  logic [WIDTH-1:0]         write_data,
    output logic [WIDTH-1:0]         read_data
);

    logic [WIDTH-1:0] memory [DEPTH];

    always_ff @(posedge clk)
        if (enable) begin
            if (write)
                memory[address] <= write_data;
            else
                read_data <= memory[address];
        end

endmodule
