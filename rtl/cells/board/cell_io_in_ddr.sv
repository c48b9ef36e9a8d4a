module cell_io_in_ddr #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q_rise,
    output logic [WIDTH-1:0] q_fall
);

    // IDDRX1F hands both samples to the rising edge after the falling edge, so
    // q_rise is the pin one cycle back and q_fall the pin half a cycle back.
    // Out-of-context runs define CELLS_FABRIC_IO and get the same registers in
    // the fabric, because without pins there is no I/O logic to pack them into.
`ifdef CELLS_FABRIC_IO
    logic [WIDTH-1:0] rise_sample;
    logic [WIDTH-1:0] fall_sample;

    always_ff @(posedge clk)
        rise_sample <= pad;

    always_ff @(negedge clk)
        fall_sample <= pad;

    always_ff @(posedge clk) begin
        q_rise <= rise_sample;
        q_fall <= fall_sample;
    end
`else
    for (genvar i = 0; i < WIDTH; i++) begin : bit_register
        IDDRX1F input_register (
            .D    (pad[i]),
            .SCLK (clk),
            .RST  (1'b0),
            .Q0   (q_rise[i]),
            .Q1   (q_fall[i])
        );
    end
`endif

endmodule
