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

`ifdef SYNTHESIS
    // The registered cell instantiates DP16KD on port A in the widest single-port mode that
    // holds DEPTH words, because Yosys does not place a register into the block RAM.
    if (OUTPUT_REGISTER) begin : block
        localparam int ADDRESS_LOW = DEPTH <= 1024 ? 4 : DEPTH <= 2048 ? 3 : DEPTH <= 4096 ? 2
                                   : DEPTH <= 8192 ? 1 : 0;
        localparam int TILE_WIDTH = ADDRESS_LOW == 4 ? 18 : ADDRESS_LOW == 3 ? 9 : 1 << ADDRESS_LOW;
        localparam int TILES = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;

        if (DEPTH > 16384)
            $error("cell_ram_sp: a registered memory holds at most 16384 words");

        // in the 18-bit mode the low address bits of a write are byte enables
        logic [13:0]                 port;
        logic [TILES*TILE_WIDTH-1:0] write_bits, read_bits;

        assign port = (14'(address) << ADDRESS_LOW) | (TILE_WIDTH == 18 ? 14'h3 : 14'h0);
        assign write_bits = (TILES * TILE_WIDTH)'(write_data);
        assign read_data = read_bits[WIDTH-1:0];

        for (genvar tile = 0; tile < TILES; tile++) begin : tiles
            logic [17:0] tile_in, tile_out;

            assign tile_in = 18'(write_bits[tile*TILE_WIDTH +: TILE_WIDTH]);
            assign read_bits[tile*TILE_WIDTH +: TILE_WIDTH] = tile_out[TILE_WIDTH-1:0];

            DP16KD #(
                .DATA_WIDTH_A (TILE_WIDTH),
                .DATA_WIDTH_B (TILE_WIDTH),
                .REGMODE_A    ("OUTREG"),
                .REGMODE_B    ("NOREG"),
                .CSDECODE_A   ("0b000"),
                .CSDECODE_B   ("0b000"),
                .WRITEMODE_A  ("NORMAL"),
                .WRITEMODE_B  ("NORMAL"),
                .GSR          ("AUTO")
            ) ram (
                .CLKA (clk), .CEA (enable), .OCEA (1'b1), .WEA (write), .RSTA (1'b0),
                .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
                .ADA13 (port[13]), .ADA12 (port[12]), .ADA11 (port[11]), .ADA10 (port[10]),
                .ADA9 (port[9]), .ADA8 (port[8]), .ADA7 (port[7]), .ADA6 (port[6]),
                .ADA5 (port[5]), .ADA4 (port[4]), .ADA3 (port[3]), .ADA2 (port[2]),
                .ADA1 (port[1]), .ADA0 (port[0]),
                .DIA17 (tile_in[17]), .DIA16 (tile_in[16]), .DIA15 (tile_in[15]), .DIA14 (tile_in[14]),
                .DIA13 (tile_in[13]), .DIA12 (tile_in[12]), .DIA11 (tile_in[11]), .DIA10 (tile_in[10]),
                .DIA9 (tile_in[9]), .DIA8 (tile_in[8]), .DIA7 (tile_in[7]), .DIA6 (tile_in[6]),
                .DIA5 (tile_in[5]), .DIA4 (tile_in[4]), .DIA3 (tile_in[3]), .DIA2 (tile_in[2]),
                .DIA1 (tile_in[1]), .DIA0 (tile_in[0]),
                .DOA17 (tile_out[17]), .DOA16 (tile_out[16]), .DOA15 (tile_out[15]), .DOA14 (tile_out[14]),
                .DOA13 (tile_out[13]), .DOA12 (tile_out[12]), .DOA11 (tile_out[11]), .DOA10 (tile_out[10]),
                .DOA9 (tile_out[9]), .DOA8 (tile_out[8]), .DOA7 (tile_out[7]), .DOA6 (tile_out[6]),
                .DOA5 (tile_out[5]), .DOA4 (tile_out[4]), .DOA3 (tile_out[3]), .DOA2 (tile_out[2]),
                .DOA1 (tile_out[1]), .DOA0 (tile_out[0]),
                .CLKB (clk), .CEB (1'b0), .OCEB (1'b0), .WEB (1'b0), .RSTB (1'b0),
                .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
                .ADB13 (1'b0), .ADB12 (1'b0), .ADB11 (1'b0), .ADB10 (1'b0), .ADB9 (1'b0), .ADB8 (1'b0),
                .ADB7 (1'b0), .ADB6 (1'b0), .ADB5 (1'b0), .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0),
                .ADB1 (1'b0), .ADB0 (1'b0),
                .DIB17 (1'b0), .DIB16 (1'b0), .DIB15 (1'b0), .DIB14 (1'b0), .DIB13 (1'b0), .DIB12 (1'b0),
                .DIB11 (1'b0), .DIB10 (1'b0), .DIB9 (1'b0), .DIB8 (1'b0), .DIB7 (1'b0), .DIB6 (1'b0),
                .DIB5 (1'b0), .DIB4 (1'b0), .DIB3 (1'b0), .DIB2 (1'b0), .DIB1 (1'b0), .DIB0 (1'b0),
                .DOB17 (), .DOB16 (), .DOB15 (), .DOB14 (), .DOB13 (), .DOB12 (),
                .DOB11 (), .DOB10 (), .DOB9 (), .DOB8 (), .DOB7 (), .DOB6 (),
                .DOB5 (), .DOB4 (), .DOB3 (), .DOB2 (), .DOB1 (), .DOB0 ()
            );
        end
    end else begin : inferred
        logic [WIDTH-1:0] memory [DEPTH];

        always_ff @(posedge clk)
            if (enable) begin
                if (write)
                    memory[address] <= write_data;
                else
                    read_data <= memory[address];
            end
    end
`else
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
`endif

endmodule
