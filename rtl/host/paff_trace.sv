module paff_trace (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             bus_request,
    input  logic             bus_write,
    input  logic [15:0]      bus_address,
    // verilator lint_off UNUSEDSIGNAL
    // the trace registers are narrower than the bus
    input  logic [31:0]      bus_write_data,
    // verilator lint_on UNUSEDSIGNAL
    output logic             bus_claim,
    output logic             bus_answer,
    output logic [31:0]      bus_read_data,
    output logic             bus_error,

    input  logic [2:0][71:0] trace_vector,
    input  logic [2:0]       event_source_loss,

    // dump to the result mover
    output logic             dump_ready,
    input  logic             dump_start,
    output logic [1:0]       dump_lane,
    output logic [12:0]      dump_trigger_index,
    output logic [12:0]      dump_count,
    output logic             sample_valid,
    input  logic             sample_ready,
    output logic [71:0]      sample_data
);

    localparam int DEPTH = 6144;

    localparam logic [15:0] ADDRESS_CONTROL = 16'h0200;
    localparam logic [15:0] ADDRESS_POSITION = 16'h0201;
    localparam logic [15:0] ADDRESS_MATCH = 16'h0202;
    localparam logic [15:0] ADDRESS_STATUS = 16'h0203;

    localparam logic [3:0] TRIGGER_AT_ONCE = 4'd0;
    localparam logic [3:0] TRIGGER_PICTURE_START = 4'd1;
    localparam logic [3:0] TRIGGER_SOURCE_LOSS = 4'd2;
    localparam logic [3:0] TRIGGER_REGION = 4'd3;

    typedef enum logic [2:0] {
        IDLE,
        BEFORE_TRIGGER,
        AFTER_TRIGGER,
        FULL,
        UPLOAD
    } state_t;

    state_t      state;
    logic [1:0]  control_lane;
    logic [3:0]  control_trigger;
    logic [12:0] position;
    logic [11:0] match;
    logic        triggered;
    logic        filled;

    // registers
    logic        hit;
    logic [31:0] read_value;
    logic        arm_write;
    logic        disarm_write;
    logic        armed;
    logic [1:0]  arm_lane;

    assign arm_lane = bus_write_data[2:1] == 2'd3 ? 2'd2 : bus_write_data[2:1];
    assign armed = state == BEFORE_TRIGGER || state == AFTER_TRIGGER;

    always_comb begin
        hit        = 1'b1;
        read_value = 32'h0;
        case (bus_address)
            ADDRESS_CONTROL:  read_value = {24'h0, control_trigger, 1'b0, control_lane, armed};
            ADDRESS_POSITION: read_value = {19'h0, position};
            ADDRESS_MATCH:    read_value = {20'h0, match};
            ADDRESS_STATUS:   read_value = {28'h0, state == UPLOAD, filled, triggered, armed};
            default:          hit = 1'b0;
        endcase
    end

    assign arm_write    = bus_request && bus_write && bus_address == ADDRESS_CONTROL && bus_write_data[0];
    assign disarm_write = bus_request && bus_write && bus_address == ADDRESS_CONTROL && !bus_write_data[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_lane    <= 2'd0;
            control_trigger <= 4'd0;
            position        <= 13'd0;
            match           <= 12'd0;
            bus_claim       <= 1'b0;
            bus_answer      <= 1'b0;
            bus_read_data   <= 32'h0;
        end else begin
            bus_claim     <= bus_request && hit;
            bus_answer    <= bus_request && hit;
            bus_read_data <= bus_request && hit && !bus_write ? read_value : 32'h0;
            if (bus_request && bus_write) begin
                case (bus_address)
                    ADDRESS_CONTROL: begin
                        control_lane    <= arm_lane;
                        control_trigger <= bus_write_data[7:4];
                    end
                    ADDRESS_POSITION: position <= bus_write_data[12:0] > 13'(DEPTH - 1)
                                                  ? 13'(DEPTH - 1) : bus_write_data[12:0];
                    ADDRESS_MATCH:    match <= bus_write_data[11:0];
                    default: ;
                endcase
            end
        end
    end

    assign bus_error = 1'b0;

    // selected lane, one register stage
    logic [71:0] vector;
    logic        source_loss;
    logic [1:0]  lane;
    logic [3:0]  trigger_mode;
    logic [12:0] keep_before;
    logic [11:0] trigger_region;
    logic        trigger;

    logic [1:0] select_lane;

    assign select_lane = arm_write && state == IDLE ? arm_lane : lane;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vector      <= 72'h0;
            source_loss <= 1'b0;
        end else begin
            vector      <= trace_vector[select_lane];
            source_loss <= event_source_loss[select_lane];
        end
    end

    always_comb begin
        case (trigger_mode)
            TRIGGER_AT_ONCE:       trigger = 1'b1;
            TRIGGER_PICTURE_START: trigger = vector[60];
            TRIGGER_SOURCE_LOSS:   trigger = source_loss;
            TRIGGER_REGION:        trigger = vector[11:0] == trigger_region;
            default:               trigger = 1'b0;
        endcase
    end

    // recording
    logic [12:0] write_address;
    logic [12:0] before_count;
    logic [12:0] after_count;
    logic [12:0] trigger_address;
    logic [12:0] oldest_address;
    logic        write_enable;

    assign write_enable = state == BEFORE_TRIGGER || state == AFTER_TRIGGER;

    function automatic logic [12:0] next_address(input logic [12:0] address);
        next_address = address == 13'(DEPTH - 1) ? 13'd0 : address + 13'd1;
    endfunction

    // upload
    logic [12:0] read_address;
    logic [12:0] read_remaining;
    logic        read_enable;
    logic        read_pending;
    logic [71:0] read_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= IDLE;
            lane               <= 2'd0;
            trigger_mode       <= 4'd0;
            keep_before        <= 13'd0;
            trigger_region     <= 12'd0;
            triggered          <= 1'b0;
            filled             <= 1'b0;
            write_address      <= 13'd0;
            before_count       <= 13'd0;
            after_count        <= 13'd0;
            trigger_address    <= 13'd0;
            dump_trigger_index <= 13'd0;
            dump_count         <= 13'd0;
        end else begin
            case (state)
                IDLE: begin
                    if (arm_write) begin
                        lane           <= arm_lane;
                        trigger_mode   <= bus_write_data[7:4];
                        keep_before    <= bus_write_data[7:4] == TRIGGER_AT_ONCE ? 13'd0 : position;
                        trigger_region <= match;
                        triggered      <= 1'b0;
                        filled         <= 1'b0;
                        write_address  <= 13'd0;
                        before_count   <= 13'd0;
                        state          <= BEFORE_TRIGGER;
                    end
                end
                FULL: begin
                    if (dump_start)
                        state <= UPLOAD;
                end
                BEFORE_TRIGGER: begin
                    write_address <= next_address(write_address);
                    if (disarm_write) begin
                        state <= IDLE;
                    end else if (trigger) begin
                        triggered          <= 1'b1;
                        trigger_address    <= write_address;
                        dump_trigger_index <= before_count;
                        dump_count         <= before_count + 13'(DEPTH) - keep_before;
                        after_count        <= 13'(DEPTH - 1) - keep_before;
                        if (keep_before == 13'(DEPTH - 1)) begin
                            filled <= 1'b1;
                            state  <= FULL;
                        end else begin
                            state <= AFTER_TRIGGER;
                        end
                    end else if (before_count != keep_before) begin
                        before_count <= before_count + 13'd1;
                    end
                end
                AFTER_TRIGGER: begin
                    write_address <= next_address(write_address);
                    after_count   <= after_count - 13'd1;
                    if (disarm_write) begin
                        state <= IDLE;
                    end else if (after_count == 13'd1) begin
                        filled <= 1'b1;
                        state  <= FULL;
                    end
                end
                UPLOAD: begin
                    if (read_remaining == 13'd0 && !read_pending && !sample_valid)
                        state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

    assign oldest_address = trigger_address >= dump_trigger_index
                            ? trigger_address - dump_trigger_index
                            : trigger_address + 13'(DEPTH) - dump_trigger_index;

    assign dump_ready = state == FULL;
    assign dump_lane  = lane;

    // one sample in flight and one held for the mover
    assign read_enable = state == UPLOAD && read_remaining != 13'd0 && !read_pending
                         && (!sample_valid || sample_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_address   <= 13'd0;
            read_remaining <= 13'd0;
            read_pending   <= 1'b0;
            sample_valid   <= 1'b0;
            sample_data    <= 72'h0;
        end else begin
            if (state == FULL && dump_start) begin
                read_address   <= oldest_address;
                read_remaining <= dump_count;
            end else if (read_enable) begin
                read_address   <= next_address(read_address);
                read_remaining <= read_remaining - 13'd1;
            end
            read_pending <= read_enable;
            if (read_pending) begin
                sample_valid <= 1'b1;
                sample_data  <= read_data;
            end else if (sample_ready) begin
                sample_valid <= 1'b0;
            end
        end
    end

    cell_ram_dp #(.WIDTH(72), .DEPTH(DEPTH)) store (
        .write_clk     (clk),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (vector),
        .read_clk      (clk),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

endmodule
