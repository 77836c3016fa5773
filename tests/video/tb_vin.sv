module tb_vin;

    localparam int CLK_HALF_PS = 5714;

    // CLOCKS AND RESETS
    logic        pclk = 1'b0;
    logic        clk = 1'b0;
    logic        prst_n = 1'b0;
    logic        rst_n = 1'b0;
    int unsigned pclk_half_ps = 25000;

    always #(CLK_HALF_PS) clk = ~clk;
    always #(pclk_half_ps) pclk = ~pclk;

    // DEVICE UNDER TEST
    logic [13:0] vin_data = '0;
    logic        vin_fv = 1'b0;
    logic        vin_lv = 1'b0;
    logic        port_open = 1'b0;
    logic        fifo_rd = 1'b0;
    logic        fifo_empty;
    logic [15:0] fifo_data;
    logic        overflow;
    logic        fv_level;

    pyr_vin dut (
        .pclk       (pclk),
        .prst_n     (prst_n),
        .vin_data   (vin_data),
        .vin_fv     (vin_fv),
        .vin_lv     (vin_lv),
        .clk        (clk),
        .rst_n      (rst_n),
        .port_open  (port_open),
        .fifo_rd    (fifo_rd),
        .fifo_empty (fifo_empty),
        .fifo_data  (fifo_data),
        .overflow   (overflow),
        .fv_level   (fv_level)
    );

    // SCOREBOARD
    logic [15:0] expected[$];
    int          errors = 0;
    int          checks = 0;
    int          popped = 0;
    int          overflow_count = 0;
    logic [13:0] next_value = 14'd1;

    task automatic fail(input string what);
        errors++;
        $display("FAIL tb_vin: %s (time %0t)", what, $time);
    endtask

    // POPPING
    // pop_mode 0 never reads, 1 reads every fourth cycle like the correction, 2 reads at random
    int pop_mode = 1;
    int pop_phase = 0;
    logic compare = 1'b1;

    always @(negedge clk) begin
        pop_phase = (pop_phase + 1) % 4;
        case (pop_mode)
            1: fifo_rd <= !fifo_empty && (pop_phase == 0);
            2: fifo_rd <= !fifo_empty && ($urandom_range(1) == 1);
            default: fifo_rd <= 1'b0;
        endcase
    end

    always @(posedge clk) begin
        if (overflow) begin
            overflow_count++;
        end
        if (fifo_rd && compare) begin
            popped++;
            checks++;
            if (fifo_empty) begin
                fail("pop while empty");
            end else if (expected.size() == 0) begin
                fail($sformatf("unexpected entry %h", fifo_data));
            end else if (fifo_data != expected[0]) begin
                fail($sformatf("entry %h, expected %h", fifo_data, expected[0]));
                void'(expected.pop_front());
            end else begin
                void'(expected.pop_front());
            end
        end
    end

    // CAMERA
    // Inputs change 5 ns after the rising pixel clock edge.
    task automatic drive(input logic fv, input logic lv, input logic [13:0] value);
        @(posedge pclk);
        #5000;
        vin_fv = fv;
        vin_lv = lv;
        vin_data = value;
    endtask

    task automatic send_frame(input int lines, input int pixels, input int line_gap,
                              input bit accepted, input bit lv_high_at_end);
        for (int line = 0; line < lines; line++) begin
            for (int pixel = 0; pixel < pixels; pixel++) begin
                drive(1'b1, 1'b1, next_value);
                if (accepted) begin
                    expected.push_back({(line == 0) && (pixel == 0), pixel == pixels - 1, next_value});
                end
                next_value = next_value + 14'd37;
            end
            if (line != lines - 1) begin
                for (int gap = 0; gap < line_gap; gap++) begin
                    drive(1'b1, 1'b0, 14'h3fff);
                end
            end
        end
        drive(1'b0, lv_high_at_end, 14'h3fff);
        drive(1'b0, 1'b0, 14'h0);
    endtask

    task automatic idle(input int count);
        for (int i = 0; i < count; i++) begin
            drive(1'b0, 1'b0, 14'h0);
        end
    endtask

    task automatic drain;
        for (int i = 0; i < 4000 && expected.size() != 0; i++) begin
            @(posedge clk);
        end
        repeat (40) @(posedge clk);
        if (expected.size() != 0) begin
            fail($sformatf("%0d entries never came out", expected.size()));
            expected.delete();
        end
    endtask

    task automatic expect_overflows(input int count, input string what);
        checks++;
        if (overflow_count != count) begin
            fail($sformatf("%s: %0d overflow pulses, expected %0d", what, overflow_count, count));
        end
    endtask

    // TESTS
    int popped_before;

    initial begin
        #100000;
        prst_n = 1'b1;
        rst_n = 1'b1;
        idle(4);

        // closed port
        send_frame(2, 6, 1, 1'b0, 1'b0);
        drain();

        // short gaps, one-pixel lines, lv high as fv falls
        port_open = 1'b1;
        idle(4);
        send_frame(3, 10, 1, 1'b1, 1'b0);
        send_frame(4, 1, 2, 1'b1, 1'b0);
        send_frame(2, 7, 1, 1'b1, 1'b1);
        drain();
        expect_overflows(0, "normal frames");

        // random reads
        pop_mode = 2;
        send_frame(12, 40, 1, 1'b1, 1'b0);
        drain();
        expect_overflows(0, "random reads");

        // full FIFO, one pulse a burst
        pop_mode = 0;
        idle(2);
        for (int pixel = 0; pixel < 20; pixel++) begin
            drive(1'b1, 1'b1, next_value);
            if (pixel < 16) begin
                expected.push_back({pixel == 0, 1'b0, next_value});
            end
            next_value = next_value + 14'd37;
        end
        drive(1'b0, 1'b0, 14'h0);
        idle(4);
        expect_overflows(1, "first burst");
        pop_mode = 1;
        drain();
        pop_mode = 0;
        idle(2);
        for (int pixel = 0; pixel < 18; pixel++) begin
            drive(1'b1, 1'b1, next_value);
            if (pixel < 16) begin
                expected.push_back({pixel == 0, 1'b0, next_value});
            end
            next_value = next_value + 14'd37;
        end
        drive(1'b0, 1'b0, 14'h0);
        idle(4);
        expect_overflows(2, "second burst");
        pop_mode = 1;
        drain();
        send_frame(2, 5, 1, 1'b1, 1'b0);
        drain();
        expect_overflows(2, "after the bursts");

        // port opened in mid-frame
        port_open = 1'b0;
        idle(4);
        drive(1'b1, 1'b1, 14'h1111);
        drive(1'b1, 1'b1, 14'h1112);
        port_open = 1'b1;
        for (int pixel = 0; pixel < 12; pixel++) begin
            drive(1'b1, pixel % 4 != 3, 14'h1200 + 14'(pixel));
        end
        drive(1'b0, 1'b0, 14'h0);
        send_frame(3, 8, 1, 1'b1, 1'b0);
        drain();

        // port closed in mid-frame
        popped_before = popped;
        fork
            begin
                send_frame(4, 20, 1, 1'b1, 1'b0);
            end
            begin
                repeat (30) @(posedge pclk);
                port_open = 1'b0;
            end
        join
        repeat (200) @(posedge clk);
        checks++;
        if (popped - popped_before < 20 || popped - popped_before > 34) begin
            fail($sformatf("%0d pixels taken after a close at pixel 29", popped - popped_before));
        end
        expected.delete();
        send_frame(2, 4, 1, 1'b0, 1'b0);
        repeat (200) @(posedge clk);
        expect_overflows(2, "closed port");

        // frame valid in the core
        drive(1'b1, 1'b0, 14'h0);
        repeat (10) @(posedge clk);
        checks++;
        if (!fv_level) begin
            fail("fv_level low with vin_fv high");
        end
        drive(1'b0, 1'b0, 14'h0);
        repeat (10) @(posedge clk);
        checks++;
        if (fv_level) begin
            fail("fv_level high with vin_fv low");
        end

        // reset in mid-frame
        port_open = 1'b1;
        idle(4);
        compare = 1'b0;
        fork
            begin
                send_frame(3, 30, 1, 1'b0, 1'b0);
            end
            begin
                repeat (40) @(posedge pclk);
                #7000;
                prst_n = 1'b0;
                rst_n = 1'b0;
                port_open = 1'b0;
                #200000;
                prst_n = 1'b1;
                rst_n = 1'b1;
            end
        join
        compare = 1'b1;
        checks++;
        if (!fifo_empty) begin
            fail("FIFO not empty after the reset");
        end
        popped_before = popped;
        port_open = 1'b1;
        idle(6);
        send_frame(2, 9, 1, 1'b1, 1'b0);
        drain();
        checks++;
        if (popped - popped_before != 18) begin
            fail($sformatf("%0d pixels after the reset, expected 18", popped - popped_before));
        end

        if (errors != 0) begin
            $fatal(1, "FAIL tb_vin: %0d errors", errors);
        end
        $display("PASS tb_vin: %0d checks, %0d pixels read", checks, popped);
        $finish;
    end

    initial begin
        #50ms;
        $fatal(1, "FAIL tb_vin: timeout");
    end

endmodule
