module cell_reset_gate (
    input  logic       hold,
    input  logic [1:0] enable,
    output logic       rst_n
);

    // A domain's asynchronous reset, released while hold is low and both enables are
    // high, from one LUT of its own. Synthesis would otherwise share a term of it with
    // other logic of the same inputs and put a second LUT in front of the synchronizer.
    // The LUT gives the active-high reset, whose inverse cancels the one that synthesis
    // puts before the synchronizer's reset inputs.
    logic reset;

    LUT4 #(.INIT(16'hBFBF)) gate (
        .A (hold),
        .B (enable[0]),
        .C (enable[1]),
        .D (1'b0),
        .Z (reset)
    );

    assign rst_n = ~reset;

endmodule
