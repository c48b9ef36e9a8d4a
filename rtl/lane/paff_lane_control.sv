module paff_lane_control (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        lane_enable,
    input  logic        memory_in_reset,
    input  logic [31:0] pending_h_taps,
    input  logic [31:0] pending_v_taps,
    input  logic [7:0]  pending_lambda,
    input  logic [31:0] pending_weights,
    input  logic [15:0] pending_set_number,

    // picture interface
    input  logic        picture_valid,
    output logic        picture_ready,
    input  logic [4:0]  picture_slot,
    input  logic [31:0] picture_count,
    input  logic [15:0] picture_missed,
    input  logic [10:0] picture_width,
    input  logic [10:0] picture_height,
    output logic        release_valid,
    input  logic        release_ready,
    output logic [4:0]  release_slot,

    // unit events
    input  logic        reader_done,
    input  logic        writer_done,
    input  logic        cost_done,

    // active picture
    output logic        start,
    output logic        cancel,
    output logic [4:0]  slot,
    output logic [31:0] count,
    output logic [15:0] missed,
    output logic [10:0] width,
    output logic [10:0] height,
    output logic        use_reference,
    output logic        write_buffer,
    output logic [31:0] h_taps,
    output logic [31:0] v_taps,
    output logic [7:0]  lambda,
    output logic [31:0] weights,
    output logic [15:0] set_number,
    output logic [31:0] cycles,

    // status
    output logic        reference_valid,
    output logic        busy
);

    logic front_busy;
    logic cost_busy;
    logic reading;
    logic take;
    logic size_change;

    assign cancel = memory_in_reset;
    assign picture_ready = lane_enable && !memory_in_reset && !front_busy && !cost_busy
                           && !reading && !release_valid;
    assign take = picture_valid && picture_ready;
    assign size_change = picture_width != width || picture_height != height;
    assign busy = front_busy || cost_busy;

    // picture take
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start <= 1'b0;
            slot <= '0;
            count <= '0;
            missed <= '0;
            width <= '0;
            height <= '0;
            use_reference <= 1'b0;
            h_taps <= 32'h08181808;
            v_taps <= 32'h08181808;
            lambda <= 8'd4;
            weights <= 32'h01000100;
            set_number <= '0;
        end else begin
            start <= take;
            if (take) begin
                slot <= picture_slot;
                count <= picture_count;
                missed <= picture_missed;
                width <= picture_width;
                height <= picture_height;
                use_reference <= reference_valid && !size_change;
                h_taps <= pending_h_taps;
                v_taps <= pending_v_taps;
                lambda <= pending_lambda;
                weights <= pending_weights;
                set_number <= pending_set_number;
            end
        end
    end

    // progress, reference flag and buffer swap
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_busy <= 1'b0;
            cost_busy <= 1'b0;
            reading <= 1'b0;
            release_valid <= 1'b0;
            release_slot <= '0;
            reference_valid <= 1'b0;
            write_buffer <= 1'b0;
        end else if (memory_in_reset) begin
            front_busy <= 1'b0;
            cost_busy <= 1'b0;
            reading <= 1'b0;
            release_valid <= 1'b0;
            reference_valid <= 1'b0;
            write_buffer <= 1'b0;
        end else begin
            if (take) begin
                front_busy <= 1'b1;
                cost_busy <= 1'b1;
                reading <= 1'b1;
                release_slot <= picture_slot;
                if (size_change)
                    reference_valid <= 1'b0;
            end
            if (reader_done && reading) begin
                reading <= 1'b0;
                release_valid <= 1'b1;
            end else if (release_ready) begin
                release_valid <= 1'b0;
            end
            if (writer_done && front_busy) begin
                front_busy <= 1'b0;
                reference_valid <= 1'b1;
                write_buffer <= !write_buffer;
            end
            if (cost_done)
                cost_busy <= 1'b0;
        end
    end

    // lane cycles, from the take to the last region cost
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            cycles <= '0;
        else if (take)
            cycles <= 32'd1;
        else if (cost_busy && !cost_done && cycles != 32'hFFFFFFFF)
            cycles <= cycles + 32'd1;
    end

endmodule
