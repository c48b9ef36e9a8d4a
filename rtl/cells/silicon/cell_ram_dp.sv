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
    // A read of the address written on the same edge returns X. Each port
    // records its last enabled edge with nonblocking writes and the check is
    // combinational, because Verilator splits and reorders processes that share
    // blocking writes and with threads runs them at once. A later write marks
    // the colliding read, so its X is held until the next read.
    realtime                  write_edge_time;
    realtime                  read_edge_time;
    logic [$clog2(DEPTH)-1:0] write_edge_address;
    logic [$clog2(DEPTH)-1:0] read_edge_address;
    int unsigned              read_number;
    int unsigned              read_collided;
    logic                     same_edge;

    initial begin
        write_edge_time = -1.0;
        read_edge_time  = -2.0;
        read_number     = 0;
        read_collided   = '1;
    end

    always @(posedge write_clk)
        if (write_enable) begin
            write_edge_time    <= $realtime;
            write_edge_address <= write_address;
            if (same_edge)
                read_collided <= read_number;
        end

    always @(posedge read_clk)
        if (read_enable) begin
            read_edge_time    <= $realtime;
            read_edge_address <= read_address;
            read_number       <= read_number + 1;
        end

    assign same_edge = write_edge_time == read_edge_time && write_edge_address == read_edge_address;

    assign read_word = same_edge || read_collided == read_number ? 'x : read_register;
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
