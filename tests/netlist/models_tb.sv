`timescale 1ns / 1ps

module models_tb;

    int errors = 0;

    // pll
    logic reference_clk = 1'b0;
    logic clkop;
    logic clkos;
    logic lock;

    always #20 reference_clk = ~reference_clk;

    EHXPLLL #(
        .CLKI_DIV     (1),
        .CLKFB_DIV    (5),
        .CLKOP_DIV    (4),
        .CLKOS_DIV    (10),
        .CLKOS_ENABLE ("ENABLED")
    ) pll (
        .CLKI (reference_clk), .CLKFB (clkop), .PHASESEL1 (1'b0), .PHASESEL0 (1'b0), .PHASEDIR (1'b0),
        .PHASESTEP (1'b0), .PHASELOADREG (1'b0), .STDBY (1'b0), .PLLWAKESYNC (1'b0), .RST (1'b0),
        .ENCLKOP (1'b0), .ENCLKOS (1'b0), .ENCLKOS2 (1'b0), .ENCLKOS3 (1'b0),
        .CLKOP (clkop), .CLKOS (clkos), .CLKOS2 (), .CLKOS3 (), .LOCK (lock), .INTLOCK (), .REFCLK (),
        .CLKINTFB ()
    );

    int op_edges = 0;
    int os_edges = 0;
    logic counting = 1'b0;

    always @(posedge clkop) if (counting) op_edges++;
    always @(posedge clkos) if (counting) os_edges++;

    // multiplier
    logic [17:0] a;
    logic [17:0] b;
    logic        signed_a;
    logic        signed_b;
    logic [35:0] product;

    MULT18X18D multiplier (
        .A0 (a[0]), .A1 (a[1]), .A2 (a[2]), .A3 (a[3]), .A4 (a[4]), .A5 (a[5]), .A6 (a[6]), .A7 (a[7]), .A8 (a[8]),
        .A9 (a[9]), .A10 (a[10]), .A11 (a[11]), .A12 (a[12]), .A13 (a[13]), .A14 (a[14]), .A15 (a[15]),
        .A16 (a[16]), .A17 (a[17]),
        .B0 (b[0]), .B1 (b[1]), .B2 (b[2]), .B3 (b[3]), .B4 (b[4]), .B5 (b[5]), .B6 (b[6]), .B7 (b[7]), .B8 (b[8]),
        .B9 (b[9]), .B10 (b[10]), .B11 (b[11]), .B12 (b[12]), .B13 (b[13]), .B14 (b[14]), .B15 (b[15]),
        .B16 (b[16]), .B17 (b[17]),
        .C0 (1'b0), .C1 (1'b0), .C2 (1'b0), .C3 (1'b0), .C4 (1'b0), .C5 (1'b0), .C6 (1'b0), .C7 (1'b0), .C8 (1'b0),
        .C9 (1'b0), .C10 (1'b0), .C11 (1'b0), .C12 (1'b0), .C13 (1'b0), .C14 (1'b0), .C15 (1'b0), .C16 (1'b0),
        .C17 (1'b0),
        .SIGNEDA (signed_a), .SIGNEDB (signed_b), .SOURCEA (1'b0), .SOURCEB (1'b0),
        .P0 (product[0]), .P1 (product[1]), .P2 (product[2]), .P3 (product[3]), .P4 (product[4]),
        .P5 (product[5]), .P6 (product[6]), .P7 (product[7]), .P8 (product[8]), .P9 (product[9]),
        .P10 (product[10]), .P11 (product[11]), .P12 (product[12]), .P13 (product[13]), .P14 (product[14]),
        .P15 (product[15]), .P16 (product[16]), .P17 (product[17]), .P18 (product[18]), .P19 (product[19]),
        .P20 (product[20]), .P21 (product[21]), .P22 (product[22]), .P23 (product[23]), .P24 (product[24]),
        .P25 (product[25]), .P26 (product[26]), .P27 (product[27]), .P28 (product[28]), .P29 (product[29]),
        .P30 (product[30]), .P31 (product[31]), .P32 (product[32]), .P33 (product[33]), .P34 (product[34]),
        .P35 (product[35])
    );

    // block ram in each mapped width, port A writes and port B reads; the
    // fifth instance is x18 with the port B output register
    logic clk = 1'b0;

    always #5 clk = ~clk;

    for (genvar w = 0; w < 5; w++) begin : ram
        localparam int WIDTH = w == 0 ? 4 : w == 1 ? 9 : w == 2 || w == 4 ? 18 : 36;
        localparam int SHIFT = w == 0 ? 2 : w == 1 ? 3 : w == 2 || w == 4 ? 4 : 5;
        localparam string REGMODE = w == 4 ? "OUTREG" : "NOREG";
        localparam int DEPTH = 1 << (14 - SHIFT);

        logic [13:0]      address_a;
        logic [13:0]      address_b;
        logic [35:0]      data;
        logic             write;
        logic [17:0]      out_a;
        logic [17:0]      out_b;
        logic [WIDTH-1:0] read_data;
        logic [WIDTH-1:0] expected [DEPTH];

        assign read_data = WIDTH == 36 ? WIDTH'({out_b, out_a}) : WIDTH'(out_b);

        DP16KD #(
            .DATA_WIDTH_A (WIDTH),
            .DATA_WIDTH_B (WIDTH),
            .RESETMODE    ("ASYNC"),
            .WRITEMODE_A  ("READBEFOREWRITE"),
            .WRITEMODE_B  ("READBEFOREWRITE"),
            .REGMODE_B    (REGMODE)
        ) memory (
            .DIA17 (data[17]), .DIA16 (data[16]), .DIA15 (data[15]), .DIA14 (data[14]), .DIA13 (data[13]),
            .DIA12 (data[12]), .DIA11 (data[11]), .DIA10 (data[10]), .DIA9 (data[9]), .DIA8 (data[8]),
            .DIA7 (data[7]), .DIA6 (data[6]), .DIA5 (data[5]), .DIA4 (data[4]), .DIA3 (data[3]), .DIA2 (data[2]),
            .DIA1 (data[1]), .DIA0 (data[0]),
            .ADA13 (address_a[13]), .ADA12 (address_a[12]), .ADA11 (address_a[11]), .ADA10 (address_a[10]),
            .ADA9 (address_a[9]), .ADA8 (address_a[8]), .ADA7 (address_a[7]), .ADA6 (address_a[6]),
            .ADA5 (address_a[5]), .ADA4 (address_a[4]), .ADA3 (address_a[3]), .ADA2 (address_a[2]),
            .ADA1 (address_a[1]), .ADA0 (address_a[0]),
            .CEA (1'b1), .OCEA (1'b1), .CLKA (clk), .WEA (write), .RSTA (1'b0),
            .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
            .DOA17 (out_a[17]), .DOA16 (out_a[16]), .DOA15 (out_a[15]), .DOA14 (out_a[14]), .DOA13 (out_a[13]),
            .DOA12 (out_a[12]), .DOA11 (out_a[11]), .DOA10 (out_a[10]), .DOA9 (out_a[9]), .DOA8 (out_a[8]),
            .DOA7 (out_a[7]), .DOA6 (out_a[6]), .DOA5 (out_a[5]), .DOA4 (out_a[4]), .DOA3 (out_a[3]),
            .DOA2 (out_a[2]), .DOA1 (out_a[1]), .DOA0 (out_a[0]),
            .DIB17 (data[35]), .DIB16 (data[34]), .DIB15 (data[33]), .DIB14 (data[32]), .DIB13 (data[31]),
            .DIB12 (data[30]), .DIB11 (data[29]), .DIB10 (data[28]), .DIB9 (data[27]), .DIB8 (data[26]),
            .DIB7 (data[25]), .DIB6 (data[24]), .DIB5 (data[23]), .DIB4 (data[22]), .DIB3 (data[21]),
            .DIB2 (data[20]), .DIB1 (data[19]), .DIB0 (data[18]),
            .ADB13 (address_b[13]), .ADB12 (address_b[12]), .ADB11 (address_b[11]), .ADB10 (address_b[10]),
            .ADB9 (address_b[9]), .ADB8 (address_b[8]), .ADB7 (address_b[7]), .ADB6 (address_b[6]),
            .ADB5 (address_b[5]), .ADB4 (address_b[4]), .ADB3 (address_b[3]), .ADB2 (address_b[2]),
            .ADB1 (address_b[1]), .ADB0 (address_b[0]),
            .CEB (1'b1), .OCEB (1'b1), .CLKB (clk), .WEB (1'b0), .RSTB (1'b0),
            .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
            .DOB17 (out_b[17]), .DOB16 (out_b[16]), .DOB15 (out_b[15]), .DOB14 (out_b[14]), .DOB13 (out_b[13]),
            .DOB12 (out_b[12]), .DOB11 (out_b[11]), .DOB10 (out_b[10]), .DOB9 (out_b[9]), .DOB8 (out_b[8]),
            .DOB7 (out_b[7]), .DOB6 (out_b[6]), .DOB5 (out_b[5]), .DOB4 (out_b[4]), .DOB3 (out_b[3]),
            .DOB2 (out_b[2]), .DOB1 (out_b[1]), .DOB0 (out_b[0])
        );

        // every word written once with all lanes, then half of them again with one lane only
        initial begin
            write = 1'b0;
            address_a = '0;
            address_b = '0;
            data = '0;
            for (int index = 0; index < DEPTH; index++)
                expected[index] = '0;
            @(negedge clk);
            for (int pass = 0; pass < 2; pass++)
                for (int index = 0; index < DEPTH; index += 1 + pass) begin
                    logic [3:0] lanes;
                    lanes = pass == 0 ? 4'b1111 : 4'b0001 << (index % (WIDTH == 36 ? 4 : 2));
                    data = {$urandom, $urandom};
                    address_a = 14'(index << SHIFT);
                    if (WIDTH == 18)
                        address_a[1:0] = lanes[1:0];
                    if (WIDTH == 36)
                        address_a[3:0] = lanes;
                    for (int bit_index = 0; bit_index < WIDTH; bit_index++)
                        if (WIDTH < 18 || lanes[bit_index / 9])
                            expected[index][bit_index] = data[bit_index];
                    write = 1'b1;
                    @(negedge clk);
                end
            write = 1'b0;
            for (int index = 0; index < DEPTH; index++) begin
                address_b = 14'(index << SHIFT);
                @(negedge clk);
                if (REGMODE == "OUTREG") begin
                    if (index > 0 && read_data !== expected[index - 1]) begin
                        if (errors < 10)
                            $display("models_tb: FAIL x%0d output register gave word %0d a cycle early", WIDTH, index);
                        errors++;
                    end
                    @(negedge clk);
                end
                if (read_data !== expected[index]) begin
                    if (errors < 10)
                        $display("models_tb: FAIL x%0d word %0d read %h, expected %h", WIDTH, index, read_data,
                                 expected[index]);
                    errors++;
                end
            end
        end
    end

    // input ddr cell: each rising edge shows the pin of the rising edge before and of the falling edge between
    logic ddr_pin = 1'b0;
    logic ddr_rise;
    logic ddr_fall;
    logic rise_before = 1'b0;
    logic fall_before = 1'b0;
    logic rise_expected;
    logic fall_expected;
    int   ddr_edges = 0;

    // global buffer
    logic buffer_in;
    logic buffer_enable;
    logic buffer_out;

    DCCA global_buffer (.CLKI (buffer_in), .CE (buffer_enable), .CLKO (buffer_out));

    IDDRX1F input_ddr (.D (ddr_pin), .SCLK (clk), .RST (1'b0), .Q0 (ddr_rise), .Q1 (ddr_fall));

    always @(clk) begin
        #2;
        ddr_pin = 1'($urandom);
    end

    always @(posedge clk) begin
        rise_expected = rise_before;
        fall_expected = fall_before;
        rise_before = ddr_pin;
        ddr_edges++;
        #1;
        if (ddr_edges > 2 && (ddr_rise !== rise_expected || ddr_fall !== fall_expected)) begin
            if (errors < 10)
                $display("models_tb: FAIL IDDRX1F gave %b%b, expected %b%b", ddr_rise, ddr_fall, rise_expected,
                         fall_expected);
            errors++;
        end
    end

    always @(negedge clk)
        fall_before = ddr_pin;

    initial begin
        signed_a = 1'b0;
        signed_b = 1'b0;
        for (int trial = 0; trial < 400; trial++) begin
            a = 18'($urandom);
            b = 18'($urandom);
            signed_a = trial % 4 >= 2;
            signed_b = trial % 2 == 1;
            #1;
            if (product !== 36'(($signed({signed_a & a[17], a}) * $signed({signed_b & b[17], b})))) begin
                $display("models_tb: FAIL multiplier %h x %h (signed %b%b) gave %h", a, b, signed_a, signed_b,
                         product);
                errors++;
            end
        end

        for (int trial = 0; trial < 16; trial++) begin
            buffer_in = 1'(trial);
            buffer_enable = 1'(trial >> 1);
            #1;
            if (buffer_out !== (buffer_in & buffer_enable)) begin
                $display("models_tb: FAIL DCCA gave %b from %b with enable %b", buffer_out, buffer_in,
                         buffer_enable);
                errors++;
            end
        end

        wait (lock);
        #1000 counting = 1'b1;
        #1000 counting = 1'b0;
        if (op_edges != 125 || os_edges != 50) begin
            $display("models_tb: FAIL pll gave %0d and %0d edges in 1 us, expected 125 and 50", op_edges,
                     os_edges);
            errors++;
        end

        #200000;
        if (errors == 0)
            $display("models_tb: PASS");
        else
            $display("models_tb: FAIL %0d errors", errors);
        $finish;
    end

endmodule
