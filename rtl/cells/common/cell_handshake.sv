module cell_handshake #(
    parameter int WIDTH = 8
) (
    input  logic             source_clk,
    input  logic             source_rst_n,
    input  logic             source_valid,
    output logic             source_ready,
    input  logic [WIDTH-1:0] source_data,
    input  logic             dest_clk,
    input  logic             dest_rst_n,
    output logic             dest_valid,
    input  logic             dest_ready,
    output logic [WIDTH-1:0] dest_data
);

    // each side is also held in reset while the other side is
    logic dest_reset_seen_n;
    logic source_side_rst_n;

    cell_reset_sync dest_reset_sync (
        .clk         (source_clk),
        .async_rst_n (dest_rst_n),
        .rst_n       (dest_reset_seen_n)
    );

    assign source_side_rst_n = source_rst_n & dest_reset_seen_n;

    logic source_reset_seen_n;
    logic dest_side_rst_n;

    cell_reset_sync source_reset_sync (
        .clk         (dest_clk),
        .async_rst_n (source_rst_n),
        .rst_n       (source_reset_seen_n)
    );

    assign dest_side_rst_n = dest_rst_n & source_reset_seen_n;

    // source side
    logic             source_active;
    logic             request;
    logic             acknowledge;
    logic             acknowledge_seen;
    logic [WIDTH-1:0] held_data;

    cell_sync_bit acknowledge_sync (
        .clk   (source_clk),
        .rst_n (source_side_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    assign source_ready = source_active & ~request & ~acknowledge_seen;

    always_ff @(posedge source_clk or negedge source_side_rst_n)
        if (!source_side_rst_n) begin
            source_active <= 1'b0;
            request       <= 1'b0;
        end else begin
            source_active <= 1'b1;
            if (source_valid && source_ready)
                request <= 1'b1;
            else if (acknowledge_seen)
                request <= 1'b0;
        end

    always_ff @(posedge source_clk)
        if (source_valid && source_ready)
            held_data <= source_data;

    // destination side
    logic request_seen;
    logic take;
    (* keep *) logic [WIDTH-1:0] sync_capture;

    cell_sync_bit request_sync (
        .clk   (dest_clk),
        .rst_n (dest_side_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    assign take = request_seen & ~acknowledge & ~dest_valid;

    always_ff @(posedge dest_clk or negedge dest_side_rst_n)
        if (!dest_side_rst_n) begin
            dest_valid   <= 1'b0;
            acknowledge  <= 1'b0;
            sync_capture <= '0;
        end else begin
            if (take) begin
                dest_valid   <= 1'b1;
                sync_capture <= held_data;
            end else if (dest_valid && dest_ready) begin
                dest_valid  <= 1'b0;
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end

    assign dest_data = sync_capture;

endmodule
