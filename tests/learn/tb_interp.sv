module tb_interp;

    localparam int PIXELS = 1920;
    localparam int FIFO_DEPTH = 4;
    localparam int LATENCY = 3;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             start = 1'b0;
    logic             abort = 1'b0;
    logic [3:0]       band;
    logic [8:0]       shift_x;
    logic [8:0]       shift_y;
    logic             busy;
    logic             str_flush;
    logic [3:0]       str_req;
    logic [3:0]       str_ready;
    logic [3:0]       str_slot;
    logic [3:0][6:0]  str_row;
    logic [3:0][5:0]  str_word;
    logic [3:0][5:0]  str_count;
    logic [3:0]       str_valid;
    logic [3:0][63:0] str_data;
    logic [3:0]       str_pop;
    logic             pix_valid;
    logic             pix_ready;
    logic [10:0]      pix_addr;
    logic [15:0]      pix_value;
    logic [15:0]      pix_target;
    logic             pix_in_range;

    always #5 clk = ~clk;

    pyr_interp dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .abort        (abort),
        .band         (band),
        .shift_x      (shift_x),
        .shift_y      (shift_y),
        .busy         (busy),
        .str_flush    (str_flush),
        .str_req      (str_req),
        .str_ready    (str_ready),
        .str_slot     (str_slot),
        .str_row      (str_row),
        .str_word     (str_word),
        .str_count    (str_count),
        .str_valid    (str_valid),
        .str_data     (str_data),
        .str_pop      (str_pop),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_addr     (pix_addr),
        .pix_value    (pix_value),
        .pix_target   (pix_target),
        .pix_in_range (pix_in_range)
    );

    int checks = 0;
    int failures = 0;
    int reported = 0;

    function automatic void check(input bit ok, input string message);
        checks++;
        if (!ok) begin
            failures++;
            if (reported < 20) begin
                $display("ERROR: %s", message);
            end
            reported++;
        end
    endfunction

    // FRAMES
    logic [15:0] frame [2][120][160];

    function automatic logic [63:0] frame_word(input int slot, input int row, input int word);
        return {frame[slot][row][4 * word + 3], frame[slot][row][4 * word + 2],
                frame[slot][row][4 * word + 1], frame[slot][row][4 * word]};
    endfunction

    // STREAM MODEL
    // Each stream queues two requests and delivers words through a small FIFO,
    // each word arriving a few cycles after it was fetched.
    int          queue_slot [4][$];
    int          queue_row [4][$];
    int          queue_word [4][$];
    int          queue_left [4][$];
    logic [63:0] fifo [4][$];
    logic [63:0] flight_data [4][$];
    int          flight_due [4][$];
    int          fetch_percent;
    int          now;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            str_ready[s] = (queue_slot[s].size() < 2);
            str_valid[s] = (fifo[s].size() != 0);
            str_data[s] = (fifo[s].size() != 0) ? fifo[s][0] : 64'hx;
        end
    end

    always @(posedge clk) begin
        now++;
        if (str_flush) begin
            for (int s = 0; s < 4; s++) begin
                queue_slot[s].delete();
                queue_row[s].delete();
                queue_word[s].delete();
                queue_left[s].delete();
                fifo[s].delete();
                flight_data[s].delete();
                flight_due[s].delete();
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (str_pop[s]) begin
                    check(fifo[s].size() != 0, $sformatf("stream %0d popped while empty", s));
                    if (fifo[s].size() != 0) begin
                        void'(fifo[s].pop_front());
                    end
                end
                while ((flight_due[s].size() != 0) && (flight_due[s][0] <= now)) begin
                    fifo[s].push_back(flight_data[s].pop_front());
                    void'(flight_due[s].pop_front());
                end
                if ((queue_slot[s].size() != 0) && (fifo[s].size() + flight_data[s].size() < FIFO_DEPTH)
                    && ($urandom_range(99) < fetch_percent)) begin
                    flight_data[s].push_back(frame_word(queue_slot[s][0], queue_row[s][0], queue_word[s][0]));
                    flight_due[s].push_back(now + LATENCY);
                    queue_word[s][0]++;
                    queue_left[s][0]--;
                    if (queue_left[s][0] == 0) begin
                        void'(queue_slot[s].pop_front());
                        void'(queue_row[s].pop_front());
                        void'(queue_word[s].pop_front());
                        void'(queue_left[s].pop_front());
                    end
                end
                if (str_req[s] && str_ready[s]) begin
                    check(s != 3, "request on stream 3");
                    check((str_row[s] <= 7'd119) && (str_word[s] <= 6'd39) && (str_count[s] >= 6'd1)
                          && (int'(str_word[s]) + int'(str_count[s]) <= 40),
                          $sformatf("stream %0d request row %0d word %0d count %0d outside the frame",
                                    s, str_row[s], str_word[s], str_count[s]));
                    check(str_slot[s] == (s == 0), $sformatf("stream %0d slot %0d", s, str_slot[s]));
                    queue_slot[s].push_back(int'(str_slot[s]));
                    queue_row[s].push_back(int'(str_row[s]));
                    queue_word[s].push_back(int'(str_word[s]));
                    queue_left[s].push_back(int'(str_count[s]));
                end
            end
        end
    end

    // ACCUMULATOR SIDE
    // In the paced mode the pixel port is ready as the accumulator is: never
    // one or three cycles after a pixel was taken.
    logic [3:1] taken_q;
    int         ready_percent;
    bit         paced;
    logic       ready_random;

    assign pix_ready = paced ? (!taken_q[1] && !taken_q[3]) : ready_random;

    always @(posedge clk) begin
        taken_q <= {taken_q[2:1], pix_valid && pix_ready};
        ready_random <= ($urandom_range(99) < ready_percent);
    end

    // EXPECTED PIXELS
    int run_band;
    int run_shift_x;
    int run_shift_y;
    int received;
    int last_taken;

    always @(posedge clk) begin
        if (pix_valid && pix_ready) begin
            int x;
            int y;
            int ix;
            int iy;
            int fx;
            int fy;
            bit in_range;
            int target;
            x = received % 160;
            y = 12 * run_band + received / 160;
            ix = x + (run_shift_x >>> 4);
            iy = y + (run_shift_y >>> 4);
            fx = run_shift_x & 15;
            fy = run_shift_y & 15;
            in_range = (ix >= 0) && (ix + 1 <= 159) && (iy >= 0) && (iy + 1 <= 119);
            check(pix_addr == 11'(received), $sformatf("pixel %0d has address %0d", received, pix_addr));
            check(pix_value == frame[1][y][x], $sformatf("pixel %0d value %h, expected %h",
                                                         received, pix_value, frame[1][y][x]));
            check(pix_in_range == in_range, $sformatf("pixel %0d (ix %0d, iy %0d) in range %0d",
                                                      received, ix, iy, pix_in_range));
            if (in_range) begin
                target = ((16 - fx) * (16 - fy) * int'(frame[0][iy][ix])
                        + fx * (16 - fy) * int'(frame[0][iy][ix + 1])
                        + (16 - fx) * fy * int'(frame[0][iy + 1][ix])
                        + fx * fy * int'(frame[0][iy + 1][ix + 1]) + 128) >> 8;
                check(pix_target == 16'(target), $sformatf("pixel %0d target %h, expected %h",
                                                           received, pix_target, 16'(target)));
            end else begin
                check(pix_target == 16'd0, $sformatf("pixel %0d out of range has target %h", received, pix_target));
            end
            received++;
            last_taken = now;
        end
    end

    task automatic fill_frames(input int pattern);
        for (int s = 0; s < 2; s++) begin
            for (int r = 0; r < 120; r++) begin
                for (int c = 0; c < 160; c++) begin
                    case (pattern)
                        0: frame[s][r][c] = 16'($urandom);
                        1: frame[s][r][c] = 16'hffff;
                        default: frame[s][r][c] = 16'((s * 7919 + r * 160 + c) * 13);
                    endcase
                end
            end
        end
    endtask

    // ONE BAND
    task automatic run(input int band_index, input int sx, input int sy, input bit fast, input int limit);
        int started;
        run_band = band_index;
        run_shift_x = sx;
        run_shift_y = sy;
        received = 0;
        paced = fast;
        fetch_percent = fast ? 100 : 45;
        ready_percent = 60;
        @(negedge clk);
        band = 4'(band_index);
        shift_x = 9'(sx);
        shift_y = 9'(sy);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        started = now;
        while (busy && (now - started < 40000)) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
        check(received == PIXELS, $sformatf("band %0d shift (%0d, %0d): %0d pixels", band_index, sx, sy, received));
        for (int s = 0; s < 4; s++) begin
            check((queue_slot[s].size() == 0) && (fifo[s].size() == 0) && (flight_data[s].size() == 0),
                  $sformatf("stream %0d not drained", s));
        end
        if (limit > 0) begin
            check(last_taken - started <= limit, $sformatf("band %0d shift (%0d, %0d): %0d cycles, limit %0d",
                                                          band_index, sx, sy, last_taken - started, limit));
        end
        $display("band %0d shift (%4d, %4d) %s: %0d cycles", band_index, sx, sy,
                 fast ? "paced" : "stalled", last_taken - started);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        now = 0;
        band = '0;
        shift_x = '0;
        shift_y = '0;
        taken_q = '0;
        fill_frames(0);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Directed shifts at full rate, with the corners of the search range.
        run(0, 0, 0, 1'b1, 3840 + 24);
        run(0, -136, -136, 1'b1, 3840 + 24);
        run(9, 136, 136, 1'b1, 3840 + 24);
        run(9, -136, 136, 1'b1, 3840 + 24);
        run(0, 136, -136, 1'b1, 3840 + 24);
        run(5, 17, -33, 1'b1, 3840 + 24);
        run(4, -1, -1, 1'b1, 3840 + 24);
        run(4, -16, 16, 1'b1, 3840 + 24);
        fill_frames(1);
        run(3, 15, 15, 1'b1, 3840 + 24);
        fill_frames(0);

        // Every whole-pixel step in x, which moves the first and last words of a row.
        for (int step_x = -9; step_x <= 8; step_x++) begin
            int low;
            int high;
            low = (16 * step_x < -136) ? -136 : 16 * step_x;
            high = (16 * step_x + 15 > 136) ? 136 : 16 * step_x + 15;
            run($urandom_range(9), low + $urandom_range(high - low), $urandom_range(272) - 136, 1'b1, 3840 + 24);
        end

        // Random shifts with stalls on both sides.
        for (int i = 0; i < 12; i++) begin
            run($urandom_range(9), $urandom_range(272) - 136, $urandom_range(272) - 136, 1'b0, 0);
        end
        for (int i = 0; i < 6; i++) begin
            run($urandom_range(9), $urandom_range(272) - 136, $urandom_range(272) - 136, 1'b1, 3840 + 24);
        end

        // Abort in mid-band, then a clean band.
        @(negedge clk);
        band = 4'd2;
        shift_x = 9'd40;
        shift_y = 9'd20;
        run_band = 2;
        run_shift_x = 40;
        run_shift_y = 20;
        paced = 1'b1;
        fetch_percent = 100;
        received = 0;
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (900) @(negedge clk);
        abort = 1'b1;
        @(negedge clk);
        check(str_flush == 1'b1, "abort gives no flush");
        abort = 1'b0;
        @(negedge clk);
        check(!busy && !pix_valid && (str_req == 4'd0), "abort leaves the unit running");
        run(2, 40, 20, 1'b1, 3840 + 24);

        $display("interp: %0d passed, %0d failed", checks - failures, failures);
        if (failures != 0) begin
            $fatal(1, "interp: mismatches");
        end
        $finish;
    end

endmodule
