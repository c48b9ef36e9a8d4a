// for netlist tests only, never for synthesis

// CLKOP runs at CLKI * CLKFB_DIV / CLKI_DIV with CLKOP fed back, CLKOS at the
// VCO divided by CLKOS_DIV. Phase settings are not modeled, because the design
// crosses memory and core as asynchronous.
module EHXPLLL #(
    parameter CLKI_DIV         = 1,
    parameter CLKFB_DIV        = 1,
    parameter CLKOP_DIV        = 8,
    parameter CLKOS_DIV        = 8,
    parameter CLKOS2_DIV       = 8,
    parameter CLKOS3_DIV       = 8,
    parameter CLKOP_ENABLE     = "ENABLED",
    parameter CLKOS_ENABLE     = "DISABLED",
    parameter CLKOS2_ENABLE    = "DISABLED",
    parameter CLKOS3_ENABLE    = "DISABLED",
    parameter CLKOP_CPHASE     = 0,
    parameter CLKOS_CPHASE     = 0,
    parameter CLKOS2_CPHASE    = 0,
    parameter CLKOS3_CPHASE    = 0,
    parameter CLKOP_FPHASE     = 0,
    parameter CLKOS_FPHASE     = 0,
    parameter CLKOS2_FPHASE    = 0,
    parameter CLKOS3_FPHASE    = 0,
    parameter FEEDBK_PATH      = "CLKOP",
    parameter CLKOP_TRIM_POL   = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL   = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA  = "DIVA",
    parameter OUTDIVIDER_MUXB  = "DIVB",
    parameter OUTDIVIDER_MUXC  = "DIVC",
    parameter OUTDIVIDER_MUXD  = "DIVD",
    parameter PLL_LOCK_MODE    = 0,
    parameter PLL_LOCK_DELAY   = 200,
    parameter STDBY_ENABLE     = "DISABLED",
    parameter REFIN_RESET      = "DISABLED",
    parameter SYNC_ENABLE      = "DISABLED",
    parameter INT_LOCK_STICKY  = "ENABLED",
    parameter DPHASE_SOURCE    = "DISABLED",
    parameter PLLRST_ENA       = "DISABLED",
    parameter INTFB_WAKE       = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output reg CLKOP,
    output reg CLKOS,
    output CLKOS2,
    output CLKOS3,
    output reg LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LOCK_CYCLES = 100;

    assign CLKOS2   = 1'b0;
    assign CLKOS3   = 1'b0;
    assign INTLOCK  = LOCK;
    assign REFCLK   = CLKI;
    assign CLKINTFB = 1'b0;

    // only the configuration that synthesis gives the board cell is modeled
    initial begin
        if (FEEDBK_PATH != "CLKOP" || CLKOP_ENABLE != "ENABLED" || CLKOS_ENABLE != "ENABLED"
            || CLKOS2_ENABLE != "DISABLED" || CLKOS3_ENABLE != "DISABLED" || PLLRST_ENA != "DISABLED"
            || STDBY_ENABLE != "DISABLED" || DPHASE_SOURCE != "DISABLED")
            $fatal(1, "EHXPLLL stand-in: unsupported configuration");
    end

    /* verilator lint_off BLKSEQ */
    realtime last_reference;
    realtime reference_period;
    realtime op_half_period;
    realtime os_half_period;
    int      reference_edges;
    logic    running;

    initial begin
        last_reference   = 0.0;
        reference_period = 0.0;
        op_half_period   = 0.0;
        os_half_period   = 0.0;
        reference_edges  = 0;
        running          = 1'b0;
        CLKOP            = 1'b0;
        CLKOS            = 1'b0;
        LOCK             = 1'b0;
    end

    // outputs start at the second reference edge, lock follows after LOCK_CYCLES edges
    always @(posedge CLKI) begin
        if (reference_edges > 0) begin
            reference_period = $realtime - last_reference;
            op_half_period   = reference_period * CLKI_DIV / CLKFB_DIV / 2.0;
            os_half_period   = op_half_period * CLKOS_DIV / CLKOP_DIV;
            running          = 1'b1;
        end
        last_reference = $realtime;
        if (reference_edges < LOCK_CYCLES)
            reference_edges = reference_edges + 1;
        else
            LOCK = 1'b1;
    end

    // lock drops when the reference has stopped for two of its periods
    always begin
        #100;
        if (running && $realtime - last_reference > 2.0 * reference_period) begin
            running         = 1'b0;
            LOCK            = 1'b0;
            reference_edges = 0;
        end
    end

    always begin
        wait (running);
        #(op_half_period) CLKOP = ~CLKOP;
    end

    always begin
        wait (running);
        #(os_half_period) CLKOS = ~CLKOS;
    end
    /* verilator lint_on BLKSEQ */

