`timescale 1ns/1ps

module bist_tb;

    localparam int LIMIT_CYCLES = 45000;
    localparam int MARCH_OPS = 2 * 2048 * 10;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5.714 clk = ~clk;

    // DUT
    logic        start = 1'b0;
    logic        busy;
    logic        done;
    logic        pass_done;
    logic        fail;
    logic [11:0] fail_map;
    logic [3:0]  first_bank;
    logic        first_valid;
    logic [11:0] bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic [10:0] bist_addr;
    logic        bist_data;
    logic        bist_cmp;
    logic        bist_expect;
    logic        bist_clear;
    logic [11:0] bank_fail;

    pyr_bist u_bist (.*);

    // BANKS
    // The functional ports stay idle, as the sequencer keeps them during a test.
    for (genvar i = 0; i < 12; i++) begin : g_bank
        logic [63:0] rdata;

        pyr_sram u_sram (
            .clk         (clk),
            .rst_n       (rst_n),
            .test_mode   (1'b0),
            .men         (1'b0),
            .wen         (1'b0),
            .addr        (11'd0),
            .din         (64'd0),
            .bm          (64'd0),
            .rdata       (rdata),
            .bist_en     (bist_en[i]),
            .bist_men    (bist_men),
            .bist_wen    (bist_wen),
            .bist_addr   (bist_addr),
            .bist_data   (bist_data),
            .bist_cmp    (bist_cmp),
            .bist_expect (bist_expect),
            .bist_clear  (bist_clear),
            .bist_fail   (bank_fail[i])
        );
    end

    // CHECKS
    int errors = 0;
    int cycle = 0;
    int op_cycles = 0;
    int reads = 0;
    int writes = 0;
    logic [11:0] en_before = '0;
    logic        men_before = 1'b0;

    task automatic check(input string what, input int got, input int expected);
        if (got != expected) begin
            errors++;
            $display("FAIL %s: got %0d, expected %0d", what, got, expected);
        end
    endtask

    // A bank whose enable changes must see no access in the cycle before
    // and the cycle after the change.
    always @(posedge clk) begin
        cycle++;
        if (bist_men) begin
            op_cycles++;
            if (bist_wen) begin
                writes++;
            end else begin
                reads++;
            end
        end
        if ((bist_en != en_before) && (bist_men || men_before)) begin
            errors++;
            $display("FAIL access next to an enable change at cycle %0d: %h -> %h", cycle, en_before, bist_en);
        end
        if (bist_men && (bist_en == 12'd0)) begin
            errors++;
            $display("FAIL access with no bank enabled at cycle %0d", cycle);
        end
        en_before <= bist_en;
        men_before <= bist_men;
    end

    // Every read is compared two cycles later, never in a clearing cycle.
    logic [1:0] read_history = '0;
    logic [1:0] expect_history = '0;
    int compares = 0;

    always @(posedge clk) begin
        if (rst_n && (bist_cmp !== read_history[1])) begin
            errors++;
            $display("FAIL compare strobe %b at cycle %0d, read two cycles back %b", bist_cmp, cycle, read_history[1]);
        end
        if (bist_cmp) begin
            compares++;
            if (bist_expect !== expect_history[1]) begin
                errors++;
                $display("FAIL expected value %b at cycle %0d", bist_expect, cycle);
            end
            if (bist_clear) begin
                errors++;
                $display("FAIL compare in a clearing cycle at cycle %0d", cycle);
            end
        end
        read_history <= {read_history[0], rst_n && bist_men && !bist_wen};
        expect_history <= {expect_history[0], rst_n && bist_data};
    end

    // RUN
    int start_cycle;
    int cycles;
    int expect_map;
    int expect_first;
    int done_pulses = 0;

    always @(posedge clk) begin
        if (done) begin
            done_pulses++;
        end
    end

    task automatic run_test(output int cycles_taken);
        @(negedge clk);
        start = 1'b1;
        start_cycle = cycle;
        @(negedge clk);
        start = 1'b0;
        check("busy after start", int'(busy), 1);
        check("pass_done cleared at start", int'(pass_done), 0);
        while (!done) begin
            @(negedge clk);
            if (cycle - start_cycle > LIMIT_CYCLES + 100) begin
                $fatal(1, "bist_tb: no done");
            end
        end
        cycles_taken = cycle - start_cycle;
        check("busy with done", int'(busy), 0);
        @(negedge clk);
        check("done is a pulse", int'(done), 0);
        check("pass_done", int'(pass_done), 1);
    endtask

    initial begin
        if (!$value$plusargs("expect_map=%h", expect_map)) begin
            expect_map = 0;
        end
        if (!$value$plusargs("expect_first=%d", expect_first)) begin
            expect_first = 0;
        end

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        run_test(cycles);
        $display("BIST cycles from start to done: %0d", cycles);
        if ((cycles > LIMIT_CYCLES) || (cycles < MARCH_OPS)) begin
            errors++;
            $display("FAIL cycle count %0d outside %0d to %0d", cycles, MARCH_OPS, LIMIT_CYCLES);
        end
        check("operation cycles", op_cycles, MARCH_OPS);
        check("reads", reads, 2 * 2048 * 5);
        check("compares", compares, 2 * 2048 * 5);
        check("writes", writes, 2 * 2048 * 5);
        check("fail", int'(fail), int'(expect_map != 0));
        check("fail_map", int'(fail_map), expect_map);
        check("first_valid", int'(first_valid), int'(expect_map != 0));
        check("first_bank", int'(first_bank), expect_map != 0 ? expect_first : 0);
        check("enables after the test", int'(bist_en), 0);

        // A second run gives the same result
        op_cycles = 0;
        run_test(cycles);
        check("second run cycles", op_cycles, MARCH_OPS);
        check("second run fail_map", int'(fail_map), expect_map);
        check("second run first_bank", int'(first_bank), expect_map != 0 ? expect_first : 0);
        check("done pulses", done_pulses, 2);

        if (errors != 0) begin
            $fatal(1, "bist_tb: %0d errors", errors);
        end
        $display("bist_tb PASS");
        $finish;
    end

endmodule
