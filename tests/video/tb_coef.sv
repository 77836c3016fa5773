module tb_coef;

    localparam int CLK_HALF_PS = 5714;
    localparam int WORDS = 1920;
    localparam logic [31:0] INIT_HALF = 32'h0000_4000;

    // CLOCK AND RESET
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    int   cycle = 0;

    always #(CLK_HALF_PS) clk = ~clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // DEVICE UNDER TEST
    logic        corr_rd = 1'b0;
    logic [2:0]  corr_bank = '0;
    logic [10:0] corr_word = '0;
    logic        corr_half = 1'b0;
    logic [31:0] corr_data;
    logic        sol_req = 1'b0;
    logic        sol_we = 1'b0;
    logic [2:0]  sol_bank = '0;
    logic [10:0] sol_word = '0;
    logic        sol_half = 1'b0;
    logic [31:0] sol_wdata = '0;
    logic        sol_gnt;
    logic        sol_rvalid;
    logic [31:0] sol_rdata;
    logic        host_req = 1'b0;
    logic        host_we = 1'b0;
    logic [6:0]  host_row = '0;
    logic [7:0]  host_col = '0;
    logic [31:0] host_wdata = '0;
    logic        host_done;
    logic [31:0] host_rdata;
    logic        init_start = 1'b0;
    logic        init_busy;

    logic [4:0]        bank_men;
    logic [4:0]        bank_wen;
    logic [4:0][10:0]  bank_addr;
    logic [4:0][63:0]  bank_din;
    logic [4:0][63:0]  bank_bm;
    logic [4:0][63:0]  bank_rdata;

    pyr_coef dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .corr_rd    (corr_rd),
        .corr_bank  (corr_bank),
        .corr_word  (corr_word),
        .corr_half  (corr_half),
        .corr_data  (corr_data),
        .sol_req    (sol_req),
        .sol_we     (sol_we),
        .sol_bank   (sol_bank),
        .sol_word   (sol_word),
        .sol_half   (sol_half),
        .sol_wdata  (sol_wdata),
        .sol_gnt    (sol_gnt),
        .sol_rvalid (sol_rvalid),
        .sol_rdata  (sol_rdata),
        .host_req   (host_req),
        .host_we    (host_we),
        .host_row   (host_row),
        .host_col   (host_col),
        .host_wdata (host_wdata),
        .host_done  (host_done),
        .host_rdata (host_rdata),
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
            .bist_fail   ()
        );
    end

    function automatic logic [63:0] peek(input int bank, input int word);
        case (bank)
            0: return g_bank[0].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
            1: return g_bank[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
            2: return g_bank[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
            3: return g_bank[3].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
            default: return g_bank[4].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
        endcase
    endfunction

    // REFERENCE
    logic [31:0] shadow[5][WORDS][2];
    int          errors = 0;
    int          checks = 0;

    task automatic fail(input string what);
        errors++;
        if (errors < 20) begin
            $display("FAIL tb_coef: %s (cycle %0d)", what, cycle);
        end
    endtask

    function automatic int host_bank(input int row);
        return row % 5;
    endfunction

    function automatic int host_word(input int row, input int col);
        return (row / 5) * 80 + col / 2;
    endfunction

    // TRAFFIC SETTINGS, in percent of cycles
    int  corr_rate = 0;
    int  sol_rate = 0;
    int  host_rate = 0;
    bit  host_full_map = 1'b0;
    int  host_map_index = 0;

    // CORRECTION PORT
    typedef struct {
        int          due;
        logic [31:0] value;
    } timed_t;

    timed_t corr_expect[$];
    int     corr_reads = 0;

    always @(negedge clk) begin
        corr_rd <= ($urandom_range(99) < corr_rate);
        corr_bank <= 3'($urandom_range(4));
        corr_word <= 11'($urandom_range(WORDS - 1));
        corr_half <= 1'($urandom_range(1));
    end

    always @(posedge clk) begin
        if (corr_rd && rst_n && !init_busy) begin
            corr_expect.push_back('{cycle + 4, shadow[corr_bank][corr_word][corr_half]});
            corr_reads++;
        end
        if (corr_expect.size() != 0 && corr_expect[0].due == cycle) begin
            checks++;
            if (corr_data != corr_expect[0].value) begin
                fail($sformatf("correction read %h, expected %h", corr_data, corr_expect[0].value));
            end
            void'(corr_expect.pop_front());
        end
    end

    // SOLVER PORT
    logic [31:0] sol_expect[$];
    int          sol_reads = 0;
    int          sol_writes = 0;
    int          sol_blocked = 0;

    always @(negedge clk) begin
        if (!sol_req && $urandom_range(99) < sol_rate) begin
            sol_req <= 1'b1;
            sol_we <= 1'($urandom_range(1));
            sol_bank <= 3'($urandom_range(4));
            sol_word <= 11'($urandom_range(WORDS - 1));
            sol_half <= 1'($urandom_range(1));
            sol_wdata <= $urandom();
        end
    end

    always @(posedge clk) begin
        if (sol_req && rst_n) begin
            checks++;
            if (init_busy || (corr_rd && corr_bank == sol_bank)) begin
                if (sol_gnt) begin
                    fail("solver granted against the correction or the initialization");
                end
                if (!init_busy) begin
                    sol_blocked++;
                end
            end else if (!sol_gnt) begin
                fail("solver not granted on a free bank");
            end
        end
        if (sol_req && sol_gnt) begin
            if (sol_we) begin
                shadow[sol_bank][sol_word][sol_half] = sol_wdata;
                sol_writes++;
            end else begin
                sol_expect.push_back(shadow[sol_bank][sol_word][sol_half]);
                sol_reads++;
            end
            sol_req <= 1'b0;
        end
        if (sol_rvalid) begin
            checks++;
            if (sol_expect.size() == 0) begin
                fail("solver data without a read");
            end else begin
                if (sol_rdata != sol_expect[0]) begin
                    fail($sformatf("solver read %h, expected %h", sol_rdata, sol_expect[0]));
                end
                void'(sol_expect.pop_front());
            end
        end
    end

    // HOST PORT
    logic        host_has_expect = 1'b0;
    logic [31:0] host_expect = '0;
    int          host_grants = 0;
    int          host_reads = 0;
    int          host_writes = 0;
    int          host_blocked = 0;
    int          host_requests = 0;

    always @(negedge clk) begin
        if (!host_req && rst_n && (host_full_map || $urandom_range(99) < host_rate)) begin
            host_req <= 1'b1;
            host_grants = 0;
            host_requests++;
            if (host_full_map) begin
                host_we <= 1'b1;
                host_row <= 7'(host_map_index / 160);
                host_col <= 8'(host_map_index % 160);
                host_wdata <= {16'(host_map_index), 16'hc000 ^ 16'(host_map_index)};
            end else begin
                host_we <= 1'($urandom_range(1));
                host_row <= 7'($urandom_range(119));
                host_col <= 8'($urandom_range(159));
                host_wdata <= $urandom();
            end
        end
    end

    always @(posedge clk) begin
        if (dut.host_gnt) begin
            host_grants++;
            checks++;
            if (init_busy || (corr_rd && corr_bank == 3'(host_bank(host_row))) || (sol_req && sol_bank == 3'(host_bank(host_row)))) begin
                fail("host granted against a higher priority request");
            end
            if (host_we) begin
                shadow[host_bank(host_row)][host_word(host_row, host_col)][host_col % 2] = host_wdata;
                host_writes++;
            end else begin
                host_expect = shadow[host_bank(host_row)][host_word(host_row, host_col)][host_col % 2];
                host_has_expect = 1'b1;
                host_reads++;
            end
        end else if (host_req && dut.host_req_q && dut.host_pipe_q == '0 && !init_busy) begin
            host_blocked++;
        end
        if (host_done) begin
            checks++;
            if (!host_req) begin
                fail("host done without a request");
            end
            if (host_grants != 1) begin
                fail($sformatf("host request served %0d times", host_grants));
            end
            if (!host_we) begin
                if (!host_has_expect || host_rdata != host_expect) begin
                    fail($sformatf("host read %h, expected %h", host_rdata, host_expect));
                end
            end
            host_has_expect = 1'b0;
            host_req <= 1'b0;
            if (host_full_map) begin
                host_map_index++;
            end
        end
    end

    // CHECKS ON THE ARRAYS
    task automatic check_arrays(input string what);
        int bad = 0;
        for (int bank = 0; bank < 5; bank++) begin
            for (int word = 0; word < WORDS; word++) begin
                checks++;
                if (peek(bank, word) != {shadow[bank][word][1], shadow[bank][word][0]}) begin
                    bad++;
                    if (bad < 5) begin
                        fail($sformatf("%s: bank %0d word %0d holds %h, expected %h", what, bank, word,
                                       peek(bank, word), {shadow[bank][word][1], shadow[bank][word][0]}));
                    end
                end
            end
        end
        if (bad != 0) begin
            fail($sformatf("%s: %0d words wrong", what, bad));
        end
    endtask

    task automatic run_init;
        int busy_cycles = 0;
        @(negedge clk);
        init_start = 1'b1;
        @(negedge clk);
        init_start = 1'b0;
        while (init_busy) begin
            busy_cycles++;
            @(negedge clk);
        end
        checks++;
        if (busy_cycles != WORDS) begin
            fail($sformatf("initialization took %0d cycles", busy_cycles));
        end
        for (int bank = 0; bank < 5; bank++) begin
            for (int word = 0; word < WORDS; word++) begin
                shadow[bank][word][0] = INIT_HALF;
                shadow[bank][word][1] = INIT_HALF;
            end
        end
    endtask

    task automatic quiesce;
        corr_rate = 0;
        sol_rate = 0;
        host_rate = 0;
        host_full_map = 1'b0;
        while (sol_req || host_req) begin
            @(negedge clk);
        end
        repeat (8) @(negedge clk);
    endtask

    // TESTS
    initial begin
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // initialization with waiting requests
        sol_rate = 100;
        host_rate = 100;
        run_init();
        quiesce();
        check_arrays("after initialization");

        // host map of every pixel
        host_full_map = 1'b1;
        while (host_map_index < 120 * 160) begin
            @(negedge clk);
        end
        quiesce();
        check_arrays("host map");

        // mixed traffic
        corr_rate = 60;
        sol_rate = 40;
        host_rate = 30;
        repeat (30000) @(negedge clk);
        quiesce();
        check_arrays("mixed traffic");

        // correction on every cycle
        corr_rate = 100;
        sol_rate = 50;
        host_rate = 50;
        repeat (5000) @(negedge clk);
        quiesce();

        // initialization in mid-traffic
        corr_rate = 25;
        sol_rate = 30;
        host_rate = 30;
        repeat (500) @(negedge clk);
        run_init();
        quiesce();
        check_arrays("second initialization");

        // reset in mid-traffic
        // Solver and host stop first, because a write caught by the reset would leave the reference behind.
        corr_rate = 60;
        sol_rate = 30;
        repeat (300) @(negedge clk);
        sol_rate = 0;
        while (sol_req || host_req) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
        #3000;
        rst_n = 1'b0;
        corr_rate = 0;
        sol_rate = 0;
        host_rate = 0;
        sol_req = 1'b0;
        host_req = 1'b0;
        corr_expect.delete();
        sol_expect.delete();
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        corr_rate = 100;
        repeat (50) @(negedge clk);
        quiesce();
        check_arrays("after reset");

        checks++;
        if (corr_reads == 0 || sol_reads == 0 || sol_writes == 0 || host_reads == 0 || host_writes == 0 ||
            sol_blocked == 0 || host_blocked == 0) begin
            fail("a kind of access was never exercised");
        end
        if (errors != 0) begin
            $fatal(1, "FAIL tb_coef: %0d errors", errors);
        end
        $display("PASS tb_coef: %0d checks; reads %0d correction, %0d solver, %0d host; writes %0d solver, %0d host; waits %0d solver, %0d host",
                 checks, corr_reads, sol_reads, host_reads, sol_writes, host_writes, sol_blocked, host_blocked);
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "FAIL tb_coef: timeout");
    end

endmodule
