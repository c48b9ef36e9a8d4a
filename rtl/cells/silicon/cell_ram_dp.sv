module cell_ram_dp #(
    parameter int WIDTH = 8,
    parameter int DEPTH = 256,
    parameter bit OUTPUT_REGISTER = 1'b0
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

    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_register;
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge write_clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always_ff @(posedge read_clk)
        if (read_enable)
            read_register <= memory[read_address];

`ifdef SYNTHESIS
    assign read_word = read_register;
`else
    // A read of the address written on the same edge returns X. Whichever
    // port's process runs second sees the other's edge time equal to its own
    // and marks that read, so the result does not depend on process order.
    // The edge records are blocking writes for that reason.
    realtime                  write_edge_time;
    realtime                  read_edge_time;
    logic                     write_edge_enable;
    logic [$clog2(DEPTH)-1:0] write_edge_address;
    logic                     read_edge_enable;
    logic [$clog2(DEPTH)-1:0] read_edge_address;
    int unsigned              read_number;
    int unsigned              read_collided_by_read;
    int unsigned              read_collided_by_write;

    initial begin
        write_edge_time        = -1.0;
        read_edge_time         = -1.0;
        write_edge_enable      = 1'b0;
        read_edge_enable       = 1'b0;
        read_number            = 0;
        read_collided_by_read  = '1;
        read_collided_by_write = '1;
    end

    /* verilator lint_off BLKSEQ */
    always @(posedge write_clk) begin
        write_edge_time    = $realtime;
        write_edge_enable  = write_enable;
        write_edge_address = write_address;
        if (write_enable && read_edge_enable && read_edge_time == $realtime
                && read_edge_address == write_address)
            read_collided_by_write = read_number;
    end

    always @(posedge read_clk) begin
        read_edge_time    = $realtime;
        read_edge_enable  = read_enable;
        read_edge_address = read_address;
        if (read_enable) begin
            read_number = read_number + 1;
            if (write_edge_enable && write_edge_time == $realtime
                    && write_edge_address == read_address)
                read_collided_by_read = read_number;
        end
    end
    /* verilator lint_on BLKSEQ */

    assign read_word = read_collided_by_read == read_number || read_collided_by_write == read_number
                       ? 'x : read_register;
`endif

    // output register, always loaded, so a word is held until the edge after the next read
    if (OUTPUT_REGISTER) begin : output_stage
        logic [WIDTH-1:0] output_register;

        always_ff @(posedge read_clk)
            output_register <= read_word;

        assign read_data = output_register;
    end else begin : direct
        assign read_data = read_word;
    end

endmodule