endmodule

// combinational use only, as the yosys multiplier mapping leaves it
module MULT18X18D (
    input  A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
    input  B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
    input  C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
    input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
    output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11, P12, P13, P14, P15, P16, P17,
    output P18, P19, P20, P21, P22, P23, P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35
);

    parameter REG_INPUTA_CLK   = "NONE";
    parameter REG_INPUTB_CLK   = "NONE";
    parameter REG_INPUTC_CLK   = "NONE";
    parameter REG_PIPELINE_CLK = "NONE";
    parameter REG_OUTPUT_CLK   = "NONE";
    parameter GSR              = "ENABLED";

    initial
        if (REG_INPUTA_CLK != "NONE" || REG_INPUTB_CLK != "NONE" || REG_INPUTC_CLK != "NONE"
            || REG_PIPELINE_CLK != "NONE" || REG_OUTPUT_CLK != "NONE")
            $fatal(1, "MULT18X18D stand-in: registered modes are not modeled");

    wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
    wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};
    wire signed [18:0] a_extended = {SIGNEDA & a[17], a};
    wire signed [18:0] b_extended = {SIGNEDB & b[17], b};
    wire signed [37:0] product = a_extended * b_extended;

    assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
            P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = product[35:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
                    SOURCEA, SOURCEB, product[37:36]};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

// D0 is driven while SCLK is high, D1 while it is low
module ODDRX1F (
    input  SCLK,
    input  RST,
    input  D0,
    input  D1,
    output Q
);

    parameter GSR = "ENABLED";

    reg rise_data = 1'b0;
    reg fall_data = 1'b0;
    reg fall_next = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_data <= 1'b0;
            fall_next <= 1'b0;
        end else begin
            rise_data <= D0;
            fall_next <= D1;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_data <= 1'b0;
        else
            fall_data <= fall_next;

    assign Q = SCLK ? rise_data : fall_data;

endmodule

// D is sampled at both edges of SCLK, and the next rising edge moves the
// rising sample to Q0 and the falling sample to Q1
module IDDRX1F (
    input  D,
    input  SCLK,
    input  RST,
    output Q0,
    output Q1
);

    parameter GSR = "ENABLED";

    reg rise_sample = 1'b0;
    reg fall_sample = 1'b0;
    reg rise_out = 1'b0;
    reg fall_out = 1'b0;

    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            rise_out    <= 1'b0;
            fall_out    <= 1'b0;
        end else begin
            rise_sample <= D;
            rise_out    <= rise_sample;
            fall_out    <= fall_sample;
        end

    always @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

    assign Q0 = rise_out;
    assign Q1 = fall_out;

endmodule

// Global clock buffer, which the library declares with its ports only: the
// clock enable gates the input.
module DCCA (
    input  CLKI,
    input  CE,
    output CLKO
);

    assign CLKO = CLKI & CE;

endmodule

// The library model tests T against z, which Verilator cannot lower to a
// pin enable, so the pad is modeled here without that test.
module TRELLIS_IO (
    inout  B,
    input  I,
    input  T,
    output O
);

    parameter DIR = "INPUT";

    generate
        if (DIR == "INPUT") begin : input_pad
            assign O = B;
        end else if (DIR == "OUTPUT") begin : output_pad
            assign B = T ? 1'bz : I;
            assign O = 1'b0;
        end else begin : bidir_pad
            assign B = T ? 1'bz : I;
            assign O = B;
        end
    endgenerate

