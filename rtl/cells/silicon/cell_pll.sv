(* blackbox *)
module cell_pll (
    input  logic reference_clk,
    output logic memory_clk,
    output logic core_clk,
    output logic locked
);

    timeunit 1ns;
    timeprecision 1ps;

`ifndef SYNTHESIS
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
