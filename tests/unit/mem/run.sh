#!/bin/bash
set -uo pipefail

# memory unit tests: every run that must pass passes, and every planted fault is caught
build=${1:-build/mem/unit}
mkdir -p "$build"
passed=0
failed=0

expect() {
    local want=$1 name=$2
    shift 2
    if "$@" > "$build/$name.log" 2>&1 && grep -q '^1 passed, 0 failed' "$build/$name.log"; then
        result=pass
    else
        result=fail
    fi
    if [ "$result" = "$want" ]; then
        passed=$((passed + 1))
        echo "ok      $name ($result as expected)"
    else
        failed=$((failed + 1))
        echo "FAILED  $name ($result, expected $want), see $build/$name.log"
    fi
}

# Controller against the timing-checking model. A controller tRCD one short is hidden by the
# two cycles without a command after every activate, so the model's tRCD is raised instead.
expect pass controller tests/unit/mem/run_controller.sh "$build/controller"
for plant in MODEL_T_RCD=4 T_RP=2 T_WR=1 T_RFC=9 REFRESH_INTERVAL=1200 READ_CAPTURE=4 READ_CAPTURE=6 \
             INIT_CYCLES=24000 MODEL_T_RAS=12 MODEL_T_RC=15; do
    expect fail "controller-$plant" env PARAMS="-G$plant" tests/unit/mem/run_controller.sh "$build/controller-plant"
done

# whole subsystem with both cell variants, and the bus efficiency at full width
expect pass memory-silicon tests/unit/mem/run_memory.sh "$build/memory-silicon" silicon
expect pass memory-board tests/unit/mem/run_memory.sh "$build/memory-board" board
expect pass efficiency tests/unit/mem/run_memory.sh "$build/efficiency" silicon -GW=1920 -GH=64 -GSCENARIO=1

# planted faults in copies of the rtl
plant() {
    local name=$1 file=$2 pattern=$3
    local copy="$build/plant-$name"
    rm -rf "$copy"
    mkdir -p "$copy/rtl"
    cp -r rtl/mem "$copy/rtl/"
    sed -i "$pattern" "$copy/rtl/mem/$file"
    if cmp -s "rtl/mem/$file" "$copy/rtl/mem/$file"; then
        failed=$((failed + 1))
        echo "FAILED  plant-$name (the pattern changed nothing)"
        return
    fi
    sed "s|rtl/mem/|$copy/rtl/mem/|" rtl/mem/mem.f > "$copy/mem.f"
    expect fail "plant-$name" env MEM_LIST="$copy/mem.f" tests/unit/mem/run_memory.sh "$copy/sim" silicon
}

plant abort-not-missed paff_arbiter.sv 's/r_missed_select <= (s_take_hot \& ~grant_ready) != '"'"'0 || s_abort;/r_missed_select <= (s_take_hot \& ~grant_ready) != '"'"'0;/'
plant row-address paff_capture_writer.sv 's/width_known ? words_per_row : row_words/width_known ? words_per_row + 9'"'"'d1 : row_words/'
plant debug-in-reset paff_memory_registers.sv 's/if (debug_register \&\& !memory_ready) begin/if (1'"'"'b0) begin/'
plant commit-early paff_arbiter.sv 's/|| (message_kind\[channel\] != MESSAGE_WRITE \&\& writes_open_next\[channel\] == 4'"'"'d0));/|| message_kind[channel] != MESSAGE_WRITE);/'
plant queue-free-ahead paff_arbiter.sv "s/queue_free <= burst_selected ? 2'(queue_after + 2'd1) < 2'(QUEUE_DEPTH) : /queue_free <= /"
plant finish-ahead paff_sdram_controller.sv 's/go_finish <= a_column_ready \&\& a_last_command;/go_finish <= a_column_ready;/'
plant valid-copies paff_sdram_controller.sv 's/in_valid_queue <= in_valid_queue ? !burst_accept_queue : burst_valid;/in_valid_queue <= in_valid_queue ? 1'"'"'b0 : burst_valid;/'
plant in-valid-fields-copy paff_sdram_controller.sv 's/in_valid_fields <= in_valid_fields ? !burst_accept_fields : burst_valid_copy;/in_valid_fields <= in_valid_fields ? 1'"'"'b0 : burst_valid_copy;/'
plant write-sequence-copy paff_sdram_controller.sv 's/go_write_sequence <= a_column_ready \&\& a_write;/go_write_sequence <= a_column_ready;/'
plant written-flag paff_arbiter.sv 's/writing\[channel\] <= w_new_writing;/writing[channel] <= 1'"'"'b0;/'

