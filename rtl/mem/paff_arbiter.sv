module paff_arbiter #(
    parameter int QUEUE_DEPTH = 2
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             core_reset_seen,

    // capture writer messages
    input  logic [2:0]       message_valid,
    input  logic [2:0][1:0]  message_kind,
    input  logic [2:0][24:0] message_address,
    input  logic [2:0][31:0] message_count,
    input  logic [2:0][10:0] message_width,
    input  logic [2:0][10:0] message_height,
    input  logic [2:0][4:0]  message_resume,
    output logic [2:0]       message_take,
    output logic [2:0]       answer_valid,
    output logic             answer_granted,
    output logic [4:0]       answer_slot,
    output logic [2:0]       capture_fetch,
    input  logic [2:0][31:0] capture_data,

    // lane requesters, memory side of their crossings
    input  logic [2:0]       full_eligible,
    input  logic [2:0][24:0] full_address,
    input  logic [2:0][6:0]  full_words,
    output logic [2:0]       full_take,
    output logic [2:0]       full_push,
    input  logic [2:0]       reference_eligible,
    input  logic [2:0][24:0] reference_address,
    input  logic [2:0][6:0]  reference_words,
    output logic [2:0]       reference_take,
    output logic [2:0]       reference_push,
    output logic [31:0]      push_data,
    input  logic [2:0]       decimated_eligible,
    input  logic [2:0][24:0] decimated_address,
    input  logic [2:0][6:0]  decimated_words,
    output logic [2:0]       decimated_take,
    output logic [2:0]       decimated_fetch,
    input  logic [2:0][31:0] decimated_data,
    output logic [2:0]       decimated_done,

    // debug port
    input  logic             debug_valid,
    input  logic             debug_write,
    input  logic [24:0]      debug_address,
    input  logic [31:0]      debug_write_data,
    output logic             debug_take,
    output logic             debug_answer,
    output logic [31:0]      debug_read_data,

    // picture interface, memory side
    input  logic [2:0]       offer_ready,
    output logic [2:0]       offer_valid,
    output logic [74:0]      offer_data,
    input  logic [2:0]       release_valid,
    input  logic [2:0][4:0]  release_slot,
    output logic [2:0]       release_take,
    output logic [2:0]       hold,

    // status
    output logic [2:0][4:0]  ring_committed,
    output logic [2:0][4:0]  ring_free,
    output logic [2:0]       ring_paused,
    output logic [2:0][31:0] ring_missed_total,

    // sdram controller
    output logic             burst_valid,
    output logic             burst_valid_copy,
    input  logic             burst_ready,
    output logic             burst_write,
    output logic [24:0]      burst_address,
    output logic [6:0]       burst_words,
    output logic [3:0]       burst_tag,
    input  logic             write_pop,
    input  logic [3:0]       write_pop_tag,
    input  logic [5:0]       write_pop_hot,
    output logic [31:0]      write_data,
    input  logic             write_done,
    input  logic [3:0]       write_done_tag,
    input  logic             read_valid,
    input  logic [3:0]       read_tag,
    input  logic             read_last,
    input  logic [31:0]      read_data
);

    localparam logic [1:0] MESSAGE_TAKE = 2'd0;
    localparam logic [1:0] MESSAGE_WRITE = 2'd1;
    localparam logic [1:0] MESSAGE_END = 2'd2;
    localparam logic [1:0] MESSAGE_ABORT = 2'd3;

    localparam logic [1:0] SLOT_FREE = 2'd0;
    localparam logic [1:0] SLOT_WRITTEN = 2'd1;
    localparam logic [1:0] SLOT_COMMITTED = 2'd2;
    localparam logic [1:0] SLOT_READ = 2'd3;

    localparam logic [3:0] TAG_FULL = 4'd3;
    localparam logic [3:0] TAG_DECIMATED = 4'd6;
    localparam logic [3:0] TAG_REFERENCE = 4'd9;
    localparam logic [3:0] TAG_DEBUG = 4'd12;

    typedef enum logic [3:0] {
        OP_TAKE,
        OP_WRITE,
        OP_END,
        OP_ABORT,
        OP_RECLAIM,
        OP_OFFER,
        OP_RELEASE,
        OP_READ,
        OP_BURST
    } operation_t;

    function automatic logic [4:0] next_slot(input logic [4:0] slot);
        return slot == 5'd20 ? 5'd0 : slot + 5'd1;
    endfunction

    function automatic logic [15:0] add_saturated(input logic [15:0] value, input logic [15:0] addend);
        logic [16:0] sum;
        sum = {1'b0, value} + {1'b0, addend};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // slot and channel tables
    logic [2:0][4:0]       write_pointer;
    logic [2:0][4:0]       read_pointer;
    logic [2:0][4:0]       free_count;
    logic [2:0][4:0]       committed_count;
    logic [2:0]            paused;
    logic [2:0][15:0]      missed;
    logic [2:0][15:0]      lost;
    logic [2:0][31:0]      missed_total;
    logic [2:0][3:0]       writes_open;
    logic [2:0][3:0]       reads_open;

    // Slot states at the pointers, kept as flags so that no slot state is looked up. In ring
    // order the slot at the write pointer is free exactly when it is not written and a slot is
    // free, and the slot at the read pointer is committed exactly when it is not read and a
    // slot is committed.
    logic [2:0]            writing;
    logic [2:0]            reading;
    logic [2:0]            has_committed;

    assign ring_committed = committed_count;
    assign ring_free = free_count;
    assign ring_paused = paused;
    assign ring_missed_total = missed_total;

    // pipeline registers
    logic        s_valid, r_valid, d_valid, w_valid;
    operation_t  s_operation, r_operation, d_operation;
    logic [1:0]  s_channel, r_channel, d_channel;
    logic        s_channel_operation, r_channel_operation, d_channel_operation, w_channel_operation;
    logic [1:0]  w_channel;
    logic        w_reclaim;
    logic [3:0]  s_tag, r_tag, d_tag;
    logic        s_write, r_write, d_write;
    logic [24:0] s_address, r_address, d_address;
    logic [6:0]  s_words, r_words, d_words;
    logic [31:0] s_count, r_count, d_count;
    logic [10:0] s_width, r_width, d_width;
    logic [10:0] s_height, r_height, d_height;

    // Controller queue, an entry is used from the cycle its burst is selected. The burst in S
    // is added to the count here and enters it one cycle later.
    // queue_free is registered from the next count, so the choice at S starts from flops
    logic [1:0] queue_used;
    logic       queue_free;
    logic       s_queued;

    // Channel interlock. The group winners below are formed one cycle ahead of S from the
    // tables as they were then, so a channel stays busy for one cycle after its operation
    // leaves W. A channel that S may take now is kept out of the next winners, so S never
    // checks a winner against its own last choice. A channel is kept out by three registers,
    // so that neither the choice of S nor the ring pick is followed by an or: selected holds the
    // channel in S, winner_ring_hot that of the ring winner, and excluded those in R, D and W
    // and those of the capture and release winners and of the offered lane reader.
    logic [2:0] selected, selected_after, r_selected, d_selected, excluded, excluded_after;
    logic [2:0] busy_after;
    logic [2:0] winner_ring_hot;

    assign busy_after = selected | r_selected | d_selected;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            r_selected <= '0;
            d_selected <= '0;
        end else begin
            r_selected <= selected;
            d_selected <= r_selected;
        end

    // hold of the next cycle, from the reset and the reclaim in D
    logic [2:0] hold_next, hold_after;
    logic [2:0] d_reclaim_hot;

    assign hold_after = {3{core_reset_seen}} | (hold_next & ~d_reclaim_hot);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            hold_next <= '1;
        else
            hold_next <= hold_after;

    // Terms of the candidates, registered one cycle ahead from the next state of the tables.
    // A message keeps its kind until its take, and the interlock covers a channel until its
    // take has cleared the message, so a message sampled a cycle early is still current.
    logic [2:0][3:0] writes_open_next, reads_open_next;
    logic [2:0]      w_table_hot, w_write_state_hot, w_read_state_hot;
    logic            w_new_writing;
    logic            w_new_reading, w_new_has_committed;
    logic            w_set_read_state;
    logic [2:0]      committed_after, reading_after;
    logic [2:0]      capture_ready, capture_write_ready, reclaim_base, offer_base;
    logic [2:0]      release_blocked;

    always_comb
        for (int channel = 0; channel < 3; channel++) begin
            committed_after[channel] = w_table_hot[channel] ? w_new_has_committed : has_committed[channel];
            reading_after[channel] = w_read_state_hot[channel] ? w_new_reading : reading[channel];
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            capture_ready <= '0;
            capture_write_ready <= '0;
            reclaim_base <= '0;
            offer_base <= '0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                capture_ready[channel] <= message_valid[channel]
                    && (message_kind[channel] == MESSAGE_TAKE
                        || (message_kind[channel] == MESSAGE_WRITE && writes_open_next[channel] != 4'd15)
                        || (message_kind[channel] != MESSAGE_WRITE && writes_open_next[channel] == 4'd0));
                capture_write_ready[channel] <= message_kind[channel] == MESSAGE_WRITE;
                reclaim_base[channel] <= hold_next[channel] && !core_reset_seen && reads_open_next[channel] == 4'd0;
                offer_base[channel] <= !hold_after[channel] && committed_after[channel] && !reading_after[channel];
            end
        end

    // candidates, without the channels that will still be busy or held when the winners are used
    logic [2:0] capture_candidate;
    logic [2:0] ring_candidate;
    logic [2:0] reclaim_ready;
    logic [2:0] release_candidate;

    assign reclaim_ready = reclaim_base & ~{3{core_reset_seen}};
    assign capture_candidate = capture_ready & ~selected & ~excluded & ~winner_ring_hot;
    assign ring_candidate = ~selected & ~excluded & ~winner_ring_hot & (reclaim_ready | (offer_base & offer_ready));
    assign release_candidate = release_valid & ~selected & ~winner_ring_hot & ~release_blocked;

    // round-robin within each group: the first candidate above the last pick, else the lowest
    logic [1:0] capture_last, ring_last, release_last;
    logic [2:0] capture_pick, ring_pick, release_pick;

    function automatic logic [2:0] pick_of_three(input logic [2:0] candidates, input logic [1:0] last);
        logic [2:0] above;
        for (int index = 0; index < 3; index++)
            above[index] = candidates[index] && 2'(index) > last;
        if (above != '0)
            return above & (~above + 3'd1);
        return candidates & (~candidates + 3'd1);
    endfunction

    always_comb begin
        capture_pick = pick_of_three(capture_candidate, capture_last);
        ring_pick = pick_of_three(ring_candidate, ring_last);
        release_pick = pick_of_three(release_candidate, release_last);
    end

    // The lane and debug bursts are offered in turn, one requester per cycle. Each requester's
    // eligibility is registered a cycle ahead together with the interlock of its channel, and
    // the requester of the next cycle is sampled with its fields.
    logic [3:0] burst_lead;
    logic [9:0] burst_lead_hot, burst_scan_hot;
    logic [9:0] requester_ready;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            burst_lead <= 4'd1;
            burst_lead_hot <= 10'b10;
            burst_scan_hot <= 10'b1;
            requester_ready <= '0;
        end else begin
            burst_lead <= burst_lead == 4'd9 ? 4'd0 : burst_lead + 4'd1;
            burst_lead_hot <= {burst_lead_hot[8:0], burst_lead_hot[9]};
            burst_scan_hot <= burst_lead_hot;
            for (int channel = 0; channel < 3; channel++) begin
                requester_ready[channel] <= full_eligible[channel] && !hold_after[channel] && !busy_after[channel]
                    && reads_open_next[channel] != 4'd15;
                requester_ready[3 + channel] <= decimated_eligible[channel] && !hold_after[channel];
                requester_ready[6 + channel] <= reference_eligible[channel] && !hold_after[channel];
            end
            requester_ready[9] <= debug_valid;
        end

    logic [3:0]  offer_burst;
    logic [1:0]  offer_burst_lane;
    logic [3:0]  offer_burst_tag;
    logic        offer_burst_write;
    logic [24:0] offer_burst_address;
    logic [6:0]  offer_burst_words;

    // fields of the requester in turn, an and-or of the one-hot turn
    logic [1:0]  lead_lane;
    logic [3:0]  lead_tag;
    logic        lead_write;
    logic [24:0] lead_address;
    logic [6:0]  lead_words;

    always_comb begin
        lead_lane = '0;
        lead_tag = {4{burst_lead_hot[9]}} & TAG_DEBUG;
        lead_write = burst_lead_hot[5:3] != '0 || (burst_lead_hot[9] && debug_write);
        lead_address = {25{burst_lead_hot[9]}} & debug_address;
        lead_words = {7{burst_lead_hot[9]}} & 7'd1;
        for (int lane = 0; lane < 3; lane++) begin
            lead_lane |= {2{burst_lead_hot[lane] || burst_lead_hot[3 + lane] || burst_lead_hot[6 + lane]}} & 2'(lane);
            lead_tag |= ({4{burst_lead_hot[lane]}} & (TAG_FULL + 4'(lane)))
                      | ({4{burst_lead_hot[3 + lane]}} & (TAG_DECIMATED + 4'(lane)))
                      | ({4{burst_lead_hot[6 + lane]}} & (TAG_REFERENCE + 4'(lane)));
            lead_address |= ({25{burst_lead_hot[lane]}} & full_address[lane])
                          | ({25{burst_lead_hot[3 + lane]}} & decimated_address[lane])
                          | ({25{burst_lead_hot[6 + lane]}} & reference_address[lane]);
            lead_words |= ({7{burst_lead_hot[lane]}} & full_words[lane])
                        | ({7{burst_lead_hot[3 + lane]}} & decimated_words[lane])
                        | ({7{burst_lead_hot[6 + lane]}} & reference_words[lane]);
        end
    end

    always_ff @(posedge clk) begin
        offer_burst <= burst_lead;
        offer_burst_lane <= lead_lane;
        offer_burst_write <= lead_write;
        offer_burst_tag <= lead_tag;
        offer_burst_address <= lead_address;
        offer_burst_words <= lead_words;
    end

    // group winners, registered with their fields and one-hot channels
    logic        winner_capture_valid, winner_ring_valid, winner_release_valid, winner_burst_valid;
    logic        winner_capture_write;
    logic [1:0]  winner_capture, winner_ring, winner_release;
    logic [2:0]  winner_capture_hot, winner_release_hot;
    logic [2:0]  winner_reclaim_ready;
    logic        winner_reclaim;
    logic [3:0]  winner_burst;
    logic [1:0]  winner_burst_lane;
    logic [3:0]  winner_burst_tag;
    logic        winner_burst_write;
    logic [24:0] winner_burst_address;
    logic [6:0]  winner_burst_words;
    logic        winner_burst_channel;
    logic [2:0]  winner_burst_channel_hot;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            winner_capture_valid <= 1'b0;
            winner_ring_valid <= 1'b0;
            winner_release_valid <= 1'b0;
            winner_burst_valid <= 1'b0;
        end else begin
            winner_capture_valid <= capture_candidate != '0;
            winner_ring_valid <= ring_candidate != '0;
            winner_release_valid <= release_candidate != '0;
            winner_burst_valid <= (burst_scan_hot & requester_ready) != '0
                && (burst_scan_hot[2:0] & (selected | excluded | winner_ring_hot)) == '0
                && !(burst_scan_hot[9] && !debug_valid);
        end

    always_ff @(posedge clk) begin
        winner_capture <= capture_pick[2:1];
        winner_ring <= ring_pick[2:1];
        winner_release <= release_pick[2:1];
        winner_capture_hot <= capture_pick;
        winner_release_hot <= release_pick;
        winner_reclaim_ready <= reclaim_ready;
        winner_capture_write <= (capture_pick & capture_write_ready) != '0;

        winner_burst <= offer_burst;
        winner_burst_lane <= offer_burst_lane;
        winner_burst_channel <= burst_scan_hot[2:0] != '0;
        winner_burst_channel_hot <= burst_scan_hot[2:0];
        winner_burst_tag <= offer_burst_tag;
        winner_burst_write <= offer_burst_write;
        winner_burst_address <= offer_burst_address;
        winner_burst_words <= offer_burst_words;
    end

    // Select stage, the highest group whose winner can still go. A message keeps its kind at
    // the head of its queue until its take, so a copy of the kind one cycle later is current
    // for every winner.
    logic [2:0][1:0] message_kind_seen;

    always_ff @(posedge clk)
        message_kind_seen <= message_kind;

    logic capture_found, ring_found, release_found, burst_found;
    logic release_chosen, burst_chosen;

    // A capture write held back by the queue is kept out of the next winners like any winner
    // that S did not take, so the queue entry that it waits for is kept from a lane burst in
    // that cycle. Otherwise lane bursts would overtake the capture writes.
    logic capture_waiting;

    assign capture_found = winner_capture_valid && (!winner_capture_write || queue_free);
    assign ring_found = winner_ring_valid;
    assign release_found = winner_release_valid;
    assign burst_found = winner_burst_valid && queue_free && !capture_waiting;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            capture_waiting <= 1'b0;
        else
            capture_waiting <= winner_capture_valid && winner_capture_write && !queue_free;

    assign release_chosen = !capture_found && !ring_found && release_found;
    assign burst_chosen = !capture_found && !ring_found && !release_found && burst_found;

    // the ring winner is a reclaim if its channel was ready for one when it was picked
    assign winner_reclaim = (winner_ring_hot & winner_reclaim_ready) != '0;

    // A capture write or a lane burst goes to the queue exactly when the queue has room, so the
    // burst is wanted from the winners alone and queue_free comes last.
    logic burst_wanted, burst_selected;

    assign burst_wanted = (winner_capture_valid && winner_capture_write)
        || (!winner_capture_valid && !winner_ring_valid && !winner_release_valid && winner_burst_valid
            && !capture_waiting);
    assign burst_selected = queue_free && burst_wanted;

    assign selected_after = ({3{capture_found}} & winner_capture_hot)
                          | ({3{!capture_found && ring_found}} & winner_ring_hot)
                          | ({3{release_chosen}} & winner_release_hot)
                          | ({3{burst_chosen}} & winner_burst_channel_hot);

    assign excluded_after = busy_after | capture_pick | release_pick | (burst_scan_hot[2:0] & requester_ready[2:0]);

    // a release is also held back while hold will be set, which folds into the same register
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            selected <= '0;
            excluded <= '0;
            release_blocked <= '1;
            winner_ring_hot <= '0;
        end else begin
            selected <= selected_after;
            excluded <= excluded_after;
            release_blocked <= hold_after | excluded_after;
            winner_ring_hot <= ring_pick;
        end

    // The operations that R decodes against a channel's grant or read flag are also kept as
    // one-hot channel flags, so that R does not select by s_channel before its decode. A take or
    // an abort never waits for the queue, so its winner is found whenever it is valid, and the
    // ring winner is zero without a ring candidate.
    logic [2:0] s_take_hot, s_reclaim_hot;
    logic       s_abort, s_release;
    logic [2:0] capture_take_seen;
    logic       capture_abort_seen;

    always_comb begin
        capture_abort_seen = 1'b0;
        for (int channel = 0; channel < 3; channel++) begin
            capture_take_seen[channel] = winner_capture_hot[channel] && message_kind_seen[channel] == MESSAGE_TAKE;
            capture_abort_seen |= winner_capture_hot[channel] && message_kind_seen[channel] == MESSAGE_ABORT;
        end
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            s_valid <= 1'b0;
            s_queued <= 1'b0;
            s_operation <= OP_BURST;
            s_channel <= '0;
            s_channel_operation <= 1'b0;
            s_take_hot <= '0;
            s_reclaim_hot <= '0;
            s_abort <= 1'b0;
            s_release <= 1'b0;
            capture_last <= 2'd2;
            ring_last <= 2'd2;
            release_last <= 2'd2;
        end else begin
            s_valid <= capture_found || ring_found || release_found || burst_found;
            s_queued <= burst_selected;
            s_channel_operation <= 1'b1;
            if (capture_found || ring_found || release_found || burst_found) begin
                s_take_hot <= capture_take_seen;
                s_reclaim_hot <= {3{!capture_found}} & winner_ring_hot & winner_reclaim_ready;
                s_abort <= capture_abort_seen;
                s_release <= release_chosen;
            end
            if (capture_found) begin
                capture_last <= winner_capture;
                s_channel <= winner_capture;
                case (message_kind_seen[winner_capture])
                    MESSAGE_TAKE: s_operation <= OP_TAKE;
                    MESSAGE_WRITE: s_operation <= OP_WRITE;
                    MESSAGE_END: s_operation <= OP_END;
                    default: s_operation <= OP_ABORT;
                endcase
            end else if (ring_found) begin
                ring_last <= winner_ring;
                s_channel <= winner_ring;
                if (winner_reclaim)
                    s_operation <= OP_RECLAIM;
                else
                    s_operation <= OP_OFFER;
            end else if (release_found) begin
                release_last <= winner_release;
                s_channel <= winner_release;
                s_operation <= OP_RELEASE;
            end else if (burst_found) begin
                s_channel <= winner_burst_lane;
                s_channel_operation <= winner_burst_channel;
                if (winner_burst_channel)
                    s_operation <= OP_READ;
                else
                    s_operation <= OP_BURST;
            end
        end

    // The fields of every winner are copied without waiting for the choice, and R selects
    // them. A message stays unchanged until its take has arrived. A release needs no field,
    // because it frees the slot at the read pointer.
    logic        s_from_capture, s_from_release, s_from_burst;
    logic [1:0]  s_capture;
    logic [24:0] s_capture_address;
    logic [3:0]  s_burst_tag;
    logic        s_burst_write;
    logic [24:0] s_burst_address;
    logic [6:0]  s_burst_words;

    always_ff @(posedge clk) begin
        s_from_capture <= capture_found;
        s_from_release <= release_chosen;
        s_from_burst <= burst_chosen;
        s_capture <= winner_capture;
        s_capture_address <= message_address[winner_capture];
        s_count <= message_count[winner_capture];
        s_width <= message_width[winner_capture];
        s_height <= message_height[winner_capture];
        s_burst_tag <= winner_burst_tag;
        s_burst_write <= winner_burst_write;
        s_burst_address <= winner_burst_address;
        s_burst_words <= winner_burst_words;
    end

    always_comb begin
        s_tag = s_burst_tag;
        s_write = s_from_burst && s_burst_write;
        s_address = s_burst_address;
        s_words = s_burst_words;
        if (s_from_capture) begin
            s_tag = {2'd0, s_capture};
            s_write = 1'b1;
            s_address = s_capture_address;
            s_words = 7'd32;
        end
    end

    // A source sees its take at the end of S, formed from the S registers. The interlock and
    // the turn of the lane requesters keep a source from being chosen again before then.
    logic [2:0] s_capture_hot, s_release_hot;
    logic [9:0] s_burst_hot;

    always_ff @(posedge clk) begin
        s_capture_hot <= winner_capture_hot;
        s_release_hot <= winner_release_hot;
        for (int requester = 0; requester < 10; requester++)
            s_burst_hot[requester] <= winner_burst == 4'(requester);
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            message_take <= '0;
            release_take <= '0;
            full_take <= '0;
            decimated_take <= '0;
            reference_take <= '0;
            debug_take <= 1'b0;
        end else begin
            message_take <= {3{s_valid && s_from_capture}} & s_capture_hot;
            release_take <= {3{s_valid && s_from_release}} & s_release_hot;
            full_take <= {3{s_valid && s_from_burst}} & s_burst_hot[2:0];
            decimated_take <= {3{s_valid && s_from_burst}} & s_burst_hot[5:3];
            reference_take <= {3{s_valid && s_from_burst}} & s_burst_hot[8:6];
            debug_take <= s_valid && s_from_burst && s_burst_hot[9];
        end


    // take grant and the new counts and pointers of every channel, formed one cycle ahead of R
    logic [2:0]       grant_ready;
    logic [2:0][31:0] missed_total_next;
    logic [2:0][15:0] missed_next, lost_next;
    logic [2:0][4:0]  free_up, free_down, committed_up, committed_down;
    logic [2:0][4:0]  write_pointer_next, read_pointer_next;

    always_ff @(posedge clk)
        for (int channel = 0; channel < 3; channel++) begin
            free_up[channel] <= free_count[channel] + 5'd1;
            free_down[channel] <= free_count[channel] - 5'd1;
            committed_up[channel] <= committed_count[channel] + 5'd1;
            committed_down[channel] <= committed_count[channel] - 5'd1;
            write_pointer_next[channel] <= next_slot(write_pointer[channel]);
            read_pointer_next[channel] <= next_slot(read_pointer[channel]);
            grant_ready[channel] <= !writing[channel] && free_count[channel] != 5'd0
                && (!paused[channel] || free_count[channel] >= message_resume[channel]);
            missed_total_next[channel] <= missed_total[channel] + 32'd1;
            missed_next[channel] <= add_saturated(missed[channel], 16'd1);
            lost_next[channel] <= add_saturated(lost[channel], 16'd1);
        end

    // read stage: channel entry, flags at both pointers, descriptor at the read pointer
    logic [4:0]  r_write_pointer, r_read_pointer, r_free, r_committed;
    logic        r_paused;
    logic [15:0] r_missed, r_lost;
    logic [31:0] r_missed_total;
    logic        r_take_granted, r_take_refused, r_end, r_abort, r_offer, r_release, r_reclaim;
    logic        r_free_up_select, r_missed_select, r_missed_total_select, r_read_advance;
    logic [31:0] r_missed_total_next;
    logic [15:0] r_missed_next, r_lost_next;
    logic [4:0]  r_free_up, r_free_down, r_committed_up, r_committed_down;
    logic [4:0]  r_write_pointer_next, r_read_pointer_next;

    logic [69:0] d_descriptor;
    logic [69:0] descriptor_write_data;
    logic [6:0]  descriptor_write_address;
    logic        descriptor_write;

    // the output register of the memory is the descriptor of D
    cell_ram_dp #(
        .WIDTH           (70),
        .DEPTH           (128),
        .OUTPUT_REGISTER (1'b1)
    ) descriptors (
        .write_clk     (clk),
        .write_enable  (descriptor_write),
        .write_address (descriptor_write_address),
        .write_data    (descriptor_write_data),
        .read_clk      (clk),
        .read_enable   (s_valid && (s_operation == OP_OFFER || s_operation == OP_RECLAIM)),
        .read_address  ({s_channel, read_pointer[s_channel]}),
        .read_data     (d_descriptor)
    );

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            r_valid <= 1'b0;
            r_channel_operation <= 1'b0;
            r_channel <= '0;
            r_operation <= OP_BURST;
        end else begin
            r_valid <= s_valid;
            r_operation <= s_operation;
            r_channel <= s_channel;
            r_channel_operation <= s_channel_operation;
        end

    always_ff @(posedge clk) begin
        r_tag <= s_tag;
        r_write <= s_write;
        r_address <= s_address;
        r_words <= s_words;
        r_count <= s_count;
        r_width <= s_width;
        r_height <= s_height;
        r_write_pointer <= write_pointer[s_channel];
        r_read_pointer <= read_pointer[s_channel];
        r_free <= free_count[s_channel];
        r_committed <= committed_count[s_channel];
        r_paused <= paused[s_channel];
        r_missed <= missed[s_channel];
        r_lost <= lost[s_channel];
        r_missed_total <= missed_total[s_channel];
        r_missed_total_next <= missed_total_next[s_channel];
        r_missed_next <= missed_next[s_channel];
        r_lost_next <= lost_next[s_channel];
        r_free_up <= free_up[s_channel];
        r_free_down <= free_down[s_channel];
        r_committed_up <= committed_up[s_channel];
        r_committed_down <= committed_down[s_channel];
        r_write_pointer_next <= write_pointer_next[s_channel];
        r_read_pointer_next <= read_pointer_next[s_channel];

        // the decision of D, decoded here from the operation, the grant and the slot state
        r_take_granted <= (s_take_hot & grant_ready) != '0;
        r_take_refused <= (s_take_hot & ~grant_ready) != '0;
        r_end <= s_operation == OP_END;
        r_abort <= s_operation == OP_ABORT;
        r_offer <= s_operation == OP_OFFER;
        r_release <= s_operation == OP_RELEASE;
        r_reclaim <= s_operation == OP_RECLAIM;
        r_free_up_select <= s_abort || s_release || (s_reclaim_hot & reading) != '0;
        r_missed_select <= (s_take_hot & ~grant_ready) != '0 || s_abort;
        r_missed_total_select <= (s_take_hot & ~grant_ready) != '0 || s_abort || (s_reclaim_hot & reading) != '0;
        r_read_advance <= s_release || (s_reclaim_hot & reading) != '0;
    end

    // decide stage
    logic        d_grant;
    logic [4:0]  d_new_write_pointer, d_new_read_pointer, d_new_free, d_new_committed;
    logic        d_new_paused;
    logic [15:0] d_new_missed, d_new_lost;
    logic [31:0] d_new_missed_total;
    logic        d_set_write_state, d_set_read_state;
    logic [1:0]  d_write_state, d_read_state;
    logic [4:0]  d_write_pointer, d_read_pointer;
    logic        d_reclaim;
    logic [15:0] d_missed, d_lost;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            d_valid <= 1'b0;
            d_channel_operation <= 1'b0;
            d_channel <= '0;
            d_operation <= OP_BURST;
            d_reclaim_hot <= '0;
        end else begin
            d_valid <= r_valid;
            d_operation <= r_operation;
            d_channel <= r_channel;
            d_channel_operation <= r_channel_operation;
            for (int channel = 0; channel < 3; channel++)
                d_reclaim_hot[channel] <= r_valid && r_operation == OP_RECLAIM && r_channel == 2'(channel);
        end

    always_ff @(posedge clk) begin
        d_tag <= r_tag;
        d_write <= r_write;
        d_address <= r_address;
        d_words <= r_words;
        d_count <= r_count;
        d_width <= r_width;
        d_height <= r_height;
        d_write_pointer <= r_write_pointer;
        d_read_pointer <= r_read_pointer;
        d_missed <= r_missed;
        d_lost <= r_lost;
        d_grant <= r_take_granted;
        d_reclaim <= r_reclaim;
        d_set_write_state <= r_take_granted || r_end || r_abort;
        d_write_state <= r_take_granted ? SLOT_WRITTEN : r_end ? SLOT_COMMITTED : SLOT_FREE;
        d_set_read_state <= r_offer || r_read_advance;
        d_read_state <= r_offer ? SLOT_READ : SLOT_FREE;
        d_new_write_pointer <= r_end ? r_write_pointer_next : r_write_pointer;
        d_new_read_pointer <= r_read_advance ? r_read_pointer_next : r_read_pointer;
        d_new_free <= r_take_granted ? r_free_down : r_free_up_select ? r_free_up : r_free;
        d_new_committed <= r_end ? r_committed_up : r_offer ? r_committed_down : r_committed;
        d_new_paused <= r_take_granted ? 1'b0 : r_take_refused ? 1'b1 : r_paused;
        d_new_missed <= r_missed_select ? r_missed_next : r_end ? 16'd0 : r_missed;
        d_new_lost <= r_release ? 16'd0 : r_read_advance ? r_lost_next : r_lost;
        d_new_missed_total <= r_missed_total_select ? r_missed_total_next : r_missed_total;
    end

    // write stage
    logic        w_grant, w_answer;
    logic [4:0]  w_write_pointer;
    logic        w_offer;
    logic        w_push;
    logic        w_write;
    logic [24:0] w_address;
    logic [6:0]  w_words;
    logic [3:0]  w_tag;
    logic [2:0]  w_write_hot, w_read_hot;
    logic        w_closing;
    logic [4:0]  w_offer_slot;
    logic [31:0] w_offer_count;
    logic [15:0] w_offer_missed;
    logic [21:0] w_offer_size;

    assign offer_data = {w_offer_slot, w_offer_count, w_offer_missed, w_offer_size};

    // The queue is a ring of QUEUE_DEPTH entries. W writes the entry at the write slot under an
    // enable registered in D, and the controller reads the entry at the read slot, so a pop moves
    // only the slot and the count. A queue that shifted its entries on a pop had an enable that
    // ran from the pop and the push through two gates to 74 flip-flops, 7.3 ns of routing on the
    // full device.
    localparam int QUEUE_SLOT_BITS = QUEUE_DEPTH > 1 ? $clog2(QUEUE_DEPTH) : 1;

`ifndef SYNTHESIS
    initial
        if (QUEUE_DEPTH != 2)
            $fatal(1, "paff_arbiter: the queue counts are written for QUEUE_DEPTH 2");
`endif

    logic [QUEUE_DEPTH-1:0]     queue_load;
    logic [QUEUE_SLOT_BITS-1:0] queue_write_slot, queue_read_slot;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            w_valid <= 1'b0;
            w_channel_operation <= 1'b0;
            w_channel <= '0;
            w_answer <= 1'b0;
            w_offer <= 1'b0;
            w_push <= 1'b0;
            queue_load <= '0;
            w_write_hot <= '0;
            w_read_hot <= '0;
            w_table_hot <= '0;
            w_write_state_hot <= '0;
            w_read_state_hot <= '0;
            w_reclaim <= 1'b0;
            w_closing <= 1'b0;
            descriptor_write <= 1'b0;
        end else begin
            w_valid <= d_valid;
            w_channel <= d_channel;
            w_channel_operation <= d_channel_operation;
            w_answer <= d_valid && d_operation == OP_TAKE;
            w_offer <= d_valid && d_operation == OP_OFFER;
            w_push <= d_valid && (d_operation == OP_WRITE || d_operation == OP_READ || d_operation == OP_BURST);
            for (int entry = 0; entry < QUEUE_DEPTH; entry++)
                queue_load[entry] <= d_valid && (d_operation == OP_WRITE || d_operation == OP_READ
                                                 || d_operation == OP_BURST)
                                  && queue_write_slot + QUEUE_SLOT_BITS'(w_push) == QUEUE_SLOT_BITS'(entry);
            for (int channel = 0; channel < 3; channel++) begin
                w_write_hot[channel] <= d_valid && d_operation == OP_WRITE && d_channel == 2'(channel);
                w_read_hot[channel] <= d_valid && d_operation == OP_READ && d_channel == 2'(channel);
                w_table_hot[channel] <= d_valid && d_channel_operation && d_channel == 2'(channel);
                w_write_state_hot[channel] <= d_valid && d_channel_operation && d_channel == 2'(channel)
                    && d_set_write_state;
                w_read_state_hot[channel] <= d_valid && d_channel_operation && d_channel == 2'(channel)
                    && d_set_read_state;
            end
            w_reclaim <= d_valid && d_reclaim;
            w_closing <= d_valid && (d_operation == OP_END || d_operation == OP_ABORT);
            descriptor_write <= d_valid && d_operation == OP_END;
        end

    always_ff @(posedge clk) begin
        w_grant <= d_grant;
        w_write_pointer <= d_write_pointer;
        w_write <= d_write;
        w_address <= d_address;
        w_words <= d_words;
        w_tag <= d_tag;
        w_offer_slot <= d_read_pointer;
        w_offer_count <= d_descriptor[69:38];
        w_offer_missed <= add_saturated(d_descriptor[37:22], d_lost);
        w_offer_size <= d_descriptor[21:0];
        descriptor_write_address <= {d_channel, d_write_pointer};
        descriptor_write_data <= {d_count, d_missed, d_width, d_height};
    end

    // table write-back
    logic [4:0]  w_new_write_pointer, w_new_read_pointer, w_new_free, w_new_committed;
    logic        w_new_paused;
    logic [15:0] w_new_missed, w_new_lost;
    logic [31:0] w_new_missed_total;
    logic        w_set_write_state;
    logic [1:0]  w_write_state, w_read_state;
    logic [4:0]  w_read_pointer;

    logic [2:0]      capture_write_done, full_read_done;

    // completions are counted one cycle late, which only keeps a counter high for a cycle more
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            capture_write_done <= '0;
            full_read_done <= '0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                capture_write_done[channel] <= write_done && write_done_tag == 4'(channel);
                full_read_done[channel] <= read_valid && read_last && read_tag == TAG_FULL + 4'(channel);
            end
        end

    always_comb
        for (int channel = 0; channel < 3; channel++) begin
            writes_open_next[channel] = writes_open[channel]
                + 4'(w_write_hot[channel]) - 4'(capture_write_done[channel]);
            reads_open_next[channel] = reads_open[channel]
                + 4'(w_read_hot[channel]) - 4'(full_read_done[channel]);
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            free_count <= {3{5'd21}};
            committed_count <= '0;
            paused <= '0;
            missed <= '0;
            lost <= '0;
            missed_total <= '0;
            writes_open <= '0;
            reads_open <= '0;
            writing <= '0;
            reading <= '0;
            has_committed <= '0;
            hold <= '1;
        end else begin
            writes_open <= writes_open_next;
            reads_open <= reads_open_next;

            for (int channel = 0; channel < 3; channel++) begin
                if (w_table_hot[channel]) begin
                    write_pointer[channel] <= w_new_write_pointer;
                    read_pointer[channel] <= w_new_read_pointer;
                    free_count[channel] <= w_new_free;
                    committed_count[channel] <= w_new_committed;
                    paused[channel] <= w_new_paused;
                    missed[channel] <= w_new_missed;
                    lost[channel] <= w_new_lost;
                    missed_total[channel] <= w_new_missed_total;
                    has_committed[channel] <= w_new_has_committed;
                end
                if (w_write_state_hot[channel])
                    writing[channel] <= w_new_writing;
                if (w_read_state_hot[channel])
                    reading[channel] <= w_new_reading;
            end

            hold <= hold_next;
        end

    always_ff @(posedge clk) begin
        w_new_write_pointer <= d_new_write_pointer;
        w_new_read_pointer <= d_new_read_pointer;
        w_new_free <= d_new_free;
        w_new_committed <= d_new_committed;
        w_new_paused <= d_new_paused;
        w_new_missed <= d_new_missed;
        w_new_lost <= d_reclaim && d_set_read_state ? add_saturated(d_new_lost, d_descriptor[37:22]) : d_new_lost;
        w_new_missed_total <= d_new_missed_total;
        w_set_write_state <= d_set_write_state;
        w_set_read_state <= d_set_read_state;
        w_write_state <= d_write_state;
        w_read_state <= d_read_state;
        w_read_pointer <= d_read_pointer;
        w_new_has_committed <= d_new_committed != 5'd0;
        w_new_reading <= d_read_state == SLOT_READ;
        w_new_writing <= d_write_state == SLOT_WRITTEN;
    end

    // answers and offers
    always_comb begin
        answer_valid = '0;
        offer_valid = '0;
        if (w_answer)
            answer_valid[w_channel] = 1'b1;
        if (w_offer)
            offer_valid[w_channel] = 1'b1;
    end
    assign answer_granted = w_grant;
    assign answer_slot = w_write_pointer;

    // controller queue
    logic [1:0]                    queue_count;
    logic [QUEUE_DEPTH-1:0][36:0]  queue_entry;
    logic                          queue_pop;
    logic [1:0]                    queue_after;

    assign burst_valid = queue_count != 2'd0;

    // The controller's input register takes the valid flag from a register of its own with the
    // same next state, so the queue's counts have no load at the SDRAM pins. With one flag for
    // both, the counts were placed beside the input register, and the pop ran from them through
    // two LUTs across the die into the queue's bookkeeping in S (7.55 ns, 6.26 ns of routing, on
    // a routed seed). The process is kept, because synthesis merges registers of one next state.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            burst_valid_copy <= 1'b0;
        else
            burst_valid_copy <= 2'(queue_count + 2'(w_push) - 2'(queue_pop)) != 2'd0;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (rst_n && burst_valid_copy !== burst_valid)
            $error("controller queue: the copy of the valid flag differs from the count");
`endif
    assign {burst_write, burst_tag, burst_words, burst_address} = queue_entry[queue_read_slot];
    assign queue_pop = burst_valid && burst_ready;
    assign queue_after = queue_used + 2'(s_queued) - 2'(queue_pop);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            queue_count <= '0;
            queue_used <= '0;
            queue_free <= 1'b1;
            queue_write_slot <= '0;
            queue_read_slot <= '0;
        end else begin
            queue_used <= queue_after;
            queue_count <= queue_count + 2'(w_push) - 2'(queue_pop);
            queue_free <= burst_selected ? 2'(queue_after + 2'd1) < 2'(QUEUE_DEPTH) : queue_after < 2'(QUEUE_DEPTH);
            queue_write_slot <= queue_write_slot + QUEUE_SLOT_BITS'(w_push);
            queue_read_slot <= queue_read_slot + QUEUE_SLOT_BITS'(queue_pop);
        end

`ifndef SYNTHESIS
    always @(posedge clk)
        if (rst_n && queue_free != (queue_used + 2'(s_queued) < 2'(QUEUE_DEPTH)))
            $error("registered queue_free %0d disagrees with %0d used and %0d in S", queue_free, queue_used,
                   s_queued);
`endif

    always_ff @(posedge clk)
        for (int entry = 0; entry < QUEUE_DEPTH; entry++)
            if (queue_load[entry])
                queue_entry[entry] <= {w_write, w_tag, w_words, w_address};

`ifndef SYNTHESIS
    // the former queue, shifted on every pop, against the ring
    logic [36:0] former_queue_entry [QUEUE_DEPTH];

    always_ff @(posedge clk)
        for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
            if (queue_pop && entry + 1 < QUEUE_DEPTH)
                former_queue_entry[entry] <= former_queue_entry[entry + 1];
            if (w_push && 2'(entry) == queue_count - 2'(queue_pop))
                former_queue_entry[entry] <= {w_write, w_tag, w_words, w_address};
        end

    always @(posedge clk)
        if (rst_n && (queue_load != (QUEUE_DEPTH'(w_push) << queue_write_slot)
                      || (burst_valid && queue_entry[queue_read_slot] != former_queue_entry[0])))
            $error("controller queue: head %h at slot %0d, the shifted queue holds %h", queue_entry[queue_read_slot],
                   queue_read_slot, former_queue_entry[0]);
`endif

    // write data, fetched by tag and returned two cycles later
    logic [31:0] debug_data_held;

    // the controller's pops by requester, in the order of its POP_TAGS
    assign capture_fetch = write_pop_hot[2:0];
    assign decimated_fetch = write_pop_hot[5:3];

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        for (int channel = 0; channel < 3; channel++)
            if (rst_n && (capture_fetch[channel] !== (write_pop && write_pop_tag == 4'(channel))
                          || decimated_fetch[channel] !== (write_pop && write_pop_tag == TAG_DECIMATED + 4'(channel))))
                $error("write fetch of channel %0d differs from the pop and its tag", channel);
`endif

    // The staging buffers return their words from the output registers of their memories. The
    // lane data and the debug word are registered next to their sources and cleared there unless
    // they are fetched, so the multiplexer is an or behind one-hot selects decoded a cycle ahead.
    // The debug word is the default source, as for a tag of no write requester.
    logic [2:0]       fetch_capture_hot, fetch_decimated_hot, capture_source;
    logic             fetch_debug;
    logic [2:0][31:0] decimated_data_held;
    logic [31:0]      debug_data_source;

    always_ff @(posedge clk) begin
        fetch_debug <= 1'b1;
        for (int channel = 0; channel < 3; channel++) begin
            fetch_capture_hot[channel] <= write_pop_tag == 4'(channel);
            fetch_decimated_hot[channel] <= write_pop_tag == TAG_DECIMATED + 4'(channel);
            if (write_pop_tag == 4'(channel) || write_pop_tag == TAG_DECIMATED + 4'(channel))
                fetch_debug <= 1'b0;
        end

        capture_source <= fetch_capture_hot;
        for (int channel = 0; channel < 3; channel++)
            decimated_data_held[channel] <= {32{fetch_decimated_hot[channel]}} & decimated_data[channel];
        debug_data_source <= {32{fetch_debug}} & (debug_take ? debug_write_data : debug_data_held);
    end

    always_comb begin
        write_data = debug_data_source;
        for (int channel = 0; channel < 3; channel++)
            write_data |= ({32{capture_source[channel]}} & capture_data[channel]) | decimated_data_held[channel];
    end

`ifndef SYNTHESIS
    // former multiplexer, selected by the binary tag
    logic [3:0]       fetch_tag, fetch_tag_arrived;
    logic [2:0][31:0] former_decimated_data;
    logic [31:0]      former_write_data;

    always_ff @(posedge clk) begin
        fetch_tag <= write_pop_tag;
        fetch_tag_arrived <= fetch_tag;
        former_decimated_data <= decimated_data;
    end

    always_comb
        case (fetch_tag_arrived)
            4'd0: former_write_data = capture_data[0];
            4'd1: former_write_data = capture_data[1];
            4'd2: former_write_data = capture_data[2];
            4'd6: former_write_data = former_decimated_data[0];
            4'd7: former_write_data = former_decimated_data[1];
            4'd8: former_write_data = former_decimated_data[2];
            default: former_write_data = debug_data_held;
        endcase

    always @(posedge clk)
        if (rst_n && write_data != former_write_data)
            $error("write data %h of tag %0d, former multiplexer %h", write_data, fetch_tag_arrived,
                   former_write_data);
`endif

    // read data and completions
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            full_push <= '0;
            reference_push <= '0;
            decimated_done <= '0;
            debug_answer <= 1'b0;
        end else begin
            for (int channel = 0; channel < 3; channel++) begin
                full_push[channel] <= read_valid && read_tag == TAG_FULL + 4'(channel);
                reference_push[channel] <= read_valid && read_tag == TAG_REFERENCE + 4'(channel);
                decimated_done[channel] <= write_done && write_done_tag == TAG_DECIMATED + 4'(channel);
            end
            debug_answer <= (read_valid && read_tag == TAG_DEBUG) || (write_done && write_done_tag == TAG_DEBUG);
        end

    always_ff @(posedge clk) begin
        push_data <= read_data;
        if (read_valid && read_tag == TAG_DEBUG)
            debug_read_data <= read_data;
        if (debug_take)
            debug_data_held <= debug_write_data;
    end

`ifndef SYNTHESIS
    // The slot of a release is taken from its crossing when the release wins, because a core
    // reset can empty the crossing before S. It then follows the release to W.
    logic [4:0] release_slot_won, s_release_slot, r_release_slot, d_release_slot, w_release_slot;

    always_ff @(posedge clk) begin
        release_slot_won <= release_slot[release_pick[2:1]];
        s_release_slot <= release_slot_won;
        r_release_slot <= s_release_slot;
        d_release_slot <= r_release_slot;
        w_release_slot <= d_release_slot;
    end

    // full slot table, kept for the checks only, which start at the first reset
    logic [1:0] slot_state [3][21];
    logic       table_reset_seen;

    initial table_reset_seen = 1'b0;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (int channel = 0; channel < 3; channel++)
                for (int slot = 0; slot < 21; slot++)
                    slot_state[channel][slot] <= SLOT_FREE;
        end else if (w_valid && w_channel_operation) begin
            if (w_set_write_state)
                slot_state[w_channel][w_write_pointer] <= w_write_state;
            if (w_set_read_state)
                slot_state[w_channel][w_read_pointer] <= w_read_state;
        end

    // checks only, so reading the reset as data is harmless here
    /* verilator lint_off SYNCASYNCNET */
    always @(posedge clk)
        if (!rst_n)
            table_reset_seen <= 1'b1;

    always @(posedge clk)
        if (rst_n && table_reset_seen)
            assert (s_channel < 2'd3)
            else $error("channel tables read with channel %0d", s_channel);

    always @(posedge clk)
        if (rst_n) begin
            for (int channel = 0; channel < 3 && table_reset_seen; channel++) begin
                if (writing[channel] != (slot_state[channel][write_pointer[channel]] == SLOT_WRITTEN))
                    $error("channel %0d: written flag disagrees with the slot table", channel);
                if (reading[channel] != (slot_state[channel][read_pointer[channel]] == SLOT_READ))
                    $error("channel %0d: read flag disagrees with the slot table", channel);
                if ((!writing[channel] && free_count[channel] != 5'd0)
                    != (slot_state[channel][write_pointer[channel]] == SLOT_FREE))
                    $error("channel %0d: free count and flag disagree with the slot at the write pointer", channel);
                if ((!reading[channel] && has_committed[channel])
                    != (slot_state[channel][read_pointer[channel]] == SLOT_COMMITTED))
                    $error("channel %0d: committed flag disagrees with the slot at the read pointer", channel);
            end
            if (w_valid && w_channel_operation && w_read_state == SLOT_FREE && w_set_read_state
                && !w_reclaim && w_release_slot != w_read_pointer)
                $error("release of slot %0d, the read pointer is at %0d", w_release_slot, w_read_pointer);
            if (w_push && !queue_pop && queue_count == 2'(QUEUE_DEPTH))
                $error("controller queue overflow");
            if (w_closing && writes_open[w_channel] != 4'd0)
                $error("channel %0d closes a picture with %0d writes open", w_channel, writes_open[w_channel]);
            for (int channel = 0; channel < 3; channel++) begin
                if (writes_open[channel] == 4'd15 && writes_open_next[channel] == 4'd0)
                    $error("capture write completions of channel %0d underflow", channel);
                if (reads_open[channel] == 4'd15 && reads_open_next[channel] == 4'd0)
                    $error("read completions of channel %0d underflow", channel);
            end
        end

    // former interlock and ring pick, with one register for the channels kept out besides S
    logic [2:0] former_blocked, former_release_blocked;
    logic [2:0] former_capture_candidate, former_ring_candidate, former_release_candidate;
    logic [2:0] former_capture_pick, former_ring_pick, former_release_pick;
    logic       former_winner_reclaim, former_burst_selected;

    assign former_capture_candidate = capture_ready & ~selected & ~former_blocked;
    assign former_ring_candidate = ~selected & ~former_blocked & (reclaim_ready | (offer_base & offer_ready));
    assign former_release_candidate = release_valid & ~selected & ~former_blocked & ~former_release_blocked;
    assign former_capture_pick = pick_of_three(former_capture_candidate, capture_last);
    assign former_ring_pick = pick_of_three(former_ring_candidate, ring_last);
    assign former_release_pick = pick_of_three(former_release_candidate, release_last);
    assign former_burst_selected = (capture_found && winner_capture_write) || burst_chosen;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            former_blocked <= '0;
            former_release_blocked <= '1;
        end else begin
            former_blocked <= busy_after | former_capture_pick | former_ring_pick | former_release_pick
                            | (burst_scan_hot[2:0] & requester_ready[2:0]);
            former_release_blocked <= hold_after | busy_after;
        end

    always_ff @(posedge clk)
        former_winner_reclaim <= (former_ring_pick & reclaim_ready) != '0;

    // former fields of the requester in turn, from the binary turn
    logic [1:0]  former_burst_lane;
    logic [3:0]  former_burst_tag;
    logic        former_burst_write;
    logic [24:0] former_burst_address;
    logic [6:0]  former_burst_words;

    always_ff @(posedge clk)
        case (burst_lead)
            4'd0, 4'd1, 4'd2: begin
                former_burst_lane <= burst_lead[1:0];
                former_burst_write <= 1'b0;
                former_burst_tag <= TAG_FULL + burst_lead;
                former_burst_address <= full_address[burst_lead[1:0]];
                former_burst_words <= full_words[burst_lead[1:0]];
            end
            4'd3, 4'd4, 4'd5: begin
                former_burst_lane <= 2'(burst_lead - 4'd3);
                former_burst_write <= 1'b1;
                former_burst_tag <= TAG_DECIMATED + (burst_lead - 4'd3);
                former_burst_address <= decimated_address[2'(burst_lead - 4'd3)];
                former_burst_words <= decimated_words[2'(burst_lead - 4'd3)];
            end
            4'd6, 4'd7, 4'd8: begin
                former_burst_lane <= 2'(burst_lead - 4'd6);
                former_burst_write <= 1'b0;
                former_burst_tag <= TAG_REFERENCE + (burst_lead - 4'd6);
                former_burst_address <= reference_address[2'(burst_lead - 4'd6)];
                former_burst_words <= reference_words[2'(burst_lead - 4'd6)];
            end
            default: begin
                former_burst_lane <= 2'd0;
                former_burst_write <= debug_write;
                former_burst_tag <= TAG_DEBUG;
                former_burst_address <= debug_address;
                former_burst_words <= 7'd1;
            end
        endcase

    // former R decode, from the binary channel and the operation, and former table write enables
    logic [5:0] former_r_decode;

    always_ff @(posedge clk)
        former_r_decode <= {s_operation == OP_TAKE && grant_ready[s_channel],
                            s_operation == OP_TAKE && !grant_ready[s_channel],
                            s_operation == OP_ABORT || s_operation == OP_RELEASE
                                || (s_operation == OP_RECLAIM && reading[s_channel]),
                            (s_operation == OP_TAKE && !grant_ready[s_channel]) || s_operation == OP_ABORT,
                            (s_operation == OP_TAKE && !grant_ready[s_channel]) || s_operation == OP_ABORT
                                || (s_operation == OP_RECLAIM && reading[s_channel]),
                            s_operation == OP_RELEASE || (s_operation == OP_RECLAIM && reading[s_channel])};

    always @(posedge clk)
        if (rst_n && table_reset_seen) begin
            if ({r_take_granted, r_take_refused, r_free_up_select, r_missed_select, r_missed_total_select,
                 r_read_advance} != former_r_decode)
                $error("R decode %b differs from its former form %b", {r_take_granted, r_take_refused,
                       r_free_up_select, r_missed_select, r_missed_total_select, r_read_advance}, former_r_decode);
            for (int channel = 0; channel < 3; channel++)
                if ({w_table_hot[channel], w_write_state_hot[channel], w_read_state_hot[channel]}
                    != ({3{w_valid && w_channel_operation && w_channel == 2'(channel)}}
                        & {1'b1, w_set_write_state, w_set_read_state}))
                    $error("table write enables %b of channel %0d differ from their former form",
                           {w_table_hot[channel], w_write_state_hot[channel], w_read_state_hot[channel]}, channel);
        end

    always @(posedge clk)
        if (rst_n && table_reset_seen) begin
            if (burst_lead_hot != 10'(1) << burst_lead)
                $error("turn %b disagrees with turn %0d", burst_lead_hot, burst_lead);
            if ({offer_burst_lane, offer_burst_tag, offer_burst_write, offer_burst_address, offer_burst_words}
                != {former_burst_lane, former_burst_tag, former_burst_write, former_burst_address,
                    former_burst_words})
                $error("fields of requester %0d differ from their former form", offer_burst);
            if ((excluded | winner_ring_hot) != former_blocked)
                $error("channels kept out %b and %b, former interlock %b", excluded, winner_ring_hot,
                       former_blocked);
            if ((release_blocked | winner_ring_hot) != (former_release_blocked | former_blocked))
                $error("releases held back %b and %b, former %b and %b", release_blocked, winner_ring_hot,
                       former_release_blocked, former_blocked);
            if (capture_candidate != former_capture_candidate || capture_pick != former_capture_pick)
                $error("capture candidates %b pick %b, former %b pick %b", capture_candidate, capture_pick,
                       former_capture_candidate, former_capture_pick);
            if (ring_candidate != former_ring_candidate || ring_pick != former_ring_pick)
                $error("ring candidates %b pick %b, former %b pick %b", ring_candidate, ring_pick,
                       former_ring_candidate, former_ring_pick);
            if (release_candidate != former_release_candidate || release_pick != former_release_pick)
                $error("release candidates %b pick %b, former %b pick %b", release_candidate, release_pick,
                       former_release_candidate, former_release_pick);
            if (winner_reclaim != former_winner_reclaim)
                $error("ring winner reclaim %b, former %b", winner_reclaim, former_winner_reclaim);
            if (burst_selected != former_burst_selected)
                $error("burst selected %b, former %b", burst_selected, former_burst_selected);
        end
    /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