endmodule

// Block RAM in the modes that the yosys mapping gives: both ports of one width,
// NOREG outputs, no chip select decode, contents from INITVAL all zero. The
// library model of this primitive carries parameters only.
module DP16KD (
    input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
    input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
    input  CEA, OCEA, CLKA, WEA, RSTA,
    input  CSA2, CSA1, CSA0,
    output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
    input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
    input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
    input  CEB, OCEB, CLKB, WEB, RSTB,
    input  CSB2, CSB1, CSB0,
    output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

    parameter DATA_WIDTH_A        = 18;
    parameter DATA_WIDTH_B        = 18;
    parameter REGMODE_A           = "NOREG";
    parameter REGMODE_B           = "NOREG";
    parameter RESETMODE           = "SYNC";
    parameter ASYNC_RESET_RELEASE = "SYNC";
    parameter CSDECODE_A          = "0b000";
    parameter CSDECODE_B          = "0b000";
    parameter WRITEMODE_A         = "NORMAL";
    parameter WRITEMODE_B         = "NORMAL";
    parameter CLKAMUX             = "CLKA";
    parameter CLKBMUX             = "CLKB";
    parameter GSR                 = "ENABLED";
    parameter INITVAL_00 = 320'h0;
    parameter INITVAL_01 = 320'h0;
    parameter INITVAL_02 = 320'h0;
    parameter INITVAL_03 = 320'h0;
    parameter INITVAL_04 = 320'h0;
    parameter INITVAL_05 = 320'h0;
    parameter INITVAL_06 = 320'h0;
    parameter INITVAL_07 = 320'h0;
    parameter INITVAL_08 = 320'h0;
    parameter INITVAL_09 = 320'h0;
    parameter INITVAL_0A = 320'h0;
    parameter INITVAL_0B = 320'h0;
    parameter INITVAL_0C = 320'h0;
    parameter INITVAL_0D = 320'h0;
    parameter INITVAL_0E = 320'h0;
    parameter INITVAL_0F = 320'h0;
    parameter INITVAL_10 = 320'h0;
    parameter INITVAL_11 = 320'h0;
    parameter INITVAL_12 = 320'h0;
    parameter INITVAL_13 = 320'h0;
    parameter INITVAL_14 = 320'h0;
    parameter INITVAL_15 = 320'h0;
    parameter INITVAL_16 = 320'h0;
    parameter INITVAL_17 = 320'h0;
    parameter INITVAL_18 = 320'h0;
    parameter INITVAL_19 = 320'h0;
    parameter INITVAL_1A = 320'h0;
    parameter INITVAL_1B = 320'h0;
    parameter INITVAL_1C = 320'h0;
    parameter INITVAL_1D = 320'h0;
    parameter INITVAL_1E = 320'h0;
    parameter INITVAL_1F = 320'h0;
    parameter INITVAL_20 = 320'h0;
    parameter INITVAL_21 = 320'h0;
    parameter INITVAL_22 = 320'h0;
    parameter INITVAL_23 = 320'h0;
    parameter INITVAL_24 = 320'h0;
    parameter INITVAL_25 = 320'h0;
    parameter INITVAL_26 = 320'h0;
    parameter INITVAL_27 = 320'h0;
    parameter INITVAL_28 = 320'h0;
    parameter INITVAL_29 = 320'h0;
    parameter INITVAL_2A = 320'h0;
    parameter INITVAL_2B = 320'h0;
    parameter INITVAL_2C = 320'h0;
    parameter INITVAL_2D = 320'h0;
    parameter INITVAL_2E = 320'h0;
    parameter INITVAL_2F = 320'h0;
    parameter INITVAL_30 = 320'h0;
    parameter INITVAL_31 = 320'h0;
    parameter INITVAL_32 = 320'h0;
    parameter INITVAL_33 = 320'h0;
    parameter INITVAL_34 = 320'h0;
    parameter INITVAL_35 = 320'h0;
    parameter INITVAL_36 = 320'h0;
    parameter INITVAL_37 = 320'h0;
    parameter INITVAL_38 = 320'h0;
    parameter INITVAL_39 = 320'h0;
    parameter INITVAL_3A = 320'h0;
    parameter INITVAL_3B = 320'h0;
    parameter INITVAL_3C = 320'h0;
    parameter INITVAL_3D = 320'h0;
    parameter INITVAL_3E = 320'h0;
    parameter INITVAL_3F = 320'h0;

    localparam int WIDTH = DATA_WIDTH_A;
    localparam int SHIFT = WIDTH == 36 ? 5 : WIDTH == 18 ? 4 : WIDTH == 9 ? 3 : WIDTH == 4 ? 2 : WIDTH == 2 ? 1 : 0;
    localparam int DEPTH = 1 << (14 - SHIFT);
    localparam int LANES = WIDTH == 36 ? 4 : WIDTH == 18 ? 2 : 1;

    initial begin
        if (DATA_WIDTH_A != DATA_WIDTH_B || !(WIDTH inside {1, 2, 4, 9, 18, 36}))
            $fatal(1, "DP16KD stand-in: port widths %0d and %0d are not modeled", DATA_WIDTH_A, DATA_WIDTH_B);
        if (!(REGMODE_A inside {"NOREG", "OUTREG"}) || !(REGMODE_B inside {"NOREG", "OUTREG"})
            || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB")
            $fatal(1, "DP16KD stand-in: chip select decode, inverted clocks and REGMODE %s/%s are not modeled",
                   REGMODE_A, REGMODE_B);
        if ((INITVAL_00 | INITVAL_01 | INITVAL_02 | INITVAL_03 | INITVAL_04 | INITVAL_05 | INITVAL_06 | INITVAL_07
                              | INITVAL_08 | INITVAL_09 | INITVAL_0A | INITVAL_0B | INITVAL_0C | INITVAL_0D | INITVAL_0E | INITVAL_0F
                              | INITVAL_10 | INITVAL_11 | INITVAL_12 | INITVAL_13 | INITVAL_14 | INITVAL_15 | INITVAL_16 | INITVAL_17
                              | INITVAL_18 | INITVAL_19 | INITVAL_1A | INITVAL_1B | INITVAL_1C | INITVAL_1D | INITVAL_1E | INITVAL_1F
                              | INITVAL_20 | INITVAL_21 | INITVAL_22 | INITVAL_23 | INITVAL_24 | INITVAL_25 | INITVAL_26 | INITVAL_27
                              | INITVAL_28 | INITVAL_29 | INITVAL_2A | INITVAL_2B | INITVAL_2C | INITVAL_2D | INITVAL_2E | INITVAL_2F
                              | INITVAL_30 | INITVAL_31 | INITVAL_32 | INITVAL_33 | INITVAL_34 | INITVAL_35 | INITVAL_36 | INITVAL_37
                              | INITVAL_38 | INITVAL_39 | INITVAL_3A | INITVAL_3B | INITVAL_3C | INITVAL_3D | INITVAL_3E | INITVAL_3F) != 320'h0)
            $fatal(1, "DP16KD stand-in: initial contents are not modeled");
    end

    wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
    wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
    wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
    wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};

    // in x18 and x36 mode the low address bits are the byte enables of port A
    wire [WIDTH-1:0] write_data_a = WIDTH == 36 ? WIDTH'({data_in_b, data_in_a}) : WIDTH'(data_in_a);
    wire [WIDTH-1:0] write_data_b = WIDTH'(data_in_b);
    wire [3:0]       byte_enable_a = WIDTH == 36 ? address_a[3:0] : WIDTH == 18 ? {2'b00, address_a[1:0]} : 4'b0001;
    wire [3:0]       byte_enable_b = WIDTH == 18 ? {2'b00, address_b[1:0]} : 4'b0001;
    wire [13-SHIFT:0] word_a = address_a[13:SHIFT];
    wire [13-SHIFT:0] word_b = address_b[13:SHIFT];

    reg [WIDTH-1:0] words [DEPTH];
    reg [WIDTH-1:0] read_a = '0;
    reg [WIDTH-1:0] read_b = '0;

    initial
        for (int index = 0; index < DEPTH; index++)
            words[index] = '0;

    function automatic [WIDTH-1:0] merge(input [WIDTH-1:0] old_word, input [WIDTH-1:0] new_word, input [3:0] enable);
        merge = old_word;
        if (LANES == 1) begin
            merge = new_word;
        end else begin
            for (int bit_index = 0; bit_index < WIDTH; bit_index++)
                if (enable[bit_index / 9])
                    merge[bit_index] = new_word[bit_index];
        end
    endfunction

    always @(posedge CLKA or posedge RSTA)
        if (RSTA && RESETMODE == "ASYNC") begin
            read_a <= '0;
        end else if (CEA) begin
            if (RSTA) begin
                read_a <= '0;
            end else if (WEA) begin
                words[word_a] <= merge(words[word_a], write_data_a, byte_enable_a);
                if (WRITEMODE_A == "WRITETHROUGH")
                    read_a <= merge(words[word_a], write_data_a, byte_enable_a);
                else if (WRITEMODE_A == "READBEFOREWRITE")
                    read_a <= words[word_a];
            end else begin
                read_a <= words[word_a];
            end
        end

    always @(posedge CLKB or posedge RSTB)
        if (RSTB && RESETMODE == "ASYNC") begin
            read_b <= '0;
        end else if (CEB) begin
            if (RSTB) begin
                read_b <= '0;
            end else if (WEB && WIDTH != 36) begin
                words[word_b] <= merge(words[word_b], write_data_b, byte_enable_b);
                if (WRITEMODE_B == "WRITETHROUGH")
                    read_b <= merge(words[word_b], write_data_b, byte_enable_b);
                else if (WRITEMODE_B == "READBEFOREWRITE")
                    read_b <= words[word_b];
            end else begin
                read_b <= words[word_b];
            end
        end

    // output registers, loaded by OCE and cleared by the port reset
    reg [WIDTH-1:0] held_a = '0;
    reg [WIDTH-1:0] held_b = '0;

    always @(posedge CLKA or posedge RSTA)
        if (RSTA && RESETMODE == "ASYNC")
            held_a <= '0;
        else if (RSTA)
            held_a <= '0;
        else if (OCEA)
            held_a <= read_a;

    always @(posedge CLKB or posedge RSTB)
        if (RSTB && RESETMODE == "ASYNC")
            held_b <= '0;
        else if (RSTB)
            held_b <= '0;
        else if (OCEB)
            held_b <= read_b;

    wire [WIDTH-1:0] port_a = REGMODE_A == "OUTREG" ? held_a : read_a;
    wire [WIDTH-1:0] port_b = REGMODE_B == "OUTREG" ? held_b : read_b;

    // x36 reads come out of port B on both sets of data pins
    wire [35:0] out_a = WIDTH == 36 ? 36'(port_b) : 36'(port_a);
    wire [35:0] out_b = WIDTH == 36 ? 36'(port_b) >> 18 : 36'(port_b);

    assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a[17:0];
    assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b[17:0];

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused = &{CSA0, CSA1, CSA2, CSB0, CSB1, CSB2};
    /* verilator lint_on UNUSEDSIGNAL */

endmodule

// The input delay passes the pin straight through, because the testbench
// drives the pins away from the clock edges that sample them.
module DELAYG #(
    parameter DEL_MODE  = "USER_DEFINED",
    parameter DEL_VALUE = 0
) (
    input  A,
    output Z
);
    assign Z = A;
endmodule
