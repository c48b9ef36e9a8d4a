module cell_reset_buffer (
    input  logic source_rst_n,
    output logic rst_n
);

    // On silicon the back end builds the reset's buffer tree, so the cell is a wire.
    assign rst_n = source_rst_n;

endmodule
