module sumstore_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // PINS
    logic [13:0] vin_data;
    logic        vin_pclk;
    logic        vin_fv;
    logic        vin_lv;
    wire  [13:0] vout_data;
    wire         vout_pclk;
    wire         vout_fv;
    wire         vout_lv;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    logic        clk;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    wire         irq;
    logic        freeze;

    pullup (spi_miso);

    pyr_chip dut (
        .vin_data  (vin_data),
        .vin_pclk  (vin_pclk),
        .vin_fv    (vin_fv),
        .vin_lv    (vin_lv),
        .vout_data (vout_data),
        .vout_pclk (vout_pclk),
        .vout_fv   (vout_fv),
        .vout_lv   (vout_lv),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .irq       (irq),
        .freeze    (freeze)
    );

    // REGISTERS
    localparam bit [6:0] REG_ID = 7'h00;
    localparam bit [6:0] REG_STATUS = 7'h02;
    localparam bit [6:0] REG_STATE = 7'h04;
    localparam bit [6:0] REG_SHIFT_X = 7'h0A;
    localparam bit [6:0] REG_SHIFT_Y = 7'h0B;

    localparam logic [15:0] ERROR_BITS = 16'h0018;  // fifo_overflow, frame_error

    // TIMING
    localparam real CLK_PERIOD = real'(4 * longint'($floor(`PYR_CORE_PERIOD_NS * 250.0 + 0.5))) / 1000.0;
    localparam real EDGE_CLEAR = 0.001;
    localparam real SPI_HALF = 50.0;
    localparam real SPI_GAP = 1000.0;
    localparam real RESET_TO_SPI = 100.0;
    localparam real DRIVE_DELAY = 10.0;

    // FRAMES
    localparam int WIDTH = 160;
    localparam int HEIGHT = 120;
    localparam int PIXELS = WIDTH * HEIGHT;
    localparam int FRAMES = 2;

    logic [15:0] frame_store [0:FRAMES * PIXELS - 1];
    real         pclk_period = 50.0;
    int          errors = 0;
    string       first_failure = "";

    function automatic void fail(string text);
        errors++;
        if (errors == 1) begin
            first_failure = text;
        end
        if (errors <= 20) begin
            $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
        end
    endfunction

    // CLOCKS
    // The core clock starts 1 ps late and its period is rounded to 4 ps, so its edges fall on odd picoseconds
    // and every input change on an even one. No input then shares a time step with a clk edge, and no result
    // depends on the order in which the simulator runs the bench and the clocked logic.
    initial begin
        clk = 1'b0;
        #(EDGE_CLEAR);
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        vin_pclk = 1'b0;
        forever begin
            #(pclk_period / 2.0);
            vin_pclk = ~vin_pclk;
        end
    end

    // INPUT TIMING
    function automatic longint picoseconds(real time_ns);
        return longint'($floor(time_ns * 1000.0 + 0.5));
    endfunction

    function automatic bit on_clk_edge(real time_ns);
        longint offset;
        offset = picoseconds(time_ns) - picoseconds(EDGE_CLEAR);
        return offset > 0 && offset % picoseconds(CLK_PERIOD / 2.0) == 0;
    endfunction

    always @(rst_n or freeze or test_mode or scan_en or spi_sclk or spi_cs_n or spi_mosi or vin_pclk or vin_fv
             or vin_lv or vin_data) begin
        if (on_clk_edge($realtime)) begin
            fail("bench timing: an input changed in the time step of a clk edge");
        end
    end

    // SPI HOST
    task automatic spi_frame(input logic [31:0] pattern, input int clocks, output logic [15:0] received);
        received = '0;
        spi_cs_n = 1'b0;
        for (int i = 0; i < clocks; i++) begin
            spi_mosi = pattern[31 - i];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            if (clocks == 32 && i >= 16) begin
                received = {received[14:0], spi_miso};
            end
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SPI_GAP);
    endtask

    task automatic reg_write(input bit [6:0] address, input logic [15:0] value);
        logic [15:0] ignored;
        spi_frame({1'b0, address, value, 8'h00}, 24, ignored);
    endtask

    task automatic reg_read(input bit [6:0] address, output logic [15:0] value);
        spi_frame({1'b1, address, 24'h000000}, 32, value);
    endtask

    // CAMERA
    task automatic pixel_clock();
        @(posedge vin_pclk);
        #(DRIVE_DELAY);
    endtask

    task automatic send_frame(input int index);
        int base;

        base = index * PIXELS;
        vin_fv = 1'b1;
        repeat (4) begin
            pixel_clock();
        end
        for (int row = 0; row < HEIGHT; row++) begin
            for (int column = 0; column < WIDTH; column++) begin
                pixel_clock();
                vin_lv = 1'b1;
                vin_data = frame_store[base + row * WIDTH + column][13:0];
            end
            repeat (8) begin
                pixel_clock();
                vin_lv = 1'b0;
                vin_data = '0;
            end
        end
        repeat (4) begin
            pixel_clock();
        end
        vin_fv = 1'b0;
        repeat (40) begin
            pixel_clock();
        end
    endtask

    // SUM STORE MONITOR
    // Both banks are watched on their own, since S0 holds bits 63:0 and S1 bits 127:64 of every word.
    localparam int BAND_PIXELS = 12 * WIDTH;
    localparam int BANK_WORDS = 2048;
    localparam int RATE_CYCLES = 2 * BAND_PIXELS;
    localparam int ALLOWANCE = 2;                // the last write lands three cycles after its read, not one

    longint cycle = 0;
    longint start_cycle = -1;
    longint first_access = -1;
    longint last_access = -1;
    longint first_read = -1;
    longint last_read = -1;
    longint widest_gap = 0;
    int     reads [2][BANK_WORDS];
    int     writes [2][BANK_WORDS];
    int     read_total [2];
    int     write_total [2];
    int     in_range = 0;
    int     accepted = 0;
    int     valid_targets = 0;
    int     shift_x = 0;
    int     shift_y = 0;
    int     band = 0;
    bit     accumulating = 1'b0;

    always @(posedge clk) begin
        cycle++;
    end

    task automatic bank_access(input int bank, input logic men, input logic wen, input logic [10:0] addr);
        if (men !== 1'b1) begin
            if (men !== 1'b0) begin
                fail($sformatf("S%0d men is %b", bank, men));
            end
            return;
        end
        if ($isunknown(wen) || $isunknown(addr)) begin
            fail($sformatf("S%0d accessed with wen %b and address %h", bank, wen, addr));
            return;
        end
        if (first_access < 0) begin
            first_access = cycle;
        end
        last_access = cycle;
        if (wen) begin
            write_total[bank]++;
            writes[bank][addr]++;
            if (reads[bank][addr] == 0) begin
                fail($sformatf("S%0d word %0d written before it was read", bank, addr));
            end
        end else begin
            read_total[bank]++;
            reads[bank][addr]++;
            if (bank == 0) begin
                if (first_read < 0) begin
                    first_read = cycle;
                end
                if (last_read >= 0 && cycle - last_read > widest_gap) begin
                    widest_gap = cycle - last_read;
                end
                last_read = cycle;
            end
        end
    endtask

    always @(negedge clk) begin
        if (dut.u_core.u_accum.busy_q === 1'b1) begin
            if (!accumulating) begin
                accumulating = 1'b1;
                start_cycle = cycle;
            end
            if (dut.u_core.sum_owner !== 1'b0) begin
                fail("the accumulator runs while the solver owns the sum store");
            end
            if (dut.u_core.u_accum.accept === 1'b1) begin
                accepted++;
                if (dut.u_core.u_accum.pix_in_range === 1'b1) begin
                    in_range++;
                end
            end
            bank_access(0, dut.u_core.u_bank_s0.men, dut.u_core.u_bank_s0.wen, dut.u_core.u_bank_s0.addr);
            bank_access(1, dut.u_core.u_bank_s1.men, dut.u_core.u_bank_s1.wen, dut.u_core.u_bank_s1.addr);
        end
    end

    // VERDICT
    // A pixel's target is valid when its four slot A neighbours lie inside the frame, and the sum words
    // start at zero after the initialization, so exactly the pixels with a valid target are written.
    function automatic bit target_valid(int word);
        int column_a;
        int row_a;

        column_a = word % WIDTH + (shift_x >>> 4);
        row_a = 12 * band + word / WIDTH + (shift_y >>> 4);
        return column_a >= 0 && column_a + 1 <= WIDTH - 1 && row_a >= 0 && row_a + 1 <= HEIGHT - 1;
    endfunction

    function automatic void judge_banks();
        valid_targets = 0;
        for (int word = 0; word < BAND_PIXELS; word++) begin
            valid_targets += int'(target_valid(word));
        end
        for (int bank = 0; bank < 2; bank++) begin
            for (int word = 0; word < BANK_WORDS; word++) begin
                if (word < BAND_PIXELS && reads[bank][word] != 1) begin
                    fail($sformatf("S%0d word %0d read %0d times", bank, word, reads[bank][word]));
                end
                if (word >= BAND_PIXELS && reads[bank][word] + writes[bank][word] != 0) begin
                    fail($sformatf("S%0d word %0d accessed outside the band", bank, word));
                end
                if (word < BAND_PIXELS && writes[bank][word] != int'(target_valid(word))) begin
                    fail($sformatf("S%0d word %0d written %0d times, target %s", bank, word, writes[bank][word],
                                   target_valid(word) ? "valid" : "invalid"));
                end
            end
        end
        if (in_range != valid_targets) begin
            fail($sformatf("%0d pixels came with a valid target, expected %0d", in_range, valid_targets));
        end
        if (accepted != BAND_PIXELS) begin
            fail($sformatf("accumulator took %0d pixels, expected %0d", accepted, BAND_PIXELS));
        end
        if (in_range == 0) begin
            fail("no pixel of the band had a valid target");
        end
    endfunction

    function automatic void verdict();
        longint span;
        real    pitch;
        string  figures;

        span = (first_access < 0) ? 0 : last_access - first_access + 1;
        pitch = (read_total[0] < 2) ? 0.0 : real'(last_read - first_read) / real'(read_total[0] - 1);
        figures = {$sformatf("band %0d at shift (%0d, %0d): %0d pixels (%0d with a valid target), ", band, shift_x,
                             shift_y, accepted, valid_targets),
                   $sformatf("%0d reads and %0d writes a bank, ", read_total[0], write_total[0]),
                   $sformatf("%0d cycles from first to last access (limit %0d), %0.3f cycles a pixel, ", span,
                             RATE_CYCLES + ALLOWANCE, pitch),
                   $sformatf("widest read gap %0d, first access %0d cycles after the start", widest_gap,
                             first_access - start_cycle)};
        if (first_access < 0) begin
            fail("no sum store access seen");
        end else if (span > RATE_CYCLES + ALLOWANCE) begin
            fail($sformatf("band took %0d cycles, more than %0d", span, RATE_CYCLES + ALLOWANCE));
        end
        if (errors == 0) begin
            $display("SUMSTORE PASS: %s", figures);
        end else begin
            $display("SUMSTORE FAIL: %s (%0d errors); %s", first_failure, errors, figures);
            $error("sum store rate check failed");
        end
        $finish;
    endfunction

    // RESET AND START
    task automatic start_chip();
        logic [15:0] value;

        spi_cs_n = 1'b0;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        #(100.0);
        rst_n = 1'b0;
        #(20.0);
        spi_cs_n = 1'b1;
        #(480.0);
        rst_n = 1'b1;
        #(RESET_TO_SPI);
        reg_read(REG_ID, value);
        if (value[15:8] !== 8'h50) begin
            fail($sformatf("ID reads 0x%04h", value));
        end
        for (int attempt = 0; attempt < 100; attempt++) begin
            reg_read(REG_STATE, value);
            if (!value[14] && value[3:0] != 4'd0) begin
                return;
            end
        end
        fail("stores still initializing");
    endtask

    // RUN
    initial begin
        logic [15:0] value;
        string       files [FRAMES];

        files = '{"learning_frame0", "learning_frame1"};
        for (int i = 0; i < FRAMES; i++) begin
            $readmemh({"tests/cases/", files[i], ".hex"}, frame_store, i * PIXELS, (i + 1) * PIXELS - 1);
        end

        rst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        freeze = 1'b0;
        vin_fv = 1'b0;
        vin_lv = 1'b0;
        vin_data = '0;
        start_chip();

        // Learning is on from reset, so the next two frames are captured as a pair.
        send_frame(0);
        send_frame(1);
        // done changes on a clk edge, so the bench steps off it before it drives the host port.
        wait (dut.u_core.u_accum.done === 1'b1);
        #(EDGE_CLEAR);
        #(1000.0);
        reg_read(REG_STATE, value);
        if (value[3:0] != 4'd1 || value[7:4] != 4'd0 || value[11:8] != 4'd1 || value[13:12] != 2'd0) begin
            fail($sformatf("STATE reads 0x%04h, expected phase 1, band 0, count 1, code 0", value));
        end
        band = int'(value[7:4]);
        reg_read(REG_SHIFT_X, value);
        shift_x = int'($signed(value));
        reg_read(REG_SHIFT_Y, value);
        shift_y = int'($signed(value));
        reg_read(REG_STATUS, value);
        if ((value & ERROR_BITS) != 0) begin
            fail($sformatf("STATUS 0x%04h shows a FIFO overflow or frame error", value));
        end
        judge_banks();
        verdict();
    end

    initial begin
        #(20000000.0);
        fail($sformatf("watchdog after 20 ms, sequencer phase %0d", dut.u_core.u_seq.phase_q));
        verdict();
    end

endmodule
