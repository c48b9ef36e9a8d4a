module cell_reset_gate (
    input  logic       hold,
    input  logic [1:0] enable,
    output logic       rst_n
);

    // A domain's asynchronous reset, released while hold is low and both enables are
    // high. On silicon it is one library gate, kept through synthesis.
    assign rst_n = ~hold & enable[0] & enable[1];

endmodule
