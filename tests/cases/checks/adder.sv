module adder (
    input  logic       clk,
    input  logic [7:0] a,
    input  logic [7:0] b,
    output logic [8:0] sum
);

    always_ff @(posedge clk)
        sum <= {1'b0, a} + {1'b0, b};

endmodule
