module crossing (
    input  logic       video0_pclk,
    input  logic       core_clk,
    input  logic [7:0] data,
    output logic [7:0] result
);

    logic [7:0] source;
    (* keep *) logic [7:0] CAPTURE;
    logic [7:0] second;

    always_ff @(posedge video0_pclk)
        source <= data;

    always_ff @(posedge core_clk) begin
        CAPTURE <= source;
        second  <= CAPTURE;
        result  <= second;
    end

endmodule