# planted faults that a named check of the arbiter must report
plant_seen() {
    local name=$1 message=$2
    shift 2
    plant "$name" "$@"
    if [ -f "$build/plant-$name.log" ] && ! grep -q "$message" "$build/plant-$name.log"; then
        passed=$((passed - 1))
        failed=$((failed + 1))
        echo "FAILED  plant-$name (stopped without \"$message\")"
    fi
}

plant_seen ring-mask "ring candidates" paff_arbiter.sv 's/assign ring_candidate = ~selected \& ~excluded \& ~winner_ring_hot \&/assign ring_candidate = ~selected \& ~excluded \&/'
plant_seen reclaim-any "ring winner reclaim" paff_arbiter.sv 's/assign winner_reclaim = (winner_ring_hot \& winner_reclaim_ready) != '"'"'0;/assign winner_reclaim = winner_reclaim_ready != '"'"'0;/'
plant_seen kept-out "channels kept out" paff_arbiter.sv 's/assign excluded_after = busy_after | capture_pick | release_pick/assign excluded_after = busy_after | capture_pick/'
plant_seen burst-queue "burst selected" paff_arbiter.sv 's/assign burst_selected = queue_free \&\& burst_wanted;/assign burst_selected = burst_wanted;/'
plant_seen turn-fields "fields of requester" paff_arbiter.sv 's/lead_words = {7{burst_lead_hot\[9\]}} \& 7'"'"'d1;/lead_words = {7{burst_lead_hot[9]}} \& 7'"'"'d2;/'
plant_seen offer-slot "release of slot" paff_arbiter.sv 's/w_offer_slot <= d_read_pointer;/w_offer_slot <= next_slot(d_read_pointer);/'
plant_seen staging-fill "staging buffer holds" paff_capture_writer.sv 's/staging_read <= staging_read + 1'"'"'b1;/staging_read <= staging_read - 1'"'"'b1;/'

# A core reset that starts between a release winner and S empties the release crossing
# before S. The release check must stay silent there, and its former form, which took the
# slot at S, must fire.
reset_case=$build/release-reset
mkdir -p "$reset_case"
sed '/^            repeat (100) @(posedge core_clk);$/c\
            do @(negedge memory_clk);\
            while (!(dut.arbiter.release_chosen \&\& dut.arbiter.winner_release != 2'"'"'d1 \&\& dut.arbiter.reading[1]\
                     \&\& dut.arbiter.release_slot[dut.arbiter.winner_release] != 5'"'"'d0));' \
    tests/unit/mem/tb_memory.sv > "$reset_case/tb_memory.sv"
if cmp -s tests/unit/mem/tb_memory.sv "$reset_case/tb_memory.sv"; then
    failed=$((failed + 1))
    echo "FAILED  release-reset (the pattern changed nothing)"
else
    expect pass release-reset env TB="$reset_case/tb_memory.sv" tests/unit/mem/run_memory.sh "$reset_case/sim" silicon
    TB="$reset_case/tb_memory.sv" plant_seen release-check-at-s "release of slot" paff_arbiter.sv \
        's/s_release_slot <= release_slot_won;/s_release_slot <= release_slot[winner_release];/'
fi

