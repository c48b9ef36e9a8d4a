`ifdef SYNTHESIS
// Black boxes of the ECP5 primitives that the board cells instantiate. Yosys
// replaces them with its own cell library in synth_ecp5. They are declared
// here because read_slang drops the parameters of modules it has not parsed.

(* blackbox *)
module IFS1P3DX #(parameter GSR = "ENABLED") (input D, SP, SCLK, CD, output Q);
endmodule

(* blackbox *)
module OFS1P3DX #(parameter GSR = "ENABLED") (input D, SP, SCLK, CD, output Q);
endmodule

(* blackbox *)
module OFS1P3BX #(parameter GSR = "ENABLED") (input D, SP, SCLK, PD, output Q);
endmodule

(* blackbox *)
module BB (input I, T, output O, inout B);
endmodule

(* blackbox *)
module ODDRX1F #(parameter GSR = "ENABLED") (input SCLK, RST, D0, D1, output Q);
endmodule

(* blackbox *)
module IDDRX1F #(parameter GSR = "ENABLED") (input D, SCLK, RST, output Q0, Q1);
endmodule

(* blackbox *)
module DELAYG #(parameter DEL_MODE = "USER_DEFINED", parameter DEL_VALUE = 0) (input A, output Z);
endmodule

(* blackbox *)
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
    input  CLKI, CLKFB, PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
    input  STDBY, PLLWAKESYNC, RST, ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
    output CLKOP, CLKOS, CLKOS2, CLKOS3, LOCK, INTLOCK, REFCLK, CLKINTFB
);
endmodule

(* blackbox *)
module DCCA (input CLKI, CE, output CLKO);
endmodule

(* blackbox *)
module LUT4 #(parameter [15:0] INIT = 16'h0000) (input A, B, C, D, output Z);
endmodule

(* blackbox *)
module CCU2C #(
    parameter [15:0] INIT0 = 16'h0000,
    parameter [15:0] INIT1 = 16'h0000,
    parameter INJECT1_0 = "YES",
    parameter INJECT1_1 = "YES"
) (input CIN, A0, B0, C0, D0, A1, B1, C1, D1, output S0, S1, COUT);
endmodule

`else

// Two-bit carry cell for simulation. Each half takes its propagate from the
// whole LUT and its generate from the LUT's quarter on A and B (C and D low).
// Only the carry chain form without injection is modelled. The primitive
// keeps its vendor name, which differs from this file's.
/* verilator lint_off DECLFILENAME */
module CCU2C #(
    parameter logic [15:0] INIT0 = 16'h0000,
    parameter logic [15:0] INIT1 = 16'h0000,
    parameter string       INJECT1_0 = "YES",
    parameter string       INJECT1_1 = "YES"
) (
    input  logic CIN,
    input  logic A0, B0, C0, D0,
    input  logic A1, B1, C1, D1,
    output logic S0, S1,
    output logic COUT
);

    if (INJECT1_0 != "NO" || INJECT1_1 != "NO") begin : inject_check
        $error("CCU2C: only INJECT1_0 = INJECT1_1 = \"NO\" is modelled");
    end

    // a mux tree, so an unknown input that selects between equal entries
    // gives a known output as in the LUT itself
    function automatic logic lut(input logic [15:0] init, input logic a, b, c, d);
        logic [7:0] by_d;
        logic [3:0] by_c;
        logic [1:0] by_b;
        by_d = d ? init[15:8] : init[7:0];
        by_c = c ? by_d[7:4] : by_d[3:0];
        by_b = b ? by_c[3:2] : by_c[1:0];
        return a ? by_b[1] : by_b[0];
    endfunction

    logic propagate0, propagate1;
    logic generate0, generate1;
    logic carry_middle;

`ifdef VERILATOR
    // two states only, so the table is indexed, which the simulator does in one shift
    assign propagate0 = INIT0[{D0, C0, B0, A0}];
    assign propagate1 = INIT1[{D1, C1, B1, A1}];
    assign generate0 = INIT0[{2'b00, B0, A0}];
    assign generate1 = INIT1[{2'b00, B1, A1}];
`else
    assign propagate0 = lut(INIT0, A0, B0, C0, D0);
    assign propagate1 = lut(INIT1, A1, B1, C1, D1);
    assign generate0 = lut(INIT0, A0, B0, 1'b0, 1'b0);
    assign generate1 = lut(INIT1, A1, B1, 1'b0, 1'b0);
`endif

    assign S0 = propagate0 ^ CIN;
    assign carry_middle = propagate0 ? CIN : generate0;
    assign S1 = propagate1 ^ carry_middle;
    assign COUT = propagate1 ? carry_middle : generate1;

endmodule

// Fixed input delay for simulation, 25 ps a tap. Icarus delays the pin by the
// taps, so a testbench can move the pin against a delayed register clock. The
// top-level testbench samples the pins only at clock edges and gets no delay.
module DELAYG #(
    parameter string DEL_MODE = "USER_DEFINED",
    parameter int    DEL_VALUE = 0
) (
    input  logic A,
    output logic Z
);
`ifndef VERILATOR
    timeunit 1ns;
    timeprecision 1ps;
`endif

    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127) begin : mode_check
        $error("DELAYG: only USER_DEFINED with DEL_VALUE 0 to 127 is modelled");
    end

`ifdef VERILATOR
    assign Z = A;
`else
    assign #(DEL_VALUE * 0.025) Z = A;
`endif

endmodule
// Input DDR cell for simulation, after the vendor's simulation library: D is
// sampled at each rising and each falling edge of SCLK, and the next rising
// edge moves both samples to Q0 (rising) and Q1 (falling). Yosys installs a
// black box of this primitive only.
// The global set and reset is not modelled.
module IDDRX1F #(
    /* verilator lint_off UNUSEDPARAM */
    parameter string GSR = "ENABLED"
    /* verilator lint_on UNUSEDPARAM */
) (
    input  logic D,
    input  logic SCLK,
    input  logic RST,
    output logic Q0,
    output logic Q1
);

    logic rise_sample;
    logic fall_sample;

    always_ff @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_sample <= 1'b0;
            Q0          <= 1'b0;
            Q1          <= 1'b0;
        end else begin
            rise_sample <= D;
            Q0          <= rise_sample;
            Q1          <= fall_sample;
        end

    always_ff @(negedge SCLK or posedge RST)
        if (RST)
            fall_sample <= 1'b0;
        else
            fall_sample <= D;

endmodule

// Four-input look-up table for simulation: A is the least significant select bit.
module LUT4 #(
    parameter logic [15:0] INIT = 16'h0000
) (
    input  logic A,
    input  logic B,
    input  logic C,
    input  logic D,
    output logic Z
);

    assign Z = INIT[{D, C, B, A}];

endmodule

// Global clock buffer for simulation: the clock enable gates the input.
module DCCA (
    input  logic CLKI,
    input  logic CE,
    output logic CLKO
);

    assign CLKO = CLKI & CE;

endmodule
/* verilator lint_on DECLFILENAME */

`endif
