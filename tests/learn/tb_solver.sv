module tb_solver;

    localparam int PIXELS = 1920;
    localparam int READ_LATENCY = 3;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         start_solve = 1'b0;
    logic         start_norm = 1'b0;
    logic         start_clear = 1'b0;
    logic         abort = 1'b0;
    logic [3:0]   band = '0;
    logic [8:0]   step = 9'd256;
    logic [15:0]  det_thr = 16'd1024;
    logic         freeze = 1'b0;
    logic         busy;
    logic         done;
    logic         sum_men;
    logic         sum_wen;
    logic [10:0]  sum_addr;
    logic [127:0] sum_din;
    logic [127:0] sum_rdata;
    logic         coef_req;
    logic         coef_we;
    logic [2:0]   coef_bank;
    logic [10:0]  coef_word;
    logic         coef_half;
    logic [31:0]  coef_wdata;
    logic         coef_gnt;
    logic         coef_rvalid;
    logic [31:0]  coef_rdata;

    always #5 clk = ~clk;

    // GATED CLOCK
    // The solver gets clock edges only while it is busy or being started,
    // as behind the clock gate of the chip.
    logic enable;
    logic enable_latch = 1'b0;
    logic solver_clk;

    assign enable = busy || start_solve || start_norm || start_clear || abort;

    always @(negedge clk) begin
        enable_latch <= enable;
    end

    assign solver_clk = clk && enable_latch;

    pyr_solver dut (
        .clk         (solver_clk),
        .rst_n       (rst_n),
        .start_solve (start_solve),
        .start_norm  (start_norm),
        .start_clear (start_clear),
        .abort       (abort),
        .band        (band),
        .step        (step),
        .det_thr     (det_thr),
        .freeze      (freeze),
        .busy        (busy),
        .done        (done),
        .sum_men     (sum_men),
        .sum_wen     (sum_wen),
        .sum_addr    (sum_addr),
        .sum_din     (sum_din),
        .sum_rdata   (sum_rdata),
        .coef_req    (coef_req),
        .coef_we     (coef_we),
        .coef_bank   (coef_bank),
        .coef_word   (coef_word),
        .coef_half   (coef_half),
        .coef_wdata  (coef_wdata),
        .coef_gnt    (coef_gnt),
        .coef_rvalid (coef_rvalid),
        .coef_rdata  (coef_rdata)
    );

    int checks = 0;
    int failures = 0;
    int reported = 0;

    function automatic void check(input bit ok, input string message);
        checks++;
        if (!ok) begin
            failures++;
            if (reported < 30) begin
                $display("ERROR: %s", message);
            end
            reported++;
        end
    endfunction

    // SUM STORE MODEL
    logic [127:0] store [PIXELS];
    logic [127:0] macro_out;

    always @(posedge clk) begin
        if (sum_men) begin
            check(busy, "sum store access while idle");
            check(sum_addr < 11'(PIXELS), $sformatf("sum address %0d", sum_addr));
            if (sum_wen) begin
                check(sum_din == '0, "sum store written with other than zero");
                store[sum_addr] <= sum_din;
            end else begin
                macro_out <= store[sum_addr];
            end
        end
        sum_rdata <= macro_out;
    end

    // COEFFICIENT PORT MODEL
    // Grants come at random, as behind the correction, and reads return in order.
    logic [31:0] coef [5][2048][2];
    int          writes [5][2048][2];
    int          grant_percent = 70;
    logic        grant_random;
    logic [31:0] read_pipe [READ_LATENCY];
    logic        read_valid_pipe [READ_LATENCY];
    logic        freeze_seen;
    logic        write_requested;
    int          late_writes;
    bit          count_late;

    assign coef_gnt = coef_req && grant_random;
    assign coef_rvalid = read_valid_pipe[READ_LATENCY - 1];
    assign coef_rdata = read_pipe[READ_LATENCY - 1];

    always @(posedge clk) begin
        grant_random <= ($urandom_range(99) < grant_percent);
        freeze_seen <= freeze;
        write_requested <= coef_req && coef_we && !coef_gnt;
        if (coef_req) begin
            check(busy, "coefficient request while idle");
            check((coef_bank <= 3'd4) && (coef_word <= 11'd1919),
                  $sformatf("coefficient address bank %0d word %0d", coef_bank, coef_word));
        end
        if (coef_req && coef_we && !write_requested) begin
            check(!freeze_seen, "coefficient write started while freeze is high");
            if (count_late) begin
                late_writes++;
            end
        end
        for (int i = READ_LATENCY - 1; i > 0; i--) begin
            read_pipe[i] <= read_pipe[i - 1];
            read_valid_pipe[i] <= read_valid_pipe[i - 1];
        end
        read_valid_pipe[0] <= coef_gnt && !coef_we;
        read_pipe[0] <= coef[coef_bank][coef_word][coef_half];
        if (coef_gnt && coef_we) begin
            coef[coef_bank][coef_word][coef_half] <= coef_wdata;
            writes[coef_bank][coef_word][coef_half]++;
        end
    end

    // REFERENCE ARITHMETIC
    function automatic longint floor_div(input longint numerator, input longint divisor);
        longint quotient;
        quotient = numerator / divisor;
        if ((numerator % divisor != 0) && (numerator < 0)) begin
            quotient--;
        end
        return quotient;
    endfunction

    function automatic longint limit(input longint value, input longint low, input longint high);
        return (value < low) ? low : ((value > high) ? high : value);
    endfunction

    // Paths taken by the reference, counted to show that the scenes reach them.
    localparam int PATH_OFFSET_ONLY = 0;
    localparam int PATH_SLOPE_HIGH = 1;
    localparam int PATH_SLOPE_LOW = 2;
    localparam int PATH_INTERCEPT_NEGATIVE = 3;
    localparam int PATH_GAIN_SATURATED = 4;
    localparam int PATH_OFFSET_HIGH = 5;
    localparam int PATH_OFFSET_LOW = 6;
    localparam int PATHS = 7;

    int path_count [PATHS];

    function automatic logic [31:0] solve_ref(input logic [127:0] word, input logic [31:0] old,
                                              input int step_reg, input int ridge_reg);
        longint raw;
        longint n;
        longint sy;
        longint st;
        longint syy;
        longint syt;
        longint det;
        longint cov;
        longint a;
        longint b;
        longint a2;
        longint b2;
        longint g;
        longint o;
        longint step_used;
        n = longint'(word[3:0]);
        sy = longint'(word[23:4]);
        st = longint'(word[43:24]);
        syy = longint'(word[79:44]);
        syt = longint'(word[115:80]);
        g = longint'(old[15:0]);
        o = longint'($signed(old[31:16]));
        step_used = limit(longint'(step_reg), 1, 256);
        det = n * syy - sy * sy + n * longint'(ridge_reg) * 65536;
        cov = n * syt - sy * st + n * longint'(ridge_reg) * 65536;
        if (det > 0) begin
            raw = floor_div(cov * 16384, det);
            path_count[PATH_SLOPE_HIGH] += int'(raw > 24576);
            path_count[PATH_SLOPE_LOW] += int'(raw < 8192);
            a = limit(raw, 8192, 24576);
            b = floor_div(st * 16384 - a * sy, n * 16384);
        end else begin
            path_count[PATH_OFFSET_ONLY]++;
            a = 16384;
            b = floor_div(st - sy, n);
        end
        path_count[PATH_INTERCEPT_NEGATIVE] += int'(b < 0);
        a2 = 16384 + floor_div((a - 16384) * step_used, 256);
        b2 = floor_div(b * step_used, 256);
        raw = floor_div(g * a2, 16384);
        path_count[PATH_GAIN_SATURATED] += int'(raw > 65535);
        g = limit(raw, 0, 65535);
        raw = floor_div(o * a2, 16384) + b2;
        path_count[PATH_OFFSET_HIGH] += int'(raw > 32767);
        path_count[PATH_OFFSET_LOW] += int'(raw < -32768);
        o = limit(raw, -32768, 32767);
        return {16'(o), 16'(g)};
    endfunction

    // PIXEL MAPPING
    function automatic int pixel_bank(input int band_index, input int pixel);
        return (12 * band_index + pixel / 160) % 5;
    endfunction

    function automatic int pixel_word(input int band_index, input int pixel);
        return ((12 * band_index + pixel / 160) / 5) * 80 + (pixel % 160) / 2;
    endfunction

    // SCENES
    // Each pixel gets n pairs (y, t) of one kind, and its sums are formed exactly.
    function automatic logic [127:0] make_sums(input int kind);
        logic [127:0] word;
        int           n;
        longint       y;
        longint       t;
        longint       sy;
        longint       st;
        longint       syy;
        longint       syt;
        real          slope;
        longint       intercept;
        longint       level;
        n = 2 + $urandom_range(13);
        slope = 1.0;
        intercept = 0;
        level = longint'($urandom_range(60000));
        case (kind)
            3: slope = 2.0;
            4: slope = 0.3;
            5: slope = -0.5;
            6: intercept = -3000;
            7: begin
                slope = 0.9 + 0.2 * real'($urandom_range(100)) / 100.0;
                intercept = longint'($urandom_range(2000)) - 1000;
            end
            default: begin
            end
        endcase
        sy = 0;
        st = 0;
        syy = 0;
        syt = 0;
        for (int i = 0; i < n; i++) begin
            if (kind == 1) begin
                y = level + longint'($urandom_range(1));
            end else if (kind == 8) begin
                y = 65535;
            end else begin
                y = longint'($urandom_range(65535));
            end
            if (kind == 1) begin
                t = level + 40 + longint'($urandom_range(2));
            end else if (kind == 8) begin
                t = 65535;
            end else begin
                t = longint'(slope * real'(y)) + intercept + longint'($urandom_range(200)) - 100;
            end
            t = limit(t, 0, 65535);
            sy += y;
            st += t;
            syy += y * y;
            syt += y * t;
        end
        if (kind == 8) begin
            n = 15;
            sy = 15 * 65535;
            st = sy;
            syy = 15 * 65535 * 65535;
            syt = syy;
        end
        word = '0;
        if (kind == 0) begin
            return word;
        end
        if (kind == 9) begin
            word[115:0] = 116'({$urandom, $urandom, $urandom, $urandom});
            return word;
        end
        word[3:0] = 4'(n);
        word[23:4] = 20'(sy);
        word[43:24] = 20'(st);
        word[79:44] = 36'(syy);
        word[115:80] = 36'(syt);
        return word;
    endfunction

    function automatic logic [31:0] make_coef();
        logic [15:0] gain;
        logic [15:0] offset;
        gain = 16'(12000 + $urandom_range(9000));
        offset = 16'($urandom_range(4000) - 2000);
        case ($urandom_range(9))
            0: gain = 16'hffff;
            1: gain = 16'd60000;
            2: offset = 16'h7fff;
            3: offset = 16'h8000;
            4: offset = 16'd32000;
            default: begin
            end
        endcase
        return {offset, gain};
    endfunction

    // SOLVE ONE BAND
    logic [31:0]  coef_before [5][2048][2];
    logic [127:0] sums_before [PIXELS];

    task automatic clear_write_counts();
        for (int b = 0; b < 5; b++) begin
            for (int w = 0; w < 2048; w++) begin
                writes[b][w][0] = 0;
                writes[b][w][1] = 0;
            end
        end
    endtask

    task automatic pulse(input int which);
        @(negedge clk);
        case (which)
            0: start_solve = 1'b1;
            1: start_norm = 1'b1;
            default: start_clear = 1'b1;
        endcase
        @(negedge clk);
        start_solve = 1'b0;
        start_norm = 1'b0;
        start_clear = 1'b0;
    endtask

    task automatic wait_done(input string name, output int cycles);
        int done_pulses;
        cycles = 1;
        done_pulses = 0;
        while (busy && (cycles < 2000000)) begin
            @(negedge clk);
            cycles++;
            if (done) begin
                done_pulses++;
            end
        end
        check(done_pulses == 1, $sformatf("%s: %0d done pulses", name, done_pulses));
        check(!coef_req && !sum_men, $sformatf("%s: port left active", name));
    endtask

    task automatic prepare_band(input int band_index, input int kinds);
        for (int p = 0; p < PIXELS; p++) begin
            int kind;
            kind = (kinds < 0) ? p % 10 : kinds;
            store[p] = make_sums(kind);
            sums_before[p] = store[p];
            coef[pixel_bank(band_index, p)][pixel_word(band_index, p)][p % 2] = make_coef();
        end
        coef_before = coef;
        clear_write_counts();
    endtask

    task automatic check_band(input string name, input int band_index, input int first, input int last);
        int wrong;
        wrong = 0;
        for (int p = 0; p < PIXELS; p++) begin
            int bank;
            int word;
            logic [31:0] expected;
            bank = pixel_bank(band_index, p);
            word = pixel_word(band_index, p);
            if ((p < first) || (p > last)) begin
                expected = coef_before[bank][word][p % 2];
            end else if (sums_before[p][3:0] == 4'd0) begin
                expected = coef_before[bank][word][p % 2];
                check(writes[bank][word][p % 2] == 0, $sformatf("%s: pixel %0d with n = 0 written", name, p));
            end else begin
                expected = solve_ref(sums_before[p], coef_before[bank][word][p % 2], int'(step), int'(det_thr));
                check(writes[bank][word][p % 2] == 1, $sformatf("%s: pixel %0d written %0d times",
                                                                name, p, writes[bank][word][p % 2]));
            end
            if (coef[bank][word][p % 2] !== expected) begin
                if (wrong < 8) begin
                    $display("ERROR: %s: pixel %0d sums %h coefficient %h, expected %h (before %h)", name, p,
                             sums_before[p], coef[bank][word][p % 2], expected, coef_before[bank][word][p % 2]);
                end
                wrong++;
            end
            if ((p >= first) && (p <= last)) begin
                check(store[p] == '0, $sformatf("%s: sum word %0d not cleared", name, p));
            end
        end
        check(wrong == 0, $sformatf("%s: %0d coefficients differ", name, wrong));
    endtask

    task automatic solve_band(input string name, input int band_index, input int kinds);
        int cycles;
        band = 4'(band_index);
        prepare_band(band_index, kinds);
        pulse(0);
        wait_done(name, cycles);
        check_band(name, band_index, 0, PIXELS - 1);
        $display("%s: band %0d step %0d det_thr %0d, %0d cycles, %0d a pixel", name, band_index,
                 step, det_thr, cycles, cycles / PIXELS);
    endtask

    // NORMALIZATION
    task automatic normalize(input string name, input int gains);
        longint total;
        longint mean;
        longint factor;
        int     wrong;
        int     cycles;
        total = 0;
        for (int b = 0; b < 5; b++) begin
            for (int w = 0; w < 1920; w++) begin
                for (int h = 0; h < 2; h++) begin
                    logic [15:0] gain;
                    case (gains)
                        0: gain = 16'd0;
                        1: gain = 16'(1 + $urandom_range(1));
                        default: gain = 16'(8000 + $urandom_range(20000));
                    endcase
                    if ((gains == 2) && ($urandom_range(50) == 0)) begin
                        gain = 16'hffff;
                    end
                    coef[b][w][h] = {16'($urandom), gain};
                    if ($urandom_range(20) == 0) begin
                        coef[b][w][h][31:16] = ($urandom_range(1) == 1) ? 16'h7fff : 16'h8000;
                    end
                    total += longint'(coef[b][w][h][15:0]);
                end
            end
        end
        coef_before = coef;
        clear_write_counts();
        mean = total / 19200;
        factor = (mean == 0) ? 16384 : (longint'(1) << 28) / mean;
        pulse(1);
        wait_done(name, cycles);
        wrong = 0;
        for (int b = 0; b < 5; b++) begin
            for (int w = 0; w < 1920; w++) begin
                for (int h = 0; h < 2; h++) begin
                    longint g;
                    longint o;
                    logic [31:0] expected;
                    g = longint'(coef_before[b][w][h][15:0]);
                    o = longint'($signed(coef_before[b][w][h][31:16]));
                    g = limit(floor_div(g * factor, 16384), 0, 65535);
                    o = limit(floor_div((o - 32768) * factor, 16384) + 32768, -32768, 32767);
                    expected = {16'(o), 16'(g)};
                    if ((coef[b][w][h] !== expected) || (writes[b][w][h] != 1)) begin
                        if (wrong < 8) begin
                            $display("ERROR: %s: bank %0d word %0d half %0d is %h, expected %h, %0d writes", name,
                                     b, w, h, coef[b][w][h], expected, writes[b][w][h]);
                        end
                        wrong++;
                    end
                end
            end
        end
        check(wrong == 0, $sformatf("%s: %0d coefficients differ", name, wrong));
        $display("%s: mean gain %0d, factor %0d, %0d cycles", name, mean, factor, cycles);
    endtask

    initial begin
        int seed;
        int cycles;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        for (int i = 0; i < READ_LATENCY; i++) begin
            read_valid_pipe[i] = 1'b0;
            read_pipe[i] = '0;
        end
        write_requested = 1'b0;
        late_writes = 0;
        for (int i = 0; i < PATHS; i++) begin
            path_count[i] = 0;
        end
        count_late = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // CLEAR
        for (int p = 0; p < PIXELS; p++) begin
            store[p] = {$urandom, $urandom, $urandom, $urandom};
        end
        pulse(2);
        wait_done("clear", cycles);
        for (int p = 0; p < PIXELS; p++) begin
            check(store[p] == '0, $sformatf("clear: word %0d is %h", p, store[p]));
        end
        $display("clear: %0d cycles", cycles);

        // SOLVE
        // Mixed kinds: n = 0, flat, fitted, clamped high and low, negative
        // slope and intercept, saturation and random sums.
        solve_band("mixed", 0, -1);
        step = 9'd100;
        solve_band("step 100", 9, -1);
        step = 9'd0;
        det_thr = 16'd0;
        solve_band("step 0, no ridge", 4, -1);
        step = 9'd300;
        det_thr = 16'hffff;
        solve_band("step 300, largest ridge", 7, -1);
        step = 9'd256;
        det_thr = 16'd1024;
        solve_band("flat", 2, 1);
        grant_percent = 100;
        solve_band("fitted, free port", 5, 7);
        grant_percent = 70;

        // FREEZE
        // Freeze is raised three times in mid-band, and no write may start while it is high.
        band = 4'd3;
        prepare_band(3, -1);
        pulse(0);
        for (int i = 0; i < 3; i++) begin
            repeat (20000 + $urandom_range(5000)) @(negedge clk);
            freeze = 1'b1;
            repeat (3000) @(negedge clk);
            freeze = 1'b0;
        end
        wait_done("freeze", cycles);
        check_band("freeze", 3, 0, PIXELS - 1);
        $display("freeze: %0d cycles", cycles);

        // ABORT
        // After an abort at most the write already requested lands, and the
        // solver goes idle at once.
        band = 4'd6;
        prepare_band(6, 7);
        pulse(0);
        repeat (30000) @(negedge clk);
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        count_late = 1'b1;
        repeat (10) @(negedge clk);
        check(!busy, "abort: still busy after ten cycles");
        repeat (100) @(negedge clk);
        check(late_writes == 0, $sformatf("abort: %0d writes started after the abort", late_writes));
        count_late = 1'b0;
        begin
            int written;
            int stored;
            written = 0;
            stored = 0;
            for (int p = 0; p < PIXELS; p++) begin
                if (writes[pixel_bank(6, p)][pixel_word(6, p)][p % 2] != 0) begin
                    written = p + 1;
                end
            end
            check_band("abort", 6, 0, written - 1);
            $display("abort: %0d pixels updated before the abort", written);
        end

        // Abort while frozen before a write.
        band = 4'd1;
        prepare_band(1, 7);
        freeze = 1'b1;
        pulse(0);
        repeat (500) @(negedge clk);
        check(busy && !coef_we, "frozen solve is not waiting");
        abort = 1'b1;
        @(negedge clk);
        abort = 1'b0;
        freeze = 1'b0;
        repeat (10) @(negedge clk);
        check(!busy, "abort while frozen: still busy");
        begin
            int written;
            written = 0;
            for (int p = 0; p < PIXELS; p++) begin
                written += writes[pixel_bank(1, p)][pixel_word(1, p)][p % 2];
            end
            check(written == 0, $sformatf("abort while frozen: %0d writes", written));
        end

        // A full band after the aborts.
        solve_band("after abort", 8, -1);

        for (int i = 0; i < PATHS; i++) begin
            check(path_count[i] > 0, $sformatf("path %0d of the fit never taken", i));
        end
        $display("paths: offset only %0d, slope high %0d, slope low %0d, negative intercept %0d, gain saturated %0d, offset high %0d, offset low %0d",
                 path_count[0], path_count[1], path_count[2], path_count[3], path_count[4], path_count[5], path_count[6]);

        // NORMALIZATION
        normalize("normalize", 2);
        normalize("normalize, zero gains", 0);
        normalize("normalize, tiny gains", 1);

        $display("solver: %0d passed, %0d failed", checks - failures, failures);
        if (failures != 0) begin
            $fatal(1, "solver: mismatches");
        end
        $finish;
    end

endmodule
