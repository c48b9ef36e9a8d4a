// one module serves readers and writers, so the ports of the other kind are left open
/* verilator lint_off UNUSEDSIGNAL */
module paff_requester_bridge #(
    parameter bit WRITE = 1'b0,
    parameter int DATA_DEPTH_LOG2 = 7
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        memory_clk,
    input  logic        memory_rst_n,

    // core side
    input  logic        request_valid,
    output logic        request_ready,
    input  logic [24:0] request_address,
    input  logic [6:0]  request_words,
    output logic        read_data_valid,
    input  logic        read_data_ready,
    output logic [31:0] read_data,
    input  logic        write_data_valid,
    output logic        write_data_ready,
    input  logic [31:0] write_data,
    output logic        write_done,

    // memory side
    output logic        eligible,
    output logic [24:0] address,
    output logic [6:0]  words,
    input  logic        take,
    input  logic        push,
    input  logic [31:0] push_data,
    input  logic        fetch,
    output logic [31:0] fetch_data,
    input  logic        done
);

    localparam int DATA_DEPTH = 2 ** DATA_DEPTH_LOG2;

    // requests
    logic        request_full;
    logic [31:0] request_head;
    logic        request_empty;
    logic        request_pop;
    logic        head_loaded;
    logic [2:0]  request_write_level, request_read_level;

    assign request_ready = !request_full;

    cell_fifo_async #(
        .WIDTH      (32),
        .DEPTH_LOG2 (2)
    ) request_fifo (
        .write_clk    (core_clk),
        .write_rst_n  (core_rst_n),
        .write_enable (request_valid && !request_full),
        .write_data   ({request_words, request_address}),
        .write_full   (request_full),
        .write_level  (request_write_level),
        .read_clk     (memory_clk),
        .read_rst_n   (memory_rst_n),
        .read_enable  (request_pop),
        .read_data    (request_head),
        .read_empty   (request_empty),
        .read_level   (request_read_level)
    );

    // the fifo output register is the head of the queue, popped in the cycle after the take
    logic take_last;

    always_ff @(posedge memory_clk or negedge memory_rst_n)
        if (!memory_rst_n)
            take_last <= 1'b0;
        else
            take_last <= take;

    assign request_pop = !request_empty && (!head_loaded || take_last);
    assign {words, address} = request_head;

    always_ff @(posedge memory_clk or negedge memory_rst_n)
        if (!memory_rst_n)
            head_loaded <= 1'b0;
        else if (request_pop)
            head_loaded <= 1'b1;
        else if (take_last)
            head_loaded <= 1'b0;

    // The levels are summed into registers and the eligibility is registered after them, so a
    // take blocks three cycles while the head and the sums catch up.
    logic eligible_now;
    logic take_before;

    always_ff @(posedge memory_clk or negedge memory_rst_n)
        if (!memory_rst_n) begin
            eligible <= 1'b0;
            take_before <= 1'b0;
        end else begin
            eligible <= eligible_now && !take && !take_last && !take_before;
            take_before <= take_last;
        end

    // Words reserved by bursts taken and not yet moved. A write requester pops a fetched word
    // one cycle after the fetch and counts it in the same cycle, so the data level and the
    // reserved words fall together.
    logic [DATA_DEPTH_LOG2+1:0] reserved;
    logic                       fetch_last;

    always_ff @(posedge memory_clk or negedge memory_rst_n)
        if (!memory_rst_n) begin
            reserved <= '0;
            fetch_last <= 1'b0;
        end else begin
            fetch_last <= fetch;
            reserved <= reserved + (take_last ? (DATA_DEPTH_LOG2 + 2)'(words) : '0)
                      - (DATA_DEPTH_LOG2 + 2)'(WRITE ? fetch_last : push);
        end

    if (WRITE) begin : write_side
        logic                     data_full;
        logic [DATA_DEPTH_LOG2:0] data_write_level, data_read_level;
        logic                     data_empty;
        logic                     done_full, done_empty, done_word;
        logic [4:0]               done_write_level, done_read_level;
        logic [4:0]               done_open;

        assign write_data_ready = !data_full;

        // The word is popped in the cycle after its fetch, in which the fifo shows it, so the
        // fetch reaches only a register here and the word still leaves a cycle after the fetch.
        cell_fifo_async #(
            .WIDTH           (32),
            .DEPTH_LOG2      (DATA_DEPTH_LOG2),
            .OUTPUT_REGISTER (1'b1)
        ) data_fifo (
            .write_clk    (core_clk),
            .write_rst_n  (core_rst_n),
            .write_enable (write_data_valid && !data_full),
            .write_data   (write_data),
            .write_full   (data_full),
            .write_level  (data_write_level),
            .read_clk     (memory_clk),
            .read_rst_n   (memory_rst_n),
            .read_enable  (fetch_last),
            .read_data    (fetch_data),
            .read_empty   (data_empty),
            .read_level   (data_read_level)
        );

