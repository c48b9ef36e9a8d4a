module paff_sdram_controller #(
    parameter int INIT_CYCLES      = 25000,
    parameter int REFRESH_INTERVAL = 960,
    parameter int T_RCD            = 3,
    parameter int T_RP             = 3,
    parameter int T_RAS            = 6,
    parameter int T_RC             = 8,
    parameter int T_RRD            = 2,
    parameter int T_WR             = 2,
    parameter int T_RFC            = 10,
    parameter int T_MRD            = 2,
    parameter int INIT_REFRESHES   = 8,
    parameter int READ_CAPTURE     = 5,
    parameter logic [23:0] POP_TAGS = {4'd8, 4'd7, 4'd6, 4'd2, 4'd1, 4'd0}
) (
    input  logic        clk,
    input  logic        rst_n,

    // bursts from the arbiter
    input  logic        burst_valid,
    input  logic        burst_valid_copy,
    output logic        burst_ready,
    input  logic        burst_write,
    input  logic [24:0] burst_address,
    input  logic [6:0]  burst_words,
    input  logic [3:0]  burst_tag,

    // write data, returned by the source two cycles after write_pop
    output logic        write_pop,
    output logic [3:0]  write_pop_tag,
    output logic [5:0]  write_pop_hot,
    input  logic [31:0] write_data,
    output logic        write_done,
    output logic [3:0]  write_done_tag,

    // read data
    output logic        read_valid,
    output logic [3:0]  read_tag,
    output logic        read_last,
    output logic [31:0] read_data,

    output logic        ready,
    output logic [1:0]  bus_words,

    // reset entry: close every bank, then report drained
    input  logic        drain,
    output logic        drained,

    // to the phy, registered in the i/o cells
    output logic        phy_cke,
    output logic        phy_cs_n,
    output logic        phy_ras_n,
    output logic        phy_cas_n,
    output logic        phy_we_n,
    output logic [1:0]  phy_ba,
    output logic [12:0] phy_a,
    output logic [3:0]  phy_dqm,
    output logic [31:0] phy_dq_out,
    output logic        phy_dq_oe,
    input  logic [31:0] phy_dq_in
);

    localparam int BL = 8;
    localparam int CL = 3;
    localparam int READ_TO_READ = BL;
    localparam int READ_TO_WRITE = BL + CL + 2;
    localparam int WRITE_TO_WRITE = BL;
    localparam int WRITE_TO_READ = BL;
    localparam int READ_TO_PRECHARGE = BL;
    localparam int WRITE_TO_PRECHARGE = BL - 1 + T_WR;
    localparam int COMMAND_STAGES = 4;
    localparam int READ_PIPE = COMMAND_STAGES - 1 + READ_CAPTURE;
    localparam logic [12:0] MODE_WORD = 13'h0033;

    // burst slots: a is transferring, b is being prepared
    logic        a_valid, b_valid;
    logic        a_write, b_write;
    logic [1:0]  a_bank, b_bank;
    logic [3:0]  a_select, b_select;
    logic [12:0] a_row, b_row;
    logic [6:0]  a_block, b_block;
    logic [6:0]  a_last_block, b_last_block;
    logic [2:0]  a_first_word, b_first_word;
    logic [2:0]  a_last_word, b_last_word;
    logic [3:0]  a_tag, b_tag;
    logic        a_started;
    logic        a_last_command;
    logic        a_next_last;
    logic        promote;
    logic        a_finishing;

    // The input register takes a burst from the arbiter's queue and hands it to B a cycle or
    // more later, so the queue's pop depends on one flop of the controller and no path holds
    // both the queue head next to the lanes and the slot state at the SDRAM pins.
    // The valid flag is kept twice, with the same next state: in_valid for the slot side and
    // in_valid_queue for the queue's pop. With one flop for both, the placer put it between the
    // arbiter and the pins, and the path from the flag through burst_accept back to the flag
    // crossed the die twice. Each copy now takes one long net into its next state.
    logic        in_valid;
    (* keep *) logic in_valid_queue;
    logic        in_write;
    logic [1:0]  in_bank;
    logic [12:0] in_row;
    logic [6:0]  in_block, in_last_block;
    logic [2:0]  in_first_word, in_last_word;
    logic [3:0]  in_tag;
    logic [9:0]  burst_end_column;
    logic        burst_accept;

    assign burst_end_column = burst_address[9:0] + {3'd0, burst_words} - 10'd1;
    assign burst_ready = !in_valid_queue;
    assign burst_accept = in_valid && ready && !b_valid;

    // The queue's copy forms the accept from its own flag, so no LUT of the accept has loads on
    // both sides. With one accept for both copies the placer put it beside the queue, and the
    // issue logic ran from the ready flag to it and back across the die (8.81 ns, 7.52 ns of
    // routing, on a routed seed).
    logic burst_accept_queue;

    assign burst_accept_queue = in_valid_queue && ready && !b_valid;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_valid_queue <= 1'b0;
        end else begin
            in_valid <= in_valid ? !burst_accept : burst_valid_copy;
            in_valid_queue <= in_valid_queue ? !burst_accept_queue : burst_valid;
        end

`ifndef SYNTHESIS
    // the two copies hold the same value in every cycle
    always_ff @(posedge clk)
        if (rst_n && in_valid !== in_valid_queue)
            $error("controller: the copies of the input register's valid flag differ");
`endif

    // The fields load under a third copy of the flag, so that the queue's copy drives only the
    // arbiter's pop. With the fields' enables on the queue's copy, the fields were placed at
    // the pins and drew the copy there, and the arbiter's queue count ran from it across the die
    // through three LUTs (7.68 ns, 6.59 ns of routing, on a routed seed).
    (* keep *) logic in_valid_fields;
    logic burst_accept_fields;

    assign burst_accept_fields = in_valid_fields && ready && !b_valid;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            in_valid_fields <= 1'b0;
        else
            in_valid_fields <= in_valid_fields ? !burst_accept_fields : burst_valid_copy;

    always_ff @(posedge clk)
        if (!in_valid_fields) begin
            in_write <= burst_write;
            in_bank <= burst_address[11:10];
            in_row <= burst_address[24:12];
            in_block <= burst_address[9:3];
            in_last_block <= burst_end_column[9:3];
            in_first_word <= burst_address[2:0];
            in_last_word <= burst_end_column[2:0];
            in_tag <= burst_tag;
        end

    // bank state and timers, a timer allows its command when zero
    logic [3:0]       bank_open;
    logic [3:0][12:0] bank_row;
    logic [3:0][3:0]  precharge_wait;
    logic [3:0][3:0]  activate_wait;
    logic [3:0][3:0]  column_wait;
    logic [3:0]       activate_gap;
    logic [3:0]       read_wait;
    logic [3:0]       write_wait;

    // refresh
    logic [10:0] refresh_timer;
    logic [3:0]  refresh_pending;
    logic        refresh_tick;
    logic        refresh_due;
    logic        refresh_due_next;

    // initialization
    typedef enum logic [2:0] {
        INIT_WAIT,
        INIT_PRECHARGE,
        INIT_REFRESH,
        INIT_MODE,
        INIT_SETTLE,
        RUNNING
    } init_state_t;

    init_state_t init_state;
    logic [14:0] init_count;
    logic [3:0]  init_refreshes;
    logic        init_wait_done, init_early, init_last_refresh;
    logic        running;
    logic        sdram_initialized;

    // Every command has a candidate flag, registered one cycle ahead with each timer taken as
    // it will be in the next cycle. The candidates already hold the initialization state, the
    // refresh request and the precedence within burst A, so a command needs only its candidate
    // and quiet. They hold while nothing changes the banks or the bursts, so a command, a
    // promotion or a new burst is followed by one cycle without a command. The row compares are
    // registered a cycle before the candidates, so an activate, a promotion or a new burst is
    // followed by two such cycles.
    logic quiet, quiet_held, row_changed;
    logic go_precharge_all, go_refresh, go_mode;
    logic go_write, go_read, go_a_precharge, go_a_activate;
    logic go_column, go_finish;
    logic go_b_precharge, go_b_activate;
    logic a_busy;
    logic all_idle;

    // B's row is held twice. One copy feeds the compare, the open rows and the command stage,
    // which sit at the pins, and the other feeds A alone. With one register for all of them the
    // row was placed towards the input register, 5.2 ns of routing away from the compare. The
    // first copy is reset with B's bank, which also keeps synthesis from merging the two.
    logic [3:0] a_row_equal, b_row_equal;
    logic [12:0] b_row_compare;

    always_ff @(posedge clk)
        for (int bank = 0; bank < 4; bank++) begin
            a_row_equal[bank] <= bank_row[bank] == a_row;
            b_row_equal[bank] <= bank_row[bank] == b_row_compare;
        end

    logic [3:0] a_column_bank, a_precharge_bank, a_activate_bank;
    logic [3:0] b_precharge_bank, b_activate_bank;
    logic [3:0] precharge_done, activate_done, column_done;
    logic       activate_gap_done, read_wait_done, write_wait_done;
    logic       a_column_ready, a_precharge_ready, a_activate_ready;
    logic       b_precharge_ready, b_activate_ready;
    logic       all_idle_next, all_precharge_done;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            a_column_bank[bank] = a_select[bank] && bank_open[bank] && a_row_equal[bank] && column_done[bank];
            a_precharge_bank[bank] = a_select[bank] && bank_open[bank] && !a_row_equal[bank]
                                  && precharge_done[bank];
            a_activate_bank[bank] = a_select[bank] && !bank_open[bank] && activate_done[bank];
            b_precharge_bank[bank] = b_select[bank] && !(a_valid && a_select[bank])
                                  && bank_open[bank] && !b_row_equal[bank] && precharge_done[bank];
            b_activate_bank[bank] = b_select[bank] && !(a_valid && a_select[bank])
                                 && !bank_open[bank] && activate_done[bank];
        end

        refresh_due_next = refresh_pending != 4'd0;
        a_column_ready = a_valid && a_column_bank != 4'd0
                      && (a_write ? write_wait_done : read_wait_done);
        a_precharge_ready = a_valid && a_precharge_bank != 4'd0;
        a_activate_ready = a_valid && a_activate_bank != 4'd0 && activate_gap_done;
        b_precharge_ready = b_valid && !refresh_due_next && b_precharge_bank != 4'd0;
        b_activate_ready = b_valid && !refresh_due_next && b_activate_bank != 4'd0 && activate_gap_done;
        all_idle_next = bank_open == 4'd0 && activate_done == 4'hF;
        all_precharge_done = precharge_done == 4'hF;
    end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            go_precharge_all <= 1'b0;
            go_refresh <= 1'b0;
            go_mode <= 1'b0;
            go_read <= 1'b0;
            go_column <= 1'b0;
            go_finish <= 1'b0;
            go_a_precharge <= 1'b0;
            go_a_activate <= 1'b0;
            go_b_precharge <= 1'b0;
            go_b_activate <= 1'b0;
            a_busy <= 1'b0;
            all_idle <= 1'b0;
        end else begin
            // banks left open by a reset are closed early, well inside tRAS max
            go_precharge_all <= init_wait_done || (sdram_initialized && init_early)
                             || (refresh_due_next && !a_valid && bank_open != 4'd0 && all_precharge_done);
            go_refresh <= (init_state == INIT_REFRESH || (refresh_due_next && !a_valid)) && all_idle_next;
            go_mode <= init_state == INIT_MODE && all_idle_next;

            go_read <= a_column_ready && !a_write;
            go_column <= a_column_ready;
            go_finish <= a_column_ready && a_last_command;
            go_a_precharge <= a_precharge_ready;
            go_a_activate <= a_activate_ready;
            a_busy <= a_column_ready || a_precharge_ready || a_activate_ready;

            // B only when A has nothing to do, which a_busy decides at the issue
            go_b_precharge <= b_precharge_ready;
            go_b_activate <= b_activate_ready;

            all_idle <= all_idle_next;
        end

    // command issue
    logic issue_precharge_all, issue_refresh, issue_mode;
    logic issue_write, issue_read;
    logic issue_a_precharge, issue_a_activate, issue_b_precharge, issue_b_activate;
    logic issue_activate, command_issued;

    assign issue_precharge_all = quiet && go_precharge_all;
    assign issue_refresh = quiet && go_refresh;
    assign issue_mode = quiet && go_mode;
    assign issue_write = quiet && go_write;
    assign issue_read = quiet && go_read;
    assign issue_a_precharge = quiet && go_a_precharge;
    assign issue_a_activate = quiet && go_a_activate;

    // prepare the next burst's bank while the current one waits or moves data
    assign issue_b_precharge = quiet && go_b_precharge && !a_busy;
    assign issue_b_activate = quiet && go_b_activate && !a_busy;

    assign issue_activate = issue_a_activate || issue_b_activate;
    assign command_issued = quiet && (go_precharge_all || go_refresh || go_mode || a_busy
                                      || go_b_precharge || go_b_activate);

    // A new burst reaches the issue logic a cycle late, through a register of its own, and
    // quiet and row_changed take that register in place of burst_accept, so quiet is low in the
    // same cycles as before. Taken straight from the accept, the slot side's input valid flag,
    // placed towards the arbiter, ran through the accept and two more LUTs into quiet at the pins
    // (8.53 ns, 7.23 ns of routing, on a routed seed).
    logic accepted;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            accepted <= 1'b0;
        else
            accepted <= burst_accept;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            row_changed <= 1'b1;
        else
            row_changed <= issue_activate || promote || drain;

    // quiet and go_write have copies for the write sequence below, so each flop's process is kept
    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            quiet_held <= 1'b0;
        else
            quiet_held <= !command_issued && !promote && !accepted && !row_changed;

    assign quiet = quiet_held && !accepted;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            go_write <= 1'b0;
        else
            go_write <= a_column_ready && a_write;

    // The write sequence, whose first pop flop feeds the arbiter and the capture writers, issues
    // from copies of quiet and go_write with the same next states. With one issue_write for both,
    // its LUT sat beside the pop flop towards the arbiter and the controller's timers ran through
    // it and back (9.20 ns, on a routed seed).
    // The process is kept, because synthesis merges flops of the same next state despite a kept wire.
    logic quiet_write_sequence, quiet_write_sequence_held, accepted_write_sequence;
    logic go_write_sequence, issue_write_sequence;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            accepted_write_sequence <= 1'b0;
        else
            accepted_write_sequence <= burst_accept;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            quiet_write_sequence_held <= 1'b0;
        else
            quiet_write_sequence_held <= !command_issued && !promote && !accepted_write_sequence && !row_changed;

    assign quiet_write_sequence = quiet_write_sequence_held && !accepted_write_sequence;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            go_write_sequence <= 1'b0;
        else
            go_write_sequence <= a_column_ready && a_write;

    assign issue_write_sequence = quiet_write_sequence && go_write_sequence;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (rst_n && (quiet_write_sequence !== quiet || go_write_sequence !== go_write
                      || in_valid_queue !== in_valid || in_valid_fields !== in_valid))
            $error("controller: the write sequence's or the queue's copies differ from the issue flags");

    // quiet and row_changed against their former forms, which took burst_accept directly
    logic former_quiet, former_row_changed;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            former_quiet <= 1'b0;
            former_row_changed <= 1'b1;
        end else begin
            former_quiet <= !command_issued && !promote && !burst_accept && !former_row_changed;
            former_row_changed <= issue_activate || promote || burst_accept || drain;
        end

    always_ff @(posedge clk)
        if (rst_n && (quiet !== former_quiet || (row_changed || accepted) !== former_row_changed))
            $error("controller: quiet or row_changed differs from its former form");
`endif

    // A column command comes only after a cycle without a command or a promotion, so the last
    // command flag is the same in the candidate's cycle and at the issue.
    logic column_issue;
    assign column_issue = quiet && go_column;
    assign a_finishing = quiet && go_finish;

    // registered because its terms change only at a column command or a promotion
    logic [7:0] column_mask;

    always_ff @(posedge clk)
        for (int word = 0; word < 8; word++)
            column_mask[word] <= (a_started || 3'(word) >= a_first_word)
                              && (!a_last_command || 3'(word) <= a_last_word);

    function automatic logic [3:0] at_least(input logic [3:0] current, input logic [3:0] value);
        return current > value ? current : value;
    endfunction

    function automatic logic [3:0] count_down(input logic [3:0] current);
        return current == 4'd0 ? 4'd0 : current - 4'd1;
    endfunction

    // timers and bank state
    logic [3:0]      activate_bank, precharge_bank;
    logic [3:0][3:0] precharge_wait_next, activate_wait_next, column_wait_next;
    logic [3:0]      activate_gap_next, read_wait_next, write_wait_next;

    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            activate_bank[bank] = (issue_a_activate && a_select[bank]) || (issue_b_activate && b_select[bank]);
            precharge_bank[bank] = (issue_a_precharge && a_select[bank]) || (issue_b_precharge && b_select[bank])
                                || issue_precharge_all;

            precharge_wait_next[bank] = count_down(precharge_wait[bank]);
            activate_wait_next[bank] = count_down(activate_wait[bank]);
            column_wait_next[bank] = count_down(column_wait[bank]);

            if (activate_bank[bank]) begin
                column_wait_next[bank] = 4'(T_RCD - 1);
                precharge_wait_next[bank] = 4'(T_RAS - 1);
                activate_wait_next[bank] = 4'(T_RC - 1);
            end

            if (precharge_bank[bank])
                activate_wait_next[bank] = at_least(count_down(activate_wait[bank]), 4'(T_RP - 1));
            if (issue_refresh)
                activate_wait_next[bank] = 4'(T_RFC - 1);
            if (issue_mode)
                activate_wait_next[bank] = 4'(T_MRD - 1);

            if (issue_read && a_select[bank])
                precharge_wait_next[bank] = at_least(count_down(precharge_wait[bank]), 4'(READ_TO_PRECHARGE - 1));
            if (issue_write && a_select[bank])
                precharge_wait_next[bank] = at_least(count_down(precharge_wait[bank]), 4'(WRITE_TO_PRECHARGE - 1));
        end

        activate_gap_next = issue_activate ? 4'(T_RRD - 1) : count_down(activate_gap);
        read_wait_next = issue_read ? 4'(READ_TO_READ - 1) : issue_write ? 4'(WRITE_TO_READ - 1) : count_down(read_wait);
        write_wait_next = issue_read ? 4'(READ_TO_WRITE - 1) : issue_write ? 4'(WRITE_TO_WRITE - 1)
                        : count_down(write_wait);
    end

    // Each timer also has a flag for a count of one or zero, so the candidates start from
    // flags. A timer at two or less gets its flag unless a command loads it, and a loaded
    // value is a constant, so no flag waits for the new count.
    logic [3:0] precharge_done_next, activate_done_next, column_done_next;

    always_comb
        for (int bank = 0; bank < 4; bank++) begin
            column_done_next[bank] = activate_bank[bank] ? T_RCD <= 2 : column_wait[bank] <= 4'd2;
            activate_done_next[bank] = issue_mode ? T_MRD <= 2
                                     : issue_refresh ? T_RFC <= 2
                                     : precharge_bank[bank] ? T_RP <= 2 && activate_wait[bank] <= 4'd2
                                     : activate_bank[bank] ? T_RC <= 2
                                     : activate_wait[bank] <= 4'd2;
            precharge_done_next[bank] = issue_write && a_select[bank] ? WRITE_TO_PRECHARGE <= 2 && precharge_wait[bank] <= 4'd2
                                      : issue_read && a_select[bank] ? READ_TO_PRECHARGE <= 2 && precharge_wait[bank] <= 4'd2
                                      : activate_bank[bank] ? T_RAS <= 2
                                      : precharge_wait[bank] <= 4'd2;
        end

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            bank_open <= '0;
            bank_row <= '0;
            precharge_wait <= '0;
            activate_wait <= '0;
            column_wait <= '0;
            activate_gap <= '0;
            read_wait <= '0;
            write_wait <= '0;
            precharge_done <= '1;
            activate_done <= '1;
            column_done <= '1;
            activate_gap_done <= 1'b1;
            read_wait_done <= 1'b1;
            write_wait_done <= 1'b1;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (activate_bank[bank]) begin
                    bank_open[bank] <= 1'b1;
                    bank_row[bank] <= go_a_activate ? a_row : b_row_compare;
                end
                if (precharge_bank[bank])
                    bank_open[bank] <= 1'b0;

                precharge_done[bank] <= precharge_done_next[bank];
                activate_done[bank] <= activate_done_next[bank];
                column_done[bank] <= column_done_next[bank];
            end

            precharge_wait <= precharge_wait_next;
            activate_wait <= activate_wait_next;
            column_wait <= column_wait_next;
            activate_gap <= activate_gap_next;
            read_wait <= read_wait_next;
            write_wait <= write_wait_next;
            activate_gap_done <= issue_activate ? T_RRD <= 2 : activate_gap <= 4'd2;
            read_wait_done <= issue_write ? WRITE_TO_READ <= 2 : issue_read ? READ_TO_READ <= 2 : read_wait <= 4'd2;
            write_wait_done <= issue_write ? WRITE_TO_WRITE <= 2 : issue_read ? READ_TO_WRITE <= 2 : write_wait <= 4'd2;
        end

    // burst slots
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            a_valid <= 1'b0;
            b_valid <= 1'b0;
            a_started <= 1'b0;
            a_bank <= '0;
            b_bank <= '0;
            a_select <= '0;
            b_select <= '0;
            b_row_compare <= '0;
        end else begin
            if (column_issue)
                a_started <= 1'b1;

            // a finished burst leaves A empty for one cycle, and B moves up in the next
            if (a_finishing)
                a_valid <= 1'b0;

            // only with A empty, so never beside a column command
            if (promote) begin
                a_valid <= 1'b1;
                a_bank <= b_bank;
                a_select <= b_select;
                a_started <= 1'b0;
                b_valid <= 1'b0;
            end

            if (burst_accept)
                b_valid <= 1'b1;

            if (!b_valid) begin
                b_bank <= in_bank;
                b_select <= 4'b0001 << in_bank;
                b_row_compare <= in_row;
            end
        end

    // Slot B's fields other than the bank, select and row compare follow the input register
    // under a copy of B's valid flag, with the same next state formed from the copy itself. With
    // one flag for both, the flag sat between the fields towards the arbiter and the issue logic
    // at the pins, its accept and enable LUTs went with it, and the issue logic ran from the
    // ready flag to them and back across the die (8.10 ns, 6.81 ns of routing, on a routed
    // seed). The copy takes only flops at the pins and drives only the fields' enables.
    logic b_valid_fields;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            b_valid_fields <= 1'b0;
        else
            b_valid_fields <= b_valid_fields ? !promote : in_valid && ready;

`ifndef SYNTHESIS
    always_ff @(posedge clk)
        if (rst_n && b_valid_fields !== b_valid)
            $error("controller: the copies of slot B's valid flag differ");
`endif

    // The last column is compared one column ahead. Its terms change only at a column command
    // or a promotion, and the next column command comes at least two cycles later.
    always_ff @(posedge clk) begin
        a_next_last <= a_block + 7'd1 == a_last_block;

        if (column_issue) begin
            a_block <= a_block + 7'd1;
            a_last_command <= a_next_last;
        end

        if (promote) begin
            a_write <= b_write;
            a_row <= b_row;
            a_block <= b_block;
            a_last_block <= b_last_block;
            a_last_command <= b_block == b_last_block;
            a_first_word <= b_first_word;
            a_last_word <= b_last_word;
            a_tag <= b_tag;
        end

        // B follows the input register while it is empty, so its enable is the valid flag and
        // not burst_accept, whose gate sat at the pins while the fields were placed towards the
        // arbiter (5.0 ns of routing). Every use of B is gated by its valid flag.
        if (!b_valid_fields) begin
            b_write <= in_write;
            b_row <= in_row;
            b_block <= in_block;
            b_last_block <= in_last_block;
            b_first_word <= in_first_word;
            b_last_word <= in_last_word;
            b_tag <= in_tag;
        end
    end

`ifndef SYNTHESIS
    // B's fields against those loaded at the accept alone
    logic [52:0] former_b_fields;

    always_ff @(posedge clk)
        if (burst_accept)
            former_b_fields <= {in_write, in_bank, in_row, in_row, in_block, in_last_block, in_first_word,
                                in_last_word, in_tag};

    always @(posedge clk)
        if (rst_n && b_valid && {b_write, b_bank, b_row, b_row_compare, b_block, b_last_block, b_first_word,
                                 b_last_word, b_tag} != former_b_fields)
            $error("controller: B's fields differ from those loaded at the accept");
`endif

    // Promotion is registered with its next state, so the slot A enables start from a flop and
    // not from the issue choice of the same cycle. It holds exactly !a_valid && b_valid &&
    // !refresh_due in every cycle.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            promote <= 1'b0;
        else
            promote <= !promote && (a_finishing || !a_valid) && (burst_accept || b_valid) && !refresh_due_next;

`ifndef SYNTHESIS
    always @(posedge clk)
        if (rst_n && promote != (!a_valid && b_valid && !refresh_due))
            $error("controller: the registered promotion differs from the slot state");
`endif

    // refresh requests, counted so that a late refresh is never lost
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            refresh_timer <= '0;
            refresh_pending <= '0;
            refresh_tick <= 1'b0;
            refresh_due <= 1'b0;
        end else begin
            // tick and due flag are a cycle late each, which only postpones a refresh by two cycles
            refresh_tick <= refresh_timer == 11'(REFRESH_INTERVAL - 1);
            refresh_due <= refresh_pending != 4'd0;

            if (init_state != RUNNING) begin
                refresh_timer <= '0;
            end else if (refresh_timer == 11'(REFRESH_INTERVAL - 1)) begin
                refresh_timer <= '0;
            end else begin
                refresh_timer <= refresh_timer + 11'd1;
            end

            if (init_state == RUNNING)
                refresh_pending <= refresh_pending + 4'(refresh_tick) - 4'(issue_refresh);
        end

    // The SDRAM keeps its clock and power through every reset after configuration, so once it has
    // been initialized a bank may be open at any later reset. This flag is cleared by configuration
    // alone, so only the power-up sequence waits with every bank untouched.
    initial sdram_initialized = 1'b0;

    always_ff @(posedge clk)
        if (running)
            sdram_initialized <= 1'b1;

    // Initialization sequence. The ends of the power-up wait, the early precharge and the last
    // refresh are flagged a cycle ahead, so no count compare lies behind a command.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            init_state <= INIT_WAIT;
            init_count <= '0;
            init_refreshes <= '0;
            init_wait_done <= 1'b0;
            init_early <= 1'b0;
            init_last_refresh <= INIT_REFRESHES == 1;
            running <= 1'b0;
        end else begin
            init_wait_done <= init_state == INIT_WAIT && init_count == 15'(INIT_CYCLES - 2);
            init_early <= init_state == INIT_WAIT && init_count == 15'd128;

            case (init_state)
                INIT_WAIT:
                    if (init_wait_done) begin
                        init_state <= INIT_PRECHARGE;
                        init_count <= '0;
                    end else begin
                        init_count <= init_count + 15'd1;
                    end
                INIT_PRECHARGE:
                    init_state <= INIT_REFRESH;
                INIT_REFRESH:
                    if (issue_refresh) begin
                        if (init_last_refresh)
                            init_state <= INIT_MODE;
                        init_refreshes <= init_refreshes + 4'd1;
                        init_last_refresh <= init_refreshes == 4'(INIT_REFRESHES - 2);
                    end
                INIT_MODE:
                    if (issue_mode)
                        init_state <= INIT_SETTLE;
                INIT_SETTLE:
                    if (all_idle) begin
                        init_state <= RUNNING;
                        running <= 1'b1;
                    end
                default: ;
            endcase
        end

    assign ready = running;

    // Reset entry. With drain set, row_changed keeps quiet low from the second cycle on, so no
    // other command is decided. Once no command came in the cycle before and every bank timer has
    // run out, one PRECHARGE ALL goes straight to the command stage. Bank state and timers are not
    // updated for it, because the memory reset always follows.
    logic       drain_go, drain_issued;
    logic [2:0] drain_count;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            drain_go <= 1'b0;
            drain_issued <= 1'b0;
            drain_count <= '0;
            drained <= 1'b0;
        end else begin
            drain_go <= drain && (row_changed || accepted) && !quiet && !drain_go && !drain_issued && sdram_initialized
                     && phy_cke && all_precharge_done && activate_done == 4'hF;
            if (drain_go)
                drain_issued <= 1'b1;

            // drained tRP after the precharge reaches the pad
            if (drain_issued && drain_count != 3'd7)
                drain_count <= drain_count + 3'd1;
            if ((drain_issued && drain_count == 3'd6) || (drain && !sdram_initialized))
                drained <= 1'b1;
        end

    // Command pipeline. The first stage holds the issue flags and their operands, and the pin
    // code, bank and address are formed from them into the second, so the command still
    // reaches the I/O cell register four cycles after its decision.
    logic        stage_activate, stage_read, stage_write, stage_precharge, stage_precharge_all;
    logic        stage_refresh, stage_mode;
    logic [1:0]  stage_bank;
    logic [12:0] stage_row;
    logic [6:0]  stage_block;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            stage_activate <= 1'b0;
            stage_read <= 1'b0;
            stage_write <= 1'b0;
            stage_precharge <= 1'b0;
            stage_precharge_all <= 1'b0;
            stage_refresh <= 1'b0;
            stage_mode <= 1'b0;
            stage_bank <= '0;
        end else begin
            stage_activate <= issue_activate;
            stage_read <= issue_read;
            stage_write <= issue_write;
            stage_precharge <= issue_a_precharge || issue_b_precharge;
            stage_precharge_all <= issue_precharge_all || drain_go;
            stage_refresh <= issue_refresh;
            stage_mode <= issue_mode;
            stage_bank <= issue_b_precharge || issue_b_activate ? b_bank : a_bank;
        end

    always_ff @(posedge clk) begin
        stage_row <= go_a_activate ? a_row : b_row_compare;
        stage_block <= a_block;
    end

    localparam int CODE_STAGES = COMMAND_STAGES - 1;

    logic [3:0]  command_pipe_code [CODE_STAGES];
    logic [1:0]  command_pipe_bank [CODE_STAGES];
    logic [12:0] command_pipe_address [CODE_STAGES];

    // at most one flag is set, so each pin is an or of flags
    logic [3:0]  command_code;
    logic [12:0] command_address;

    assign command_code = {1'b0,
                           !(stage_activate || stage_precharge || stage_precharge_all || stage_refresh || stage_mode),
                           !(stage_read || stage_write || stage_refresh || stage_mode),
                           !(stage_write || stage_precharge || stage_precharge_all || stage_mode)};
    assign command_address = (stage_activate ? stage_row : 13'd0)
                           | (stage_read || stage_write ? {3'd0, stage_block, 3'd0} : 13'd0)
                           | (stage_precharge_all ? 13'h0400 : 13'd0)
                           | (stage_mode ? MODE_WORD : 13'd0);

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            for (int stage = 0; stage < CODE_STAGES; stage++) begin
                command_pipe_code[stage] <= 4'b0111;
                command_pipe_bank[stage] <= '0;
                command_pipe_address[stage] <= '0;
            end
        end else begin
            command_pipe_code[0] <= command_code;
            // the mode register is loaded with BA = 0, the extended mode register is not used
            command_pipe_bank[0] <= stage_mode ? 2'b00 : stage_bank;
            command_pipe_address[0] <= command_address;
            for (int stage = 1; stage < CODE_STAGES; stage++) begin
                command_pipe_code[stage] <= command_pipe_code[stage-1];
                command_pipe_bank[stage] <= command_pipe_bank[stage-1];
                command_pipe_address[stage] <= command_pipe_address[stage-1];
            end
        end

    assign {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} = command_pipe_code[CODE_STAGES-1];
    assign phy_ba = command_pipe_bank[CODE_STAGES-1];
    assign phy_a = command_pipe_address[CODE_STAGES-1];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            phy_cke <= 1'b0;
        else if (init_count[7] || init_state != INIT_WAIT)
            phy_cke <= 1'b1;

    // write data: one fetch per word after the write command, masked words are not fetched
    logic       write_sequence_active;
    logic [2:0] write_sequence_word;
    logic [7:0] write_sequence_pops;
    logic [3:0] write_sequence_tag;
    logic       write_sequence_last;

    // The pops and the tag, which feed the arbiter and the capture writers, load at the issue of
    // the copies, and the sequence's own state and last flag, which feed the pins, at the issue
    // of the originals. With one issue for all, its LUT sat between the two and the sequence
    // ran from the copies at the pins to it and back (8.48 ns, 7.81 ns of routing, on a routed
    // seed). The simulation check of the copies keeps the two issues equal.
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            write_sequence_active <= 1'b0;
            write_sequence_word <= '0;
        end else if (issue_write) begin
            write_sequence_active <= 1'b1;
            write_sequence_word <= '0;
        end else if (write_sequence_active) begin
            write_sequence_word <= write_sequence_word + 3'd1;
            if (write_sequence_word == 3'd7)
                write_sequence_active <= 1'b0;
        end

    // the word mask is shifted out, so that a fetch comes straight from a register
    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            write_sequence_pops <= '0;
        else if (issue_write_sequence)
            write_sequence_pops <= column_mask;
        else
            write_sequence_pops <= write_sequence_pops >> 1;

    always_ff @(posedge clk)
        if (issue_write_sequence)
            write_sequence_tag <= a_tag;

    always_ff @(posedge clk)
        if (issue_write)
            write_sequence_last <= a_finishing;

    assign write_pop = write_sequence_pops[0];
    assign write_pop_tag = write_sequence_tag;

    // The pops of the requesters that fetch from them come from registers of their own, which
    // hold write_pop for the tags of POP_TAGS. Decoded beside the requesters, the pop ran from
    // the sequence at the pins across the die into a LUT and on to the fetch enables (7.64 ns,
    // 6.98 ns of routing, on a routed seed).
    logic [5:0] pop_tag_hot;

    always_ff @(posedge clk)
        if (issue_write_sequence)
            for (int requester = 0; requester < 6; requester++)
                pop_tag_hot[requester] <= a_tag == POP_TAGS[4*requester +: 4];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n)
            write_pop_hot <= '0;
        else
            for (int requester = 0; requester < 6; requester++)
                write_pop_hot[requester] <= issue_write_sequence ? column_mask[0] && a_tag == POP_TAGS[4*requester +: 4]
                                                                 : write_sequence_pops[1] && pop_tag_hot[requester];

    logic       fetch_active, fetch_keep, fetch_done;
    logic [3:0] fetch_tag;
    logic       arrive_active, arrive_keep, arrive_done;
    logic [3:0] arrive_tag;
    logic       done_pending;
    logic [3:0] done_pending_tag;

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            fetch_active <= 1'b0;
            fetch_keep <= 1'b0;
            fetch_done <= 1'b0;
            arrive_active <= 1'b0;
            arrive_keep <= 1'b0;
            arrive_done <= 1'b0;
            phy_dq_oe <= 1'b0;
            phy_dqm <= 4'hF;
            done_pending <= 1'b0;
            write_done <= 1'b0;
        end else begin
            fetch_active <= write_sequence_active;
            fetch_keep <= write_pop;
            fetch_done <= write_sequence_active && write_sequence_last && write_sequence_word == 3'd7;
            arrive_active <= fetch_active;
            arrive_keep <= fetch_keep;
            arrive_done <= fetch_done;

            phy_dq_oe <= arrive_active;
            phy_dqm <= arrive_active ? {4{~arrive_keep}} : (ready ? 4'h0 : 4'hF);

            // done is raised in the cycle in which the sdram takes the last word
            done_pending <= arrive_done;
            write_done <= done_pending;
        end

    always_ff @(posedge clk) begin
        fetch_tag <= write_sequence_tag;
        arrive_tag <= fetch_tag;
        done_pending_tag <= arrive_tag;
        write_done_tag <= done_pending_tag;
    end

    // The write word is registered here and again in the I/O cell, so this register may sit
    // anywhere between the arbiter's multiplexer and the pins.
    always_ff @(posedge clk)
        phy_dq_out <= write_data;

    // read data capture
    logic [READ_PIPE-1:0] read_pipe_valid;
    logic [7:0]           read_pipe_mask [READ_PIPE];
    logic [3:0]           read_pipe_tag [READ_PIPE];
    logic                 read_pipe_last [READ_PIPE];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            read_pipe_valid <= '0;
        end else begin
            read_pipe_valid <= {read_pipe_valid[READ_PIPE-2:0], issue_read};
        end

    always_ff @(posedge clk) begin
        read_pipe_mask[0] <= column_mask;
        read_pipe_tag[0] <= a_tag;
        read_pipe_last[0] <= a_finishing;
        for (int stage = 1; stage < READ_PIPE; stage++) begin
            read_pipe_mask[stage] <= read_pipe_mask[stage-1];
            read_pipe_tag[stage] <= read_pipe_tag[stage-1];
            read_pipe_last[stage] <= read_pipe_last[stage-1];
        end
    end

    // the word mask is shifted out as the words arrive, so that the keep flag comes from a register
    logic       capture_active;
    logic [2:0] capture_word;
    logic [7:0] capture_pops;
    logic [3:0] capture_tag;
    logic       capture_last;
    logic       capture_keep;

    assign capture_keep = capture_active && capture_pops[0];

    always_ff @(posedge clk or negedge rst_n)
        if (!rst_n) begin
            capture_active <= 1'b0;
            capture_word <= '0;
            read_valid <= 1'b0;
            bus_words <= 2'd0;
        end else begin
            if (read_pipe_valid[READ_PIPE-1]) begin
                capture_active <= 1'b1;
                capture_word <= '0;
            end else if (capture_active) begin
                capture_word <= capture_word + 3'd1;
                if (capture_word == 3'd7)
                    capture_active <= 1'b0;
            end

            read_valid <= capture_keep;

            // A read word is counted after the pins and a write word before them, so
            // across a turnaround both can fall in one cycle and each counts. Every word
            // of a read burst is on the pins with DQM low, the dropped ones too.
            bus_words <= 2'(capture_active) + 2'(arrive_active && arrive_keep);
        end

    always_ff @(posedge clk) begin
        if (read_pipe_valid[READ_PIPE-1]) begin
            capture_pops <= read_pipe_mask[READ_PIPE-1];
            capture_tag <= read_pipe_tag[READ_PIPE-1];
            capture_last <= read_pipe_last[READ_PIPE-1];
        end else begin
            capture_pops <= capture_pops >> 1;
        end
        read_data <= phy_dq_in;
        read_tag <= capture_tag;
        read_last <= capture_last && capture_keep && !capture_pops[1];
    end

`ifndef SYNTHESIS
    // former word mask, selected by the word count
    logic [7:0] capture_mask;
    logic       former_read_last;

    always_ff @(posedge clk) begin
        if (read_pipe_valid[READ_PIPE-1])
            capture_mask <= read_pipe_mask[READ_PIPE-1];
        former_read_last <= capture_last && capture_active && capture_mask[capture_word]
                         && (capture_word == 3'd7 || !capture_mask[capture_word + 3'd1]);
    end

    always @(posedge clk)
        if (rst_n && (capture_keep != (capture_active && capture_mask[capture_word]) || read_last != former_read_last))
            $error("read word keep %b and last %b, former %b and %b", capture_keep, read_last,
                   capture_active && capture_mask[capture_word], former_read_last);
`endif

`ifndef SYNTHESIS
    // bursts must stay inside one sdram row
    always @(posedge clk)
        if (burst_valid && burst_ready
            && ({1'b0, burst_address[9:0]} + {4'd0, burst_words} > 11'd1024 || burst_words == 7'd0))
            $error("burst at word %h of %0d words leaves its row", burst_address, burst_words);

    // the early column and last flags, and a promotion only with A empty
    always @(posedge clk)
        if (rst_n && (go_column != (go_read || go_write) || (column_issue && go_finish != a_last_command)
                      || (column_issue && !a_valid) || (promote && column_issue)))
            $error("column flags formed ahead differ from the issue");

    // the pin code is an or of the issue flags
    always @(posedge clk)
        if (rst_n && $countones({issue_precharge_all, issue_refresh, issue_mode, issue_write, issue_read,
                                 issue_a_precharge, issue_a_activate, issue_b_precharge, issue_b_activate,
                                 drain_go}) > 1)
            $error("more than one command issued");
`endif

endmodule
