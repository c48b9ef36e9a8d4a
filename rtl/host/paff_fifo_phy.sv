module paff_fifo_phy (
    input  logic       clk,
    input  logic       rst_n,

    inout  wire  [7:0] usb_d,
    input  logic       usb_rxf_n,
    input  logic       usb_txe_n,
    output logic       usb_rd_n,
    output logic       usb_wr_n,
    output logic       usb_oe_n,

    // bytes from the host
    output logic       receive_valid,
    input  logic       receive_ready,
    output logic [7:0] receive_data,

    // bytes to the host
    input  logic       send_valid,
    output logic       send_ready,
    input  logic [7:0] send_data
);

    localparam int SKID_DEPTH = 4;
    localparam int READ_BURST = 16;
    localparam int WRITE_BURST = 16;

    // The inputs pass the input delay at its largest setting before the I/O
    // register, because the clock from a PCLK pin reaches the register later
    // than the data, and a source that changes 1 ns after its edge would
    // break hold (host link section, Timing budget).
    localparam int INPUT_DELAY_TAPS = 127;

    typedef enum logic [1:0] {
        MODE_IDLE,
        MODE_READ,
        MODE_WRITE
    } mode_t;

    // pin registers
    logic [1:0] flags_q;
    logic       rxf_n_q;
    logic       txe_n_q;
    logic [7:0] data_q;
    logic       rd_n_d;
    logic       wr_n_d;
    logic       oe_n_d;
    logic [7:0] data_d;
    logic       drive_d;

    cell_io_in #(.WIDTH(2), .INPUT_DELAY_TAPS(INPUT_DELAY_TAPS)) flag_inputs (
        .clk (clk),
        .pad ({usb_txe_n, usb_rxf_n}),
        .q   (flags_q)
    );

    assign rxf_n_q = flags_q[0];
    assign txe_n_q = flags_q[1];

    cell_io_out #(.WIDTH(3)) strobe_outputs (
        .clk (clk),
        .d   ({oe_n_d, wr_n_d, rd_n_d}),
        .pad ({usb_oe_n, usb_wr_n, usb_rd_n})
    );

    cell_io_bidir #(.WIDTH(8), .INPUT_DELAY_TAPS(INPUT_DELAY_TAPS)) data_pins (
        .clk           (clk),
        .d             (data_d),
        .output_enable (drive_d),
        .q             (data_q),
        .pad           (usb_d)
    );

    // copies of the pin levels, on the pins now and at the last edge
    logic rd_n_pin;
    logic wr_n_pin;
    logic oe_n_pin;
    logic drive_pin;
    logic rd_n_edge;
    logic wr_n_edge;
    logic oe_n_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_n_pin  <= 1'b1;
            wr_n_pin  <= 1'b1;
            oe_n_pin  <= 1'b1;
            drive_pin <= 1'b0;
            rd_n_edge <= 1'b1;
            wr_n_edge <= 1'b1;
            oe_n_edge <= 1'b1;
        end else begin
            rd_n_pin  <= rd_n_d;
            wr_n_pin  <= wr_n_d;
            oe_n_pin  <= oe_n_d;
            drive_pin <= drive_d;
            rd_n_edge <= rd_n_pin;
            wr_n_edge <= wr_n_pin;
            oe_n_edge <= oe_n_pin;
        end
    end

    // transfers at the last edge
    logic byte_read;
    logic write_resolved;
    logic byte_written;

    assign byte_read      = !rxf_n_q && !rd_n_edge && !oe_n_edge;
    assign write_resolved = !wr_n_edge;
    assign byte_written   = write_resolved && !txe_n_q;

    // receive skid buffer
    logic [7:0] skid [SKID_DEPTH];
    logic [1:0] skid_head;
    logic [1:0] skid_tail;
    logic [2:0] skid_count;
    logic       skid_pop;

    assign receive_valid = skid_count != 3'd0;
    assign receive_data  = skid[skid_head];
    assign skid_pop      = receive_valid && receive_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int entry = 0; entry < SKID_DEPTH; entry++)
                skid[entry] <= 8'h00;
            skid_head  <= 2'd0;
            skid_tail  <= 2'd0;
            skid_count <= 3'd0;
        end else begin
            if (byte_read) begin
                skid[skid_tail] <= data_q;
                skid_tail       <= skid_tail + 2'd1;
            end
            if (skid_pop)
                skid_head <= skid_head + 2'd1;
            skid_count <= skid_count + {2'd0, byte_read} - {2'd0, skid_pop};
        end
    end

    // room for this read and the two still in flight
    logic [2:0] reads_committed;
    logic       read_room;

    assign reads_committed = skid_count + {2'd0, byte_read} + {2'd0, !rd_n_pin};
    assign read_room       = reads_committed < 3'(SKID_DEPTH);

    // bytes waiting to be written, the first one offered on the pins
    logic [7:0] hold_first;
    logic [7:0] hold_second;
    logic [1:0] hold_count;
    logic       hold_push;
    logic       write_idle;

    assign send_ready = hold_count != 2'd2;
    assign hold_push  = send_valid && send_ready;
    assign write_idle = wr_n_pin && wr_n_edge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_first  <= 8'h00;
            hold_second <= 8'h00;
            hold_count  <= 2'd0;
        end else begin
            if (byte_written) begin
                hold_first <= hold_second;
                if (hold_push && hold_count == 2'd1)
                    hold_first <= send_data;
                if (hold_push && hold_count == 2'd2)
                    hold_second <= send_data;
                hold_count <= hold_count - {1'b0, !hold_push};
            end else if (hold_push) begin
                if (hold_count == 2'd0)
                    hold_first <= send_data;
                else
                    hold_second <= send_data;
                hold_count <= hold_count + 2'd1;
            end
        end
    end

    // mode and strobes
    mode_t mode;
    logic [4:0] read_count;
    logic [4:0] write_count;
    logic       write_turn;
    logic       turn_open;
    logic       running;
    logic [7:0] data_pin;
    logic       write_wanted;
    logic [7:0] issue_data;
    logic       issue_valid;

    assign write_wanted = hold_count != 2'd0;

    // A read turn cut short for waiting bytes is followed by a write turn, which writes while RXF#
    // is low until it has written its burst, runs out of bytes or sees TXE# high.
    assign turn_open = write_turn && write_count != 5'(WRITE_BURST) && !txe_n_q;

    // The strobe registers in the I/O cells have no reset, so no strobe is decided low before the
    // first cycle after the reset, whatever RXF# shows.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            running <= 1'b0;
        else
            running <= 1'b1;

    // a byte taken at the last edge is replaced by the next one at once, so writes run every second cycle
    assign issue_data  = byte_written ? hold_second : hold_first;
    assign issue_valid = byte_written ? hold_count == 2'd2 : hold_count != 2'd0;

    always_comb begin
        rd_n_d  = 1'b1;
        wr_n_d  = 1'b1;
        oe_n_d  = 1'b1;
        drive_d = 1'b0;
        data_d  = data_pin;
        case (mode)
            MODE_READ: begin
                oe_n_d = 1'b0;
                rd_n_d = !(!rxf_n_q && read_room && !oe_n_pin);
                if (rxf_n_q || (write_wanted && read_count == 5'(READ_BURST))) begin
                    oe_n_d = 1'b1;
                    rd_n_d = 1'b1;
                end
            end
            MODE_WRITE: begin
                drive_d = !(!rxf_n_q && write_idle && !(turn_open && issue_valid));

                // outside a write turn a waiting host byte stops new writes, so the bus turns round
                if (issue_valid && !txe_n_q && (rxf_n_q || turn_open) && wr_n_pin) begin
                    wr_n_d = 1'b0;
                    data_d = issue_data;
                end
            end
            default: begin
                if (running && !rxf_n_q && !drive_pin && !(write_turn && !txe_n_q))
                    oe_n_d = 1'b0;
                else if (write_wanted && oe_n_pin)
                    drive_d = 1'b1;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode        <= MODE_IDLE;
            read_count  <= 5'd0;
            write_count <= 5'd0;
            write_turn  <= 1'b0;
            data_pin    <= 8'h00;
        end else begin
            data_pin <= data_d;
            case (mode)
                MODE_READ: begin
                    if (!rd_n_d && read_count != 5'(READ_BURST))
                        read_count <= read_count + 5'd1;
                    if (oe_n_d) begin
                        mode <= MODE_IDLE;
                        write_turn <= !rxf_n_q;
                    end
                end
                MODE_WRITE: begin
                    if (!wr_n_d && write_count != 5'(WRITE_BURST))
                        write_count <= write_count + 5'd1;
                    if (!drive_d || (!issue_valid && write_idle && !byte_written)) begin
                        mode <= MODE_IDLE;
                        write_turn <= 1'b0;
                    end
                end
                default: begin
                    read_count <= 5'd0;
                    write_count <= 5'd0;
                    if (!oe_n_d) begin
                        mode <= MODE_READ;
                        write_turn <= 1'b0;
                    end else if (drive_d) begin
                        mode <= MODE_WRITE;
                    end
                end
            endcase
        end
    end

endmodule