`ifndef SYNTHESIS
        // the fifo stages a word three cycles after counting it, far less than a take needs
        always @(posedge memory_clk)
            if (memory_rst_n && fetch_last && data_empty && data_read_level != '0)
                $error("write data fetched before the fifo staged it");
`endif

        // one token per completed burst
        cell_fifo_async #(
            .WIDTH      (1),
            .DEPTH_LOG2 (4)
        ) done_fifo (
            .write_clk    (memory_clk),
            .write_rst_n  (memory_rst_n),
            .write_enable (done),
            .write_data   (1'b1),
            .write_full   (done_full),
            .write_level  (done_write_level),
            .read_clk     (core_clk),
            .read_rst_n   (core_rst_n),
            .read_enable  (!done_empty),
            .read_data    (done_word),
            .read_empty   (done_empty),
            .read_level   (done_read_level)
        );

        always_ff @(posedge memory_clk or negedge memory_rst_n)
            if (!memory_rst_n)
                done_open <= '0;
            else
                done_open <= done_open + 5'(take_last) - 5'(done);

        // A burst is issued once all its words have crossed. The completion tokens are summed a
        // cycle before the compare, which can miss the take of that cycle, so one more token is
        // kept free.
        logic [DATA_DEPTH_LOG2+1:0] words_unreserved;
        logic [4:0]                 done_tokens;
        logic                       done_room;

        always_ff @(posedge memory_clk or negedge memory_rst_n)
            if (!memory_rst_n) begin
                words_unreserved <= '0;
                done_tokens <= '0;
                done_room <= 1'b0;
            end else begin
                words_unreserved <= {1'b0, data_read_level} - reserved;
                done_tokens <= done_write_level + done_open;
                done_room <= done_tokens < 5'd14;
            end

        assign eligible_now = head_loaded && done_room
            && !words_unreserved[DATA_DEPTH_LOG2+1]
            && words_unreserved >= (DATA_DEPTH_LOG2 + 2)'(words);

        always_ff @(posedge core_clk or negedge core_rst_n)
            if (!core_rst_n)
                write_done <= 1'b0;
            else
                write_done <= !done_empty;

        assign read_data_valid = 1'b0;
        assign read_data = '0;
    end else begin : read_side
        logic                     data_full;
        logic [DATA_DEPTH_LOG2:0] data_write_level, data_read_level;
        logic                     data_empty;
        logic                     data_loaded;
        logic                     data_pop;

        cell_fifo_async #(
            .WIDTH      (32),
            .DEPTH_LOG2 (DATA_DEPTH_LOG2)
        ) data_fifo (
            .write_clk    (memory_clk),
            .write_rst_n  (memory_rst_n),
            .write_enable (push),
            .write_data   (push_data),
            .write_full   (data_full),
            .write_level  (data_write_level),
            .read_clk     (core_clk),
            .read_rst_n   (core_rst_n),
            .read_enable  (data_pop),
            .read_data    (read_data),
            .read_empty   (data_empty),
            .read_level   (data_read_level)
        );

        assign data_pop = !data_empty && (!data_loaded || read_data_ready);
        assign read_data_valid = data_loaded;

        // The head word is dropped with the fifo on a memory reset. Kept, it was taken as the
        // first word of the lane's next burst, and every later burst then ran one word late.
        logic memory_side_seen_n;
        logic head_rst_n;

        cell_reset_sync head_reset_sync (
            .clk         (core_clk),
            .async_rst_n (memory_rst_n),
            .rst_n       (memory_side_seen_n)
        );

        assign head_rst_n = core_rst_n & memory_side_seen_n;

        always_ff @(posedge core_clk or negedge head_rst_n)
            if (!head_rst_n)
                data_loaded <= 1'b0;
            else if (data_pop)
                data_loaded <= 1'b1;
            else if (read_data_ready)
                data_loaded <= 1'b0;

        // a burst is issued only when its read data fits
        logic [DATA_DEPTH_LOG2+1:0] words_committed;

        always_ff @(posedge memory_clk or negedge memory_rst_n)
            if (!memory_rst_n)
                words_committed <= '0;
            else
                words_committed <= {1'b0, data_write_level} + reserved;

        assign eligible_now = head_loaded
            && words_committed + (DATA_DEPTH_LOG2 + 2)'(words) <= (DATA_DEPTH_LOG2 + 2)'(DATA_DEPTH);

        assign write_data_ready = 1'b0;
        assign fetch_data = '0;
        assign write_done = 1'b0;
    end

endmodule
/* verilator lint_on UNUSEDSIGNAL */
