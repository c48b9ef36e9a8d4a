module cell_io_in_ddr #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic [WIDTH-1:0] pad,
    output logic [WIDTH-1:0] q_rise,
    output logic [WIDTH-1:0] q_fall
);

    logic [WIDTH-1:0] rise_sample;
    logic [WIDTH-1:0] fall_sample;

    always_ff @(posedge clk)
        rise_sample <= pad;

    always_ff @(negedge clk)
        fall_sample <= pad;

    // both samples handed to the rising edge, as in the board variant
    always_ff @(posedge clk) begin
        q_rise <= rise_sample;
        q_fall <= fall_sample;
    end

endmodule
