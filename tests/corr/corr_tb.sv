module corr_tb #(
    parameter int CORR_LANES = 16
);

    localparam int LIMIT = 240000 * 16 / CORR_LANES;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // FRAME BUFFER AND BANKS
    logic        cap_we = 1'b0;
    logic        cap_slot = 1'b0;
    logic [6:0]  cap_row = '0;
    logic [7:0]  cap_col = '0;
    logic [15:0] cap_data = '0;

    logic             str_flush;
    logic [3:0]       str_req;
    logic [3:0]       str_ready;
    logic [3:0]       str_slot;
    logic [3:0][6:0]  str_row;
    logic [3:0][5:0]  str_word;
    logic [3:0][5:0]  str_count;
    logic [3:0]       str_valid;
    logic [3:0]       str_valid_seen;
    logic [3:0][63:0] str_data;
    logic [3:0]       str_pop;

    // The testbench can take the streams over, as the interpolation does in the core.
    logic             bench_owns = 1'b0;
    logic             corr_flush;
    logic [3:0]       corr_req;
    logic [3:0]       corr_slot;
    logic [3:0][6:0]  corr_row;
    logic [3:0][5:0]  corr_word;
    logic [3:0][5:0]  corr_count;
    logic [3:0]       corr_pop;
    logic             bench_flush = 1'b0;
    logic [3:0]       bench_req = '0;
    logic [3:0]       bench_slot = '0;
    logic [3:0][6:0]  bench_row = '0;
    logic [3:0][5:0]  bench_word = '0;
    logic [3:0][5:0]  bench_count = '0;
    logic [3:0]       bench_pop = '0;

    assign str_flush = bench_owns ? bench_flush : corr_flush;
    assign str_req   = bench_owns ? bench_req   : corr_req;
    assign str_slot  = bench_owns ? bench_slot  : corr_slot;
    assign str_row   = bench_owns ? bench_row   : corr_row;
    assign str_word  = bench_owns ? bench_word  : corr_word;
    assign str_count = bench_owns ? bench_count : corr_count;
    assign str_pop   = bench_owns ? bench_pop   : corr_pop;

    // Words can be hidden from the correlation at random to make it wait.
    int         hold_percent = 0;
    logic [3:0] hold = '0;

    always @(negedge clk) begin
        for (int s = 0; s < 4; s++) begin
            hold[s] <= ($urandom_range(0, 99) < hold_percent);
        end
    end

    assign str_valid_seen = str_valid & ~hold & {4{~bench_owns}};

    logic [4:0]       bank_men;
    logic [4:0]       bank_wen;
    logic [4:0][10:0] bank_addr;
    logic [4:0][63:0] bank_din;
    logic [4:0][63:0] bank_bm;
    logic [4:0][63:0] bank_rdata;

    pyr_fbuf u_fbuf (
        .clk        (clk),
        .rst_n      (rst_n),
        .cap_we     (cap_we),
        .cap_slot   (cap_slot),
        .cap_row    (cap_row),
        .cap_col    (cap_col),
        .cap_data   (cap_data),
        .str_flush  (str_flush),
        .str_req    (str_req),
        .str_ready  (str_ready),
        .str_slot   (str_slot),
        .str_row    (str_row),
        .str_word   (str_word),
        .str_count  (str_count),
        .str_valid  (str_valid),
        .str_data   (str_data),
        .str_pop    (str_pop),
        .bank_men   (bank_men),
        .bank_wen   (bank_wen),
        .bank_addr  (bank_addr),
        .bank_din   (bank_din),
        .bank_bm    (bank_bm),
        .bank_rdata (bank_rdata)
    );

    for (genvar b = 0; b < 5; b++) begin : g_bank
        logic bist_fail;

        pyr_sram u_bank (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_mode   (1'b0),
            .men         (bank_men[b]),
            .wen         (bank_wen[b]),
            .addr        (bank_addr[b]),
            .din         (bank_din[b]),
            .bm          (bank_bm[b]),
            .rdata       (bank_rdata[b]),
            .bist_en     (1'b0),
            .bist_men    (1'b0),
            .bist_wen    (1'b0),
            .bist_addr   (11'd0),
            .bist_data   (1'b0),
            .bist_cmp    (1'b0),
            .bist_expect (1'b0),
            .bist_clear  (1'b0),
            .bist_fail   (bist_fail)
        );
    end

    // CORRELATION BEHIND ITS CLOCK GATE
    logic        corr_clock_en = 1'b0;
    logic        corr_clk;
    logic        start = 1'b0;
    logic        abort = 1'b0;
    logic [15:0] motion_thr = 16'd8;
    logic [15:0] peak_thr = 16'd16;
    logic        busy;
    logic        done;
    logic [1:0]  code;
    logic [8:0]  shift_x;
    logic [8:0]  shift_y;
    logic [27:0] sad_min;

    pyr_clock_gate u_gate (
        .clk         (clk),
        .enable      (corr_clock_en),
        .test_enable (1'b0),
        .gclk        (corr_clk)
    );

    pyr_corr #(
        .CORR_LANES (CORR_LANES)
    ) u_corr (
        .clk        (corr_clk),
        .rst_n      (rst_n),
        .start      (start),
        .abort      (abort),
        .motion_thr (motion_thr),
        .peak_thr   (peak_thr),
        .busy       (busy),
        .done       (done),
        .code       (code),
        .shift_x    (shift_x),
        .shift_y    (shift_y),
        .sad_min    (sad_min),
        .str_flush  (corr_flush),
        .str_req    (corr_req),
        .str_ready  (str_ready & {4{~bench_owns}}),
        .str_slot   (corr_slot),
        .str_row    (corr_row),
        .str_word   (corr_word),
        .str_count  (corr_count),
        .str_valid  (str_valid_seen),
        .str_data   (str_data),
        .str_pop    (corr_pop)
    );

    // SCENE
    logic [15:0] frame_a [120][160];
    logic [15:0] frame_b [120][160];

    function automatic real texture(real x, real y);
        return 6000.0
             + 1800.0 * $sin(0.23 * x + 0.11 * y)
             + 1300.0 * $cos(0.19 * y - 0.07 * x + 0.5)
             + 900.0 * $sin(0.41 * x) * $cos(0.37 * y)
             + 700.0 * $sin(0.05 * x * y / 16.0 + 1.3);
    endfunction

    function automatic logic [15:0] stored(real value, bit flat);
        int whole;
        whole = flat ? 5000 : int'(value);
        if (whole < 0) begin
            whole = 0;
        end
        if (whole > 16383) begin
            whole = 16383;
        end
        return 16'(whole * 4) + 16'(flat ? 0 : $urandom_range(0, 3));
    endfunction

    // Slot B is the scene seen from (move_x, move_y) further on, so the best shift
    // of the search is about (move_x, move_y).
    task automatic make_scene(real move_x, real move_y, bit flat);
        for (int y = 0; y < 120; y++) begin
            for (int x = 0; x < 160; x++) begin
                frame_a[y][x] = stored(texture(real'(x), real'(y)), flat);
                frame_b[y][x] = stored(texture(real'(x) + move_x, real'(y) + move_y), flat);
            end
        end
    endtask

    task automatic capture_frames(int passes = 1);
        for (int slot = 0; slot < 2 * passes; slot++) begin
            for (int y = 0; y < 120; y++) begin
                for (int x = 0; x < 160; x++) begin
                    @(negedge clk);
                    cap_we   = 1'b1;
                    cap_slot = slot[0];
                    cap_row  = 7'(y);
                    cap_col  = 8'(x);
                    cap_data = slot[0] == 1'b0 ? frame_a[y][x] : frame_b[y][x];
                    @(negedge clk);
                    cap_we = 1'b0;
                    repeat (2) @(negedge clk);
                end
            end
        end
    endtask

    // REFERENCE
    longint sad_table [289];

    function automatic int fit(longint low, longint centre, longint high);
        longint num;
        longint den;
        longint magnitude;
        num = 8 * (low - high);
        den = low + high - 2 * centre;
        magnitude = (num < 0 ? -num : num) / den;
        if (magnitude > 8) begin
            magnitude = 8;
        end
        return num < 0 ? -int'(magnitude) : int'(magnitude);
    endfunction

    task automatic reference(output int exp_code, output int exp_sx, output int exp_sy, output longint exp_sad);
        int best;
        int dx;
        int dy;
        longint near;
        for (int k = 0; k < 289; k++) begin
            longint sum;
            int ky;
            int kx;
            ky = k / 17 - 8;
            kx = k % 17 - 8;
            sum = 0;
            for (int y = 12; y < 108; y++) begin
                for (int x = 16; x < 144; x++) begin
                    int diff;
                    diff = int'(frame_b[y][x] >> 2) - int'(frame_a[y + ky][x + kx] >> 2);
                    sum += longint'(diff < 0 ? -diff : diff);
                end
            end
            sad_table[k] = sum;
        end

        best = 0;
        for (int k = 1; k < 289; k++) begin
            if (sad_table[k] < sad_table[best]) begin
                best = k;
            end
        end
        dy = best / 17 - 8;
        dx = best % 17 - 8;
        exp_sad = sad_table[best];
        exp_sx = 16 * dx;
        exp_sy = 16 * dy;

        if (dx == -8 || dx == 8 || dy == -8 || dy == 8) begin
            exp_code = 1;
            return;
        end
        near = sad_table[best - 1];
        if (sad_table[best + 1] < near) near = sad_table[best + 1];
        if (sad_table[best - 17] < near) near = sad_table[best - 17];
        if (sad_table[best + 17] < near) near = sad_table[best + 17];
        if (near - exp_sad < 16 * longint'(peak_thr)) begin
            exp_code = 2;
            return;
        end
        exp_sx += fit(sad_table[best - 1], exp_sad, sad_table[best + 1]);
        exp_sy += fit(sad_table[best - 17], exp_sad, sad_table[best + 17]);
        exp_code = ((exp_sx < 0 ? -exp_sx : exp_sx) + (exp_sy < 0 ? -exp_sy : exp_sy) < int'(motion_thr)) ? 3 : 0;
    endtask

    // SEARCH RUN
    int errors = 0;
    int worst_cycles = 0;

    task automatic search(string name, int abort_after, bit timed = 1'b1);
        int cycles;
        int exp_code;
        int exp_sx;
        int exp_sy;
        longint exp_sad;

        // The clock gate opens a little ahead of the start, as the sequencer does.
        @(negedge clk);
        corr_clock_en = 1'b1;
        repeat (2) @(negedge clk);

        // Aborts at four neighbouring cycles catch the stream words in every phase.
        for (int offset = 0; abort_after > 0 && offset < 4; offset++) begin
            start = 1'b1;
            @(negedge clk);
            start = 1'b0;
            repeat (abort_after + offset) @(negedge clk);
            abort = 1'b1;
            @(negedge clk);
            abort = 1'b0;
            if (busy) begin
                $display("FAIL %s: still busy after abort", name);
                errors++;
            end
        end

        // A restart right after an abort meets the words still in flight.

        start = 1'b1;
        cycles = 0;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        while (!done) begin
            @(negedge clk);
            cycles++;
            if (cycles > 2 * LIMIT) begin
                $display("FAIL %s: no done after %0d cycles", name, cycles);
                errors++;
                break;
            end
        end
        repeat (2) @(negedge clk);
        corr_clock_en = 1'b0;

        reference(exp_code, exp_sx, exp_sy, exp_sad);
        $display("%s: code %0d shift_x %0d shift_y %0d sad_min %0d, expected code %0d shift_x %0d shift_y %0d sad_min %0d",
                 name, code, $signed(shift_x), $signed(shift_y), sad_min, exp_code, exp_sx, exp_sy, exp_sad);
        if (int'(code) != exp_code || int'($signed(shift_x)) != exp_sx || int'($signed(shift_y)) != exp_sy
                || longint'(sad_min) != exp_sad) begin
            $display("FAIL %s: result differs from the reference", name);
            errors++;
        end
        if (timed) begin
            $display("search cycles %0d (limit %0d) lanes %0d", cycles, LIMIT, CORR_LANES);
        end else begin
            $display("search cycles %0d (limit %0d) lanes %0d, not timed", cycles, LIMIT, CORR_LANES);
        end
        if (timed && cycles > LIMIT) begin
            $display("FAIL %s: search over the cycle limit", name);
            errors++;
        end
        if (timed && cycles > worst_cycles) begin
            worst_cycles = cycles;
        end
    endtask

    // STREAM CHECK
    // Random requests on all four streams, popped at random, each word compared with
    // the frames. A flush drops everything, and requests follow it in the next cycle.
    logic [63:0] expected [4][$];
    int          requests_left [4];
    int          words_checked = 0;

    function automatic logic [63:0] frame_word(int slot, int row, int word);
        logic [63:0] value;
        for (int p = 0; p < 4; p++) begin
            value[16 * p +: 16] = slot == 0 ? frame_a[row][4 * word + p] : frame_b[row][4 * word + p];
        end
        return value;
    endfunction

    always @(posedge clk) begin
        if (bench_owns) begin
            for (int s = 0; s < 4; s++) begin
                if (bench_flush) begin
                    expected[s].delete();
                end else begin
                    if (bench_pop[s] && str_valid[s]) begin
                        if (expected[s].size() == 0) begin
                            $display("FAIL stream %0d: word without a request", s);
                            errors++;
                        end else begin
                            if (str_data[s] !== expected[s][0]) begin
                                $display("FAIL stream %0d: word %h, expected %h", s, str_data[s], expected[s][0]);
                                errors++;
                            end
                            void'(expected[s].pop_front());
                            words_checked++;
                        end
                    end
                    if (bench_req[s] && str_ready[s]) begin
                        for (int w = 0; w < int'(bench_count[s]); w++) begin
                            expected[s].push_back(frame_word(int'(bench_slot[s]), int'(bench_row[s]), int'(bench_word[s]) + w));
                        end
                    end
                end
            end
        end
    end

    always @(negedge clk) begin
        if (bench_owns) begin
            for (int s = 0; s < 4; s++) begin
                if (bench_req[s] && str_ready[s]) begin
                    bench_req[s] = 1'b0;
                end
                if (!bench_req[s] && requests_left[s] > 0 && $urandom_range(0, 3) == 0) begin
                    bench_req[s]   = 1'b1;
                    bench_slot[s]  = 1'($urandom_range(0, 1));
                    bench_row[s]   = 7'($urandom_range(0, 119));
                    bench_word[s]  = 6'($urandom_range(0, 39));
                    bench_count[s] = 6'($urandom_range(1, 40 - int'(bench_word[s])));
                    requests_left[s]--;
                end
                bench_pop[s] = ($urandom_range(0, 99) < 60);
            end
        end
    end

    task automatic stream_check();
        int errors_before;
        int cycles;
        errors_before = errors;
        bench_owns = 1'b1;
        for (int round = 0; round < 6; round++) begin
            for (int s = 0; s < 4; s++) begin
                requests_left[s] = 8;
            end
            cycles = 0;
            while ((requests_left[0] + requests_left[1] + requests_left[2] + requests_left[3] > 0
                    || (|bench_req)) && cycles < 4000) begin
                @(negedge clk);
                cycles++;
            end
            repeat (round + 1) @(negedge clk);
            bench_flush = 1'b1;
            @(negedge clk);
            bench_flush = 1'b0;
        end
        for (int s = 0; s < 4; s++) begin
            requests_left[s] = 4;
        end
        repeat (3000) @(negedge clk);
        for (int s = 0; s < 4; s++) begin
            if (expected[s].size() != 0 || str_valid[s]) begin
                $display("FAIL stream %0d: %0d words never arrived", s, expected[s].size());
                errors++;
            end
        end
        bench_owns = 1'b0;
        bench_pop = '0;
        $display("streams: %0d words checked, %0d errors", words_checked, errors - errors_before);
    endtask

    // CASES
    initial begin
        void'($urandom(7));
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        make_scene(3.4, -2.6, 1'b0);
        capture_frames();
        search("motion", 0);

        peak_thr = 16'hffff;
        search("weak", 0);
        peak_thr = 16'd16;

        // Late words and capture writes that take bank cycles must not change the result.
        hold_percent = 30;
        search("late words", 0, 1'b0);
        hold_percent = 0;
        fork
            capture_frames(2);
        join_none
        search("capture writes", 0, 1'b0);
        wait fork;

        make_scene(-10.3, 1.2, 1'b0);
        capture_frames();
        search("edge", 3000);

        make_scene(0.0, 0.0, 1'b0);
        capture_frames();
        search("still", 0);

        make_scene(0.0, 0.0, 1'b1);
        capture_frames();
        search("flat", 0);

        make_scene(2.0, 5.0, 1'b0);
        capture_frames();
        stream_check();

        if (errors == 0) begin
            $display("PASS corr_tb lanes %0d, worst search %0d cycles", CORR_LANES, worst_cycles);
        end else begin
            $fatal(1, "FAIL corr_tb lanes %0d, %0d errors", CORR_LANES, errors);
        end
        $finish;
    end

endmodule
