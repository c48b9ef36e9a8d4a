// Stand-in for paff_top with the same ports. It runs a fixed SDRAM sequence
// on the 25 MHz clock (with a planted fault chosen by plusarg) and loops the
// bridge's bytes back, so the testbench models can be checked without the
// design.
module standin_top (
    input  logic        clk_25m,
    input  logic        reset_n,

    input  logic        video0_pclk,
    input  logic        video0_hsync,
    input  logic        video0_vsync,
    input  logic        video0_de,
    input  logic [9:0]  video0_y,
    input  logic [9:0]  video0_c,
    input  logic        video1_pclk,
    input  logic        video1_hsync,
    input  logic        video1_vsync,
    input  logic        video1_de,
    input  logic [9:0]  video1_y,
    input  logic [9:0]  video1_c,
    input  logic        video2_pclk,
    input  logic        video2_hsync,
    input  logic        video2_vsync,
    input  logic        video2_de,
    input  logic [9:0]  video2_y,
    input  logic [9:0]  video2_c,

    output logic        sdram_clk,
    output logic        sdram_cke,
    output logic        sdram_cs_n,
    output logic        sdram_ras_n,
    output logic        sdram_cas_n,
    output logic        sdram_we_n,
    output logic [1:0]  sdram_ba,
    output logic [12:0] sdram_a,
    output logic [3:0]  sdram_dqm,
    inout  wire  [31:0] sdram_dq,

    input  logic        usb_clkout,
    inout  wire  [7:0]  usb_d,
    input  logic        usb_rxf_n,
    input  logic        usb_txe_n,
    output logic        usb_rd_n,
    output logic        usb_wr_n,
    output logic        usb_oe_n
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_video = ^{video0_pclk, video0_hsync, video0_vsync, video0_de, video0_y, video0_c,
                          video1_pclk, video1_hsync, video1_vsync, video1_de, video1_y, video1_c,
                          video2_pclk, video2_hsync, video2_vsync, video2_de, video2_y, video2_c};
    /* verilator lint_on UNUSEDSIGNAL */

    // commands {ras_n, cas_n, we_n}
    localparam logic [2:0] NOP       = 3'b111;
    localparam logic [2:0] ACTIVE    = 3'b011;
    localparam logic [2:0] READ      = 3'b101;
    localparam logic [2:0] WRITE     = 3'b100;
    localparam logic [2:0] PRECHARGE = 3'b010;
    localparam logic [2:0] REFRESH   = 3'b001;
    localparam logic [2:0] MODE      = 3'b000;

    // planted faults
    logic plant_init, plant_tras, plant_idle_read, plant_refresh;
    initial begin
        plant_init      = $test$plusargs("plant_init");
        plant_tras      = $test$plusargs("plant_tras");
        plant_idle_read = $test$plusargs("plant_idle_read");
        plant_refresh   = $test$plusargs("plant_refresh");
    end

    assign sdram_clk = clk_25m;

    // sequence state
    logic [15:0] wait_count;
    logic [4:0]  step;
    logic [3:0]  beat;
    logic [31:0] read_words [0:7];
    logic        dq_enable;
    logic [31:0] dq_out;
    logic [3:0]  read_beat;
    logic        read_capture;

    assign sdram_dq = dq_enable ? dq_out : 32'bz;

    function automatic logic [31:0] pattern(input logic [3:0] index);
        pattern = {4'hA, index, 8'h5C, 4'h3, index, 4'h9, index};
    endfunction

    always_ff @(posedge clk_25m or negedge reset_n) begin
        if (!reset_n) begin
            sdram_cke    <= 1'b0;
            sdram_cs_n   <= 1'b1;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= NOP;
            sdram_ba     <= 2'd0;
            sdram_a      <= 13'd0;
            sdram_dqm    <= 4'hF;
            dq_enable    <= 1'b0;
            dq_out       <= 32'd0;
            wait_count   <= 16'd0;
            step         <= 5'd0;
            beat         <= 4'd0;
            read_beat    <= 4'd0;
            read_capture <= 1'b0;
        end else begin
            sdram_cs_n <= 1'b0;
            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= NOP;
            dq_enable  <= 1'b0;
            sdram_dqm  <= 4'h0;

            if (read_capture) begin
                read_words[read_beat[2:0]] <= sdram_dq;
                read_beat <= read_beat + 4'd1;
                if (read_beat == 4'd7)
                    read_capture <= 1'b0;
            end

            if (wait_count != 16'd0) begin
                wait_count <= wait_count - 16'd1;
            end else begin
                step <= step + 5'd1;
                case (step)
                    // power-up wait, 100 us is 2,500 cycles
                    5'd0: begin
                        sdram_cke  <= 1'b1;
                        wait_count <= plant_init ? 16'd500 : 16'd2600;
                    end
                    5'd1: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= PRECHARGE;
                        sdram_a[10] <= 1'b1;
                    end
                    5'd2: {sdram_ras_n, sdram_cas_n, sdram_we_n} <= REFRESH;
                    5'd3: wait_count <= 16'd1;
                    5'd4: {sdram_ras_n, sdram_cas_n, sdram_we_n} <= REFRESH;
                    5'd5: wait_count <= 16'd1;
                    // burst 8, sequential, CL 3, programmed write bursts
                    5'd6: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= MODE;
                        sdram_ba <= 2'd0;
                        sdram_a  <= 13'b000_0_00_011_0_011;
                    end
                    5'd7: wait_count <= 16'd1;
                    5'd8: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= ACTIVE;
                        sdram_ba <= 2'd1;
                        sdram_a  <= 13'd5;
                    end
                    5'd9: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= plant_tras ? PRECHARGE : NOP;
                        sdram_a[10] <= 1'b0;
                        sdram_ba <= 2'd1;
                    end
                    // write eight words at column 8, byte 0 of word 3 masked
                    5'd10: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= WRITE;
                        sdram_ba  <= 2'd1;
                        sdram_a   <= 13'd8;
                        dq_enable <= 1'b1;
                        dq_out    <= pattern(4'd0);
                        beat      <= 4'd1;
                    end
                    5'd11: begin
                        dq_enable <= 1'b1;
                        dq_out    <= pattern(beat);
                        sdram_dqm <= beat == 4'd3 ? 4'b0001 : 4'b0000;
                        beat      <= beat + 4'd1;
                        if (beat != 4'd7)
                            step <= step;
                    end
                    5'd12: wait_count <= 16'd1;
                    5'd13: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= READ;
                        sdram_ba <= plant_idle_read ? 2'd2 : 2'd1;
                        sdram_a  <= 13'd8;
                    end
                    5'd14: wait_count <= 16'd1;
                    5'd15: begin
                        read_capture <= 1'b1;
                        read_beat    <= 4'd0;
                    end
                    5'd16: wait_count <= 16'd9;
                    // copy the words read to column 16
                    5'd17: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= WRITE;
                        sdram_ba  <= 2'd1;
                        sdram_a   <= 13'd16;
                        dq_enable <= 1'b1;
                        dq_out    <= read_words[0];
                        beat      <= 4'd1;
                    end
                    5'd18: begin
                        dq_enable <= 1'b1;
                        dq_out    <= read_words[beat[2:0]];
                        beat      <= beat + 4'd1;
                        if (beat != 4'd7)
                            step <= step;
                    end
                    5'd19: wait_count <= 16'd1;
                    5'd20: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= PRECHARGE;
                        sdram_a[10] <= 1'b1;
                    end
                    5'd21: wait_count <= 16'd1;
                    // refresh every 6 us from here on
                    5'd22: begin
                        if (!plant_refresh)
                            {sdram_ras_n, sdram_cas_n, sdram_we_n} <= REFRESH;
                        wait_count <= 16'd150;
                        step <= plant_refresh ? 5'd23 : 5'd22;
                    end
                    5'd23: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= ACTIVE;
                        sdram_ba <= 2'd0;
                        sdram_a  <= 13'd1;
                        wait_count <= 16'd3;
                    end
                    5'd24: begin
                        {sdram_ras_n, sdram_cas_n, sdram_we_n} <= PRECHARGE;
                        sdram_a[10] <= 1'b1;
                        wait_count <= 16'd150;
                        step <= 5'd23;
                    end
                    default: ;
                endcase
            end
        end
    end

    // bridge loopback: read while the bridge has bytes and the buffer has
    // room, otherwise write the buffer back
    logic [7:0] loop_buffer [0:15];
    logic [4:0] loop_level;
    logic [3:0] loop_head, loop_tail;
    logic       usb_drive;
    logic [7:0] usb_out;
    logic       reading;

    assign usb_d = usb_drive ? usb_out : 8'bz;

    always_ff @(posedge usb_clkout or negedge reset_n) begin
        if (!reset_n) begin
            usb_oe_n   <= 1'b1;
            usb_rd_n   <= 1'b1;
            usb_wr_n   <= 1'b1;
            usb_drive  <= 1'b0;
            usb_out    <= 8'd0;
            loop_level <= 5'd0;
            loop_head  <= 4'd0;
            loop_tail  <= 4'd0;
            reading    <= 1'b0;
        end else begin
            logic taken, given;
            taken = !usb_rd_n && !usb_oe_n && !usb_rxf_n;
            given = !usb_wr_n && !usb_txe_n;

            if (taken) begin
                loop_buffer[loop_tail] <= usb_d;
                loop_tail <= loop_tail + 4'd1;
            end
            if (given)
                loop_head <= loop_head + 4'd1;
            loop_level <= loop_level + {4'd0, taken} - {4'd0, given};

            usb_rd_n <= 1'b1;
            usb_wr_n <= 1'b1;
            if (!usb_rxf_n && loop_level < 5'd12 && !usb_drive) begin
                reading  <= 1'b1;
                usb_oe_n <= 1'b0;
                usb_rd_n <= usb_oe_n;
            end else if (reading) begin
                reading  <= 1'b0;
                usb_oe_n <= 1'b1;
            end else if (usb_oe_n && (loop_level - {4'd0, given}) != 5'd0) begin
                usb_drive <= 1'b1;
                usb_out   <= loop_buffer[given ? loop_head + 4'd1 : loop_head];
                usb_wr_n  <= 1'b0;
            end else begin
                usb_drive <= 1'b0;
            end
        end
    end

endmodule
