module cell_pll (
    input  logic reference_clk,
    output logic memory_clk,
    output logic core_clk,
    output logic locked
);

    timeunit 1ns;
    timeprecision 1ps;

`ifdef SYNTHESIS
    // 25 MHz in, VCO 500 MHz, CLKOP 125 MHz (memory), CLKOS 50 MHz (core)
    (* FREQUENCY_PIN_CLKI = "25" *)
    (* FREQUENCY_PIN_CLKOP = "125" *)
    (* FREQUENCY_PIN_CLKOS = "50" *)
    (* ICP_CURRENT = "12" *)
    (* LPF_RESISTOR = "8" *)
    (* MFG_ENABLE_FILTEROPAMP = "1" *)
    (* MFG_GMCREF_SEL = "2" *)
    EHXPLLL #(
        .PLLRST_ENA      ("DISABLED"),
        .INTFB_WAKE      ("DISABLED"),
        .STDBY_ENABLE    ("DISABLED"),
        .DPHASE_SOURCE   ("DISABLED"),
        .OUTDIVIDER_MUXA ("DIVA"),
        .OUTDIVIDER_MUXB ("DIVB"),
        .OUTDIVIDER_MUXC ("DIVC"),
        .OUTDIVIDER_MUXD ("DIVD"),
        .CLKI_DIV        (1),
        .CLKFB_DIV       (5),
        .FEEDBK_PATH     ("CLKOP"),
        .CLKOP_ENABLE    ("ENABLED"),
        .CLKOP_DIV       (4),
        .CLKOP_CPHASE    (3),
        .CLKOP_FPHASE    (0),
        .CLKOS_ENABLE    ("ENABLED"),
        .CLKOS_DIV       (10),
        .CLKOS_CPHASE    (9),
        .CLKOS_FPHASE    (0)
    ) pll (
        .RST          (1'b0),
        .STDBY        (1'b0),
        .CLKI         (reference_clk),
        .CLKOP        (memory_clk),
        .CLKOS        (core_clk),
        .CLKFB        (memory_clk),
        .CLKINTFB     (),
        .PHASESEL0    (1'b0),
        .PHASESEL1    (1'b0),
        .PHASEDIR     (1'b1),
        .PHASESTEP    (1'b1),
        .PHASELOADREG (1'b1),
        .PLLWAKESYNC  (1'b0),
        .ENCLKOP      (1'b0),
        .ENCLKOS      (1'b0),
        .ENCLKOS2     (1'b0),
        .ENCLKOS3     (1'b0),
        .CLKOS2       (),
        .CLKOS3       (),
        .LOCK         (locked),
        .INTLOCK      (),
        .REFCLK       ()
    );
`else
    // The outputs run from the first reference edge and lock is declared
    // after 100 reference cycles. Lock drops when the reference has
    // not toggled for 100 ns. This is a timed model, so it uses blocking
    // writes throughout.
    localparam int LOCK_CYCLES = 100;

    /* verilator lint_off BLKSEQ */
    int      reference_edges;
    realtime last_reference;
    logic    running;

    initial begin
        reference_edges = 0;
        last_reference  = 0.0;
        running         = 1'b0;
        memory_clk      = 1'b0;
        core_clk        = 1'b0;
        locked          = 1'b0;
    end

    always @(posedge reference_clk) begin
        last_reference = $realtime;
        running        = 1'b1;
        if (reference_edges < LOCK_CYCLES)
            reference_edges = reference_edges + 1;
        else
            locked = 1'b1;
    end

    always begin
        #100;
        if (running && $realtime - last_reference > 100.0) begin
            running         = 1'b0;
            locked          = 1'b0;
            reference_edges = 0;
        end
    end

    always begin
        wait (running);
        #4 memory_clk = ~memory_clk;
    end

    always begin
        wait (running);
        #10 core_clk = ~core_clk;
    end
    /* verilator lint_on BLKSEQ */
`endif

endmodule