# planted faults in copies of the controller, against the controller testbench
controller_plant() {
    local name=$1 pattern=$2
    local copy="$build/plant-$name"
    rm -rf "$copy"
    mkdir -p "$copy"
    sed "$pattern" rtl/mem/paff_sdram_controller.sv > "$copy/paff_sdram_controller.sv"
    if cmp -s rtl/mem/paff_sdram_controller.sv "$copy/paff_sdram_controller.sv"; then
        failed=$((failed + 1))
        echo "FAILED  plant-$name (the pattern changed nothing)"
        return
    fi
    expect fail "plant-$name" env CONTROLLER="$copy/paff_sdram_controller.sv" \
        tests/unit/mem/run_controller.sh "$copy/sim"
}

controller_plant drain-goes-on 's/row_changed <= issue_activate || promote || drain;/row_changed <= issue_activate || promote;/'
controller_plant drain-early 's/\&\& phy_cke \&\& all_precharge_done \&\& activate_done == 4'"'"'hF;/\&\& phy_cke;/'
controller_plant drained-early 's/if ((drain_issued \&\& drain_count == 3'"'"'d6) || (drain \&\& !sdram_initialized))/if (drain_issued || (drain \&\& !sdram_initialized))/'
controller_plant promote-ahead 's/(a_finishing || !a_valid) \&\& (burst_accept || b_valid) \&\& !refresh_due_next;/(a_finishing || !a_valid) \&\& (burst_accept || b_valid);/'

# checks against the former forms
plant_seen r-decode "R decode" paff_arbiter.sv 's/\&\& message_kind_seen\[channel\] == MESSAGE_TAKE;/\&\& message_kind_seen[0] == MESSAGE_TAKE;/'
plant_seen table-enables "table write enables" paff_arbiter.sv 's/\&\& d_set_write_state;/\&\& d_set_read_state;/'
plant_seen write-data "write data" paff_arbiter.sv 's/<= {32{fetch_decimated_hot\[channel\]}} \& decimated_data\[channel\];/<= decimated_data[channel];/'
plant_seen read-keep "read word keep" paff_sdram_controller.sv 's/capture_pops <= read_pipe_mask\[READ_PIPE-1\];/capture_pops <= read_pipe_mask[READ_PIPE-1] >> 1;/'
plant_seen queue-ring "controller queue: head" paff_arbiter.sv "s/queue_read_slot <= queue_read_slot + QUEUE_SLOT_BITS'(queue_pop);/queue_read_slot <= queue_read_slot;/"
plant_seen b-valid-copy "copies of slot B's valid flag" paff_sdram_controller.sv 's/b_valid_fields <= b_valid_fields ? !promote : in_valid \&\& ready;/b_valid_fields <= b_valid_fields ? 1'"'"'b1 : in_valid \&\& ready;/'
plant_seen quiet-former "differs from its former form" paff_sdram_controller.sv 's/quiet_held <= !command_issued \&\& !promote \&\& !accepted \&\& !row_changed;/quiet_held <= !command_issued \&\& !promote \&\& !row_changed;/; s/quiet_write_sequence_held <= !command_issued \&\& !promote \&\& !accepted_write_sequence \&\& !row_changed;/quiet_write_sequence_held <= !command_issued \&\& !promote \&\& !row_changed;/'
plant_seen pop-tags "write fetch of channel" paff_sdram_controller.sv "s/POP_TAGS = {4'd8, 4'd7, 4'd6, 4'd2, 4'd1, 4'd0}/POP_TAGS = {4'd8, 4'd7, 4'd6, 4'd2, 4'd0, 4'd1}/"
plant_seen pop-hot "write fetch of channel" paff_sdram_controller.sv 's/: write_sequence_pops\[1\] \&\& pop_tag_hot\[requester\];/: write_sequence_pops[1];/'
plant_seen queue-valid-copy "copy of the valid flag differs" paff_arbiter.sv "s/burst_valid_copy <= 2'(queue_count + 2'(w_push) - 2'(queue_pop)) != 2'd0;/burst_valid_copy <= queue_count != 2'd0;/"
plant_seen b-row-copy "B's fields differ" paff_sdram_controller.sv 's/b_row_compare <= in_row;/b_row_compare <= b_row;/'
plant_seen decision-kind "former case form" paff_capture_writer.sv 's/tag_end ? MESSAGE_END : MESSAGE_ABORT;/tag_end ? MESSAGE_ABORT : MESSAGE_END;/'
plant_seen read-request "former read enable" paff_capture_writer.sv 's/read_request <= !popped \&\& !fifo_read_enable_last/read_request <= !fifo_read_enable_last/'

