module paff_channel_registers #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    // register bus
    input  logic        bus_request,
    input  logic        bus_write,
    input  logic [15:0] bus_address,
    input  logic [31:0] bus_write_data,
    output logic        bus_claim,
    output logic        bus_answer,
    output logic [31:0] bus_read_data,
    output logic        bus_error,

    // port and ring
    output logic        port_enable,
    output logic        port_edge,
    output logic [10:0] port_width,
    output logic [10:0] port_field_lines,
    output logic [4:0]  ring_resume,
    input  logic [3:0]  port_status,
    input  logic [31:0] port_picture_count,
    input  logic [31:0] missed_total,
    input  logic [4:0]  ring_committed,
    input  logic [4:0]  ring_free,
    input  logic        memory_in_reset,

    // lane
    output logic        lane_enable,
    output logic [31:0] pending_h_taps,
    output logic [31:0] pending_v_taps,
    output logic [7:0]  pending_lambda,
    output logic [31:0] pending_weights,
    output logic [15:0] pending_set_number,
    input  logic [15:0] active_set_number,
    input  logic        lane_reference_valid,
    input  logic        lane_busy,
    input  logic        lane_stalled,
    input  logic [31:0] lane_cycles,
    input  logic [31:0] lane_record_count
);

    localparam logic [9:0] BLOCK = 10'(4 + CHANNEL);

    localparam logic [5:0] PORT_CONTROL    = 6'h00;
    localparam logic [5:0] PORT_FORMAT     = 6'h01;
    localparam logic [5:0] RING_RESUME     = 6'h02;
    localparam logic [5:0] PORT_STATUS     = 6'h03;
    localparam logic [5:0] PICTURE_COUNT   = 6'h04;
    localparam logic [5:0] MISSED_TOTAL    = 6'h05;
    localparam logic [5:0] RING_STATUS     = 6'h06;
    localparam logic [5:0] H_TAPS          = 6'h08;
    localparam logic [5:0] V_TAPS          = 6'h09;
    localparam logic [5:0] LAMBDA          = 6'h0A;
    localparam logic [5:0] WEIGHTS         = 6'h0B;
    localparam logic [5:0] SETTINGS_COMMIT = 6'h0C;
    localparam logic [5:0] SETTINGS_STATUS = 6'h0D;
    localparam logic [5:0] LANE_CONTROL    = 6'h0E;
    localparam logic [5:0] LANE_STATUS     = 6'h0F;
    localparam logic [5:0] LANE_CYCLES     = 6'h10;
    localparam logic [5:0] RECORD_COUNT    = 6'h11;

    logic [5:0] offset;
    logic       in_block;
    logic       mapped;
    logic       write_access;

    logic [31:0] shadow_h_taps;
    logic [31:0] shadow_v_taps;
    logic [7:0]  shadow_lambda;
    logic [31:0] shadow_weights;

    assign offset = bus_address[5:0];
    assign in_block = bus_address[15:6] == BLOCK;

    always_comb begin
        case (offset)
            PORT_CONTROL, PORT_FORMAT, RING_RESUME, PORT_STATUS, PICTURE_COUNT,
            MISSED_TOTAL, RING_STATUS, H_TAPS, V_TAPS, LAMBDA, WEIGHTS,
            SETTINGS_COMMIT, SETTINGS_STATUS, LANE_CONTROL, LANE_STATUS,
            LANE_CYCLES, RECORD_COUNT: mapped = in_block;
            default:                   mapped = 1'b0;
        endcase
    end

    assign write_access = bus_request && bus_write && mapped;

    // register writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_enable <= 1'b0;
            port_edge <= 1'b0;
            port_width <= 11'd1920;
            port_field_lines <= 11'd540;
            ring_resume <= 5'd2;
            shadow_h_taps <= 32'h08181808;
            shadow_v_taps <= 32'h08181808;
            shadow_lambda <= 8'd4;
            shadow_weights <= 32'h01000100;
            pending_h_taps <= 32'h08181808;
            pending_v_taps <= 32'h08181808;
            pending_lambda <= 8'd4;
            pending_weights <= 32'h01000100;
            pending_set_number <= '0;
            lane_enable <= 1'b0;
        end else if (write_access) begin
            case (offset)
                PORT_CONTROL: port_enable <= bus_write_data[0];
                PORT_FORMAT: begin
                    port_width <= bus_write_data[10:0];
                    port_field_lines <= bus_write_data[26:16];
                    port_edge <= bus_write_data[31];
                end
                // the ring takes 1 to 21, so other values are stored as the nearest limit
                RING_RESUME:
                    if (bus_write_data[4:0] == 5'd0)
                        ring_resume <= 5'd1;
                    else if (bus_write_data[4:0] > 5'd21)
                        ring_resume <= 5'd21;
                    else
                        ring_resume <= bus_write_data[4:0];
                H_TAPS: shadow_h_taps <= bus_write_data;
                V_TAPS: shadow_v_taps <= bus_write_data;
                LAMBDA: shadow_lambda <= bus_write_data[7:0];
                WEIGHTS: shadow_weights <= bus_write_data;
                SETTINGS_COMMIT: begin
                    pending_h_taps <= shadow_h_taps;
                    pending_v_taps <= shadow_v_taps;
                    pending_lambda <= shadow_lambda;
                    pending_weights <= shadow_weights;
                    pending_set_number <= pending_set_number + 16'd1;
                end
                LANE_CONTROL: lane_enable <= bus_write_data[0];
                default: ;
            endcase
        end
    end

    // answer one cycle after the request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_claim <= 1'b0;
            bus_answer <= 1'b0;
            bus_read_data <= '0;
            bus_error <= 1'b0;
        end else begin
            bus_claim <= bus_request && mapped;
            bus_answer <= bus_request && mapped;
            bus_error <= 1'b0;
            bus_read_data <= '0;
            if (bus_request && mapped) begin
                if (offset == RING_STATUS && memory_in_reset)
                    bus_error <= 1'b1;
                else if (!bus_write) begin
                    case (offset)
                        PORT_CONTROL: bus_read_data <= {31'd0, port_enable};
                        PORT_FORMAT: bus_read_data <= {port_edge, 4'd0, port_field_lines, 5'd0, port_width};
                        RING_RESUME: bus_read_data <= {27'd0, ring_resume};
                        PORT_STATUS: bus_read_data <= {28'd0, port_status};
                        PICTURE_COUNT: bus_read_data <= port_picture_count;
                        MISSED_TOTAL: bus_read_data <= missed_total;
                        RING_STATUS: bus_read_data <= {19'd0, ring_free, 3'd0, ring_committed};
                        H_TAPS: bus_read_data <= shadow_h_taps;
                        V_TAPS: bus_read_data <= shadow_v_taps;
                        LAMBDA: bus_read_data <= {24'd0, shadow_lambda};
                        WEIGHTS: bus_read_data <= shadow_weights;
                        SETTINGS_STATUS: bus_read_data <= {active_set_number, pending_set_number};
                        LANE_CONTROL: bus_read_data <= {31'd0, lane_enable};
                        LANE_STATUS: bus_read_data <= {29'd0, lane_stalled, lane_busy, lane_reference_valid};
                        LANE_CYCLES: bus_read_data <= lane_cycles;
                        RECORD_COUNT: bus_read_data <= lane_record_count;
                        default: bus_read_data <= '0;
                    endcase
                end
            end
        end
    end

endmodule
