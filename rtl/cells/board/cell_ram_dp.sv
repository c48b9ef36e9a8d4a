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

`ifdef SYNTHESIS
    // Yosys does not place a register into the block RAM, so the registered cell instantiates
    // DP16KD with port A writing and port B reading through its output register. The 36-bit
    // mode is not used because half of its word leaves through port A and its register.
    // A read of the address written on the same edge is undefined.
    if (OUTPUT_REGISTER) begin : block
        localparam int ADDRESS_LOW = DEPTH <= 1024 ? 4 : DEPTH <= 2048 ? 3 : DEPTH <= 4096 ? 2
                                   : DEPTH <= 8192 ? 1 : 0;
        localparam int TILE_WIDTH = ADDRESS_LOW == 4 ? 18 : ADDRESS_LOW == 3 ? 9 : 1 << ADDRESS_LOW;
        localparam int TILES = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;

        if (DEPTH > 16384)
            $error("cell_ram_dp: a registered memory holds at most 16384 words");

        // in the 18-bit mode the low address bits of a write are byte enables
        logic [13:0]                 write_port, read_port;
        logic [TILES*TILE_WIDTH-1:0] write_bits, read_bits;

        assign write_port = (14'(write_address) << ADDRESS_LOW) | (TILE_WIDTH == 18 ? 14'h3 : 14'h0);
        assign read_port = 14'(read_address) << ADDRESS_LOW;
        assign write_bits = (TILES * TILE_WIDTH)'(write_data);
        assign read_data = read_bits[WIDTH-1:0];

        for (genvar tile = 0; tile < TILES; tile++) begin : tiles
            logic [17:0] tile_in, tile_out;

            assign tile_in = 18'(write_bits[tile*TILE_WIDTH +: TILE_WIDTH]);
            assign read_bits[tile*TILE_WIDTH +: TILE_WIDTH] = tile_out[TILE_WIDTH-1:0];

            DP16KD #(
                .DATA_WIDTH_A (TILE_WIDTH),
                .DATA_WIDTH_B (TILE_WIDTH),
                .REGMODE_A    ("NOREG"),
                .REGMODE_B    ("OUTREG"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .GSR          ("AUTO")
            ) ram (
                .CLKA (write_clk), .CEA (write_enable), .OCEA (1'b1), .WEA (1'b1), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (write_port[13]), .ADA12 (write_port[12]), .ADA11 (write_port[11]), .ADA10 (write_port[10]),
                .ADA9 (write_port[9]), .ADA8 (write_port[8]), .ADA7 (write_port[7]), .ADA6 (write_port[6]),
                .ADA5 (write_port[5]), .ADA4 (write_port[4]), .ADA3 (write_port[3]), .ADA2 (write_port[2]),
                .ADA1 (write_port[1]), .ADA0 (write_port[0]),
                .DIA17 (tile_in[17]), .DIA16 (tile_in[16]), .DIA15 (tile_in[15]), .DIA14 (tile_in[14]),
                .DIA13 (tile_in[13]), .DIA12 (tile_in[12]), .DIA11 (tile_in[11]), .DIA10 (tile_in[10]),
                .DIA9 (tile_in[9]), .DIA8 (tile_in[8]), .DIA7 (tile_in[7]), .DIA6 (tile_in[6]),
                .DIA5 (tile_in[5]), .DIA4 (tile_in[4]), .DIA3 (tile_in[3]), .DIA2 (tile_in[2]),
                .DIA1 (tile_in[1]), .DIA0 (tile_in[0]),
                .DOA17 (), .DOA16 (), .DOA15 (), .DOA14 (),
                .DOA13 (), .DOA12 (), .DOA11 (), .DOA10 (),
                .DOA9 (), .DOA8 (), .DOA7 (), .DOA6 (),
                .DOA5 (), .DOA4 (), .DOA3 (), .DOA2 (),
                .DOA1 (), .DOA0 (),
                .CLKB (read_clk), .CEB (read_enable), .OCEB (1'b1), .WEB (1'b0), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (read_port[13]), .ADB12 (read_port[12]), .ADB11 (read_port[11]), .ADB10 (read_port[10]),
                .ADB9 (read_port[9]), .ADB8 (read_port[8]), .ADB7 (read_port[7]), .ADB6 (read_port[6]),
                .ADB5 (read_port[5]), .ADB4 (read_port[4]), .ADB3 (read_port[3]), .ADB2 (read_port[2]),
                .ADB1 (read_port[1]), .ADB0 (read_port[0]),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0),
                .DIB13 (1'b0), .DIB12 (1'b0), .DIB11 (1'b0), .DIB10 (1'b0),
                .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
                .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0),
                .DIB1 (1'b0), .DIB0 (1'b0),
                .DOB17 (tile_out[17]), .DOB16 (tile_out[16]), .DOB15 (tile_out[15]), .DOB14 (tile_out[14]),
                .DOB13 (tile_out[13]), .DOB12 (tile_out[12]), .DOB11 (tile_out[11]), .DOB10 (tile_out[10]),
                .DOB9 (tile_out[9]), .DOB8 (tile_out[8]), .DOB7 (tile_out[7]), .DOB6 (tile_out[6]),
                .DOB5 (tile_out[5]), .DOB4 (tile_out[4]), .DOB3 (tile_out[3]), .DOB2 (tile_out[2]),
                .DOB1 (tile_out[1]), .DOB0 (tile_out[0])
            );
        end
    end else begin : inferred
        logic [WIDTH-1:0] memory [DEPTH];
        logic [WIDTH-1:0] read_register;

        always_ff @(posedge write_clk)
            if (write_enable)
                memory[write_address] <= write_data;

        always_ff @(posedge read_clk)
            if (read_enable)
                read_register <= memory[read_address];

        assign read_data = read_register;
    end
`else
    logic [WIDTH-1:0] memory [DEPTH];
    logic [WIDTH-1:0] read_register;
    logic [WIDTH-1:0] read_word;

    always_ff @(posedge write_clk)
        if (write_enable)
            memory[write_address] <= write_data;

    always_ff @(posedge read_clk)
        if (read_enable)
            read_register <= memory[read_address];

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

    // output register, always loaded, so a word is held until the edge after the next read
    if (OUTPUT_REGISTER) begin : output_stage
        logic [WIDTH-1:0] output_register;

        always_ff @(posedge read_clk)
            output_register <= read_word;

        assign read_data = output_register;
    end else begin : direct
        assign read_data = read_word;
    end
`endif

endmodule

`ifdef SYNTHESIS
// Black box of the block RAM primitive for read_slang, which drops the parameters of modules
// it has not parsed. synth_ecp5 replaces it with the library cell.
(* blackbox *)
module DP16KD #(
    parameter DATA_WIDTH_A        = 18,
    parameter DATA_WIDTH_B        = 18,
    parameter REGMODE_A           = "NOREG",
    parameter REGMODE_B           = "NOREG",
    parameter RESETMODE           = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A          = "0b000",
    parameter CSDECODE_B          = "0b000",
    parameter WRITEMODE_A         = "NORMAL",
    parameter WRITEMODE_B         = "NORMAL",
    parameter GSR                 = "ENABLED"
) (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5,
           DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5,
           DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5,
           DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5,
           DOB4, DOB3, DOB2, DOB1, DOB0
);
endmodule
`endif
