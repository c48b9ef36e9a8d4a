`timescale 1ns / 1ps

module port_edge_tb;

    // The port's clock lags the clock pin by the hold of the input register
    // (3.0 ns, board requirements), and a pin that changed less than the setup
    // and hold window (3.5 ns) before a register edge reaches the register as
    // x. The receiver's outputs start moving at its launch edge and settle
    // 2.5 ns later, and the clock pin runs at 45 % duty.
    localparam real PERIOD = 1000.0 / 74.25;
    localparam real HIGH = 0.45 * PERIOD;
    localparam real INSERTION = 3.0;
    localparam real WINDOW = 3.5;
    localparam real SETTLE = 2.5;
    localparam int LINE = 64;
    localparam int FIELD_LINES = 8;
    localparam int FIELD = LINE * FIELD_LINES;
    localparam int RECORDED = 8192;

    int errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            if (errors <= 20)
                $display("FAIL %0t: %s", $time, message);
        end
    endtask

    // clocks
    logic pin_clk = 1'b0;
    logic pixel_clk;
    logic memory_clk = 1'b0;
    logic core_clk = 1'b0;

    always begin
        pin_clk = 1'b1;
        #(HIGH);
        pin_clk = 1'b0;
        #(PERIOD - HIGH);
    end

    assign #(INSERTION) pixel_clk = pin_clk;

    always #4  memory_clk = ~memory_clk;
    always #10 core_clk = ~core_clk;

    logic pixel_rst_n = 1'b0;
    logic memory_rst_n = 1'b0;
    logic core_rst_n = 1'b0;

    // receiver pins, {luma, de, vsync, hsync}, and what the input registers see
    logic [10:0] pins = '0;
    logic [1:0]  low_luma = '0;
    logic [9:0]  chroma = '0;
    wire  [10:0] settled;
    wire  [10:0] pads;

    assign #(WINDOW) settled = pins;

    for (genvar i = 0; i < 11; i++) begin : window
        assign pads[i] = pins[i] === settled[i] ? pins[i] : 1'bx;
    end

    logic        port_edge = 1'b0;
    logic [35:0] fifo_read_data;
    logic        fifo_read_empty;
    logic        port_locked;
    logic        port_capturing;
    logic [31:0] port_picture_count;
    logic        event_source_loss;
    logic        event_lock;

    paff_video_port dut (
        .pixel_clk           (pixel_clk),
        .pixel_rst_n         (pixel_rst_n),
        .pad_hsync           (pads[0]),
        .pad_vsync           (pads[1]),
        .pad_de              (pads[2]),
        .pad_y               ({pads[10:3], low_luma}),
        .pad_c               (chroma),
        .memory_clk          (memory_clk),
        .memory_rst_n        (memory_rst_n),
        .pixel_clock_stopped (1'b0),
        .fifo_read_enable    (1'b0),
        .fifo_read_data      (fifo_read_data),
        .fifo_read_empty     (fifo_read_empty),
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_n),
        .port_enable         (1'b1),
        .port_edge           (port_edge),
        .port_width          (11'd32),
        .port_field_lines    (11'd4),
        .port_locked         (port_locked),
        .port_capturing      (port_capturing),
        .port_picture_count  (port_picture_count),
        .event_source_loss   (event_source_loss),
        .event_lock          (event_lock)
    );

    // receiver: one word a period at the launch edge, a field-1 vsync every field
    bit          launch_rising = 1'b1;
    int          launches = 0;
    realtime     launch_time [RECORDED];
    logic [10:0] launch_word [RECORDED];
    int          field_starts = 0;
    logic [10:0] word;
    int          position;

    always @(pin_clk) begin
        if (pin_clk == launch_rising) begin
            position = launches % FIELD;
            if (position == 0)
                field_starts++;
            word[0]    = position % LINE < 6;
            word[1]    = position < 2 * LINE;
            word[2]    = $urandom_range(1);
            word[10:3] = 8'($urandom);
            launch_time[launches % RECORDED] = $realtime;
            launch_word[launches % RECORDED] = word;
            launches++;
            for (int i = 0; i < 11; i++)
                if (word[i] != pins[i])
                    pins[i] = 1'bx;
            {low_luma, chroma} = 12'($urandom);
            #(SETTLE);
            pins = word;
        end
    end

    // the word a capture at a clock pin edge must take: the last one launched before it
    function automatic logic [10:0] due(input realtime pin_edge);
        logic [10:0] result;
        int          index;
        result = 'x;
        for (int back = 4; back >= 1; back--)
            if (back <= launches) begin
                index = (launches - back) % RECORDED;
                if (launch_time[index] < pin_edge - 0.001)
                    result = launch_word[index];
            end
        return result;
    endfunction

    // samples due at each register edge, by rising edge count
    int          rising = 0;
    logic [10:0] due_rise [RECORDED];
    logic [10:0] due_fall [RECORDED];

    always @(posedge pixel_clk) begin
        due_rise[rising % RECORDED] = due($realtime - INSERTION);
        rising++;
    end

    always @(negedge pixel_clk)
        if (rising > 0)
            due_fall[(rising - 1) % RECORDED] = due($realtime - INSERTION);

    // the fabric stage behind the sample choice holds the sample of two rising edges back
    bit          measuring = 1'b0;
    bit          expect_fall;
    int          checked;
    int          unknown;
    int          wrong;
    logic [10:0] stage;
    logic [10:0] wanted;

    always @(posedge pixel_clk) begin
        #0.1;
        if (measuring && rising >= 3) begin
            stage = {dut.luma_in, dut.de_in, dut.vsync_in, dut.hsync_in};
            wanted = expect_fall ? due_fall[(rising - 3) % RECORDED] : due_rise[(rising - 3) % RECORDED];
            checked++;
            if ($isunknown(stage))
                unknown++;
            else if (stage !== wanted)
                wrong++;
        end
    end

    // one setting against one receiver: a pixel reset, two field-1 starts to
    // take the setting, then one field measured
    task automatic run(input bit receiver_rising, input bit edge_setting, input bit must_pass);
        string name;
        if (receiver_rising)
            name = $sformatf("rising-launch receiver, EDGE %0d", edge_setting);
        else
            name = $sformatf("falling-launch receiver, EDGE %0d", edge_setting);
        wait (launches % FIELD == FIELD / 2);
        pixel_rst_n = 1'b0;
        launch_rising = receiver_rising;
        port_edge = edge_setting;
        #100;
        pixel_rst_n = 1'b1;
        wait (launches % FIELD == 1);
        wait (launches % FIELD == 1 + FIELD / 2);
        wait (launches % FIELD == 8);
        expect_fall = edge_setting;
        checked = 0;
        unknown = 0;
        wrong = 0;
        measuring = 1'b1;
        wait (launches % FIELD == 0);
        wait (launches % FIELD == 8);
        measuring = 1'b0;
        $display("port edge: %s, %0d samples, %0d inside the changing window, %0d wrong words", name, checked,
                 unknown, wrong);
        if (must_pass)
            check(checked > 0 && unknown == 0 && wrong == 0, {name, " does not capture every word"});
        else
            check(checked > 0 && unknown + wrong > 0, {name, " captures every word, so the bench cannot tell"});
    endtask

    initial begin
        #100;
        memory_rst_n = 1'b1;
        core_rst_n = 1'b1;
        run(1'b0, 1'b0, 1'b1);
        run(1'b1, 1'b1, 1'b1);
        run(1'b1, 1'b0, 1'b0);
        run(1'b0, 1'b1, 1'b0);
        run(1'b0, 1'b0, 1'b1);
        if (errors == 0)
            $display("PASS port_edge_tb");
        else
            $display("FAIL port_edge_tb: %0d errors", errors);
        $finish;
    end

    initial begin
        #200000;
        $display("FAIL port_edge_tb: time-out");
        $finish;
    end

endmodule
