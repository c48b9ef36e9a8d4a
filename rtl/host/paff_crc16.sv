module paff_crc16 (
    input  logic [15:0] crc_in,
    input  logic [7:0]  data,
    output logic [15:0] crc_out
);

    // polynomial 0x1021, msb first, one byte per call
    always_comb begin
        logic [15:0] crc;
        crc = crc_in ^ {data, 8'h00};
        for (int bit_index = 0; bit_index < 8; bit_index++)
            crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
        crc_out = crc;
    end

endmodule
