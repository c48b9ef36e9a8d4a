module cell_reset_buffer (
    input  logic source_rst_n,
    output logic rst_n
);

    // A domain reset of several thousand flops is carried by one of the device's
    // global clock networks, so that its loads take it from the tile's own global
    // wires and not from general routing. The ports stay active low; the global
    // buffer carries the active-high form that the flops' reset inputs take, so
    // the inverse on each side cancels the one that synthesis puts before every
    // reset input and no LUT sits before or after the buffer.
    logic reset;
    logic reset_global;

    assign reset = ~source_rst_n;

    DCCA global_buffer (
        .CLKI (reset),
        .CE   (1'b1),
        .CLKO (reset_global)
    );

    assign rst_n = ~reset_global;

endmodule
