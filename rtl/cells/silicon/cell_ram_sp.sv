module cell_ram_sp #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 256,
    parameter bit OUTPUT_REGISTER = 1'b0
) (
    input  logic                     clk,
    input  logic                     enable,
    input  logic                     write,
    input  logic [$clog2(DEPTH)-1:0] address,
    input  logic [WIDTH-1:0]         write_data,
    output logic [WIDTH-1:0]         read_data
);

    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_register;

    always_ff @(posedge clk)
        if (enable) begin
            if (write)
                memory[address] <= write_data;
            else
                read_register <= memory[address];
        end

    // output register, always loaded, so a word is held until the edge after the next read
    if (OUTPUT_REGISTER) begin : output_stage
        logic [WIDTH-1:0] output_register;

        always_ff @(posedge clk)
            output_register <= read_register;

        assign read_data = output_register;
    end else begin : direct
        assign read_data = read_register;
    end

endmodule
