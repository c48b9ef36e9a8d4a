module cell_io_bidir_delayed #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] d,
    input  logic             output_enable,
    output logic [WIDTH-1:0] q,
    inout  wire  [WIDTH-1:0] pad
);

    // the pad ring's own input timing takes the place of the board's input delay
    logic [WIDTH-1:0] output_data;
    logic             output_drive;

    always_ff @(posedge clk) begin
        output_data  <= d;
        output_drive <= output_enable;
        q            <= pad;
    end

    assign pad = output_drive ? output_data : 'z;

endmodule