# Planted faults in copies of the asynchronous FIFO against its cell testbench (Icarus): a
# decoded write pointer one ahead lets the reader take a word that was never written, and full
# one push late lets the writer overrun unread words, each caught by the fill and drain cases,
# an empty flag that ignores the read is caught by its comparison with the staged words, a
# staging enable set from the landed count of the cycle before by its comparison with the word in
# flight, and a fetch flag that takes the wrong outcome of the fetch by its comparison with the
# pointers.
fifo_plant() {
    local name=$1 pattern=$2 message=$3
    local copy="$build/plant-$name"
    rm -rf "$copy"
    mkdir -p "$copy"
    sed "$pattern" rtl/cells/common/cell_fifo_async.sv > "$copy/cell_fifo_async.sv"
    if cmp -s rtl/cells/common/cell_fifo_async.sv "$copy/cell_fifo_async.sv"; then
        failed=$((failed + 1))
        echo "FAILED  plant-$name (the pattern changed nothing)"
        return
    fi
    sed "s|rtl/cells/common/cell_fifo_async.sv|$copy/cell_fifo_async.sv|" rtl/cells/board.f > "$copy/cells.f"
    if iverilog -g2012 -o "$copy/cells_tb.vvp" -c "$copy/cells.f" rtl/top/paff_clock_monitor.sv \
            rtl/top/paff_clock_reset.sv rtl/port/paff_video_port.sv tests/cells/cells_tb.sv -s cells_tb \
            > "$build/plant-$name.log" 2>&1 \
        && vvp -n "$copy/cells_tb.vvp" >> "$build/plant-$name.log" 2>&1 \
        && grep -q "^FAIL cells_tb\|^ERROR: " "$build/plant-$name.log" && grep -q "$message" "$build/plant-$name.log"; then
        passed=$((passed + 1))
        echo "ok      plant-$name (caught: $message)"
    else
        failed=$((failed + 1))
        echo "FAILED  plant-$name (not caught with \"$message\"), see $build/plant-$name.log"
    fi
}

fifo_plant fifo-pointer-ahead \
    "s/write_pointer_seen <= from_group_parity(write_parity_seen);/write_pointer_seen <= from_group_parity(write_parity_seen) + 1'b1;/" \
    "which was never written"
fifo_plant fifo-empty-held \
    "s/read_empty <= pop ? empty_if_read : empty_if_held;/read_empty <= empty_if_held;/" \
    "registered empty"
fifo_plant fifo-stage-enable \
    "s/stage_enable\[slot\] <= in_flight\[0\] \&\& landed_next\[1:0\] == 2'(slot);/stage_enable[slot] <= in_flight[0] \&\& landed[1:0] == 2'(slot);/" \
    "staging enables"
fifo_plant fifo-fetch-flag \
    "s/fetch_behind <= fetch ? fetch_pointer + 1'b1 != write_pointer_seen/fetch_behind <= !fetch ? fetch_pointer + 1'b1 != write_pointer_seen/" \
    "fetch flag"
fifo_plant fifo-full-late \
    "s/write_full        <= push ? write_gray_next == full_gray : write_gray == full_gray;/write_full        <= write_gray == full_gray;/" \
    "with 16 unread"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
