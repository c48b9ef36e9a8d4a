module cell_fifo_async #(
    parameter int WIDTH           = 8,
    parameter int DEPTH_LOG2      = 4,
    parameter bit OUTPUT_REGISTER = 1'b0
) (
    input  logic                  write_clk,
    input  logic                  write_rst_n,
    input  logic                  write_enable,
    input  logic [WIDTH-1:0]      write_data,
    output logic                  write_full,
    output logic [DEPTH_LOG2:0]   write_level,
    input  logic                  read_clk,
    input  logic                  read_rst_n,
    input  logic                  read_enable,
    output logic [WIDTH-1:0]      read_data,
    output logic                  read_empty,
    output logic [DEPTH_LOG2:0]   read_level
);

    localparam int DEPTH = 2 ** DEPTH_LOG2;
    localparam int POINTER_WIDTH = DEPTH_LOG2 + 1;

    function automatic logic [POINTER_WIDTH-1:0] to_gray(input logic [POINTER_WIDTH-1:0] value);
        return value ^ (value >> 1);
    endfunction

    // A synchronized pointer is decoded over two registers. The first holds, for every bit, the
    // parity of the gray bits from it to the top of its group of four, and the second adds the
    // parities of the groups above. Each register bit then has at most four inputs, so the
    // mapper cannot chain the decode through every bit of the pointer, which it did to the
    // single-register prefix form even with a tree written out.
    function automatic logic [POINTER_WIDTH-1:0] group_parity(input logic [POINTER_WIDTH-1:0] gray);
        logic [POINTER_WIDTH-1:0] parity;
        for (int i = 0; i < POINTER_WIDTH; i++) begin
            parity[i] = 1'b0;
            for (int j = i; j < POINTER_WIDTH && j < (i / 4) * 4 + 4; j++)
                parity[i] = parity[i] ^ gray[j];
        end
        return parity;
    endfunction

    function automatic logic [POINTER_WIDTH-1:0] from_group_parity(input logic [POINTER_WIDTH-1:0] parity);
        logic [POINTER_WIDTH-1:0] value;
        for (int i = 0; i < POINTER_WIDTH; i++) begin
            value[i] = parity[i];
            for (int group = i / 4 + 1; group * 4 < POINTER_WIDTH; group++)
                value[i] = value[i] ^ parity[group * 4];
        end
        return value;
    endfunction

    // Each side is also held in reset while the other side is. Both resets enter the side's own
    // synchronizer, so every flop of a side takes its reset from a register of its own clock.
    // With the side's own reset and the other side's synchronized one combined in a LUT after the
    // synchronizer, the domain reset ran through that LUT into the side's flops within one cycle,
    // and on a routed seed the memory reset crossed the die that way into a capture FIFO's read
    // side (7.24 ns of routing). A side now leaves its reset two of its clock cycles after its own
    // reset rises, and enters it at once with either reset.
    logic write_side_rst_n;
    logic read_side_rst_n;

    cell_reset_sync read_reset_sync (
        .clk         (write_clk),
        .async_rst_n (write_rst_n & read_rst_n),
        .rst_n       (write_side_rst_n)
    );

    cell_reset_sync write_reset_sync (
        .clk         (read_clk),
        .async_rst_n (read_rst_n & write_rst_n),
        .rst_n       (read_side_rst_n)
    );

    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [POINTER_WIDTH-1:0] write_gray;
    logic [POINTER_WIDTH-1:0] write_gray_next;
    logic [POINTER_WIDTH-1:0] full_gray;
    logic [POINTER_WIDTH-1:0] read_gray_seen;
    logic [POINTER_WIDTH-1:0] read_parity_seen;
    logic [POINTER_WIDTH-1:0] read_pointer_seen;
    logic                     push;
    logic [POINTER_WIDTH-1:0] read_pointer;
    logic [POINTER_WIDTH-1:0] read_gray;
    logic [POINTER_WIDTH-1:0] write_gray_seen;
    logic [POINTER_WIDTH-1:0] write_parity_seen;
    logic [POINTER_WIDTH-1:0] write_pointer_seen;
    logic                     pop;

    // write side

    for (genvar i = 0; i < POINTER_WIDTH; i++) begin : read_pointer_sync
        cell_sync_bit bit_sync (
            .clk   (write_clk),
            .rst_n (write_side_rst_n),
            .d     (read_gray[i]),
            .q     (read_gray_seen[i])
        );
    end

    // The decoded pointer is registered to keep the gray decode off the push path. It is one
    // cycle older than a single-register decode would give, which only hides free space from
    // the writer. Full is registered from the gray pointers of the next cycle, with both
    // outcomes of a push compared ahead, so a push reaches the memory through one gate.
    assign write_level = write_pointer - read_pointer_seen;
    assign full_gray   = read_gray_seen ^ {2'b11, {(POINTER_WIDTH-2){1'b0}}};
    assign push        = write_enable & ~write_full;

    always_ff @(posedge write_clk or negedge write_side_rst_n)
        if (!write_side_rst_n) begin
            write_full        <= 1'b1;
            write_pointer     <= '0;
            write_gray        <= '0;
            write_gray_next   <= to_gray(POINTER_WIDTH'(1));
            read_parity_seen  <= '0;
            read_pointer_seen <= '0;
        end else begin
            write_full        <= push ? write_gray_next == full_gray : write_gray == full_gray;
            read_parity_seen  <= group_parity(read_gray_seen);
            read_pointer_seen <= from_group_parity(read_parity_seen);
            if (push) begin
                write_pointer   <= write_pointer + 1'b1;
                write_gray      <= write_gray_next;
                write_gray_next <= to_gray(write_pointer + POINTER_WIDTH'(2));
            end
        end

    // read side
    for (genvar i = 0; i < POINTER_WIDTH; i++) begin : write_pointer_sync
        cell_sync_bit bit_sync (
            .clk   (read_clk),
            .rst_n (read_side_rst_n),
            .d     (write_gray[i]),
            .q     (write_gray_seen[i])
        );
    end

    // The write pointer reaches the reader a cycle later than a single-register decode would
    // give it, which only hides words that are already written.
    assign read_level = write_pointer_seen - read_pointer;
    assign pop        = read_enable & ~read_empty;

    always_ff @(posedge read_clk or negedge read_side_rst_n)
        if (!read_side_rst_n) begin
            read_pointer       <= '0;
            read_gray          <= '0;
            write_parity_seen  <= '0;
            write_pointer_seen <= '0;
        end else begin
            write_parity_seen  <= group_parity(write_gray_seen);
            write_pointer_seen <= from_group_parity(write_parity_seen);
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
                read_gray    <= to_gray(read_pointer + 1'b1);
            end
        end

`ifndef SYNTHESIS
    // both decoded pointers against the binary of the gray value sampled two cycles earlier
    function automatic logic [POINTER_WIDTH-1:0] from_gray(input logic [POINTER_WIDTH-1:0] gray);
        logic [POINTER_WIDTH-1:0] value;
        value[POINTER_WIDTH-1] = gray[POINTER_WIDTH-1];
        for (int i = POINTER_WIDTH - 2; i >= 0; i--)
            value[i] = value[i+1] ^ gray[i];
        return value;
    endfunction

    logic [1:0][POINTER_WIDTH-1:0] read_gray_history, write_gray_history;
    logic [1:0] write_side_up, read_side_up;

    always @(posedge write_clk or negedge write_side_rst_n)
        write_side_up <= write_side_rst_n ? {write_side_up[0], 1'b1} : 2'b00;

    always @(posedge read_clk or negedge read_side_rst_n)
        read_side_up <= read_side_rst_n ? {read_side_up[0], 1'b1} : 2'b00;

    always @(posedge write_clk) begin
        read_gray_history <= {read_gray_history[0], read_gray_seen};
        if (write_side_rst_n && write_side_up[1] && read_pointer_seen != from_gray(read_gray_history[1]))
            $error("cell_fifo_async: read pointer decoded as %0d, its gray code gives %0d", read_pointer_seen,
                   from_gray(read_gray_history[1]));
    end

    always @(posedge read_clk) begin
        write_gray_history <= {write_gray_history[0], write_gray_seen};
        if (read_side_rst_n && read_side_up[1] && write_pointer_seen != from_gray(write_gray_history[1]))
            $error("cell_fifo_async: write pointer decoded as %0d, its gray code gives %0d", write_pointer_seen,
                   from_gray(write_gray_history[1]));
    end
`endif

    // storage
    if (OUTPUT_REGISTER) begin : prefetched
        // The memory is read ahead through its output register into four staging registers,
        // from pointers alone, and the oldest staged word is shown on read_data. A word can so be
        // popped four read cycles after it is seen, and four staged words carry a pop in every
        // cycle.
        logic [POINTER_WIDTH-1:0] fetch_pointer;
        logic                     fetch;
        logic                     fetch_behind;
        logic [1:0]               in_flight;
        logic [2:0]               landed;
        logic [2:0]               landed_next;
        logic                     empty_if_read, empty_if_held;
        logic [WIDTH-1:0]         storage_data;
        logic [3:0][WIDTH-1:0]    staged;
        logic [3:0]               stage_enable;

        // Whether words are written beyond the fetch pointer is registered with both outcomes of a
        // fetch compared ahead, against the decoded write pointer of the cycle before. A word so
        // becomes fetchable one read cycle after it is seen, and the fetch decision starts from a
        // flop. Compared in the same cycle, the decoded pointer reached the fetch pointer's
        // enable through six LUTs inside port 0's region (0.38 ns of memory slack on a routed
        // seed). The pointer only rises, so the older one can only hold a word back.
        assign fetch = fetch_behind && 3'(fetch_pointer[2:0] - read_pointer[2:0]) < 3'd4;
        assign read_data = staged[read_pointer[1:0]];

        // Empty is registered with both outcomes of a read compared ahead, so read_enable reaches
        // the flag through one gate and a reader across the die sees empty straight from a flop.
        assign landed_next = landed + 3'(in_flight[1]);
        assign empty_if_held = landed_next == read_pointer[2:0];
        assign empty_if_read = landed_next == read_pointer[2:0] + 3'd1;

        always_ff @(posedge read_clk or negedge read_side_rst_n)
            if (!read_side_rst_n) begin
                fetch_pointer <= '0;
                fetch_behind  <= 1'b0;
                in_flight     <= '0;
                landed        <= '0;
                read_empty    <= 1'b1;
            end else begin
                if (fetch)
                    fetch_pointer <= fetch_pointer + 1'b1;
                fetch_behind <= fetch ? fetch_pointer + 1'b1 != write_pointer_seen
                                      : fetch_pointer != write_pointer_seen;
                in_flight  <= {in_flight[0], fetch};
                landed     <= landed_next;
                read_empty <= pop ? empty_if_read : empty_if_held;
            end

        // The staging registers sit beside the reader, and each takes its enable from a register
        // of its own, set a cycle ahead from the word in flight and the landed count. With the
        // enables decoded from landed and in_flight[1] in the same cycle, synthesis shared a LUT
        // of that decode with the landed count of the empty flag and the fetch decision; the LUT
        // went with the staging registers' clock enables beside the reader, and the fetch
        // decision of port 2 crossed 46 columns to it and back (0.43 ns of memory slack on a
        // routed seed). The enable registers now take only flip-flop inputs near the fetch logic
        // and drive only clock enables beside the reader.
        always_ff @(posedge read_clk or negedge read_side_rst_n)
            if (!read_side_rst_n)
                stage_enable <= '0;
            else
                for (int slot = 0; slot < 4; slot++)
                    stage_enable[slot] <= in_flight[0] && landed_next[1:0] == 2'(slot);

`ifndef SYNTHESIS
        // the registered compare against the fetch pointer and the decoded write pointer of the
        // cycle before, and no fetch of a word that the decoded pointer has not reached
        logic [POINTER_WIDTH-1:0] write_pointer_before;
        logic                     write_pointer_before_valid;

        always_ff @(posedge read_clk or negedge read_side_rst_n)
            if (!read_side_rst_n) begin
                write_pointer_before       <= '0;
                write_pointer_before_valid <= 1'b0;
            end else begin
                write_pointer_before       <= write_pointer_seen;
                write_pointer_before_valid <= 1'b1;
            end

        always @(posedge read_clk)
            if (read_side_rst_n && write_pointer_before_valid
                && (fetch_behind != (fetch_pointer != write_pointer_before)
                    || (fetch && fetch_pointer == write_pointer_seen)))
                $error("cell_fifo_async: fetch flag %b at fetch pointer %0d, decoded write pointer %0d before, %0d now",
                       fetch_behind, fetch_pointer, write_pointer_before, write_pointer_seen);

        always @(posedge read_clk)
            if (read_side_rst_n && read_empty != (landed == read_pointer[2:0]))
                $error("cell_fifo_async: registered empty %b, staged words and read pointer give %b",
                       read_empty, landed == read_pointer[2:0]);

        // each staging enable against the word in flight and the landed count it stands for
        always @(posedge read_clk)
            if (read_side_rst_n && stage_enable != ({3'b000, in_flight[1]} << landed[1:0]))
                $error("cell_fifo_async: staging enables %b, the word in flight and landed count give %b",
                       stage_enable, {3'b000, in_flight[1]} << landed[1:0]);
`endif

        always_ff @(posedge read_clk)
            for (int slot = 0; slot < 4; slot++)
                if (stage_enable[slot])
                    staged[slot] <= storage_data;

        cell_ram_dp #(
            .WIDTH           (WIDTH),
            .DEPTH           (DEPTH),
            .OUTPUT_REGISTER (1'b1)
        ) storage (
            .write_clk     (write_clk),
            .write_enable  (push),
            .write_address (write_pointer[DEPTH_LOG2-1:0]),
            .write_data    (write_data),
            .read_clk      (read_clk),
            .read_enable   (1'b1),
            .read_address  (fetch_pointer[DEPTH_LOG2-1:0]),
            .read_data     (storage_data)
        );
    end else begin : direct
        assign read_empty = write_pointer_seen == read_pointer;

        cell_ram_dp #(
            .WIDTH (WIDTH),
            .DEPTH (DEPTH)
        ) storage (
            .write_clk     (write_clk),
            .write_enable  (push),
            .write_address (write_pointer[DEPTH_LOG2-1:0]),
            .write_data    (write_data),
            .read_clk      (read_clk),
            .read_enable   (pop),
            .read_address  (read_pointer[DEPTH_LOG2-1:0]),
            .read_data     (read_data)
        );
    end

endmodule
