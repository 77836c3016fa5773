module tb_accum;

    localparam int PIXELS = 1920;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         start = 1'b0;
    logic         abort = 1'b0;
    logic         busy;
    logic         done;
    logic         pix_valid;
    logic         pix_ready;
    logic [10:0]  pix_addr;
    logic [15:0]  pix_value;
    logic [15:0]  pix_target;
    logic         pix_in_range;
    logic         sum_men;
    logic         sum_wen;
    logic [10:0]  sum_addr;
    logic [127:0] sum_din;
    logic [127:0] sum_rdata;

    always #5 clk = ~clk;

    pyr_accum dut (
        .clk          (clk),
        .rst_n        (rst_n),
        .start        (start),
        .abort        (abort),
        .busy         (busy),
        .done         (done),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_addr     (pix_addr),
        .pix_value    (pix_value),
        .pix_target   (pix_target),
        .pix_in_range (pix_in_range),
        .sum_men      (sum_men),
        .sum_wen      (sum_wen),
        .sum_addr     (sum_addr),
        .sum_din      (sum_din),
        .sum_rdata    (sum_rdata)
    );

    int checks = 0;
    int failures = 0;

    function automatic void check(input bit ok, input string message);
        checks++;
        if (!ok) begin
            failures++;
            $display("ERROR: %s", message);
        end
    endfunction

    // SUM STORE MODEL
    logic [127:0] store [PIXELS];
    logic [127:0] expected [PIXELS];
    logic [127:0] macro_out;
    int           writes;

    always @(posedge clk) begin
        if (sum_men) begin
            if (sum_addr >= 11'(PIXELS)) begin
                check(1'b0, $sformatf("sum store address %0d out of range", sum_addr));
            end else if (sum_wen) begin
                store[sum_addr] <= sum_din;
                writes++;
            end else begin
                macro_out <= store[sum_addr];
            end
            if (!busy) begin
                check(1'b0, "sum store access while idle");
            end
        end
        sum_rdata <= macro_out;
    end

    // PIXEL SOURCE
    logic [10:0] list_addr [PIXELS];
    logic [15:0] list_value [PIXELS];
    logic [15:0] list_target [PIXELS];
    logic        list_in_range [PIXELS];
    int          sent;
    int          gap_percent;
    logic        offer;
    logic        source_on = 1'b0;

    assign pix_valid = source_on && (sent < PIXELS) && offer;
    assign pix_addr = list_addr[sent % PIXELS];
    assign pix_value = list_value[sent % PIXELS];
    assign pix_target = list_target[sent % PIXELS];
    assign pix_in_range = list_in_range[sent % PIXELS];

    always @(posedge clk) begin
        if (pix_valid && pix_ready) begin
            sent <= sent + 1;
        end
        if (pix_valid && !pix_ready) begin
            offer <= 1'b1;
        end else begin
            offer <= ($urandom_range(99) >= gap_percent);
        end
    end

    // REFERENCE
    function automatic logic [127:0] random_word();
        logic [127:0] word;
        int unsigned  count;
        longint       limit;
        count = $urandom_range(15);
        if ($urandom_range(3) == 0) begin
            count = 15;
        end
        limit = longint'(count) * 65535;
        word = '0;
        word[3:0] = 4'(count);
        word[23:4] = 20'($urandom % (limit + 1));
        word[43:24] = 20'($urandom % (limit + 1));
        word[79:44] = 36'(({$urandom, $urandom} & 64'hf_ffff_ffff) % (limit * 65535 + 1));
        word[115:80] = 36'(({$urandom, $urandom} & 64'hf_ffff_ffff) % (limit * 65535 + 1));
        return word;
    endfunction

    function automatic logic [127:0] update_word(logic [127:0] word, logic [15:0] value,
                                                 logic [15:0] target, logic in_range);
        logic [127:0] result;
        result = word;
        if (in_range && (word[3:0] != 4'd15)) begin
            result[3:0] = word[3:0] + 4'd1;
            result[23:4] = word[23:4] + 20'(value);
            result[43:24] = word[43:24] + 20'(target);
            result[79:44] = word[79:44] + 36'(value) * 36'(value);
            result[115:80] = word[115:80] + 36'(value) * 36'(target);
            result[127:116] = '0;
        end
        return result;
    endfunction

    task automatic prepare(input bit raster, input int repeat_percent, input int in_range_percent);
        for (int i = 0; i < PIXELS; i++) begin
            store[i] = random_word();
            expected[i] = store[i];
        end
        for (int i = 0; i < PIXELS; i++) begin
            if (raster) begin
                list_addr[i] = 11'(i);
            end else if ((i > 0) && ($urandom_range(99) < repeat_percent)) begin
                list_addr[i] = list_addr[i - 1];
            end else begin
                list_addr[i] = 11'($urandom_range(PIXELS - 1));
            end
            list_value[i] = 16'($urandom);
            list_target[i] = 16'($urandom);
            if ($urandom_range(9) == 0) begin
                list_value[i] = 16'hffff;
                list_target[i] = 16'hffff;
            end
            list_in_range[i] = ($urandom_range(99) < in_range_percent);
            expected[list_addr[i]] = update_word(expected[list_addr[i]], list_value[i],
                                                 list_target[i], list_in_range[i]);
        end
    endtask

    task automatic compare_store(input string name);
        int wrong;
        wrong = 0;
        for (int i = 0; i < PIXELS; i++) begin
            if (store[i] !== expected[i]) begin
                if (wrong < 5) begin
                    $display("ERROR: %s word %0d is %h, expected %h", name, i, store[i], expected[i]);
                end
                wrong++;
            end
        end
        check(wrong == 0, $sformatf("%s: %0d words differ", name, wrong));
    endtask

    // ONE BAND
    task automatic run_band(input string name, input int gaps, input int cycle_limit);
        int cycles;
        int done_pulses;
        gap_percent = gaps;
        sent = 0;
        writes = 0;
        @(negedge clk);
        start = 1'b1;
        source_on = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        done_pulses = 0;
        while (busy && (cycles < 20000)) begin
            @(negedge clk);
            cycles++;
            if (done) begin
                done_pulses++;
            end
        end
        source_on = 1'b0;
        repeat (4) @(negedge clk);
        check((done_pulses == 1) && (sent == PIXELS),
              $sformatf("%s: %0d done pulses, %0d pixels taken", name, done_pulses, sent));
        if (cycle_limit > 0) begin
            check(cycles <= cycle_limit, $sformatf("%s: %0d cycles, limit %0d", name, cycles, cycle_limit));
        end
        $display("%s: %0d cycles, %0d writes", name, cycles, writes);
        compare_store(name);
    endtask

    initial begin
        int seed;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        offer = 1'b0;
        sent = 0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Raster order at full rate: 3,840 cycles plus the pipeline.
        prepare(1'b1, 0, 85);
        run_band("raster", 0, 3840 + 8);

        // Random order with repeated words and a stalling source.
        prepare(1'b0, 40, 90);
        run_band("repeats", 30, 0);

        // Abort halfway, then a full band.
        prepare(1'b1, 0, 100);
        gap_percent = 0;
        sent = 0;
        @(negedge clk);
        start = 1'b1;
        source_on = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (1000) @(negedge clk);
        abort = 1'b1;
        source_on = 1'b0;
        @(negedge clk);
        abort = 1'b0;
        @(negedge clk);
        check(!busy && !sum_men, "abort: still busy or accessing the store");
        prepare(1'b1, 0, 100);
        run_band("after abort", 10, 0);

        $display("accum: %0d passed, %0d failed", checks - failures, failures);
        if (failures != 0) begin
            $fatal(1, "accum: mismatches");
        end
        $finish;
    end

endmodule
