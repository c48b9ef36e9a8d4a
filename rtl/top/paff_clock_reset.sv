module paff_clock_reset (
    // board clock and reset pin
    input  logic        clk_25m,
    input  logic        reset_n,

    // generated and received clocks
    output logic        memory_clk,
    output logic        core_clk,
    input  logic [2:0]  pixel_clk,
    input  logic        fifo_clk,

    // domain resets
    output logic [2:0]  pixel_rst_n,
    output logic        memory_rst_n,
    output logic        core_rst_n,
    output logic        fifo_rst_n,

    // reset command from the host link receiver, fifo domain
    input  logic        reset_command_valid,
    output logic        reset_command_ready,
    input  logic [5:0]  reset_command_mask,
    input  logic [7:0]  reset_command_sequence,
    input  logic [15:0] reset_command_address,
    output logic        reset_done_valid,
    input  logic        reset_done_ready,
    output logic [7:0]  reset_done_sequence,
    output logic [15:0] reset_done_address,

    // sdram initialized, core domain
    input  logic        memory_ready,

    // memory reset entry: request to the sdram controller and its drained flag
    output logic        memory_request,
    input  logic        memory_drained,

    // clock monitors, memory domain
    output logic [2:0]  pixel_clock_stopped,
    output logic        fifo_clock_stopped,

    // status levels for STATUS, asynchronous to every reader
    output logic [4:0]  clock_status,
    output logic [5:0]  reset_active
);

    localparam int PULSE_CYCLES = 64;
    localparam int SETTLE_CYCLES = 8;
    localparam int ENTRY_LIMIT = 64;

    localparam int PIXEL0 = 0;
    localparam int MEMORY = 3;
    localparam int CORE = 4;
    localparam int FIFO = 5;

    localparam logic [5:0] PLL_DOMAINS = (6'd1 << MEMORY) | (6'd1 << CORE);

    // pll
    logic pll_locked;

    cell_pll pll (
        .reference_clk (clk_25m),
        .memory_clk    (memory_clk),
        .core_clk      (core_clk),
        .locked        (pll_locked)
    );

    // controller reset, from configuration and the board pin only
    logic controller_rst_n;

    cell_reset_sync controller_reset_sync (
        .clk         (clk_25m),
        .async_rst_n (reset_n),
        .rst_n       (controller_rst_n)
    );

    // command in
    logic        command_valid;
    logic        command_ready;
    logic [29:0] command_data;

    cell_handshake #(.WIDTH(30)) command_crossing (
        .source_clk   (fifo_clk),
        .source_rst_n (fifo_rst_n),
        .source_valid (reset_command_valid),
        .source_ready (reset_command_ready),
        .source_data  ({reset_command_mask, reset_command_sequence, reset_command_address}),
        .dest_clk     (clk_25m),
        .dest_rst_n   (controller_rst_n),
        .dest_valid   (command_valid),
        .dest_ready   (command_ready),
        .dest_data    (command_data)
    );

    // answer out
    logic        done_valid;
    logic        done_ready;
    logic [23:0] done_data;

    cell_handshake #(.WIDTH(24)) done_crossing (
        .source_clk   (clk_25m),
        .source_rst_n (controller_rst_n),
        .source_valid (done_valid),
        .source_ready (done_ready),
        .source_data  (done_data),
        .dest_clk     (fifo_clk),
        .dest_rst_n   (fifo_rst_n),
        .dest_valid   (reset_done_valid),
        .dest_ready   (reset_done_ready),
        .dest_data    ({reset_done_sequence, reset_done_address})
    );

    // reset controller
    typedef enum logic [2:0] {
        STARTUP,
        IDLE,
        DRAIN,
        PULSE,
        SETTLE,
        ANSWER
    } controller_state_t;

    controller_state_t state;
    logic [6:0]        count;
    logic [5:0]        hold;
    logic              wait_memory;
    logic              memory_ready_seen;
    logic [5:0]        pending_mask;
    logic              memory_hold;
    logic              memory_held;

    // a memory reset is answered only once the sdram is initialized again
    cell_sync_bit memory_ready_sync (
        .clk   (clk_25m),
        .rst_n (controller_rst_n),
        .d     (memory_ready),
        .q     (memory_ready_seen)
    );

    assign command_ready = state == IDLE;
    assign done_valid    = state == ANSWER;

    // the memory reset is entered before a pulse that includes it
    cell_sync_bit memory_held_sync (
        .clk   (clk_25m),
        .rst_n (controller_rst_n),
        .d     (memory_hold),
        .q     (memory_held)
    );

    always_ff @(posedge clk_25m or negedge controller_rst_n)
        if (!controller_rst_n) begin
            state     <= STARTUP;
            count     <= '0;
            hold      <= '1;
            done_data <= '0;
            wait_memory <= 1'b0;
            pending_mask <= '0;
            memory_request <= 1'b1;
        end else begin
            case (state)
                // counted from the pin release once the memory reset has been entered
                STARTUP:
                    if (memory_held) begin
                        count <= count + 1'b1;
                        if (count == 7'(PULSE_CYCLES - 1)) begin
                            hold  <= '0;
                            memory_request <= 1'b0;
                            state <= IDLE;
                        end
                    end
                IDLE:
                    if (command_valid) begin
                        done_data <= command_data[23:0];
                        count     <= '0;
                        wait_memory <= command_data[27];
                        pending_mask <= command_data[29:24];
                        if (command_data[29:24] == '0) begin
                            state <= ANSWER;
                        end else if (command_data[27]) begin
                            memory_request <= 1'b1;
                            state <= DRAIN;
                        end else begin
                            hold  <= command_data[29:24];
                            state <= PULSE;
                        end
                    end
                DRAIN:
                    if (memory_held) begin
                        hold  <= pending_mask;
                        state <= PULSE;
                    end
                PULSE: begin
                    count <= count + 1'b1;
                    if (count == 7'(PULSE_CYCLES - 1)) begin
                        hold  <= '0;
                        memory_request <= 1'b0;
                        count <= '0;
                        state <= SETTLE;
                    end
                end
                SETTLE:
                    if (count != 7'(SETTLE_CYCLES - 1))
                        count <= count + 1'b1;
                    else if (!wait_memory || memory_ready_seen)
                        state <= ANSWER;
                ANSWER:
                    if (done_ready)
                        state <= IDLE;
                default:
                    state <= IDLE;
            endcase
        end

    // pll lock in the reference domain
    logic locked_seen;

    cell_sync_bit lock_sync (
        .clk   (clk_25m),
        .rst_n (controller_rst_n),
        .d     (pll_locked),
        .q     (locked_seen)
    );

    // Memory reset entry. The entry register is reset only through the pll lock, which is low
    // after configuration and while unlocked, so the board pin cannot assert the memory reset
    // before the controller has drained. Once set it stays set until the request is withdrawn,
    // because the reset it causes clears the drained flag.
    logic       entry_rst_n;
    logic       request_seen;
    logic       drained_seen;
    logic [6:0] entry_count;

    cell_reset_sync entry_reset_sync (
        .clk         (clk_25m),
        .async_rst_n (pll_locked),
        .rst_n       (entry_rst_n)
    );

    cell_sync_bit #(.RESET_VALUE(1'b1)) request_sync (
        .clk   (clk_25m),
        .rst_n (entry_rst_n),
        .d     (memory_request),
        .q     (request_seen)
    );

    cell_sync_bit drained_sync (
        .clk   (clk_25m),
        .rst_n (entry_rst_n),
        .d     (memory_drained),
        .q     (drained_seen)
    );

    always_ff @(posedge clk_25m or negedge entry_rst_n)
        if (!entry_rst_n) begin
            memory_hold <= 1'b1;
            entry_count <= '0;
        end else if (!request_seen) begin
            memory_hold <= 1'b0;
            entry_count <= '0;
        end else begin
            if (drained_seen || entry_count == 7'(ENTRY_LIMIT - 1))
                memory_hold <= 1'b1;
            if (entry_count != 7'(ENTRY_LIMIT - 1))
                entry_count <= entry_count + 1'b1;
        end

    // domain resets, memory and core also held while the pll is unlocked
    // A lost lock asserts the two resets at once, but they are released only
    // after the synchronized lock, so that STATUS shows the lock first. The
    // memory reset takes the lock through the entry register, whose reset
    // synchronizer and request synchronizer hold it for four cycles after lock,
    // because the lock view of the controller is cleared by the board pin.
    logic [5:0] domain_async_rst_n;

    assign domain_async_rst_n[2:0]    = ~hold[2:0];
    assign domain_async_rst_n[MEMORY] = ~memory_hold & pll_locked;
    assign domain_async_rst_n[FIFO]   = ~hold[FIFO];

    // The core reset comes from a gate cell of its own. Its term hold | ~locked_seen is also
    // the core's reset view, and synthesis shared it, which put two LUTs before the synchronizer.
    cell_reset_gate core_reset_gate (
        .hold   (hold[CORE]),
        .enable ({pll_locked, locked_seen}),
        .rst_n  (domain_async_rst_n[CORE])
    );

    for (genvar n = 0; n < 3; n++) begin : pixel_reset
        cell_reset_sync sync (
            .clk         (pixel_clk[n]),
            .async_rst_n (domain_async_rst_n[PIXEL0 + n]),
            .rst_n       (pixel_rst_n[n])
        );
    end

    cell_reset_sync memory_reset_sync (
        .clk         (memory_clk),
        .async_rst_n (domain_async_rst_n[MEMORY]),
        .rst_n       (memory_rst_n)
    );

    // The core reset reaches about 4,500 flops in every lane, the channel registers, the
    // memory subsystem's core side and the host link. It is carried by a global network, so
    // its loads take no general routing.
    logic core_sync_rst_n;

    cell_reset_sync core_reset_sync (
        .clk         (core_clk),
        .async_rst_n (domain_async_rst_n[CORE]),
        .rst_n       (core_sync_rst_n)
    );

    cell_reset_buffer core_reset_buffer (
        .source_rst_n (core_sync_rst_n),
        .rst_n        (core_rst_n)
    );

    cell_reset_sync fifo_reset_sync (
        .clk         (fifo_clk),
        .async_rst_n (domain_async_rst_n[FIFO]),
        .rst_n       (fifo_rst_n)
    );

    // clock monitors, reset by the board reset only so that a domain reset
    // does not look like a stopped clock
    logic [3:0] monitored_clk;
    logic [3:0] monitor_rst_n;
    logic [3:0] stopped;
    logic [3:0] running;

    assign monitored_clk = {fifo_clk, pixel_clk};

    for (genvar n = 0; n < 4; n++) begin : monitor
        cell_reset_sync reset_sync (
            .clk         (monitored_clk[n]),
            .async_rst_n (controller_rst_n),
            .rst_n       (monitor_rst_n[n])
        );

        paff_clock_monitor clock_monitor (
            .monitored_clk   (monitored_clk[n]),
            .monitored_rst_n (monitor_rst_n[n]),
            .clk             (memory_clk),
            .rst_n           (memory_rst_n),
            .stopped         (stopped[n]),
            .running         (running[n])
        );
    end

    assign pixel_clock_stopped = stopped[2:0];
    assign fifo_clock_stopped  = stopped[3];

    // status from flops, because the host synchronizes it
    logic [5:0] reset_asserted;

    assign reset_asserted = {hold[FIFO:CORE], memory_hold, hold[2:0]} | (PLL_DOMAINS & {6{~locked_seen}});
    assign clock_status   = {running, locked_seen};

    always_ff @(posedge clk_25m or negedge controller_rst_n)
        if (!controller_rst_n)
            reset_active <= '1;
        else
            reset_active <= reset_asserted;

endmodule
