`timescale 1ns/1ps

module seq_tb;

    localparam int FRAME_CYCLES = 400;
    localparam int FV_CYCLES = 300;
    localparam int CORR_CYCLES = 30;
    localparam int ACCUM_CYCLES = 25;
    localparam int SOLVE_CYCLES = 40;
    localparam int CLEAR_CYCLES = 20;
    localparam int INIT_CYCLES = 24;
    localparam int BIST_CYCLES = 60;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5.714 clk = ~clk;

    // DUT
    logic        learn_en = 1'b1;
    logic        freeze = 1'b0;
    logic        norm_en = 1'b1;
    logic [3:0]  nframes = 4'd2;
    logic        bist_request = 1'b0;
    logic        bist_taken;
    logic        coef_write_req;
    logic        host_enable;
    logic        host_done = 1'b0;
    logic        port_open;
    logic        fv_level = 1'b0;
    logic        fifo_empty = 1'b1;
    logic        frame_start = 1'b0;
    logic        capture_req;
    logic        capture_abort;
    logic        capture_busy = 1'b0;
    logic        capture_done = 1'b0;
    logic        coef_init;
    logic        coef_init_busy = 1'b0;
    logic        corr_clock_en;
    logic        corr_start;
    logic        corr_abort;
    logic        corr_done = 1'b0;
    logic [1:0]  corr_code = 2'd0;
    logic        stream_owner;
    logic        accum_start;
    logic        accum_abort;
    logic        accum_done = 1'b0;
    logic        solver_clock_en;
    logic        solve_start;
    logic        norm_start;
    logic        clear_start;
    logic        solver_abort;
    logic        solver_busy = 1'b0;
    logic        solver_done = 1'b0;
    logic        sum_owner;
    logic        bist_start;
    logic        bist_busy = 1'b0;
    logic        bist_done = 1'b0;
    logic [3:0]  phase;
    logic [3:0]  band;
    logic [3:0]  band_count;
    logic [1:0]  last_code;
    logic        ev_decided;
    logic        ev_solved;

    pyr_seq u_seq (.*);

    int errors = 0;

    // REGISTER FILE STAND-IN
    logic coef_req = 1'b0;
    logic coef_we = 1'b0;

    assign coef_write_req = coef_req && coef_we;

    always @(posedge clk) begin
        if (bist_taken) begin
            bist_request <= 1'b0;
        end
        if (host_done) begin
            coef_req <= 1'b0;
        end
    end

    // VIDEO STAND-IN
    bit video_on = 1'b1;
    int frame_cycle = 0;

    always @(posedge clk) begin
        frame_cycle <= (frame_cycle == FRAME_CYCLES - 1) ? 0 : frame_cycle + 1;
        fv_level <= video_on && (frame_cycle < FV_CYCLES);
        fifo_empty <= !(video_on && ((frame_cycle < FV_CYCLES) ? (frame_cycle % 4 == 1) : (frame_cycle < FV_CYCLES + 3)));
        frame_start <= video_on && (frame_cycle == 2);
    end

    // CAPTURE STAND-IN
    int captured = 0;
    logic fv_before = 1'b0;

    always @(posedge clk) begin
        fv_before <= fv_level;
        capture_done <= 1'b0;
        if (capture_abort) begin
            capture_busy <= 1'b0;
        end else if (capture_req) begin
            capture_busy <= 1'b1;
            captured <= 0;
        end else if (capture_busy) begin
            if (frame_start) begin
                captured <= captured + 1;
            end
            if (fv_before && !fv_level && (captured == 2)) begin
                capture_busy <= 1'b0;
                capture_done <= 1'b1;
            end
        end
    end

    // STORE STAND-IN
    int init_left = 0;
    int host_left = 0;
    int host_writes = 0;
    int host_reads = 0;

    always @(posedge clk) begin
        host_done <= 1'b0;
        if (coef_init) begin
            init_left <= INIT_CYCLES;
            coef_init_busy <= 1'b1;
        end else if (init_left > 1) begin
            init_left <= init_left - 1;
        end else begin
            coef_init_busy <= 1'b0;
        end

        if (coef_req && host_enable && !coef_init_busy && !host_done) begin
            if (host_left == 3) begin
                host_done <= 1'b1;
                host_left <= 0;
                if (coef_we) begin
                    host_writes++;
                end else begin
                    host_reads++;
                end
            end else begin
                host_left <= host_left + 1;
            end
        end else begin
            host_left <= 0;
        end
    end

    // CORRELATION STAND-IN ON ITS GATED CLOCK
    logic corr_gclk;
    int   corr_left = 0;
    int   corr_starts_taken = 0;
    logic [1:0] next_code = 2'd0;

    pyr_clock_gate u_corr_gate (
        .clk         (clk),
        .enable      (corr_clock_en),
        .test_enable (1'b0),
        .gclk        (corr_gclk)
    );

    always @(posedge corr_gclk) begin
        corr_done <= 1'b0;
        if (corr_abort) begin
            corr_left <= 0;
        end else if (corr_start) begin
            corr_starts_taken++;
            corr_left <= CORR_CYCLES;
        end else if (corr_left == 1) begin
            corr_left <= 0;
            corr_done <= 1'b1;
            corr_code <= next_code;
        end else if (corr_left > 1) begin
            corr_left <= corr_left - 1;
        end
    end

    // ACCUMULATOR STAND-IN
    int accum_left = 0;

    always @(posedge clk) begin
        accum_done <= 1'b0;
        if (accum_abort) begin
            accum_left <= 0;
        end else if (accum_start) begin
            accum_left <= ACCUM_CYCLES;
        end else if (accum_left == 1) begin
            accum_left <= 0;
            accum_done <= 1'b1;
        end else if (accum_left > 1) begin
            accum_left <= accum_left - 1;
        end
    end

    // SOLVER STAND-IN ON ITS GATED CLOCK
    // A solve or normalization holds while freeze is high. An abort ends the
    // job three cycles later, as after a coefficient write in flight.
    logic  solver_gclk;
    int    solver_left = 0;
    int    abort_left = 0;
    bit    solver_writes = 1'b0;
    int    solver_starts_taken = 0;
    int    solves = 0;
    int    norms = 0;
    int    clears = 0;
    int    solved_bands[$];

    pyr_clock_gate u_solver_gate (
        .clk         (clk),
        .enable      (solver_clock_en),
        .test_enable (1'b0),
        .gclk        (solver_gclk)
    );

    always @(posedge solver_gclk) begin
        solver_done <= 1'b0;
        if (solve_start || norm_start || clear_start) begin
            solver_starts_taken++;
            solver_busy <= 1'b1;
            solver_writes <= !clear_start;
            solver_left <= clear_start ? CLEAR_CYCLES : SOLVE_CYCLES;
            if (solve_start) begin
                solves++;
                solved_bands.push_back(int'(band));
            end
            if (norm_start) begin
                norms++;
            end
            if (clear_start) begin
                clears++;
                if (!sum_owner) begin
                    $display("FAIL clear with the sum store owned by the accumulator");
                    errors++;
                end
            end
        end else if (solver_busy && (abort_left > 0)) begin
            if (abort_left == 1) begin
                solver_busy <= 1'b0;
            end
            abort_left <= abort_left - 1;
        end else if (solver_busy && solver_abort) begin
            abort_left <= 3;
        end else if (solver_busy && !(freeze && solver_writes)) begin
            if (solver_left == 1) begin
                solver_busy <= 1'b0;
                solver_done <= 1'b1;
            end
            solver_left <= solver_left - 1;
        end
    end

    // BIST STAND-IN
    int bist_left = 0;
    int bists = 0;

    always @(posedge clk) begin
        bist_done <= 1'b0;
        if (bist_start) begin
            bist_busy <= 1'b1;
            bist_left <= BIST_CYCLES;
            bists++;
        end else if (bist_left == 1) begin
            bist_left <= 0;
            bist_busy <= 1'b0;
            bist_done <= 1'b1;
        end else if (bist_left > 1) begin
            bist_left <= bist_left - 1;
        end
    end

    // CYCLE CHECKS
    int corr_starts = 0;
    int solver_starts = 0;
    int capture_reqs = 0;
    int capture_aborts = 0;
    int frame_starts = 0;
    int decided = 0;
    int solved = 0;
    int accum_dones = 0;
    int init_starts = 0;
    logic corr_clock_en_before = 1'b0;
    logic solver_clock_en_before = 1'b0;
    logic freeze_before = 1'b0;
    logic fv_level_before = 1'b0;
    logic fifo_empty_before = 1'b1;
    logic [3:0] phase_before = 4'd0;
    int phase_log[$];
    int closed_cycles = 0;

    task automatic fail(input string what);
        errors++;
        $display("FAIL at %0t: %s", $time, what);
    endtask

    always @(posedge clk) begin
        if (rst_n) begin
            if (corr_start) begin
                corr_starts++;
                if (!corr_clock_en_before) fail("corr_start without the clock enabled a cycle before");
                if (stream_owner) fail("corr_start with the streams given to the interpolation");
            end
            if (solve_start || norm_start || clear_start) begin
                solver_starts++;
                if (!solver_clock_en_before) fail("solver start without the clock enabled a cycle before");
            end
            if (accum_start) begin
                if (!stream_owner) fail("accum_start without the streams");
                if (sum_owner) fail("accum_start with the sum store owned by the solver");
            end
            if (capture_req) begin
                capture_reqs++;
                if (freeze_before) fail("capture_req while freeze");
                if (!learn_en) fail("capture_req while learn_en is low");
            end
            if (coef_init) begin
                init_starts++;
                if (!clear_start) fail("coef_init without clear_start");
            end
            if (port_open && ((phase == 4'd0) || (phase == 4'd8))) fail("port open in init or BIST");
            if (host_done && coef_we && (phase != 4'd7)) fail("host write outside phase 7");
            if (host_done && coef_we && solver_busy) fail("host write while the solver is busy");
            if (host_enable && ((phase == 4'd8) || (phase == 4'd0))) fail("host port open during the BIST or the init");
            if (!port_open) begin
                closed_cycles++;
            end else begin
                closed_cycles = 0;
            end
            if (bist_start && (closed_cycles < 16)) fail("BIST started before the port close settled");
            if (capture_abort) capture_aborts++;
            if (frame_start) frame_starts++;
            if (ev_decided) decided++;
            if (ev_solved) solved++;
            if (accum_done) accum_dones++;
            if ((phase == 4'd8) && (phase_before != 4'd8)) begin
                if (fv_level_before || !fifo_empty_before) fail("BIST taken during a frame");
            end
        end
        corr_clock_en_before <= corr_clock_en;
        solver_clock_en_before <= solver_clock_en;
        freeze_before <= freeze;
        fv_level_before <= fv_level;
        fifo_empty_before <= fifo_empty;
        phase_before <= phase;
    end

    always @(phase) begin
        if (rst_n) begin
            phase_log.push_back(int'(phase));
        end
    end

    // HELPERS
    task automatic check(input string what, input int got, input int expected);
        if (got != expected) begin
            fail($sformatf("%s: got %0d, expected %0d", what, got, expected));
        end
    endtask

    task automatic wait_phase(input int value, input int limit);
        int waited = 0;
        while (int'(phase) != value) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                $fatal(1, "seq_tb: phase %0d not reached, at %0d", value, phase);
            end
        end
    endtask

    task automatic wait_solved(input int count, input int limit);
        int waited = 0;
        while (solved < count) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                $fatal(1, "seq_tb: only %0d bands solved", solved);
            end
        end
    endtask

    task automatic wait_decided(input int count, input int limit);
        int waited = 0;
        while (decided < count) begin
            @(negedge clk);
            waited++;
            if (waited > limit) begin
                $fatal(1, "seq_tb: only %0d decisions", decided);
            end
        end
    endtask

    // Waits for the next entry to a phase with the band count one short of N, so that a step that went
    // on from there would reach N. Cycles that start from another count are let through.
    task automatic wait_phase_short_of_n(input int value, input int limit);
        int tries = 0;
        wait_phase(value, limit);
        while (int'(band_count) != int'(nframes) - 1) begin
            tries++;
            if (tries > 8) begin
                $fatal(1, "seq_tb: phase %0d never entered with band_count %0d", value, int'(nframes) - 1);
            end
            while (int'(phase) == value) @(negedge clk);
            wait_phase(value, limit);
        end
    endtask

    function automatic string log_text();
        string text = "";
        foreach (phase_log[i]) text = {text, $sformatf("%0d ", phase_log[i])};
        return text;
    endfunction

    task automatic expect_log(input string what, input string expected);
        if (log_text() != expected) begin
            fail($sformatf("%s: phases %s, expected %s", what, log_text(), expected));
        end
    endtask

    // SEQUENCE
    int accum_before;
    int solved_before;
    int writes_before;
    int reads_before;
    int captures_before;
    int aborts_before;
    int frames_before;
    int decided_before;
    int count_before;
    int norms_before;
    int solves_before;
    int waited;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // INITIALIZATION, TWO CYCLES AND A SOLVE
        wait_solved(1, 10000);
        wait_phase(1, 100);
        expect_log("first band", "1 2 3 4 1 2 3 4 5 1 ");
        check("init starts", init_starts, 1);
        check("band after the first solve", int'(band), 1);
        check("band_count after the first solve", int'(band_count), 0);
        check("first solved band", solved_bands[0], 0);

        // A REJECTED DECISION ENDS THE CYCLE
        next_code = 2'd2;
        phase_log.delete();
        accum_before = accum_dones;
        wait_phase(3, 2000);
        wait_phase(1, 500);
        expect_log("rejected cycle", "2 3 1 ");
        check("last_code", int'(last_code), 2);
        check("no accumulation after a rejection", accum_dones, accum_before);
        check("band_count after a rejection", int'(band_count), 0);
        next_code = 2'd0;

        // N IS LATCHED WHEN A BAND BECOMES ACTIVE
        wait_phase(4, 2000);
        @(negedge clk);
        nframes = 4'd4;
        solved_before = solved;
        accum_before = accum_dones;
        wait_solved(solved_before + 1, 5000);
        check("accumulations in band 1 with the old N", accum_dones - accum_before, 2);
        accum_before = accum_dones;
        wait_solved(solved_before + 2, 10000);
        check("accumulations in band 2 with the new N", accum_dones - accum_before, 4);
        nframes = 4'd2;

        // HOST READ DURING A SEARCH NEEDS NO ABORT
        wait_phase(1, 2000);
        wait_phase(3, 2000);
        reads_before = host_reads;
        coef_we = 1'b0;
        coef_req = 1'b1;
        repeat (8) @(negedge clk);
        check("host read served", host_reads - reads_before, 1);
        check("phase after a host read", int'(phase), 3);

        // NORMALIZATION AFTER BAND 9
        wait_solved(10, 40000);
        wait_phase(6, 100);
        wait_phase(1, 200);
        check("normalizations", norms, 1);
        check("band after band 9", int'(band), 0);
        check("bands in order", solved_bands[9], 9);

        // FROZEN SOLVE ABORTED BY A BIST REQUEST DURING A FRAME
        solved_before = solved;
        wait_phase(5, 10000);
        freeze = 1'b1;
        repeat (200) @(negedge clk);
        check("frozen solve holds", int'(phase), 5);
        while (!fv_level) @(negedge clk);
        phase_log.delete();
        bist_request = 1'b1;
        repeat (50) @(negedge clk);
        check("BIST waits for the frame end", int'(phase), 5);
        wait_phase(8, 2000);
        check("abort of the frozen solve", int'(solver_abort), 1);
        wait_phase(0, 2000);
        wait_phase(1, 200);
        expect_log("BIST", "8 0 1 ");
        check("BIST runs", bists, 1);
        check("frozen solve not counted as solved", solved, solved_before);
        check("init after the BIST", init_starts, 2);
        check("band after the BIST", int'(band), 0);
        captures_before = capture_reqs;
        repeat (1000) @(negedge clk);
        check("no cycle while freeze", capture_reqs, captures_before);
        freeze = 1'b0;

        // HOST WRITE DURING AN ACCUMULATION
        wait_phase(4, 3000);
        phase_log.delete();
        writes_before = host_writes;
        coef_we = 1'b1;
        coef_req = 1'b1;
        @(negedge clk);
        check("write held back", int'(host_enable), 0);
        wait_phase(1, 500);
        expect_log("host write", "7 1 ");
        check("host write made", host_writes - writes_before, 1);
        check("band_count after a host write", int'(band_count), 0);

        // HOST WRITE DURING A FROZEN SOLVE
        wait_solved(solved + 1, 10000);
        wait_phase(5, 10000);
        freeze = 1'b1;
        repeat (100) @(negedge clk);
        phase_log.delete();
        writes_before = host_writes;
        solved_before = solved;
        coef_we = 1'b1;
        coef_req = 1'b1;
        wait_phase(1, 500);
        expect_log("host write in a frozen solve", "7 1 ");
        check("host write made in a frozen solve", host_writes - writes_before, 1);
        check("frozen solve not finished", solved, solved_before);
        freeze = 1'b0;

        // LEARN_EN CLEARED WHILE THE CAPTURE WAITS
        wait_phase(1, 3000);
        while (!capture_busy) @(negedge clk);
        learn_en = 1'b0;
        repeat (3) @(negedge clk);
        check("capture dropped", int'(capture_busy), 0);
        check("phase after learn_en cleared", int'(phase), 1);
        captures_before = capture_reqs;
        repeat (1500) @(negedge clk);
        check("no cycle while learn_en is low", capture_reqs, captures_before);

        // HOST READ HELD DURING THE BIST AND THE INIT
        while (fv_level) @(negedge clk);
        bist_request = 1'b1;
        wait_phase(8, 200);
        while (!bist_busy) @(negedge clk);
        reads_before = host_reads;
        coef_we = 1'b0;
        coef_req = 1'b1;
        wait_phase(0, 500);
        check("no host read during the BIST", host_reads, reads_before);
        wait_phase(1, 200);
        repeat (8) @(negedge clk);
        check("host read after the init", host_reads - reads_before, 1);

        // FREEZE DROPS AN ARMED CAPTURE
        // learn_en is set just after a frame start, so that the armed capture waits most of a frame.
        while (frame_cycle != 10) @(negedge clk);
        learn_en = 1'b1;
        repeat (4) @(negedge clk);
        check("phase with the capture armed", int'(phase), 1);
        check("capture armed", int'(capture_busy), 1);
        phase_log.delete();
        aborts_before = capture_aborts;
        captures_before = capture_reqs;
        decided_before = decided;
        count_before = int'(band_count);
        frames_before = frame_starts;

        // three frame starts under freeze
        freeze = 1'b1;
        while (frame_starts < frames_before + 3) @(negedge clk);
        repeat (20) @(negedge clk);
        expect_log("three frame starts under freeze", "");
        check("capture aborts under freeze", capture_aborts - aborts_before, 1);
        check("capture busy under freeze", int'(capture_busy), 0);
        check("capture requests under freeze", capture_reqs, captures_before);
        check("decisions under freeze", decided, decided_before);
        check("band_count under freeze", int'(band_count), count_before);

        // next cycle once freeze falls
        freeze = 1'b0;
        repeat (3) @(negedge clk);
        check("capture request after freeze fell", capture_reqs - captures_before, 1);
        wait_phase(2, 2 * FRAME_CYCLES);
        wait_phase(3, 3 * FRAME_CYCLES);
        wait_decided(decided + 1, 200);
        wait_phase(1, 500);

        // LEARN_EN CLEARED IN A SEARCH THAT WILL BE ACCEPTED
        wait_phase_short_of_n(3, 4 * FRAME_CYCLES);
        learn_en = 1'b0;
        phase_log.delete();
        decided_before = decided;
        accum_before = accum_dones;
        solved_before = solved;
        solves_before = solves;
        count_before = int'(band_count);
        captures_before = capture_reqs;
        wait_decided(decided_before + 1, 200);
        repeat (2 * FRAME_CYCLES) @(negedge clk);
        expect_log("learn_en cleared in the search", "1 ");
        check("decision code with learn_en cleared in the search", int'(last_code), 0);
        check("accumulations after learn_en cleared in the search", accum_dones, accum_before);
        check("band_count after learn_en cleared in the search", int'(band_count), count_before);
        check("solves after learn_en cleared in the search", solves, solves_before);
        check("bands solved after learn_en cleared in the search", solved, solved_before);
        check("capture requests with learn_en low", capture_reqs, captures_before);

        // LEARN_EN CLEARED IN THE ACCUMULATION THAT BRINGS THE COUNT TO N
        learn_en = 1'b1;
        wait_phase_short_of_n(4, 4 * FRAME_CYCLES);
        learn_en = 1'b0;
        phase_log.delete();
        accum_before = accum_dones;
        solved_before = solved;
        solves_before = solves;
        captures_before = capture_reqs;
        waited = 0;
        while (accum_dones == accum_before && waited < 2 * ACCUM_CYCLES) begin
            @(negedge clk);
            waited++;
        end
        repeat (2 * FRAME_CYCLES) @(negedge clk);
        expect_log("learn_en cleared in the last accumulation", "1 ");
        check("accumulation finished after learn_en cleared", accum_dones - accum_before, 1);
        check("band_count after the last accumulation", int'(band_count), int'(nframes));
        check("solves after learn_en cleared in the last accumulation", solves, solves_before);
        check("bands solved after learn_en cleared in the last accumulation", solved, solved_before);
        check("capture requests with learn_en low", capture_reqs, captures_before);

        // LEARN_EN CLEARED IN THE SOLVE OF BAND 9
        learn_en = 1'b1;
        waited = 0;
        while (!((band == 4'd9) && (int'(phase) == 5))) begin
            @(negedge clk);
            waited++;
            if (waited > 60000) begin
                $fatal(1, "seq_tb: no solve of band 9, at band %0d phase %0d", band, phase);
            end
        end
        learn_en = 1'b0;
        phase_log.delete();
        solved_before = solved;
        norms_before = norms;
        captures_before = capture_reqs;
        wait_solved(solved_before + 1, 4 * SOLVE_CYCLES);
        repeat (2 * FRAME_CYCLES) @(negedge clk);
        expect_log("learn_en cleared in the solve of band 9", "1 ");
        check("band after the solve of band 9", int'(band), 0);
        check("band_count after the solve of band 9", int'(band_count), 0);
        check("normalizations after learn_en cleared in the solve of band 9", norms, norms_before);
        check("capture requests with learn_en low", capture_reqs, captures_before);

        // N = 15 WITH LEARN_EN CLEARED IN THE FIFTEENTH ACCUMULATION
        // A BIST makes band 0 active again, so that it latches N = 15.
        nframes = 4'd15;
        while (fv_level) @(negedge clk);
        bist_request = 1'b1;
        wait_phase(8, 200);
        wait_phase(0, 4 * BIST_CYCLES);
        wait_phase(1, 200);
        check("band with N = 15", int'(band), 0);
        check("band_count with N = 15", int'(band_count), 0);

        // fourteen accumulations
        learn_en = 1'b1;
        solved_before = solved;
        accum_before = accum_dones;
        waited = 0;
        while (int'(band_count) != 14) begin
            @(negedge clk);
            waited++;
            if (waited > 60 * FRAME_CYCLES) begin
                $fatal(1, "seq_tb: band_count %0d after %0d accumulations at N = 15", band_count,
                       accum_dones - accum_before);
            end
        end
        check("accumulations before the fifteenth", accum_dones - accum_before, 14);

        // fifteenth accumulation
        wait_phase(4, 6 * FRAME_CYCLES);
        learn_en = 1'b0;
        check("band_count in the fifteenth accumulation", int'(band_count), 14);
        repeat (8000) @(negedge clk);
        check("accumulations with learn_en cleared in the fifteenth", accum_dones - accum_before, 15);
        check("band_count after the fifteenth accumulation", int'(band_count), 15);
        check("phase after the fifteenth accumulation", int'(phase), 1);
        check("bands solved with the count held at N = 15", solved, solved_before);

        // The sixteenth accumulation finds the count at N and must solve band 0.
        learn_en = 1'b1;
        phase_log.delete();
        solves_before = solves;
        waited = 0;
        while (accum_dones - accum_before < 16) begin
            @(negedge clk);
            waited++;
            if (waited > 6 * FRAME_CYCLES) begin
                $fatal(1, "seq_tb: no sixteenth accumulation at N = 15");
            end
        end
        wait_phase(1, 4 * SOLVE_CYCLES);
        repeat (4) @(negedge clk);
        expect_log("sixteenth accumulation at N = 15", "2 3 4 5 1 ");
        check("solves after the sixteenth accumulation at N = 15", solves - solves_before, 1);
        check("bands solved after the sixteenth accumulation at N = 15", solved - solved_before, 1);
        if (solves > solves_before) begin
            check("solved band at N = 15", solved_bands[solved_bands.size() - 1], 0);
        end
        check("band after the solve at N = 15", int'(band), 1);
        check("band_count after the solve at N = 15", int'(band_count), 0);
        nframes = 4'd2;

        // GATED CLOCKS SAW EVERY START
        check("corr starts taken", corr_starts_taken, corr_starts);
        check("solver starts taken", solver_starts_taken, solver_starts);
        check("decisions", decided, corr_starts);
        check("clears", clears, init_starts + 2);

        if (errors != 0) begin
            $fatal(1, "seq_tb: %0d errors", errors);
        end
        $display("seq_tb PASS: %0d searches, %0d solves, %0d bands solved", corr_starts, solves, solved);
        $finish;
    end

    initial begin
        #20ms;
        $fatal(1, "seq_tb: watchdog");
    end

endmodule
