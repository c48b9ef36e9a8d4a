module paff_capture_writer #(
    parameter int CHANNEL = 0
) (
    input  logic        clk,
    input  logic        rst_n,

    // capture fifo read side
    output logic        fifo_read_enable,
    input  logic [35:0] fifo_read_data,
    input  logic        fifo_read_empty,
    input  logic        capture_stop,
    input  logic        capture_flush,
    input  logic        enable,
    input  logic [4:0]  resume_level,

    // ring messages, taken by the slot pipeline
    output logic        message_valid,
    output logic [1:0]  message_kind,
    output logic [24:0] message_address,
    output logic [31:0] message_count,
    output logic [10:0] message_width,
    output logic [10:0] message_height,
    output logic [4:0]  message_resume,
    input  logic        message_take,

    input  logic        answer_valid,
    input  logic        answer_granted,
    input  logic [4:0]  answer_slot,

    // burst data, returned two cycles after the fetch
    input  logic        data_fetch,
    output logic [31:0] data
);

    localparam logic [1:0] MESSAGE_TAKE = 2'd0;
    localparam logic [1:0] MESSAGE_WRITE = 2'd1;
    localparam logic [1:0] MESSAGE_END = 2'd2;
    localparam logic [1:0] MESSAGE_ABORT = 2'd3;

    localparam logic [3:0] TAG_PIXELS = 4'd0;
    localparam logic [3:0] TAG_START = 4'd1;
    localparam logic [3:0] TAG_END = 4'd2;
    localparam logic [3:0] TAG_ABORT = 4'd3;
    localparam logic [3:0] TAG_LINE = 4'd4;

    localparam int STAGING_LOG2 = 7;

    logic        fifo_read_enable_last;
    logic        word_valid;
    logic [35:0] word;
    logic [3:0]  tag;
    assign tag = word[35:32];

    // The fifo word is registered before any decision, off the memory output, and its tag is
    // decoded into one flag per kind as it is loaded.
    logic tag_pixels, tag_start, tag_end, tag_abort, tag_line, tag_other;

    always_ff @(posedge clk)
        if (fifo_read_enable_last) begin
            word <= fifo_read_data;
            tag_pixels <= fifo_read_data[35:32] == TAG_PIXELS;
            tag_start <= fifo_read_data[35:32] == TAG_START;
            tag_end <= fifo_read_data[35:32] == TAG_END;
            tag_abort <= fifo_read_data[35:32] == TAG_ABORT;
            tag_line <= fifo_read_data[35:32] == TAG_LINE;
            tag_other <= fifo_read_data[35:32] > TAG_LINE;
        end

    logic        holding;
    logic        waiting;
    logic [24:0] slot_base;
    logic [24:0] burst_address;
    logic [4:0]  burst_fill;
    logic        burst_fill_last;
    logic        row_known;
    logic        first_row_seen;
    logic        width_known;
    logic [8:0]  row_words;
    logic [8:0]  words_per_row;
    logic [10:0] last_row;

    logic        multiply_busy;
    logic [10:0] multiply_row;
    logic [24:0] multiply_addend;
    logic [24:0] multiply_sum;
    logic [3:0]  multiply_step;

    // staging buffer
    logic [STAGING_LOG2:0] staging_write;
    logic [STAGING_LOG2:0] staging_read;
    logic                  staging_space;

    logic [STAGING_LOG2:0] staging_used;

    // The fill is registered and then compared, so no path runs through both carry chains.
    // Two words are kept spare, because a store decision is followed by a cycle without one
    // and the flag trails the pointers by two cycles.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            staging_used <= '0;
            staging_space <= 1'b0;
        end else begin
            staging_used <= staging_write - staging_read;
            staging_space <= staging_used < (STAGING_LOG2 + 1)'(2 ** STAGING_LOG2 - 2);
        end

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (rst_n && (staging_write - staging_read) > (STAGING_LOG2 + 1)'(2 ** STAGING_LOG2))
            $error("staging buffer holds %0d words, more than %0d", staging_write - staging_read,
                   2 ** STAGING_LOG2);
`endif

    // A flush of the fifo by the port's reset is kept until the slot held or asked for at the time
    // has been aborted, because the writer may still wait for a message to be taken or for the
    // answer to its take when the reset ends.
    logic flush_pending;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            flush_pending <= 1'b0;
        else if (capture_flush)
            flush_pending <= 1'b1;
        else if (!holding && !waiting)
            flush_pending <= 1'b0;

    // enable and stop registered here, close to the decision
    logic enable_seen;
    logic stop_seen;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            enable_seen <= 1'b0;
            stop_seen <= 1'b0;
        end else begin
            enable_seen <= enable;
            stop_seen <= capture_stop || flush_pending;
        end

    // The decision on the registered word is registered and acts in the next cycle. No
    // decision is taken in that cycle, so every decision sees the result of the one before.
    logic       consume, store_pixel, take_line, place_message;
    logic [1:0] placed_kind;
    logic       decide_consume, decide_store, decide_line, decide_place;
    logic [1:0] decide_kind;
    logic       acting;
    logic       stop_abort;

    assign acting = consume || place_message;
    assign stop_abort = holding && stop_seen && !waiting && !message_valid && !acting;

    // The decision is an and-or of the tag flags and the state, so that no case selection by the
    // tag lies in front of it. In simulation the former case form is kept and compared with it.
    logic deciding, free, store_ready;

    assign deciding = word_valid && !acting;
    assign free = enable_seen && !waiting && !(holding && stop_seen);
    assign store_ready = !multiply_busy && staging_space && !(burst_fill_last && message_valid);

    always_comb begin
        decide_consume = deciding && (!enable_seen
            || (free && !holding && (!tag_start || !message_valid))
            || (free && holding && ((tag_pixels && (!row_known || store_ready)) || (tag_line && !multiply_busy)
                                    || ((tag_end || tag_abort) && !message_valid) || tag_other)));
        decide_store = deciding && free && holding && tag_pixels && row_known && store_ready;
        decide_line = deciding && free && holding && tag_line && !multiply_busy;
        // a start inside a picture means the fifo flushed, so abort and keep the start
        decide_place = deciding && free && !message_valid && (tag_start || (holding && (tag_end || tag_abort)));
        decide_kind = !holding ? MESSAGE_TAKE : tag_end ? MESSAGE_END : MESSAGE_ABORT;
    end

`ifndef SYNTHESIS
    logic       former_consume, former_store, former_line, former_place;
    logic [1:0] former_kind;

    always_comb begin
        former_consume = 1'b0;
        former_store = 1'b0;
        former_line = 1'b0;
        former_place = 1'b0;
        former_kind = MESSAGE_ABORT;
        if (word_valid && !acting && !enable_seen) begin
            former_consume = 1'b1;
        end else if (word_valid && !acting && !waiting && !(holding && stop_seen)) begin
            if (!holding) begin
                if (tag != TAG_START) begin
                    former_consume = 1'b1;
                end else if (!message_valid) begin
                    former_consume = 1'b1;
                    former_place = 1'b1;
                    former_kind = MESSAGE_TAKE;
                end
            end else begin
                case (tag)
                    TAG_PIXELS:
                        if (!row_known) begin
                            former_consume = 1'b1;
                        end else if (!multiply_busy && staging_space
                                     && !(burst_fill_last && message_valid)) begin
                            former_consume = 1'b1;
                            former_store = 1'b1;
                        end
                    TAG_LINE:
                        if (!multiply_busy) begin
                            former_consume = 1'b1;
                            former_line = 1'b1;
                        end
                    // a start inside a picture means the fifo flushed, so abort and keep the start
                    TAG_START:
                        former_place = !message_valid;
                    TAG_END:
                        if (!message_valid) begin
                            former_consume = 1'b1;
                            former_place = 1'b1;
                            former_kind = MESSAGE_END;
                        end
                    TAG_ABORT:
                        if (!message_valid) begin
                            former_consume = 1'b1;
                            former_place = 1'b1;
                        end
                    default:
                        former_consume = 1'b1;
                endcase
            end
        end
    end

    always_ff @(posedge clk)
        if (rst_n && word_valid && ({decide_consume, decide_store, decide_line, decide_place}
                                    != {former_consume, former_store, former_line, former_place}
                                    || (decide_place && decide_kind != former_kind)))
            $error("capture writer %0d: decision %b kind %0d, former case form %b kind %0d", CHANNEL,
                   {decide_consume, decide_store, decide_line, decide_place}, decide_kind,
                   {former_consume, former_store, former_line, former_place}, former_kind);
`endif

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            consume <= 1'b0;
            store_pixel <= 1'b0;
            take_line <= 1'b0;
            place_message <= 1'b0;
            placed_kind <= MESSAGE_ABORT;
        end else begin
            consume <= decide_consume;
            store_pixel <= decide_store;
            take_line <= decide_line;
            place_message <= decide_place;
            placed_kind <= decide_kind;
        end

    // One word every fourth cycle, 1.7 times the port's rate. The read request is a register,
    // formed a cycle ahead from the same terms, and may be high while the FIFO is empty, because
    // the FIFO takes a word only on a request with empty low. So the port's empty flag and the
    // request each cross to the other side from a flop, and no path goes from the port to the
    // writer and back in one cycle.
    logic read_request;
    logic popped;

    assign fifo_read_enable = read_request;
    assign popped = read_request && !fifo_read_empty;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_request <= 1'b0;
            fifo_read_enable_last <= 1'b0;
            word_valid <= 1'b0;
        end else begin
            read_request <= !popped && !fifo_read_enable_last && !(word_valid && !consume);
            fifo_read_enable_last <= popped;
            if (fifo_read_enable_last)
                word_valid <= 1'b1;
            else if (consume)
                word_valid <= 1'b0;
        end

`ifndef SYNTHESIS
    // the registered request takes a word in exactly the cycles of the former combinational enable
    always_ff @(posedge clk)
        if (rst_n && popped != (!fifo_read_empty && !word_valid && !fifo_read_enable_last))
            $error("capture writer %0d: read %b, former read enable %b", CHANNEL, popped,
                   !fifo_read_empty && !word_valid && !fifo_read_enable_last);
`endif

    // Slot base from a table of the channel's 21 slots, looked up from the registered answer
    // and loaded one cycle after the answer. No word is taken in that cycle. The table is
    // split by the top slot bit, so that every bit of either half is one LUT of the others.
    logic        answer_pending;
    logic        answer_granted_held;
    logic [4:0]  answer_slot_held;
    logic        slot_base_pending;
    logic        answer_slot_upper;
    logic [24:0] answer_base_lower, answer_base_upper;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            answer_pending <= 1'b0;
            answer_granted_held <= 1'b0;
            answer_slot_held <= '0;
            slot_base_pending <= 1'b0;
        end else begin
            answer_pending <= answer_valid;
            slot_base_pending <= answer_pending;
            if (answer_valid) begin
                answer_granted_held <= answer_granted;
                answer_slot_held <= answer_slot;
            end
        end

    logic [24:0] base_lower, base_upper;

    always_comb begin
        base_lower = '0;
        base_upper = '0;
        for (int slot = 0; slot < 16; slot++) begin
            base_lower |= answer_slot_held[3:0] == 4'(slot) ? 25'((21 * CHANNEL + slot) * 518400) : 25'd0;
            if (slot + 16 < 21)
                base_upper |= answer_slot_held[3:0] == 4'(slot) ? 25'((21 * CHANNEL + slot + 16) * 518400) : 25'd0;
        end
    end

    always_ff @(posedge clk) begin
        answer_slot_upper <= answer_slot_held[4];
        answer_base_lower <= base_lower;
        answer_base_upper <= base_upper;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            holding <= 1'b0;
            waiting <= 1'b0;
            message_valid <= 1'b0;
            message_kind <= MESSAGE_TAKE;
            row_known <= 1'b0;
            first_row_seen <= 1'b0;
            width_known <= 1'b0;
            multiply_busy <= 1'b0;
            burst_fill <= '0;
            burst_fill_last <= 1'b0;
            staging_write <= '0;
            row_words <= '0;
            words_per_row <= '0;
            last_row <= '0;
        end else begin
            if (message_take)
                message_valid <= 1'b0;

            if (answer_pending) begin
                waiting <= 1'b0;
                holding <= answer_granted_held;
                row_known <= 1'b0;
                first_row_seen <= 1'b0;
                width_known <= 1'b0;
                burst_fill <= '0;
                burst_fill_last <= 1'b0;
                row_words <= '0;
            end

            // partial burst words of an aborted picture are given back to the staging buffer
            if (stop_abort || (place_message && placed_kind == MESSAGE_ABORT)) begin
                message_valid <= 1'b1;
                message_kind <= MESSAGE_ABORT;
                holding <= 1'b0;
                staging_write <= staging_write - {{(STAGING_LOG2 - 4){1'b0}}, burst_fill};
            end

            if (place_message && placed_kind == MESSAGE_TAKE) begin
                message_valid <= 1'b1;
                message_kind <= MESSAGE_TAKE;
                waiting <= 1'b1;
            end

            if (place_message && placed_kind == MESSAGE_END) begin
                message_valid <= 1'b1;
                message_kind <= MESSAGE_END;
                holding <= 1'b0;
            end

            if (take_line) begin
                last_row <= word[10:0];
                row_known <= 1'b1;
                burst_fill <= '0;
                burst_fill_last <= 1'b0;
                row_words <= '0;
                first_row_seen <= 1'b1;
                if (first_row_seen && !width_known) begin
                    width_known <= 1'b1;
                    words_per_row <= row_words;
                end
                if (first_row_seen)
                    multiply_busy <= 1'b1;
            end

            if (store_pixel) begin
                staging_write <= staging_write + 1'b1;
                row_words <= row_words + 9'd1;
                burst_fill <= burst_fill + 5'd1;
                burst_fill_last <= burst_fill == 5'd30;
                if (burst_fill_last) begin
                    message_valid <= 1'b1;
                    message_kind <= MESSAGE_WRITE;
                end
            end

            if (multiply_busy && multiply_step == 4'd11)
                multiply_busy <= 1'b0;
        end

    // message fields, slot base and row address
    always_ff @(posedge clk) begin
        if (slot_base_pending)
            slot_base <= answer_slot_upper ? answer_base_upper : answer_base_lower;

        if (place_message && placed_kind == MESSAGE_TAKE) begin
            message_count <= word[31:0];
            message_resume <= resume_level;
        end

        if (place_message && placed_kind == MESSAGE_END) begin
            message_count <= word[31:0];
            message_width <= {words_per_row, 2'b00};
            message_height <= last_row + 11'd1;
        end

        if (take_line) begin
            if (!first_row_seen) begin
                burst_address <= slot_base;
            end else begin
                multiply_row <= word[10:0];
                multiply_addend <= {16'd0, width_known ? words_per_row : row_words};
                multiply_sum <= slot_base;
                multiply_step <= '0;
            end
        end

        if (store_pixel && burst_fill_last) begin
            message_address <= burst_address;
            burst_address <= burst_address + 25'd32;
        end

        // row offset, one bit of the row per cycle
        if (multiply_busy) begin
            if (multiply_row[0])
                multiply_sum <= multiply_sum + multiply_addend;
            multiply_row <= multiply_row >> 1;
            multiply_addend <= multiply_addend << 1;
            multiply_step <= multiply_step + 4'd1;
            if (multiply_step == 4'd11)
                burst_address <= multiply_sum;
        end
    end

    // Staging buffer, read by the controller's fetches in burst order. The memory reads the word
    // at the read pointer in every cycle, so a fetch enables only the pointer. The fetch is
    // decoded from the controller's write pop at the pins, and as the memory's read enable it
    // crossed the die into the block RAM beside the port (6.7 ns of routing on a routed seed of
    // release 2.0). The word of a fetch at cycle t is still in the output register at t + 2,
    // because the address that the memory takes at the end of t is the pointer before the step.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            staging_read <= '0;
        else if (data_fetch)
            staging_read <= staging_read + 1'b1;

    cell_ram_dp #(
        .WIDTH           (32),
        .DEPTH           (2 ** STAGING_LOG2),
        .OUTPUT_REGISTER (1'b1)
    ) staging (
        .write_clk     (clk),
        .write_enable  (store_pixel),
        .write_address (staging_write[STAGING_LOG2-1:0]),
        .write_data    (word[31:0]),
        .read_clk      (clk),
        .read_enable   (1'b1),
        .read_address  (staging_read[STAGING_LOG2-1:0]),
        .read_data     (data)
    );

endmodule
