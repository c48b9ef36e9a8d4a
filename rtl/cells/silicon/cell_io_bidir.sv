module cell_io_bidir #(
    parameter int WIDTH = 1,
    parameter int INPUT_DELAY_TAPS = 0
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    input  logic             output_enable,
    output logic [WIDTH-1:0] q,
    inout  wire  [WIDTH-1:0] pad
);

    // taps only checked, as in cell_io_in
    if (INPUT_DELAY_TAPS < 0 || INPUT_DELAY_TAPS > 127) begin : taps_check
        $error("cell_io_bidir: INPUT_DELAY_TAPS must be 0 to 127");
    end

    logic [WIDTH-1:0] output_data;
    logic             output_drive;

    always_ff @(posedge clk) begin
        output_data  <= d;
        output_drive <= output_enable;
        q            <= pad;
    end

    assign pad = output_drive ? output_data : 'z;

endmodule
