`timescale 1ns/1ps

module regs_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5.714 clk = ~clk;

    // DUT
    logic        wr_valid = 1'b0;
    logic [6:0]  wr_addr = '0;
    logic [15:0] wr_data = '0;
    logic        rd_valid = 1'b0;
    logic [6:0]  rd_addr = '0;
    logic [15:0] rd_data;
    logic        learn_en;
    logic        freeze_bit;
    logic        norm_en;
    logic        soft_reset;
    logic        bist_request;
    logic        bist_taken = 1'b0;
    logic [3:0]  nframes;
    logic [8:0]  step;
    logic [15:0] motion_thr;
    logic [15:0] peak_thr;
    logic [15:0] det_thr;
    logic        coef_req;
    logic        coef_we;
    logic [6:0]  coef_row;
    logic [7:0]  coef_col;
    logic [31:0] coef_wdata;
    logic        coef_done = 1'b0;
    logic [31:0] coef_rdata = '0;
    logic        ev_decided = 1'b0;
    logic        ev_solved = 1'b0;
    logic        ev_bist_done = 1'b0;
    logic        ev_overflow = 1'b0;
    logic        ev_frame_error = 1'b0;
    logic        ev_frame = 1'b0;
    logic [3:0]  phase = 4'd3;
    logic [3:0]  band = 4'd7;
    logic [3:0]  band_count = 4'd2;
    logic [1:0]  last_code = 2'd1;
    logic        init_busy = 1'b1;
    logic [8:0]  shift_x = '0;
    logic [8:0]  shift_y = '0;
    logic [27:0] sad_min = '0;
    logic        bist_busy = 1'b0;
    logic        bist_done = 1'b0;
    logic        bist_fail = 1'b0;
    logic [3:0]  bist_first = '0;
    logic        bist_first_valid = 1'b0;
    logic [11:0] bist_map = '0;
    logic [2:0]  revision = 3'd2;
    logic        irq;

    pyr_regs #(.CORR_LANES(24)) u_regs (.*);

    // CHECKS
    int errors = 0;
    int soft_reset_pulses = 0;

    always @(posedge clk) begin
        if (soft_reset) begin
            soft_reset_pulses++;
        end
    end

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
        if (got !== expected) begin
            errors++;
            $display("FAIL %s: got %h, expected %h", what, got, expected);
        end
    endtask

    // BUS
    task automatic write(input logic [6:0] addr, input logic [15:0] data);
        @(negedge clk);
        wr_valid = 1'b1;
        wr_addr = addr;
        wr_data = data;
        @(negedge clk);
        wr_valid = 1'b0;
        repeat (2) @(negedge clk);
    endtask

    task automatic read(input logic [6:0] addr, output logic [15:0] data);
        @(negedge clk);
        rd_valid = 1'b1;
        rd_addr = addr;
        @(negedge clk);
        rd_valid = 1'b0;
        rd_addr = 7'h55;
        @(negedge clk);
        data = rd_data;
    endtask

    task automatic expect_reg(input string what, input logic [6:0] addr, input logic [15:0] expected);
        logic [15:0] data;
        read(addr, data);
        check(what, {16'd0, data}, {16'd0, expected});
    endtask

    task automatic pulse(ref logic signal);
        @(negedge clk);
        signal = 1'b1;
        @(negedge clk);
        signal = 1'b0;
    endtask

    // SEQUENCE
    int pulses_before;

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // RESET VALUES
        expect_reg("ID", 7'h00, 16'h5058);
        expect_reg("CTRL", 7'h01, 16'h0005);
        expect_reg("STATUS", 7'h02, 16'h0000);
        expect_reg("IRQ_EN", 7'h03, 16'h0000);
        expect_reg("NFRAMES", 7'h05, 16'h0004);
        expect_reg("STEP", 7'h06, 16'h0100);
        expect_reg("MOTION_THR", 7'h07, 16'd8);
        expect_reg("PEAK_THR", 7'h08, 16'd16);
        expect_reg("DET_THR", 7'h09, 16'd1024);
        expect_reg("SHIFT_X", 7'h0A, 16'h0000);
        expect_reg("SAD_LO", 7'h0D, 16'h0000);
        expect_reg("FRAMES", 7'h0E, 16'h0000);
        expect_reg("COEF_ADDR", 7'h10, 16'h0000);
        expect_reg("COEF_CTRL", 7'h11, 16'h8000);
        expect_reg("COEF_GAIN", 7'h12, 16'h0000);
        expect_reg("BIST_STATUS", 7'h18, 16'h0000);
        check("learn_en", learn_en, 1);
        check("norm_en", norm_en, 1);
        check("freeze_bit", freeze_bit, 0);
        check("nframes", nframes, 4);
        check("step", step, 256);
        check("irq", irq, 0);

        // STATE
        expect_reg("STATE", 7'h04, 16'h5273);

        // CTRL AND SOFT RESET
        write(7'h01, 16'h0002);
        check("learn_en off", learn_en, 0);
        check("freeze on", freeze_bit, 1);
        check("norm_en off", norm_en, 0);
        expect_reg("CTRL written", 7'h01, 16'h0002);
        pulses_before = soft_reset_pulses;
        write(7'h01, 16'h0105);
        check("soft_reset pulses", soft_reset_pulses - pulses_before, 1);
        expect_reg("CTRL after soft reset", 7'h01, 16'h0005);

        // BIST REQUEST
        write(7'h01, 16'h0305);
        check("BIST start dropped with soft reset", bist_request, 0);
        write(7'h01, 16'h0205);
        check("bist_request", bist_request, 1);
        expect_reg("CTRL with BIST pending", 7'h01, 16'h0205);
        pulse(bist_taken);
        bist_busy = 1'b1;
        check("bist_request after taken", bist_request, 0);
        expect_reg("CTRL while BIST runs", 7'h01, 16'h0205);
        write(7'h01, 16'h0205);
        check("BIST start while busy ignored", bist_request, 0);
        bist_busy = 1'b0;
        expect_reg("CTRL after BIST", 7'h01, 16'h0005);

        // STATUS AND IRQ
        pulse(ev_decided);
        pulse(ev_frame_error);
        expect_reg("STATUS two bits", 7'h02, 16'h0011);
        check("irq while disabled", irq, 0);
        write(7'h03, 16'h0010);
        check("irq enabled", irq, 1);
        write(7'h02, 16'h0010);
        check("irq after clear", irq, 0);
        expect_reg("STATUS after clear", 7'h02, 16'h0001);
        pulse(ev_solved);
        pulse(ev_bist_done);
        pulse(ev_overflow);
        expect_reg("STATUS all events", 7'h02, 16'h000F);
        write(7'h02, 16'h001F);
        expect_reg("STATUS cleared", 7'h02, 16'h0000);

        // A set in the clearing cycle wins
        @(negedge clk);
        wr_valid = 1'b1;
        wr_addr = 7'h02;
        wr_data = 16'h0002;
        ev_solved = 1'b1;
        @(negedge clk);
        wr_valid = 1'b0;
        ev_solved = 1'b0;
        expect_reg("STATUS set wins over clear", 7'h02, 16'h0002);

        // CLAMPS
        write(7'h05, 16'h0000);
        check("nframes 0 acts as 2", nframes, 2);
        expect_reg("NFRAMES reads back 0", 7'h05, 16'h0000);
        write(7'h05, 16'h0001);
        check("nframes 1 acts as 2", nframes, 2);
        write(7'h05, 16'h000F);
        check("nframes 15", nframes, 15);
        write(7'h06, 16'h0000);
        check("step 0 acts as 1", step, 1);
        write(7'h06, 16'h012C);
        check("step 300 acts as 256", step, 256);
        expect_reg("STEP reads back 300", 7'h06, 16'h012C);
        write(7'h06, 16'h0064);
        check("step 100", step, 100);

        // THRESHOLDS
        write(7'h07, 16'hFFFF);
        write(7'h08, 16'h0123);
        write(7'h09, 16'h8000);
        check("motion_thr", motion_thr, 16'hFFFF);
        check("peak_thr", peak_thr, 16'h0123);
        check("det_thr", det_thr, 16'h8000);

        // SEARCH RESULT, SIGN-EXTENDED AND HELD
        shift_x = 9'h1FB;
        shift_y = 9'd136;
        sad_min = 28'hABC_DEF1;
        pulse(ev_decided);
        shift_x = 9'd0;
        shift_y = 9'd0;
        sad_min = '0;
        expect_reg("SHIFT_X", 7'h0A, 16'hFFFB);
        expect_reg("SHIFT_Y", 7'h0B, 16'h0088);
        expect_reg("SAD_HI", 7'h0C, 16'h0ABC);
        expect_reg("SAD_LO", 7'h0D, 16'hDEF1);

        // FRAMES
        repeat (3) pulse(ev_frame);
        expect_reg("FRAMES", 7'h0E, 16'd3);

        // COEFFICIENT WRITE
        write(7'h10, 16'h7705);
        write(7'h12, 16'h4321);
        write(7'h13, 16'hFFF0);
        expect_reg("COEF_ADDR", 7'h10, 16'h7705);
        write(7'h11, 16'h0002);
        check("coef_req on write", coef_req, 1);
        check("coef_we", coef_we, 1);
        check("coef_row", coef_row, 119);
        check("coef_col", coef_col, 5);
        check("coef_wdata", coef_wdata, 32'hFFF0_4321);
        expect_reg("not ready", 7'h11, 16'h0000);
        write(7'h10, 16'h0001);
        write(7'h12, 16'h0000);
        write(7'h11, 16'h0001);
        check("request while busy ignored", coef_we, 1);
        check("address held", coef_row, 119);
        check("data held", coef_wdata, 32'hFFF0_4321);
        pulse(coef_done);
        check("coef_req after done", coef_req, 0);
        expect_reg("ready", 7'h11, 16'h8000);

        // COEFFICIENT READ
        write(7'h10, 16'h009F);
        write(7'h11, 16'h0001);
        check("coef_req on read", coef_req, 1);
        check("read has coef_we low", coef_we, 0);
        check("read column", coef_col, 159);
        coef_rdata = 32'h1234_5678;
        pulse(coef_done);
        coef_rdata = '0;
        expect_reg("COEF_GAIN read", 7'h12, 16'h5678);
        expect_reg("COEF_OFFSET read", 7'h13, 16'h1234);

        // OUT OF FRAME REQUESTS
        write(7'h10, 16'h7800);
        write(7'h11, 16'h0001);
        check("row 120 ignored", coef_req, 0);
        write(7'h10, 16'h00A0);
        write(7'h11, 16'h0002);
        check("column 160 ignored", coef_req, 0);
        expect_reg("ready after ignored requests", 7'h11, 16'h8000);

        // BIST RESULTS
        bist_done = 1'b1;
        bist_fail = 1'b1;
        bist_first = 4'd11;
        bist_first_valid = 1'b1;
        bist_map = 12'h802;
        expect_reg("BIST_STATUS", 7'h18, 16'h01B3);
        expect_reg("BIST_MAP", 7'h19, 16'h0802);

        // UNLISTED ADDRESSES
        write(7'h0F, 16'hFFFF);
        write(7'h7F, 16'hFFFF);
        expect_reg("unlisted 0x0F", 7'h0F, 16'h0000);
        expect_reg("unlisted 0x14", 7'h14, 16'h0000);
        expect_reg("unlisted 0x7F", 7'h7F, 16'h0000);
        expect_reg("IRQ_EN untouched", 7'h03, 16'h0010);

        // READ DATA HELD UNTIL THE NEXT READ
        expect_reg("ID", 7'h00, 16'h5058);
        repeat (5) @(negedge clk);
        check("rd_data held", rd_data, 16'h5058);

        if (errors != 0) begin
            $fatal(1, "regs_tb: %0d errors", errors);
        end
        $display("regs_tb PASS");
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "regs_tb: watchdog");
    end

endmodule
