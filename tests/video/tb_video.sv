module tb_video;

    localparam int CLK_HALF_PS = 5714;
    localparam int LATENCY = 9;

    // CLOCKS AND RESETS
    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        hard_rst_n = 1'b0;
    logic        soft_rst_n = 1'b1;
    logic        reset_request_n;
    int unsigned pclk_half_ps = 25000;
    int          cycle = 0;

    always #(CLK_HALF_PS) clk = ~clk;
    always #(pclk_half_ps) pclk = ~pclk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    assign reset_request_n = hard_rst_n & soft_rst_n;

    logic dp_rst_n;
    logic prst_n;
    logic vrst_n;
    logic div_clk;
    logic vclk;

    pyr_reset_sync u_dp_reset (
        .clk       (clk),
        .rst_in_n  (reset_request_n),
        .test_mode (1'b0),
        .rst_out_n (dp_rst_n)
    );

    pyr_reset_sync u_pixel_reset (
        .clk       (pclk),
        .rst_in_n  (reset_request_n),
        .test_mode (1'b0),
        .rst_out_n (prst_n)
    );

    pyr_clock_mux u_vclk_mux (
        .a   (div_clk),
        .b   (clk),
        .sel (1'b0),
        .y   (vclk)
    );

    pyr_reset_sync u_vout_reset (
        .clk       (vclk),
        .rst_in_n  (reset_request_n),
        .test_mode (1'b0),
        .rst_out_n (vrst_n)
    );

    // VIDEO PATH
    logic [13:0] vin_data = '0;
    logic        vin_fv = 1'b0;
    logic        vin_lv = 1'b0;
    logic        port_open = 1'b0;
    logic        fifo_rd;
    logic        fifo_empty;
    logic [15:0] fifo_data;
    logic        overflow;
    logic        fv_level;
    logic [1:0]  div_phase;
    logic        coef_rd;
    logic [2:0]  coef_bank;
    logic [10:0] coef_word;
    logic        coef_half;
    logic [31:0] coef_data;
    logic        capture_req = 1'b0;
    logic        capture_abort = 1'b0;
    logic        capture_busy;
    logic        capture_done;
    logic        cap_we;
    logic        cap_slot;
    logic [6:0]  cap_row;
    logic [7:0]  cap_col;
    logic [15:0] cap_data;
    logic        frame_start;
    logic        frame_end;
    logic        frame_error;
    logic        out_lv;
    logic        out_fv;
    logic [13:0] out_pixel;
    logic [13:0] vout_data;
    logic        vout_fv;
    logic        vout_lv;
    logic        init_start = 1'b0;
    logic        init_busy;

    logic [4:0]        bank_men;
    logic [4:0]        bank_wen;
    logic [4:0][10:0]  bank_addr;
    logic [4:0][63:0]  bank_din;
    logic [4:0][63:0]  bank_bm;
    logic [4:0][63:0]  bank_rdata;

    pyr_vin u_vin (
        .pclk       (pclk),
        .prst_n     (prst_n),
        .vin_data   (vin_data),
        .vin_fv     (vin_fv),
        .vin_lv     (vin_lv),
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .port_open  (port_open),
        .fifo_rd    (fifo_rd),
        .fifo_empty (fifo_empty),
        .fifo_data  (fifo_data),
        .overflow   (overflow),
        .fv_level   (fv_level)
    );

    pyr_correct u_correct (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .fifo_empty    (fifo_empty),
        .fifo_data     (fifo_data),
        .fifo_rd       (fifo_rd),
        .div_phase     (div_phase),
        .coef_rd       (coef_rd),
        .coef_bank     (coef_bank),
        .coef_word     (coef_word),
        .coef_half     (coef_half),
        .coef_data     (coef_data),
        .capture_req   (capture_req),
        .capture_abort (capture_abort),
        .capture_busy  (capture_busy),
        .capture_done  (capture_done),
        .cap_we        (cap_we),
        .cap_slot      (cap_slot),
        .cap_row       (cap_row),
        .cap_col       (cap_col),
        .cap_data      (cap_data),
        .frame_start   (frame_start),
        .frame_end     (frame_end),
        .frame_error   (frame_error),
        .out_lv        (out_lv),
        .out_fv        (out_fv),
        .out_pixel     (out_pixel)
    );

    pyr_coef u_coef (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .corr_rd    (coef_rd),
        .corr_bank  (coef_bank),
        .corr_word  (coef_word),
        .corr_half  (coef_half),
        .corr_data  (coef_data),
        .sol_req    (1'b0),
        .sol_we     (1'b0),
        .sol_bank   (3'd0),
        .sol_word   (11'd0),
        .sol_half   (1'b0),
        .sol_wdata  (32'd0),
        .sol_gnt    (),
        .sol_rvalid (),
        .sol_rdata  (),
        .host_req   (1'b0),
        .host_we    (1'b0),
        .host_row   (7'd0),
        .host_col   (8'd0),
        .host_wdata (32'd0),
        .host_done  (),
        .host_rdata (),
        .init_start (init_start),
        .init_busy  (init_busy),
        .bank_men   (bank_men),
        .bank_wen   (bank_wen),
        .bank_addr  (bank_addr),
        .bank_din   (bank_din),
        .bank_bm    (bank_bm),
        .bank_rdata (bank_rdata)
    );

    for (genvar b = 0; b < 5; b++) begin : g_bank
        pyr_sram u_sram (
            .clk         (clk),
            .rst_n       (dp_rst_n),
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
            .bist_fail   ()
        );
    end

    pyr_vout u_vout (
        .clk       (clk),
        .rst_n     (hard_rst_n),
        .div_phase (div_phase),
        .div_clk   (div_clk),
        .vclk      (vclk),
        .vrst_n    (vrst_n),
        .out_lv    (out_lv),
        .out_fv    (out_fv),
        .out_pixel (out_pixel),
        .vout_data (vout_data),
        .vout_fv   (vout_fv),
        .vout_lv   (vout_lv)
    );

    // BOOKKEEPING
    int errors = 0;
    int checks = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 30) begin
            $display("FAIL tb_video: %s (cycle %0d)", what, cycle);
        end
    endtask

    // REFERENCE CORRECTION
    function automatic logic [29:0] correct_ref(input logic [13:0] x, input logic [15:0] gain,
                                                input logic [15:0] offset);
        longint product;
        longint rounded;
        longint sum;
        longint y;
        longint out;
        product = longint'(x) * longint'(gain);
        rounded = (product + 2048) >>> 12;
        sum = rounded + longint'($signed(offset));
        y = (sum < 0) ? 0 : ((sum > 65535) ? 65535 : sum);
        out = (y + 2) >>> 2;
        if (out > 16383) begin
            out = 16383;
        end
        return {16'(y), 14'(out)};
    endfunction

    function automatic int mix(input int a, input int b, input int c);
        int h;
        h = a * 7919 + b * 104729 + c * 1299709;
        h = h ^ (h >>> 13);
        h = h * 32'h5bd1e995;
        h = h ^ (h >>> 15);
        return h;
    endfunction

    // Coefficient set 0 is the initialized store, set 1 the test pattern.
    int coef_set = 0;

    localparam int SPECIALS = 9;
    localparam logic [13:0] SPECIAL_X[SPECIALS] = '{14'd16383, 14'd16383, 14'd16383, 14'd16383, 14'd4000,
                                                    14'd100, 14'd50, 14'd16383, 14'd1};
    localparam logic [15:0] SPECIAL_GAIN[SPECIALS] = '{16'h4000, 16'h4000, 16'h4000, 16'hff5c, 16'hff5c,
                                                       16'h2000, 16'h0000, 16'hffff, 16'h4000};
    localparam logic [15:0] SPECIAL_OFFSET[SPECIALS] = '{16'h0003, 16'h0002, 16'h0001, 16'h0000, 16'h0000,
                                                         16'h8000, 16'hffff, 16'h7fff, 16'hffff};

    function automatic logic [31:0] coef_of(input int row, input int col);
        int          h;
        logic [15:0] gain;
        logic [15:0] offset;
        if (coef_set == 0) begin
            return 32'h0000_4000;
        end
        if (row == 0 && col < SPECIALS) begin
            return {SPECIAL_OFFSET[col], SPECIAL_GAIN[col]};
        end
        h = mix(row, col, 77);
        if ((h & 15) == 0) begin
            gain = 16'(h >>> 4);
            offset = 16'(h >>> 16);
        end else begin
            gain = 16'h3000 + 16'((h >>> 4) & 16'h1fff);
            offset = 16'(((h >>> 16) & 1023) - 512);
        end
        return {offset, gain};
    endfunction

    function automatic logic [13:0] pixel_of(input int frame, input int row, input int col);
        if (frame > 1 && row == 0 && col < SPECIALS) begin
            return SPECIAL_X[col];
        end
        return 14'(mix(frame, row, col) >>> 3);
    endfunction

    task automatic load_coefficients;
        logic [63:0] word;
        for (int row = 0; row < 120; row++) begin
            for (int col = 0; col < 160; col += 2) begin
                word = {coef_of(row, col + 1), coef_of(row, col)};
                case (row % 5)
                    0: g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(row / 5) * 80 + col / 2] = word;
                    1: g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(row / 5) * 80 + col / 2] = word;
                    2: g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(row / 5) * 80 + col / 2] = word;
                    3: g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(row / 5) * 80 + col / 2] = word;
                    default: g_bank[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[(row / 5) * 80 + col / 2] = word;
                endcase
            end
        end
    endtask

    // EXPECTED STREAMS
    typedef struct {
        int          row;
        int          col;
        logic [13:0] x;
        logic [13:0] out;
    } pixel_t;

    typedef struct {
        logic        slot;
        int          row;
        int          col;
        logic [15:0] y;
    } capture_t;

    typedef struct {
        int          cycle;
        logic [13:0] x;
    } pop_t;

    pixel_t   out_expect[$];
    capture_t cap_expect[$];
    pop_t     pops[$];
    bit       expecting = 1'b1;

    // CAMERA
    task automatic drive(input logic fv, input logic lv, input logic [13:0] value);
        @(posedge pclk);
        #5000;
        vin_fv = fv;
        vin_lv = lv;
        vin_data = value;
    endtask

    // A negative slot means no capture. Lines up to cap_last_line are captured.
    task automatic send_frame(input int frame, input int lines, input int long_line, input int slot,
                              input int cap_last_line);
        logic [31:0] coef;
        logic [29:0] result;
        logic [13:0] x;
        int          length;
        for (int row = 0; row < lines; row++) begin
            length = (row == long_line) ? 165 : 160;
            for (int col = 0; col < length; col++) begin
                x = pixel_of(frame, row, col);
                drive(1'b1, 1'b1, x);
                if (expecting && col < 160 && row < 120) begin
                    coef = coef_of(row, col);
                    result = correct_ref(x, coef[15:0], coef[31:16]);
                    out_expect.push_back('{row, col, x, result[13:0]});
                    if (slot >= 0 && row <= cap_last_line) begin
                        cap_expect.push_back('{slot[0], row, col, result[29:14]});
                    end
                end
            end
            drive(1'b1, 1'b0, 14'h2aaa);
        end
        drive(1'b0, 1'b0, 14'h0);
        drive(1'b0, 1'b0, 14'h0);
    endtask

    // FIFO READS
    always @(posedge clk) begin
        if (coef_rd) begin
            checks++;
            if (!fifo_rd) begin
                fail("coefficient read without a FIFO read");
            end
            pops.push_back('{cycle, fifo_data[13:0]});
        end
    end

    // OUTPUT REGISTER TIMING
    // out_* may only change at the edge that ends a cycle with div_phase 0.
    logic [15:0] out_before;
    logic [1:0]  phase_before;

    always @(posedge clk) begin
        out_before = {out_lv, out_fv, out_pixel};
        phase_before = div_phase;
        #100;
        if ({out_lv, out_fv, out_pixel} != out_before && phase_before != 2'd0 && dp_rst_n) begin
            fail($sformatf("output register changed after phase %0d", phase_before));
        end
    end

    // OUTPUT SLOTS
    bit fv_exact = 1'b1;
    bit in_frame = 1'b0;
    bit fv_low_seen = 1'b1;
    int last_row = -1;
    int last_col = -1;
    int gap = 0;
    int line_gaps = 0;
    int gap_min = 1 << 30;
    int gap_max = 0;
    int line_gap_min = 1 << 30;
    int line_gap_max = 0;
    int slots_out = 0;
    int latency_checked = 0;

    task automatic reset_pattern;
        gap_min = 1 << 30;
        gap_max = 0;
        line_gap_min = 1 << 30;
        line_gap_max = 0;
    endtask

    always @(posedge vclk) begin
        #200;
        if (vrst_n && hard_rst_n) begin
            if (vout_lv) begin
                slots_out++;
                checks++;
                if (out_expect.size() == 0) begin
                    fail($sformatf("pixel %h with nothing expected", vout_data));
                end else begin
                    if (vout_data != out_expect[0].out) begin
                        fail($sformatf("pixel (%0d, %0d) x %0d: out %0d, expected %0d", out_expect[0].row,
                                       out_expect[0].col, out_expect[0].x, vout_data, out_expect[0].out));
                    end
                    if (!vout_fv) begin
                        fail("vout_fv low in a pixel slot");
                    end

                    // latency from the FIFO read
                    if (pops.size() == 0) begin
                        fail("pixel out without a FIFO read");
                    end else begin
                        if (cycle - pops[0].cycle != LATENCY || pops[0].x != out_expect[0].x) begin
                            fail($sformatf("pixel read in cycle %0d left in cycle %0d", pops[0].cycle, cycle));
                        end
                        latency_checked++;
                        void'(pops.pop_front());
                    end

                    // frame valid around frame starts and ends
                    if (out_expect[0].row == 0 && out_expect[0].col == 0) begin
                        if (!fv_low_seen) begin
                            fail("frame start without vout_fv low before it");
                        end
                        in_frame = 1'b1;
                        fv_low_seen = 1'b0;
                    end
                    if (out_expect[0].row == 119 && out_expect[0].col == 159) begin
                        in_frame = 1'b0;
                    end

                    // empty slots within a line
                    if (out_expect[0].row == last_row && out_expect[0].col == last_col + 1) begin
                        gap_min = (gap < gap_min) ? gap : gap_min;
                        gap_max = (gap > gap_max) ? gap : gap_max;
                        line_gaps += gap;
                    end
                    if (out_expect[0].col == 159) begin
                        line_gap_min = (line_gaps < line_gap_min) ? line_gaps : line_gap_min;
                        line_gap_max = (line_gaps > line_gap_max) ? line_gaps : line_gap_max;
                    end
                    if (out_expect[0].col == 0) begin
                        line_gaps = 0;
                    end
                    last_row = out_expect[0].row;
                    last_col = out_expect[0].col;
                    void'(out_expect.pop_front());
                end
                gap = 0;
            end else begin
                gap++;
                checks++;
                if (vout_data != 14'd0) begin
                    fail("vout_data not zero in an empty slot");
                end
                if (fv_exact && vout_fv != in_frame) begin
                    fail($sformatf("vout_fv %b in an empty slot, expected %b", vout_fv, in_frame));
                end
                if (!vout_fv) begin
                    fv_low_seen = 1'b1;
                end
            end
        end
    end

    // CAPTURE WRITES
    int cap_count = 0;
    int last_cap_cycle = 0;
    int done_count = 0;
    int abort_cycle = -1;

    always @(posedge clk) begin
        if (cap_we) begin
            cap_count++;
            last_cap_cycle = cycle;
            checks++;
            if (abort_cycle >= 0) begin
                fail("capture write after the abort");
            end else if (cap_expect.size() == 0) begin
                fail($sformatf("capture write (%0d, %0d) slot %0d not expected", cap_row, cap_col, cap_slot));
            end else begin
                if ({cap_slot, cap_row, cap_col, cap_data} !=
                    {cap_expect[0].slot, 7'(cap_expect[0].row), 8'(cap_expect[0].col), cap_expect[0].y}) begin
                    fail($sformatf("capture (%0d, %0d) slot %0d y %0d, expected (%0d, %0d) slot %0d y %0d",
                                   cap_row, cap_col, cap_slot, cap_data, cap_expect[0].row, cap_expect[0].col,
                                   cap_expect[0].slot, cap_expect[0].y));
                end
                void'(cap_expect.pop_front());
            end
        end
        if (capture_done) begin
            done_count++;
            checks++;
            if (cycle != last_cap_cycle + 1 || cap_expect.size() != 0 || capture_busy) begin
                fail("capture done out of place");
            end
        end
    end

    // FRAME EVENTS
    int starts = 0;
    int ends = 0;
    int frame_errors = 0;
    int overflows = 0;

    always @(posedge clk) begin
        starts += int'(frame_start);
        ends += int'(frame_end);
        frame_errors += int'(frame_error);
        overflows += int'(overflow);
    end

    task automatic expect_count(input string what, input int value, input int wanted);
        checks++;
        if (value != wanted) begin
            fail($sformatf("%s: %0d, expected %0d", what, value, wanted));
        end
    endtask

    task automatic settle;
        repeat (200) @(posedge clk);
        checks++;
        if (out_expect.size() != 0) begin
            fail($sformatf("%0d pixels never came out", out_expect.size()));
            out_expect.delete();
        end
    endtask

    task automatic initialize;
        @(negedge clk);
        init_start = 1'b1;
        @(negedge clk);
        init_start = 1'b0;
        while (init_busy) begin
            @(negedge clk);
        end
    endtask

    // REFERENCE SPOT CHECKS
    task automatic check_reference(input logic [13:0] x, input logic [15:0] gain, input logic [15:0] offset,
                                   input logic [15:0] y, input logic [13:0] out);
        checks++;
        if (correct_ref(x, gain, offset) != {y, out}) begin
            fail($sformatf("reference gives %h for x %0d", correct_ref(x, gain, offset), x));
        end
    endtask

    // TESTS
    initial begin
        check_reference(14'd16383, 16'h4000, 16'h0003, 16'd65535, 14'd16383);
        check_reference(14'd16383, 16'h4000, 16'h0002, 16'd65534, 14'd16383);
        check_reference(14'd16383, 16'h4000, 16'h0001, 16'd65533, 14'd16383);
        check_reference(14'd4000, 16'hff5c, 16'h0000, 16'd63840, 14'd15960);
        check_reference(14'd100, 16'h2000, 16'h8000, 16'd0, 14'd0);
        check_reference(14'd1, 16'h4000, 16'hffff, 16'd3, 14'd1);
        check_reference(14'd1000, 16'h4000, 16'h0000, 16'd4000, 14'd1000);

        #100000;
        hard_rst_n = 1'b1;
        repeat (10) @(negedge clk);
        initialize();
        port_open = 1'b1;

        // identity frame at 20 MHz
        send_frame(1, 120, -1, -1, 0);
        settle();
        checks++;
        if (gap_min != 0 || gap_max != 1 || line_gap_min < 13 || line_gap_max > 17) begin
            fail($sformatf("20 MHz slots: gaps %0d to %0d, %0d to %0d empty a line", gap_min, gap_max,
                           line_gap_min, line_gap_max));
        end
        $display("20 MHz input: %0d to %0d empty slots between pixels, %0d to %0d in a line of 160",
                 gap_min, gap_max, line_gap_min, line_gap_max);

        // capture of two frames
        coef_set = 1;
        load_coefficients();
        @(negedge clk);
        capture_req = 1'b1;
        @(negedge clk);
        capture_req = 1'b0;
        send_frame(2, 120, -1, 0, 119);
        send_frame(3, 120, -1, 1, 119);
        settle();
        expect_count("capture done", done_count, 1);
        expect_count("captured pixels", cap_count, 2 * 19200);

        // capture restart after a long line
        fv_exact = 1'b0;
        @(negedge clk);
        capture_req = 1'b1;
        @(negedge clk);
        capture_req = 1'b0;
        send_frame(4, 120, 3, 0, 3);
        send_frame(5, 120, -1, 0, 119);
        send_frame(6, 50, -1, 1, 49);
        settle();
        expect_count("frame errors after a long line", frame_errors, 1);

        // early frame start, then abort
        fork
            send_frame(7, 120, -1, 0, 119);
            begin
                repeat (40000) @(posedge clk);
                @(negedge clk);
                capture_abort = 1'b1;
                abort_cycle = cycle;
                cap_expect.delete();
                @(negedge clk);
                capture_abort = 1'b0;
            end
        join
        settle();
        expect_count("frame errors after an early start", frame_errors, 2);
        expect_count("capture done after the abort", done_count, 1);
        checks++;
        if (capture_busy) begin
            fail("capture still busy after the abort");
        end
        fv_exact = 1'b1;

        // soft reset in mid-frame
        fork
            send_frame(8, 120, -1, -1, 0);
            begin
                repeat (30000) @(posedge clk);
                #3000;
                soft_rst_n = 1'b0;
                port_open = 1'b0;
                expecting = 1'b0;
                #100000;
                out_expect.delete();
                pops.delete();
                in_frame = 1'b0;
                soft_rst_n = 1'b1;
                repeat (4) @(negedge clk);
                coef_set = 0;
                initialize();
                port_open = 1'b1;
            end
        join
        expecting = 1'b1;
        send_frame(9, 120, -1, -1, 0);
        settle();

        expect_count("frame starts", starts, 9);
        expect_count("frame ends", ends, 7);
        expect_count("overflows", overflows, 0);

        // chip reset in mid-frame
        fork
            send_frame(10, 120, -1, -1, 0);
            begin
                repeat (20000) @(posedge clk);
                #3000;
                hard_rst_n = 1'b0;
                port_open = 1'b0;
                expecting = 1'b0;
                #100000;
                out_expect.delete();
                pops.delete();
                in_frame = 1'b0;
                hard_rst_n = 1'b1;
                repeat (4) @(negedge clk);
                initialize();
                port_open = 1'b1;
            end
        join
        expecting = 1'b1;
        send_frame(11, 120, -1, -1, 0);
        settle();
        expect_count("frame ends after the chip reset", ends, 8);

        // three lines at 1 MHz
        pclk_half_ps = 500000;
        reset_pattern();
        send_frame(12, 3, -1, -1, 0);
        settle();
        checks++;
        if (gap_min < 20 || gap_max > 22 || line_gap_min < 3310 || line_gap_max > 3330) begin
            fail($sformatf("1 MHz slots: gaps %0d to %0d", gap_min, gap_max));
        end
        $display("1 MHz input: %0d to %0d empty slots between pixels, %0d to %0d in a line of 160",
                 gap_min, gap_max, line_gap_min, line_gap_max);

        if (errors != 0) begin
            $fatal(1, "FAIL tb_video: %0d errors", errors);
        end
        $display("PASS tb_video: %0d checks, %0d pixel slots, %0d latencies of %0d cycles, %0d capture writes",
                 checks, slots_out, latency_checked, LATENCY, cap_count);
        $finish;
    end

    initial begin
        #40ms;
        $fatal(1, "FAIL tb_video: timeout");
    end

endmodule
