module paff_sdram_phy (
    input  logic        clk,

    input  logic        cke,
    input  logic        cs_n,
    input  logic        ras_n,
    input  logic        cas_n,
    input  logic        we_n,
    input  logic [1:0]  ba,
    input  logic [12:0] a,
    input  logic [3:0]  dqm,
    input  logic [31:0] dq_out,
    input  logic        dq_oe,
    output logic [31:0] dq_in,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq
);

    // the sdram clock is forwarded inverted, so commands and data settle half a period before it rises
    cell_io_clock_out #(.INVERT(1'b1)) clock_out (
        .clk (clk),
        .pad (sdram_clk)
    );

    cell_io_out #(.WIDTH(24)) command_out (
        .clk (clk),
        .d   ({cke, cs_n, ras_n, cas_n, we_n, ba, a, dqm}),
        .pad ({sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm})
    );

    cell_io_bidir #(.WIDTH(32)) data_io (
        .clk           (clk),
        .d             (dq_out),
        .output_enable (dq_oe),
        .q             (dq_in),
        .pad           (sdram_dq)
    );

endmodule
