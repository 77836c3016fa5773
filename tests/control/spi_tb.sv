`timescale 1ns/1ps

module spi_tb;

    localparam real CLK_HALF = 5.714;
    localparam real SCLK_HALF = 50.0;      // 10 MHz

    // CLOCKS AND RESETS
    logic clk = 1'b0;
    logic rst_pad_n = 1'b1;
    logic rst_n;

    always #(CLK_HALF) clk = ~clk;

    pyr_reset_sync u_reset_sync (
        .clk       (clk),
        .rst_in_n  (rst_pad_n),
        .rst_out_n (rst_n)
    );

    // DUT
    logic        sclk = 1'b0;
    logic        cs_n = 1'b1;
    logic        mosi = 1'b0;
    logic        miso;
    logic        miso_en;
    logic        wr_valid;
    logic [6:0]  wr_addr;
    logic [15:0] wr_data;
    logic        rd_valid;
    logic [6:0]  rd_addr;
    logic [15:0] rd_data;

    pyr_spi u_spi (
        .sclk      (sclk),
        .cs_n      (cs_n),
        .mosi      (mosi),
        .spi_rst_n (rst_pad_n),
        .miso      (miso),
        .miso_en   (miso_en),
        .clk       (clk),
        .rst_n     (rst_n),
        .wr_valid  (wr_valid),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_valid  (rd_valid),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data)
    );

    pyr_regs #(.CORR_LANES(16)) u_regs (
        .clk              (clk),
        .rst_n            (rst_n),
        .wr_valid         (wr_valid),
        .wr_addr          (wr_addr),
        .wr_data          (wr_data),
        .rd_valid         (rd_valid),
        .rd_addr          (rd_addr),
        .rd_data          (rd_data),
        .learn_en         (),
        .freeze_bit       (),
        .norm_en          (),
        .soft_reset       (),
        .bist_request     (),
        .bist_taken       (1'b0),
        .nframes          (),
        .step             (),
        .motion_thr       (),
        .peak_thr         (),
        .det_thr          (),
        .coef_req         (),
        .coef_we          (),
        .coef_row         (),
        .coef_col         (),
        .coef_wdata       (),
        .coef_done        (1'b0),
        .coef_rdata       (32'd0),
        .ev_decided       (1'b0),
        .ev_solved        (1'b0),
        .ev_bist_done     (1'b0),
        .ev_overflow      (1'b0),
        .ev_frame_error   (1'b0),
        .ev_frame         (1'b0),
        .phase            (4'd0),
        .band             (4'd0),
        .band_count       (4'd0),
        .last_code        (2'd0),
        .init_busy        (1'b0),
        .shift_x          (9'd0),
        .shift_y          (9'd0),
        .sad_min          (28'd0),
        .bist_busy        (1'b0),
        .bist_done        (1'b0),
        .bist_fail        (1'b0),
        .bist_first       (4'd0),
        .bist_first_valid (1'b0),
        .bist_map         (12'd0),
        .irq              ()
    );

    // CHECKS
    int errors = 0;
    int write_count = 0;

    always @(posedge clk) begin
        if (wr_valid) begin
            write_count++;
        end
    end

    task automatic check(input string what, input logic [15:0] got, input logic [15:0] expected);
        if (got !== expected) begin
            errors++;
            $display("FAIL %s: got %h, expected %h", what, got, expected);
        end
    endtask

    always @(cs_n or miso_en) begin
        #1;
        if (miso_en !== !cs_n) begin
            errors++;
            $display("FAIL miso_en %b with cs_n %b", miso_en, cs_n);
        end
    end

    // HOST
    // Clocks a frame of nbits bits, MSB first, and samples miso on every
    // rising edge. With early_release, cs_n rises right after the last
    // rising edge and sclk falls only after that.
    task automatic frame(input logic [31:0] bits, input int nbits, input bit early_release,
                         output logic [31:0] sampled);
        sampled = '0;
        cs_n = 1'b0;
        mosi = bits[nbits - 1];
        #(SCLK_HALF);
        for (int i = nbits - 1; i >= 0; i--) begin
            mosi = bits[i];
            #(SCLK_HALF);
            sclk = 1'b1;
            sampled = {sampled[30:0], miso};
            if (early_release && (i == 0)) begin
                #5;
                cs_n = 1'b1;
                #(SCLK_HALF - 5);
                sclk = 1'b0;
            end else begin
                #(SCLK_HALF);
                sclk = 1'b0;
            end
        end
        #(SCLK_HALF);
        cs_n = 1'b1;
        #1000;
    endtask

    task automatic spi_write(input logic [6:0] addr, input logic [15:0] data);
        logic [31:0] sampled;
        frame({8'd0, 1'b0, addr, data}, 24, 1'b0, sampled);
    endtask

    task automatic spi_read(input logic [6:0] addr, output logic [15:0] data);
        logic [31:0] sampled;
        frame({1'b1, addr, 8'd0, 16'd0}, 32, 1'b0, sampled);
        if (sampled[31:16] !== 16'd0) begin
            errors++;
            $display("FAIL miso not low before the data bits: %h", sampled[31:16]);
        end
        data = sampled[15:0];
    endtask

    task automatic expect_read(input string what, input logic [6:0] addr, input logic [15:0] expected);
        logic [15:0] data;
        spi_read(addr, data);
        check(what, data, expected);
    endtask

    // SEQUENCE
    logic [31:0] sampled;
    int writes_before;

    // The reset needs a falling edge: the sclk flops see no clock during
    // reset, and a level held from time zero leaves them unknown in a
    // four-state simulation.
    initial begin
        #1;
        rst_pad_n = 1'b0;
        #200;
        rst_pad_n = 1'b1;

        // First access 100 ns after reset
        #100;
        expect_read("ID after reset", 7'h00, 16'h5010);

        // Reset values
        expect_read("CTRL", 7'h01, 16'h0005);
        expect_read("STATUS", 7'h02, 16'h0000);
        expect_read("NFRAMES", 7'h05, 16'h0004);
        expect_read("STEP", 7'h06, 16'h0100);
        expect_read("MOTION_THR", 7'h07, 16'h0008);
        expect_read("PEAK_THR", 7'h08, 16'h0010);
        expect_read("DET_THR", 7'h09, 16'h0400);
        expect_read("COEF_CTRL", 7'h11, 16'h8000);
        expect_read("unlisted 0x1F", 7'h1F, 16'h0000);
        expect_read("unlisted 0x7F", 7'h7F, 16'h0000);

        // Plain writes and read-back
        spi_write(7'h03, 16'h0015);
        expect_read("IRQ_EN", 7'h03, 16'h0015);
        spi_write(7'h07, 16'hBEEF);
        expect_read("MOTION_THR written", 7'h07, 16'hBEEF);
        spi_write(7'h12, 16'h8001);
        expect_read("COEF_GAIN written", 7'h12, 16'h8001);

        // cs_n rising right after the 24th rising edge
        frame({8'd0, 1'b0, 7'h08, 16'h1234}, 24, 1'b1, sampled);
        expect_read("PEAK_THR after early cs_n rise", 7'h08, 16'h1234);

        // Frames cut short
        writes_before = write_count;
        frame({8'd0, 1'b0, 7'h09, 16'hAAAA} >> 4, 20, 1'b0, sampled);
        frame({8'd0, 1'b0, 7'h09, 16'h5555} >> 1, 23, 1'b1, sampled);
        expect_read("DET_THR after cut frames", 7'h09, 16'h0400);
        check("writes from cut frames", 16'(write_count - writes_before), 16'd0);

        // A longer write frame still writes once
        writes_before = write_count;
        frame({1'b0, 7'h09, 16'h0042, 8'hFF}, 32, 1'b0, sampled);
        expect_read("DET_THR after a 32-clock write", 7'h09, 16'h0042);
        check("writes from a 32-clock frame", 16'(write_count - writes_before), 16'd1);

        // Reset in mid-frame. The tail of this frame, read from its sixth
        // bit on, would be a write of 0xABCD to IRQ_EN.
        writes_before = write_count;
        fork
            frame({5'b10110, 1'b0, 7'h03, 16'hABCD, 3'b000}, 32, 1'b0, sampled);
            begin
                #(4 * 2 * SCLK_HALF + 20);
                rst_pad_n = 1'b0;
                #120;
                rst_pad_n = 1'b1;
            end
        join
        check("writes from the frame cut by reset", 16'(write_count - writes_before), 16'd0);
        expect_read("IRQ_EN after reset in mid-frame", 7'h03, 16'h0000);
        expect_read("MOTION_THR after reset in mid-frame", 7'h07, 16'h0008);

        // Reset between frames, then an access 100 ns after it ends
        rst_pad_n = 1'b0;
        #200;
        rst_pad_n = 1'b1;
        #100;
        spi_write(7'h05, 16'h0007);
        expect_read("NFRAMES right after reset", 7'h05, 16'h0007);

        // Read data placement is checked in spi_read on every read above
        expect_read("ID again", 7'h00, 16'h5010);

        if (errors != 0) begin
            $fatal(1, "spi_tb: %0d errors", errors);
        end
        $display("spi_tb PASS");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "spi_tb: watchdog");
    end

endmodule
