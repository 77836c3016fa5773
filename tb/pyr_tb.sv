module pyr_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import pyr_tb_pkg::*;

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

    // A released spi_miso reads high.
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

    // REGISTER MAP
    localparam bit [6:0] REG_ID = 7'h00;
    localparam bit [6:0] REG_CTRL = 7'h01;
    localparam bit [6:0] REG_STATUS = 7'h02;
    localparam bit [6:0] REG_IRQ_EN = 7'h03;
    localparam bit [6:0] REG_STATE = 7'h04;
    localparam bit [6:0] REG_NFRAMES = 7'h05;
    localparam bit [6:0] REG_STEP = 7'h06;
    localparam bit [6:0] REG_MOTION_THR = 7'h07;
    localparam bit [6:0] REG_PEAK_THR = 7'h08;
    localparam bit [6:0] REG_DET_THR = 7'h09;
    localparam bit [6:0] REG_SHIFT_X = 7'h0A;
    localparam bit [6:0] REG_SHIFT_Y = 7'h0B;
    localparam bit [6:0] REG_SAD_HI = 7'h0C;
    localparam bit [6:0] REG_SAD_LO = 7'h0D;
    localparam bit [6:0] REG_FRAMES = 7'h0E;
    localparam bit [6:0] REG_COEF_ADDR = 7'h10;
    localparam bit [6:0] REG_COEF_CTRL = 7'h11;
    localparam bit [6:0] REG_COEF_GAIN = 7'h12;
    localparam bit [6:0] REG_COEF_OFFSET = 7'h13;
    localparam bit [6:0] REG_BIST_STATUS = 7'h18;
    localparam bit [6:0] REG_BIST_MAP = 7'h19;

    localparam logic [7:0] ID_CODE = 8'h50;
    localparam logic [2:0] REVISION = pyr_release_pkg::REVISION;

    localparam logic [15:0] CTRL_LEARN = 16'h0001;
    localparam logic [15:0] CTRL_FREEZE = 16'h0002;
    localparam logic [15:0] CTRL_NORM = 16'h0004;
    localparam logic [15:0] CTRL_SOFT_RESET = 16'h0100;
    localparam logic [15:0] CTRL_BIST_START = 16'h0200;
    localparam logic [15:0] CTRL_DEFAULT = CTRL_LEARN | CTRL_NORM;

    localparam logic [15:0] CYCLE_DECIDED = 16'h0001;
    localparam logic [15:0] BAND_SOLVED = 16'h0002;
    localparam logic [15:0] BIST_DONE = 16'h0004;
    localparam logic [15:0] FIFO_OVERFLOW = 16'h0008;
    localparam logic [15:0] FRAME_ERROR = 16'h0010;

    localparam int PHASE_INIT = 0;
    localparam int PHASE_WAIT = 1;
    localparam int PHASE_CAPTURE = 2;
    localparam int PHASE_SEARCH = 3;
    localparam int PHASE_ACCUM = 4;
    localparam int PHASE_SOLVE = 5;
    localparam int PHASE_BIST = 8;

    // TIMING
    localparam real SPI_HALF = 50.0;             // 10 MHz
    localparam real SPI_GAP = 1000.0;            // between frames
    localparam real RESET_TO_SPI = 100.0;
    localparam real DRIVE_DELAY = 10.0;          // camera, after vin_pclk rises
    localparam real OUTPUT_VALID = 18.0;

    // FRAME STORE
    localparam int WIDTH = 160;
    localparam int HEIGHT = 120;
    localparam int PIXELS = WIDTH * HEIGHT;
    localparam int BAND_PIXELS = 12 * WIDTH;
    localparam int WORKLOAD_FRAME = 0;
    localparam int LEARNING_FRAME = 3;
    localparam int EDGE_FRAME = 6;
    localparam int STORED_FRAMES = 8;
    localparam int DECISION_WORDS = 8;
    localparam int TABLE_ENTRIES = 32;

    logic [15:0] frame_store [0:STORED_FRAMES * PIXELS - 1];
    logic [31:0] workload_expect [0:DECISION_WORDS + BAND_PIXELS - 1];
    logic [31:0] learning_expect [0:DECISION_WORDS + BAND_PIXELS - 1];
    logic [31:0] rejects_expect [0:7];
    logic [15:0] correction_table [0:7 * TABLE_ENTRIES - 1];

    // bench copy of the coefficient store
    int          gain_image [PIXELS];
    int          offset_image [PIXELS];

    string       test_name = "workload";
    string       waiting_for = "";
    real         clk_period = core_period();
    real         pclk_period = 50.0;

    // CLOCKS
    // The core clock starts 1 ps late and its period is rounded to 4 ps, so its edges fall on odd picoseconds
    // and every input change on an even one. No input then shares a time step with a clk edge, and no verdict
    // depends on the order in which the simulator runs the bench and the clocked logic. A wait that ends on a
    // chip output ends on a clk edge, so it is followed by EDGE_CLEAR before the bench drives anything.
    localparam real EDGE_CLEAR = 0.001;

    // The period is read where it is declared, so that every initial block sees it at time zero.
    function automatic real core_period();
        real period = 11.428;
        void'($value$plusargs("period_ns=%f", period));
        return real'(4 * longint'($floor(period * 250.0 + 0.5))) / 1000.0;
    endfunction

    function automatic longint picoseconds(real time_ns);
        return longint'($floor(time_ns * 1000.0 + 0.5));
    endfunction

    initial begin
        clk = 1'b0;
        #(EDGE_CLEAR);
        forever begin
            #(clk_period / 2.0);
            clk = ~clk;
        end
    end

    function automatic bit on_clk_edge(real time_ns);
        longint offset;
        offset = picoseconds(time_ns) - picoseconds(EDGE_CLEAR);
        return offset > 0 && offset % picoseconds(clk_period / 2.0) == 0;
    endfunction

    // INPUT TIMING
    always @(rst_n or freeze or test_mode or scan_en or spi_sclk or spi_cs_n or spi_mosi or vin_pclk or vin_fv
             or vin_lv or vin_data) begin
        if (on_clk_edge($realtime)) begin
            fail("bench timing: an input changed in the time step of a clk edge");
        end
    end

    // The high phase ends when the camera drives, so that the drive takes no time step of its own. The
    // rising edges are those of a clock of even duty, and the chip uses no falling edge of vin_pclk.
    initial begin
        real high;

        vin_pclk = 1'b0;
        forever begin
            #(pclk_period / 2.0);
            vin_pclk = 1'b1;
            high = pclk_period / 2.0;
            #(DRIVE_DELAY);
            vin_pclk = 1'b0;
            #(high - DRIVE_DELAY);
        end
    end

    // rising edges of clk up to a time
    function automatic longint cycles_at(real time_ns);
        longint offset;
        offset = picoseconds(time_ns) - picoseconds(EDGE_CLEAR) - picoseconds(clk_period / 2.0);
        return (offset < 0) ? 0 : offset / picoseconds(clk_period) + 1;
    endfunction

    // EXPECTED CORRECTION
    function automatic int corrected(int raw, int gain, int offset);
        longint product;
        longint stored;
        longint result;

        product = longint'(gain) * longint'(raw);
        stored = ((product + 2048) >>> 12) + longint'(offset);
        if (stored < 0) begin
            stored = 0;
        end
        if (stored > 65535) begin
            stored = 65535;
        end
        result = (stored + 2) >>> 2;
        return (result > 16383) ? 16383 : int'(result);
    endfunction

    function automatic void init_image();
        for (int i = 0; i < PIXELS; i++) begin
            gain_image[i] = 32'h4000;
            offset_image[i] = 0;
        end
    endfunction

    function automatic void load_band_image(bit learning, int band);
        logic [31:0] word;
        for (int i = 0; i < BAND_PIXELS; i++) begin
            word = learning ? learning_expect[DECISION_WORDS + i] : workload_expect[DECISION_WORDS + i];
            gain_image[band * BAND_PIXELS + i] = int'(word[31:16]);
            offset_image[band * BAND_PIXELS + i] = int'($signed(word[15:0]));
        end
    endfunction

    // SPI HOST
    int          spi_edges = 0;
    int          spi_frames = 0;
    longint      spi_write_cycle = 0;
    bit          spi_early_cs = 1'b0;          // next frame: spi_cs_n rises 10 ns after the last rising edge
    bit          spi_hold_for_irq = 1'b0;      // next read: spi_sclk stays high after the 16th rising edge until irq rises

    task automatic spi_frame(input logic [31:0] pattern, input int clocks, output logic [15:0] received);
        bit miso_ok;

        received = '0;
        miso_ok = 1'b1;
        spi_frames++;
        spi_edges = 0;
        spi_mosi = pattern[31];
        spi_cs_n = 1'b0;
        for (int i = 0; i < clocks; i++) begin
            spi_mosi = pattern[31 - i];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            spi_edges = i + 1;
            if (clocks == 32 && i >= 16) begin
                received = {received[14:0], spi_miso};
            end else if (spi_miso !== 1'b0) begin
                miso_ok = 1'b0;
            end
            if (i == 23) begin
                spi_write_cycle = cycles_at($realtime);
            end
            if (spi_hold_for_irq && clocks == 32 && i == 15) begin
                waiting_for = "irq with spi_sclk held high";
                wait (irq === 1'b1);
                #(EDGE_CLEAR);
                waiting_for = "";
            end
            if (spi_early_cs && i == clocks - 1) begin
                #10.0;
                spi_sclk = 1'b0;
                spi_cs_n = 1'b1;
            end else begin
                #(SPI_HALF);
                spi_sclk = 1'b0;
            end
        end
        if (!spi_cs_n) begin
            #(SPI_HALF);
            spi_cs_n = 1'b1;
        end
        spi_early_cs = 1'b0;
        spi_hold_for_irq = 1'b0;
        spi_mosi = 1'b0;
        #(SPI_HALF);
        if (!miso_ok && rst_n) begin
            fail($sformatf("spi_miso not driven low outside the data bits (frame %h)", pattern));
        end
        if (spi_miso !== 1'b1) begin
            fail("spi_miso still driven after spi_cs_n rose");
        end
        #(SPI_GAP - SPI_HALF);
    endtask

    task automatic reg_write(input bit [6:0] address, input logic [15:0] value);
        logic [15:0] ignored;
        spi_frame({1'b0, address, value, 8'h00}, 24, ignored);
    endtask

    task automatic reg_read(input bit [6:0] address, output logic [15:0] value);
        spi_frame({1'b1, address, 24'h000000}, 32, value);
    endtask

    task automatic reg_expect(input bit [6:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        reg_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value, expected));
        end
    endtask

    task automatic read_state(output int phase, output int band, output int count, output int code, output bit initializing);
        logic [15:0] value;
        reg_read(REG_STATE, value);
        phase = int'(value[3:0]);
        band = int'(value[7:4]);
        count = int'(value[11:8]);
        code = int'(value[13:12]);
        initializing = value[14];
    endtask

    // COEFFICIENT ACCESS
    task automatic coef_wait_ready(input string what);
        logic [15:0] value;
        for (int attempt = 0; attempt < 20; attempt++) begin
            reg_read(REG_COEF_CTRL, value);
            if (value[15]) begin
                return;
            end
        end
        fail($sformatf("%s: COEF_CTRL ready stays low", what));
    endtask

    task automatic coef_write(input int row, input int column, input int gain, input int offset);
        reg_write(REG_COEF_ADDR, {1'b0, 7'(row), 8'(column)});
        reg_write(REG_COEF_GAIN, 16'(gain));
        reg_write(REG_COEF_OFFSET, 16'(offset));
        reg_write(REG_COEF_CTRL, 16'h0002);
        coef_wait_ready("coefficient write");
        gain_image[row * WIDTH + column] = gain & 32'hFFFF;
        offset_image[row * WIDTH + column] = int'($signed(16'(offset)));
    endtask

    task automatic coef_read(input int row, input int column, output logic [15:0] gain, output logic [15:0] offset);
        reg_write(REG_COEF_ADDR, {1'b0, 7'(row), 8'(column)});
        reg_write(REG_COEF_CTRL, 16'h0001);
        coef_wait_ready("coefficient read");
        reg_read(REG_COEF_GAIN, gain);
        reg_read(REG_COEF_OFFSET, offset);
    endtask

    task automatic coef_check(input int row, input int column, input string what);
        logic [15:0] gain;
        logic [15:0] offset;
        int          pixel;

        pixel = row * WIDTH + column;
        coef_read(row, column, gain, offset);
        if (gain !== 16'(gain_image[pixel]) || offset !== 16'(offset_image[pixel])) begin
            fail($sformatf("%s: pixel (%0d, %0d) holds gain 0x%04h offset 0x%04h, expected 0x%04h 0x%04h",
                           what, row, column, gain, offset, 16'(gain_image[pixel]), 16'(offset_image[pixel])));
        end
    endtask

    // CAMERA
    typedef struct {
        int index;
        bit mark;
    } frame_request_t;

    typedef struct {
        int  expected;
        int  frame;
        int  row;
        int  column;
        real sampled;
        int  segment;
        bit  cut_end;                            // last pixel of a frame cut short
    } pixel_t;

    frame_request_t frame_queue [$];
    pixel_t         pixel_queue [$];
    int             rotation [$];
    int             rotation_next = 0;
    bit             video_repeat = 1'b0;         // camera sends the rotation when its queue is empty
    bit             video_hold = 1'b0;           // camera waits at the next line or frame boundary
    bit             port_open = 1'b0;            // chip takes the next frame start
    bit             frame_live = 1'b0;           // pixels of the current frame are due at the output
    bit             camera_busy = 1'b0;
    int             line_blank = 1;
    int             frame_lead = 4;
    int             frame_trail = 4;
    int             frame_blank = 40;
    int             short_line = -1;
    int             frame_rows = HEIGHT;         // lines sent before vin_fv falls
    int             switch_row = -1;             // row at which the pixel clock changes
    real            switch_period = 50.0;
    int             frames_sent = 0;
    event           bench_step;                  // the camera, SPI or frame counts changed
    int             frames_queued = 0;
    int             frames_taken = 0;
    int             current_row = 0;
    longint         edge_cycle = 0;
    longint         marked_end_cycle = -1;
    real            edge_time = 0.0;             // last rising edge of vin_pclk
    real            fv_rise_time = 0.0;          // vin_fv driven high for the last frame
    bit             frame_optional = 1'b0;       // a frame that starts with the port closed may still come out
    bit             frame_maybe = 1'b0;
    pixel_t         maybe_queue [$];             // pixels of that frame, until the bench knows
    bit             maybe_taken = 1'b0;          // the monitor saw one of them leave

    task automatic pixel_clock();
        @(posedge vin_pclk);
        edge_time = $realtime;
        edge_cycle = cycles_at($realtime);
        #(DRIVE_DELAY);
    endtask

    task automatic send_frame(input frame_request_t request);
        int     base;
        real    sampled;
        pixel_t pixel;

        base = request.index * PIXELS;
        camera_busy = 1'b1;
        frame_live = port_open;
        frame_maybe = frame_optional && !port_open;
        frames_sent++;
        for (int row = 0; row < frame_rows; row++) begin
            current_row = row;
            if (video_hold) begin
                while (video_hold) @(bench_step);
                pixel_clock();
            end
            if (row == switch_row) begin
                set_pixel_clock(switch_period);
                pixel_clock();
            end
            if (row == 0) begin
                vin_fv = 1'b1;
                fv_rise_time = $realtime;
                repeat (frame_lead) begin
                    pixel_clock();
                end
            end
            for (int column = 0; column < WIDTH; column++) begin
                if (row == short_line && column == WIDTH - 1) begin
                    break;
                end
                pixel_clock();
                vin_fv = 1'b1;
                vin_lv = 1'b1;
                vin_data = frame_store[base + row * WIDTH + column][13:0];
                if (frame_live || frame_maybe) begin
                    // The port pipeline of the last pixel before a clock change runs on the new clock.
                    sampled = $realtime - DRIVE_DELAY + pclk_period;
                    pixel = '{corrected(int'(vin_data), gain_image[row * WIDTH + column],
                                        offset_image[row * WIDTH + column]),
                              frames_sent, row, column, sampled,
                              (row == switch_row - 1 && column == WIDTH - 1) ? -1 : segment,
                              frame_rows < HEIGHT && row == frame_rows - 1 && column == WIDTH - 1};
                    if (frame_live) begin
                        pixel_queue.push_back(pixel);
                    end else begin
                        maybe_queue.push_back(pixel);
                    end
                end
            end
            if (row < frame_rows - 1) begin
                repeat (line_blank) begin
                    pixel_clock();
                    vin_lv = 1'b0;
                    vin_data = '0;
                end
            end
        end
        pixel_clock();
        if (request.mark) begin
            marked_end_cycle = edge_cycle;
        end
        vin_lv = 1'b0;
        vin_data = '0;
        repeat (frame_trail) begin
            pixel_clock();
        end
        vin_fv = 1'b0;
        repeat (frame_blank) begin
            pixel_clock();
        end
        frame_live = 1'b0;
        frame_maybe = 1'b0;
        camera_busy = 1'b0;
    endtask

    initial begin
        frame_request_t request;

        vin_fv = 1'b0;
        vin_lv = 1'b0;
        vin_data = '0;
        forever begin
            while (!(!video_hold && (frames_queued > frames_taken || video_repeat))) @(bench_step);
            pixel_clock();
            if (video_hold) begin
                continue;
            end
            if (frames_queued > frames_taken) begin
                request = frame_queue.pop_front();
                frames_taken++;
            end else if (video_repeat && rotation.size() > 0) begin
                request.index = rotation[rotation_next % rotation.size()];
                request.mark = 1'b0;
                rotation_next++;
            end else begin
                continue;
            end
            send_frame(request);
        end
    end

    task automatic queue_frame(input int index, input bit mark);
        frame_queue.push_back('{index, mark});
        frames_queued++;
    endtask

    task automatic wait_camera_idle(input string what);
        waiting_for = what;
        while (!(!camera_busy && frames_taken == frames_queued)) @(bench_step);
        waiting_for = "";
    endtask

    task automatic wait_row(input int row);
        while (!(camera_busy && current_row >= row)) @(bench_step);
    endtask

    task automatic wait_output_drained(input string what);
        real deadline;
        deadline = $realtime + 20000.0;
        while (pixel_queue.size() > 0 && $realtime < deadline) begin
            #(100.0);
        end
        if (pixel_queue.size() > 0) begin
            fail($sformatf("%s: %0d pixels never left the chip, first frame %0d row %0d column %0d",
                           what, pixel_queue.size(), pixel_queue[0].frame, pixel_queue[0].row, pixel_queue[0].column));
            pixel_queue.delete();
        end
    endtask

    // VIDEO OUTPUT MONITOR
    real    slot_edge = 0.0;
    real    relax_until = 0.0;               // frame checks paused around a soft reset
    longint slot = 0;
    longint last_pixel_slot = 0;
    int     last_row = -1;
    int     last_column = -1;
    int     last_segment = -1;
    int     segment = 0;                     // pixel clock setting, for the statistics below
    int     gap_low [4];
    int     gap_high [4];
    real    delay_min [4];
    real    delay_max [4];
    int     delay_count [4];
    bit     out_in_frame = 1'b0;
    bit     fv_free = 1'b0;                  // vout_fv open after a cut frame, until the next one starts
    bit     previous_fv = 1'b0;
    bit     monitor_loose = 1'b0;            // no checks, for a broken input frame
    bit     monitor_drops = 1'b0;            // pixels may be missing, but never reordered or repeated
    int     drops_matched = 0;
    int     pixels_out = 0;
    bit     bist_quiet = 1'b0;               // no frame due: from a BIST start until the port opens again
    int     quiet_fv_slots = 0;
    int     quiet_pixels = 0;

    // Neighbouring pixels of a line leave floor((T - t) / S) to ceil((T + t) / S) slots apart, for an
    // input period T, slot S and one core cycle t of synchronizer uncertainty.
    function automatic void set_pixel_clock(real period);
        real slot_period;

        // half periods of whole even picoseconds keep the camera off the core clock's edges
        if (picoseconds(period) % 4 != 0) begin
            fail($sformatf("bench timing: pixel clock period %0.3f ns is not a multiple of 4 ps", period));
        end
        pclk_period = period;
        segment = (segment + 1) % 4;
        slot_period = 4.0 * clk_period;
        gap_low[segment] = int'($floor((period - clk_period) / slot_period));
        if (gap_low[segment] < 1) begin
            gap_low[segment] = 1;
        end
        gap_high[segment] = int'($ceil((period + clk_period) / slot_period));
        delay_min[segment] = 1.0e9;
        delay_max[segment] = 0.0;
        delay_count[segment] = 0;
    endfunction

    // The delay may vary by one slot of output alignment plus one core cycle of synchronizer uncertainty.
    function automatic void check_delays(int which, string what);
        real limit;

        limit = 5.0 * clk_period + 0.01;
        if (delay_count[which] == 0) begin
            fail($sformatf("%s: no pixel delay measured", what));
            return;
        end
        note($sformatf("%s: %0d pixels, delay from the vin_pclk sampling edge to the vout_pclk edge %0.3f to %0.3f ns",
                       what, delay_count[which], delay_min[which], delay_max[which]));
        if (delay_max[which] - delay_min[which] > limit) begin
            fail($sformatf("%s: pixel delay varies by %0.3f ns, more than the clock crossing allows (%0.3f ns)",
                           what, delay_max[which] - delay_min[which], limit));
        end
    endfunction

    function automatic void check_slot();
        pixel_t pixel;
        real    delay;
        longint gap;

        if (!judging) begin
            out_in_frame = 1'b0;
            return;
        end
        if (!rst_n) begin
            if (vout_fv !== 1'b0 || vout_lv !== 1'b0 || vout_data !== '0) begin
                fail("video output not low while rst_n is low");
            end
            out_in_frame = 1'b0;
            previous_fv = 1'b0;
            return;
        end
        if (monitor_loose) begin
            return;
        end
        if (monitor_drops) begin
            check_drop_slot();
            return;
        end
        if (bist_quiet && pixel_queue.size() == 0 && !out_in_frame) begin
            if (vout_fv === 1'b1) begin
                quiet_fv_slots++;
            end
            if (vout_lv === 1'b1) begin
                quiet_pixels++;
            end
        end
        if (!vout_lv) begin
            if (vout_data !== '0) begin
                fail($sformatf("vout_data 0x%04h on a slot without a pixel", vout_data));
            end
            if ($realtime < relax_until) begin
                out_in_frame = 1'b0;
            end else if (vout_fv !== out_in_frame && !fv_free && !bist_quiet) begin
                fail($sformatf("vout_fv is %b on an empty slot %s a frame", vout_fv, out_in_frame ? "inside" : "outside"));
            end
            previous_fv = vout_fv;
            return;
        end

        // A frame that may come out is taken over whole once its first pixel leaves.
        if (pixel_queue.size() == 0 && maybe_queue.size() > 0) begin
            maybe_taken = 1'b1;
            pixel_queue = maybe_queue;
            maybe_queue.delete();
            frame_live = frame_maybe;
            frame_maybe = 1'b0;
        end
        if (pixel_queue.size() == 0) begin
            fail($sformatf("pixel 0x%04h left the chip when none was due", vout_data));
            return;
        end
        pixel = pixel_queue.pop_front();
        pixels_out++;
        if (vout_data !== 14'(pixel.expected)) begin
            fail($sformatf("frame %0d pixel (%0d, %0d): output 0x%04h, expected 0x%04h",
                           pixel.frame, pixel.row, pixel.column, vout_data, pixel.expected));
        end
        if (vout_fv !== 1'b1) begin
            fail($sformatf("frame %0d pixel (%0d, %0d) left with vout_fv low", pixel.frame, pixel.row, pixel.column));
        end
        if (pixel.row == 0 && pixel.column == 0) begin
            if (out_in_frame) begin
                fail($sformatf("frame %0d began before the previous frame ended", pixel.frame));
            end
            if (previous_fv && $realtime >= relax_until) begin
                fail($sformatf("frame %0d began with vout_fv high on the slot before it", pixel.frame));
            end
            out_in_frame = 1'b1;
            fv_free = 1'b0;
        end else if (!out_in_frame && $realtime >= relax_until) begin
            fail($sformatf("frame %0d pixel (%0d, %0d) left outside a frame", pixel.frame, pixel.row, pixel.column));
        end

        delay = slot_edge - pixel.sampled;
        if (pixel.segment >= 0) begin
            delay_count[pixel.segment]++;
            if (delay < delay_min[pixel.segment]) begin
                delay_min[pixel.segment] = delay;
            end
            if (delay > delay_max[pixel.segment]) begin
                delay_max[pixel.segment] = delay;
            end
        end

        if (pixel.segment >= 0 && pixel.column > 0 && last_row == pixel.row && last_column == pixel.column - 1
                && last_segment == pixel.segment) begin
            gap = slot - last_pixel_slot;
            if (gap < longint'(gap_low[pixel.segment]) || gap > longint'(gap_high[pixel.segment])) begin
                fail($sformatf("frame %0d row %0d: pixels %0d and %0d are %0d slots apart, expected %0d to %0d",
                               pixel.frame, pixel.row, pixel.column - 1, pixel.column, gap,
                               gap_low[pixel.segment], gap_high[pixel.segment]));
            end
        end
        last_pixel_slot = slot;
        last_row = pixel.row;
        last_column = pixel.column;
        last_segment = pixel.segment;
        if (pixel.row == HEIGHT - 1 && pixel.column == WIDTH - 1) begin
            out_in_frame = 1'b0;
        end
        if (pixel.cut_end) begin
            out_in_frame = 1'b0;
            fv_free = 1'b1;
        end
        previous_fv = vout_fv;
    endfunction

    // The FIFO holds 16 pixels, so a pixel that is still due leaves within about 1 us of its sampling
    // edge. Older entries were dropped, as were the entries passed over to find the match.
    function automatic void check_drop_slot();
        while (pixel_queue.size() > 0 && pixel_queue[0].sampled < slot_edge - 2000.0) begin
            void'(pixel_queue.pop_front());
        end
        if (!vout_lv) begin
            return;
        end
        for (int i = 0; i < pixel_queue.size(); i++) begin
            if (pixel_queue[i].sampled < slot_edge && vout_data === 14'(pixel_queue[i].expected)) begin
                repeat (i + 1) begin
                    void'(pixel_queue.pop_front());
                end
                drops_matched++;
                pixels_out++;
                return;
            end
        end
        fail($sformatf("pixel 0x%04h left out of order or twice during a FIFO overflow", vout_data));
    endfunction

    always @(posedge vout_pclk) begin
        slot_edge = $realtime;
        slot++;
    end

    // OUTPUT THROUGH A SOFT RESET
    // A case arms the watch just before its soft reset write. The core takes the write within 8 core cycles of
    // the 24th rising edge of spi_sclk, so every slot from the first vout_pclk rise after that bound must be
    // empty with vout_fv low, until the case disarms the watch.
    bit    reset_watch = 1'b0;
    real   reset_watch_from = -1.0;             // the bound, once the 24th rising edge has passed
    bit    reset_watch_fv = 1'b0;               // vout_fv at the 24th rising edge
    int    reset_watch_row = -1;                // camera row at the 24th rising edge
    int    reset_watch_loud = 0;                // slots with an output not low
    real   reset_watch_phase = 0.0;             // latest output change after a vout_pclk rise
    string reset_watch_name = "";

    initial begin
        forever begin
            while (!(reset_watch && reset_watch_from < 0.0 && spi_edges == 1)) @(bench_step);
            while (spi_edges != 24) @(bench_step);
            reset_watch_fv = vout_fv;
            reset_watch_row = current_row;
            reset_watch_from = $realtime + 8.0 * clk_period;
        end
    end

    function automatic void check_reset_slot();
        if (reset_watch && reset_watch_from >= 0.0 && slot_edge >= reset_watch_from
                && (vout_fv !== 1'b0 || vout_lv !== 1'b0 || vout_data !== '0)) begin
            reset_watch_loud++;
        end
    endfunction

    // OUTPUT TIMING
    // Every change of vout_data, vout_fv and vout_lv must come within 18 ns of a vout_pclk rise, soft resets
    // included; only rst_n may clear them at any time. A change in the time step of a rise can be seen before
    // slot_edge has moved. vout_pclk then reads high while its last recorded edge is a fall, and the change is
    // taken as made at that rise.
    real slot_fall = 0.0;

    function automatic void check_output_change(string name);
        real phase;

        if (!judging || rst_n !== 1'b1) begin
            return;
        end
        phase = (vout_pclk === 1'b1 && slot_fall >= slot_edge) ? 0.0 : $realtime - slot_edge;
        if (phase > OUTPUT_VALID) begin
            fail($sformatf("vout timing: %s changed %0.1f ns after the vout_pclk edge", name, phase));
        end
        if (reset_watch && phase > reset_watch_phase) begin
            reset_watch_phase = phase;
            reset_watch_name = name;
        end
    endfunction

    always @(vout_data) begin
        check_output_change("vout_data");
    end

    always @(vout_fv) begin
        check_output_change("vout_fv");
    end

    always @(vout_lv) begin
        check_output_change("vout_lv");
    end

    // The host samples in the second half of each slot, once the 18 ns settling time has passed.
    always @(negedge vout_pclk) begin
        slot_fall = $realtime;
        check_slot();
        check_reset_slot();
    end

    // RESET AND START
    function automatic void forget_video();
        pixel_queue.delete();
        frame_live = 1'b0;
        port_open = 1'b0;
        out_in_frame = 1'b0;
        fv_free = 1'b0;
        previous_fv = 1'b0;
        last_row = -1;
        last_column = -1;
    endfunction

    task automatic reset_pulse(input real width, input string what);
        int edges;

        edges = int'(slot);
        rst_n = 1'b0;
        forget_video();
        init_image();
        #(width);
        rst_n = 1'b1;
        edges = int'(slot) - edges;
        // The output clock stops low while rst_n is low. The divider has no known state before
        // the first reset, so that one is left out.
        if (what != "" && edges != 0) begin
            fail($sformatf("%s: vout_pclk gave %0d rising edges during a %0.0f ns reset", what, edges, width));
        end
        if (irq !== 1'b0) begin
            fail($sformatf("%s: irq high after reset", what));
        end
    endtask

    task automatic wait_ready(input string what);
        int phase = -1;
        int band;
        int count;
        int code;
        bit initializing;

        for (int attempt = 0; attempt < 100; attempt++) begin
            read_state(phase, band, count, code, initializing);
            if (!initializing && phase != PHASE_INIT && phase != PHASE_BIST) begin
                port_open = 1'b1;
                return;
            end
        end
        fail($sformatf("%s: stores still initializing (STATE phase %0d)", what, phase));
    endtask

    task automatic start_chip();
        logic [15:0] id;

        test_mode = 1'b0;
        scan_en = 1'b0;
        freeze = 1'b0;
        // Chip select starts low and rises during the first reset, so that the slave's frame logic sees
        // its reset fall even from a random power-up state.
        spi_cs_n = 1'b0;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        spi_early_cs = 1'b0;
        #(100.0);
        rst_n = 1'b0;
        #(20.0);
        spi_cs_n = 1'b1;
        reset_pulse(480.0, "");
        judging = 1'b1;

        // first SPI frame at the least time after the reset
        #(RESET_TO_SPI);
        reg_read(REG_ID, id);
        if (id[15:8] !== ID_CODE || id[4:0] < 8 || id[4:0] > 24) begin
            fail($sformatf("ID reads 0x%04h right after reset", id));
        end
        if (id[7:5] !== REVISION) begin
            fail($sformatf("ID reads silicon revision %0d (0x%04h), expected %0d", id[7:5], id, REVISION));
        end
        wait_ready("start");
    endtask

    task automatic soft_reset_with_nframes(input int nframes);
        reg_write(REG_NFRAMES, 16'(nframes));
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_SOFT_RESET);
        forget_video();
        init_image();
        wait_ready("soft reset");
    endtask

    // INTERRUPTS
    longint irq_cycle = 0;
    real    irq_rise = 0.0;

    always @(posedge irq) begin
        irq_rise = $realtime;
    end

    // A missing interrupt is left to the watchdog, which names what was awaited.
    task automatic wait_irq(input string what);
        if (irq === 1'b1) begin
            irq_cycle = cycles_at(irq_rise);
        end else begin
            waiting_for = what;
            wait (irq === 1'b1);
            irq_cycle = cycles_at($realtime);
            #(EDGE_CLEAR);
            waiting_for = "";
        end
    endtask

    task automatic expect_no_errors(input string what);
        logic [15:0] status;
        reg_read(REG_STATUS, status);
        if ((status & (FIFO_OVERFLOW | FRAME_ERROR)) != 0) begin
            fail($sformatf("%s: STATUS 0x%04h shows a FIFO overflow or frame error", what, status));
        end
    endtask

    // LEARNING CYCLES
    localparam int WORKLOAD_SET = 0;             // expected decisions and band, from the case files
    localparam int LEARNING_SET = 1;
    localparam int REJECTS_SET = 2;

    int     expected_band = 0;
    int     expected_count = 0;
    int     band_frames = 4;                 // N latched for the active band
    longint search_cycles = 0;

    function automatic logic [15:0] sign_extend9(logic [31:0] value);
        return {{7{value[8]}}, value[8:0]};
    endfunction

    task automatic capture_pair(input int previous, input int current, input string what);
        marked_end_cycle = -1;
        queue_frame(previous, 1'b0);
        queue_frame(current, 1'b1);
        video_hold = 1'b0;
        wait_irq({what, ": cycle decision"});
        video_hold = 1'b1;
        search_cycles = (marked_end_cycle < 0) ? -1 : irq_cycle - marked_end_cycle;
    endtask

    task automatic check_decision(input logic [31:0] code, input logic [31:0] sx, input logic [31:0] sy,
                                  input logic [31:0] sad, input string what);
        logic [15:0] high;
        logic [15:0] low;
        int          phase = -1;
        int          band;
        int          count;
        int          found;
        bit          initializing;

        reg_expect(REG_SHIFT_X, sign_extend9(sx), {what, ": SHIFT_X"});
        reg_expect(REG_SHIFT_Y, sign_extend9(sy), {what, ": SHIFT_Y"});
        reg_read(REG_SAD_HI, high);
        reg_read(REG_SAD_LO, low);
        if ({high, low} !== {4'h0, sad[27:0]}) begin
            fail($sformatf("%s: SAD reads 0x%04h%04h, expected 0x%07h", what, high, low, sad[27:0]));
        end
        read_state(phase, band, count, found, initializing);
        if (found != int'(code)) begin
            fail($sformatf("%s: decision code %0d, expected %0d", what, found, code));
        end
    endtask

    // Clears cycle_decided, waits for the solve when one is due, and returns once the chip waits for a frame.
    task automatic finish_cycle(input int code, input int expect_set, input bit pulse_freeze, input string what);
        logic [15:0] status;
        int          phase = -1;
        int          band;
        int          count;
        int          found;
        bit          initializing;
        bit          solving;

        reg_read(REG_STATUS, status);
        if (!status[0]) begin
            fail($sformatf("%s: STATUS 0x%04h without cycle_decided", what, status));
        end
        reg_write(REG_STATUS, CYCLE_DECIDED);
        if (code == 0) begin
            expected_count++;
        end
        solving = (code == 0 && expected_count >= band_frames);

        if (solving) begin
            if (pulse_freeze) begin
                for (int attempt = 0; attempt < 50 && irq !== 1'b1; attempt++) begin
                    read_state(phase, band, count, found, initializing);
                    if (phase == PHASE_SOLVE) begin
                        freeze = 1'b1;
                        #(20000.0);
                        read_state(phase, band, count, found, initializing);
                        if (phase != PHASE_SOLVE || irq === 1'b1) begin
                            fail($sformatf("%s: frozen solve went on (phase %0d, irq %b)", what, phase, irq));
                        end
                        freeze = 1'b0;
                        note($sformatf("%s: solve held by freeze for 20 us", what));
                        break;
                    end
                end
            end
            if (irq !== 1'b1) begin
                wait_irq({what, ": band solved"});
            end
            reg_read(REG_STATUS, status);
            if (!status[1]) begin
                fail($sformatf("%s: STATUS 0x%04h without band_solved", what, status));
            end
            reg_write(REG_STATUS, BAND_SOLVED);
            if (expect_set >= 0) begin
                load_band_image(expect_set == LEARNING_SET, expected_band);
            end
            expected_band = (expected_band + 1) % 10;
            expected_count = 0;
        end

        for (int attempt = 0; attempt < 100; attempt++) begin
            read_state(phase, band, count, found, initializing);
            if (phase == PHASE_WAIT) begin
                break;
            end
        end
        if (phase != PHASE_WAIT || band != expected_band || count != expected_count) begin
            fail($sformatf("%s: STATE phase %0d band %0d count %0d, expected phase 1 band %0d count %0d",
                           what, phase, band, count, expected_band, expected_count));
        end
        reg_read(REG_STATUS, status);
        if ((status & (CYCLE_DECIDED | BAND_SOLVED)) != 0) begin
            fail($sformatf("%s: STATUS 0x%04h after the cycle", what, status));
        end
    endtask

    task automatic learning_cycle(input int previous, input int current, input int set, input int index,
                                  input bit pulse_freeze, input string what);
        logic [31:0] word [4];
        for (int i = 0; i < 4; i++) begin
            case (set)
                WORKLOAD_SET: word[i] = workload_expect[4 * index + i];
                LEARNING_SET: word[i] = learning_expect[4 * index + i];
                default: word[i] = rejects_expect[4 * index + i];
            endcase
        end
        capture_pair(previous, current, what);
        check_decision(word[0], word[1], word[2], word[3], what);
        finish_cycle(int'(word[0]), set, pulse_freeze, what);
    endtask

    // WORKLOAD
    localparam int WORKLOAD_PROBES = 28;
    localparam int PROBE_ROWS [WORKLOAD_PROBES] = '{0, 0, 3, 5, 8, 11, 11, 11,
                                                    2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
                                                    7, 7, 8, 8, 9, 9, 10, 10, 11, 11};
    localparam int PROBE_COLUMNS [WORKLOAD_PROBES] = '{0, 159, 17, 80, 121, 0, 158, 159,
                                                       30, 110, 41, 97, 52, 133, 63, 24, 74, 140,
                                                       85, 36, 96, 147, 107, 58, 118, 69, 129, 12};

    task automatic run_workload();
        logic [15:0] id;
        longint      first_search;
        int          sent_before;

        start_chip();
        reg_read(REG_ID, id);
        $display("FIGURE lanes %0d", id[4:0]);
        $display("FIGURE revision %0d", id[7:5]);
        soft_reset_with_nframes(2);
        band_frames = 2;
        reg_write(REG_IRQ_EN, CYCLE_DECIDED | BAND_SOLVED);

        // Camera streams all the time, so frames arrive during every search. It keeps the line blanking
        // of 8 clocks that the activity figures were taken with; the other runs use 1 clock.
        line_blank = 8;
        rotation = '{WORKLOAD_FRAME + 2, WORKLOAD_FRAME, WORKLOAD_FRAME + 1};
        video_hold = 1'b1;
        video_repeat = 1'b1;

        capture_pair(WORKLOAD_FRAME, WORKLOAD_FRAME + 1, "workload cycle 1");
        first_search = search_cycles;
        $display("FIGURE search_cycles %0d", first_search);
        note($sformatf("search of %0d cycles at %0d lanes is %0d cycles at 16 lanes (limit 240000)",
                       first_search, id[4:0], first_search * id[4:0] / 16));
        check_decision(workload_expect[0], workload_expect[1], workload_expect[2], workload_expect[3], "workload cycle 1");
        finish_cycle(int'(workload_expect[0]), WORKLOAD_SET, 1'b0, "workload cycle 1");

        learning_cycle(WORKLOAD_FRAME + 1, WORKLOAD_FRAME + 2, WORKLOAD_SET, 1, 1'b0, "workload cycle 2");
        if (search_cycles < first_search - 8 || search_cycles > first_search + 8) begin
            fail($sformatf("second search took %0d cycles against %0d", search_cycles, first_search));
        end

        for (int i = 0; i < WORKLOAD_PROBES; i++) begin
            coef_check(PROBE_ROWS[i], PROBE_COLUMNS[i], "workload band 0");
        end

        // the frame in progress and one whole frame with the new band 0
        sent_before = frames_sent;
        video_hold = 1'b0;
        while (frames_sent < sent_before + 2) @(bench_step);
        video_repeat = 1'b0;
        wait_camera_idle("workload end");
        wait_output_drained("workload end");
        expect_no_errors("workload");
        reg_expect(REG_FRAMES, 16'(frames_sent), "workload frame count");
    endtask

    // CORRECTION AND REGISTERS
    task automatic run_correction();
        logic [15:0] gain;
        logic [15:0] offset;
        int          row;
        int          column;
        int          raw;
        int          pixel;

        start_chip();

        // reset values
        reg_expect(REG_CTRL, CTRL_DEFAULT, "reset value");
        reg_expect(REG_STATUS, 16'h0000, "reset value");
        reg_expect(REG_IRQ_EN, 16'h0000, "reset value");
        reg_expect(REG_NFRAMES, 16'h0004, "reset value");
        reg_expect(REG_STEP, 16'h0100, "reset value");
        reg_expect(REG_MOTION_THR, 16'h0008, "reset value");
        reg_expect(REG_PEAK_THR, 16'h0010, "reset value");
        reg_expect(REG_DET_THR, 16'h0400, "reset value");
        reg_expect(REG_SHIFT_X, 16'h0000, "reset value");
        reg_expect(REG_SHIFT_Y, 16'h0000, "reset value");
        reg_expect(REG_SAD_HI, 16'h0000, "reset value");
        reg_expect(REG_SAD_LO, 16'h0000, "reset value");
        reg_expect(REG_FRAMES, 16'h0000, "reset value");
        reg_expect(REG_COEF_ADDR, 16'h0000, "reset value");
        reg_expect(REG_COEF_CTRL, 16'h8000, "reset value");
        reg_expect(REG_COEF_GAIN, 16'h0000, "reset value");
        reg_expect(REG_COEF_OFFSET, 16'h0000, "reset value");
        reg_expect(REG_BIST_STATUS, 16'h0000, "reset value");
        reg_expect(REG_BIST_MAP, 16'h0000, "reset value");
        reg_expect(7'h0F, 16'h0000, "unlisted address");
        reg_expect(7'h14, 16'h0000, "unlisted address");
        reg_expect(7'h1A, 16'h0000, "unlisted address");
        reg_expect(7'h7F, 16'h0000, "unlisted address");

        // read and write fields
        reg_write(REG_IRQ_EN, 16'hFFE0);
        reg_expect(REG_IRQ_EN, 16'h0000, "IRQ_EN upper bits");
        reg_write(REG_IRQ_EN, 16'hFFFF);
        reg_write(REG_NFRAMES, 16'hFFFF);
        reg_write(REG_STEP, 16'hFFFF);
        reg_write(REG_MOTION_THR, 16'hA5C3);
        reg_write(REG_PEAK_THR, 16'h5A3C);
        reg_write(REG_DET_THR, 16'h1234);
        reg_write(REG_COEF_ADDR, 16'hFFFF);
        reg_write(REG_COEF_GAIN, 16'hBEEF);
        reg_write(REG_COEF_OFFSET, 16'h8001);
        reg_write(7'h15, 16'hFFFF);
        reg_write(REG_ID, 16'h0000);
        reg_write(REG_SHIFT_X, 16'h0055);
        reg_write(REG_FRAMES, 16'h1234);
        reg_write(REG_BIST_MAP, 16'h0FFF);
        reg_expect(REG_IRQ_EN, 16'h001F, "IRQ_EN");
        reg_expect(REG_NFRAMES, 16'h000F, "NFRAMES");
        reg_expect(REG_STEP, 16'h01FF, "STEP");
        reg_expect(REG_MOTION_THR, 16'hA5C3, "MOTION_THR");
        reg_expect(REG_PEAK_THR, 16'h5A3C, "PEAK_THR");
        reg_expect(REG_DET_THR, 16'h1234, "DET_THR");
        reg_expect(REG_COEF_ADDR, 16'h7FFF, "COEF_ADDR");
        reg_expect(REG_COEF_GAIN, 16'hBEEF, "COEF_GAIN");
        reg_expect(REG_COEF_OFFSET, 16'h8001, "COEF_OFFSET");
        reg_expect(7'h15, 16'h0000, "unlisted address after a write");
        reg_expect(REG_SHIFT_X, 16'h0000, "read-only SHIFT_X");
        reg_expect(REG_FRAMES, 16'h0000, "read-only FRAMES");
        reg_expect(REG_BIST_MAP, 16'h0000, "read-only BIST_MAP");
        reg_read(REG_ID, gain);
        if (gain[15:5] !== {ID_CODE, REVISION}) begin
            fail($sformatf("ID reads 0x%04h after a write", gain));
        end
        reg_write(REG_CTRL, CTRL_FREEZE | CTRL_NORM);
        reg_expect(REG_CTRL, CTRL_FREEZE | CTRL_NORM, "CTRL");
        reg_write(REG_IRQ_EN, 16'h0000);
        reg_write(REG_NFRAMES, 16'h0004);
        reg_write(REG_STEP, 16'h0100);
        reg_write(REG_MOTION_THR, 16'h0008);
        reg_write(REG_PEAK_THR, 16'h0010);
        reg_write(REG_DET_THR, 16'h0400);
        reg_write(REG_CTRL, CTRL_NORM);

        // the bench formula against the model
        for (int i = 0; i < TABLE_ENTRIES; i++) begin
            raw = int'(correction_table[7 * i + 2]);
            if (corrected(raw, int'(correction_table[7 * i + 3]), int'($signed(correction_table[7 * i + 4])))
                    != int'(correction_table[7 * i + 6])) begin
                fail($sformatf("bench correction differs from the model on entry %0d", i));
            end
        end

        // coefficients over SPI
        for (int i = 0; i < TABLE_ENTRIES; i++) begin
            row = int'(correction_table[7 * i]);
            column = int'(correction_table[7 * i + 1]);
            coef_write(row, column, int'(correction_table[7 * i + 3]), int'(correction_table[7 * i + 4]));
            frame_store[WORKLOAD_FRAME * PIXELS + row * WIDTH + column] = correction_table[7 * i + 2];
        end
        for (int i = 0; i < TABLE_ENTRIES; i++) begin
            coef_check(int'(correction_table[7 * i]), int'(correction_table[7 * i + 1]), "coefficient read back");
        end
        coef_check(0, 1, "untouched neighbour");

        // out of range addresses do nothing
        coef_read(2, 7, gain, offset);
        reg_write(REG_COEF_ADDR, {1'b0, 7'd120, 8'd5});
        reg_write(REG_COEF_CTRL, 16'h0001);
        reg_expect(REG_COEF_CTRL, 16'h8000, "read of row 120");
        reg_expect(REG_COEF_GAIN, gain, "read of row 120");
        reg_write(REG_COEF_ADDR, {1'b0, 7'd3, 8'd160});
        reg_write(REG_COEF_GAIN, 16'h1111);
        reg_write(REG_COEF_OFFSET, 16'h2222);
        reg_write(REG_COEF_CTRL, 16'h0002);
        reg_expect(REG_COEF_CTRL, 16'h8000, "write of column 160");
        coef_check(8, 0, "after a write to column 160");
        coef_check(8, 1, "after a write to column 160");

        // one frame through the table
        queue_frame(WORKLOAD_FRAME, 1'b0);
        wait_camera_idle("correction frame");
        wait_output_drained("correction frame");
        for (int i = 0; i < TABLE_ENTRIES; i++) begin
            pixel = int'(correction_table[7 * i]) * WIDTH + int'(correction_table[7 * i + 1]);
            if (corrected(int'(correction_table[7 * i + 2]), gain_image[pixel], offset_image[pixel])
                    != int'(correction_table[7 * i + 6])) begin
                fail($sformatf("table entry %0d was not applied as written", i));
            end
        end
        expect_no_errors("correction");
        reg_expect(REG_FRAMES, 16'h0001, "frame count");
    endtask

    // BIST
    task automatic run_bist();
        logic [15:0] value;
        longint      start;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;

        start_chip();
        reg_write(REG_IRQ_EN, BIST_DONE);
        coef_write(10, 10, 32'h3000, 32'h0040);

        // clean banks, started while idle
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_BIST_START);
        start = spi_write_cycle;
        port_open = 1'b0;
        reg_read(REG_CTRL, value);
        if (!value[9]) begin
            fail($sformatf("CTRL reads 0x%04h with the BIST started", value));
        end
        for (int attempt = 0; attempt < 20 && phase != PHASE_BIST; attempt++) begin
            read_state(phase, band, count, code, initializing);
        end
        if (phase != PHASE_BIST) begin
            fail($sformatf("STATE phase %0d after the BIST start", phase));
        end
        reg_expect(REG_BIST_STATUS, 16'h0004, "BIST busy");
        wait_irq("BIST done");
        $display("FIGURE bist_cycles %0d", irq_cycle - start);
        init_image();
        reg_expect(REG_BIST_STATUS, 16'h0001, "clean BIST");
        reg_expect(REG_BIST_MAP, 16'h0000, "clean BIST");
        reg_expect(REG_STATUS, BIST_DONE, "clean BIST");
        reg_write(REG_STATUS, BIST_DONE);
        if (irq !== 1'b0) begin
            fail("irq stays high after bist_done was cleared");
        end
        wait_ready("after the clean BIST");
        reg_read(REG_CTRL, value);
        if (value !== CTRL_DEFAULT) begin
            fail($sformatf("CTRL reads 0x%04h after the BIST", value));
        end
        coef_check(10, 10, "stores initialized after the BIST");

        // stuck bit in F3, requested in mid-frame
        inject_stuck("u_bank_f3", 1234, 37, 1'b1);
        queue_frame(WORKLOAD_FRAME, 1'b0);
        wait_row(40);
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_BIST_START);
        reg_read(REG_CTRL, value);
        if (!value[9]) begin
            fail($sformatf("CTRL reads 0x%04h with the BIST start pending", value));
        end
        read_state(phase, band, count, code, initializing);
        if (phase == PHASE_BIST || !camera_busy) begin
            fail($sformatf("BIST taken in mid-frame (phase %0d)", phase));
        end
        while (camera_busy) @(bench_step);
        for (int attempt = 0; attempt < 50 && phase != PHASE_BIST; attempt++) begin
            read_state(phase, band, count, code, initializing);
        end
        if (phase != PHASE_BIST) begin
            fail("BIST not taken after the frame ended");
        end
        port_open = 1'b0;
        wait_output_drained("frame before the BIST");

        // a frame that starts during the BIST must be dropped whole
        queue_frame(WORKLOAD_FRAME + 1, 1'b0);
        wait_irq("BIST with a stuck bit");
        clear_stuck();
        init_image();
        reg_expect(REG_BIST_STATUS, 16'h0183, "BIST with a stuck bit in F3");
        reg_expect(REG_BIST_MAP, 16'h0100, "BIST with a stuck bit in F3");
        reg_write(REG_STATUS, BIST_DONE);
        wait_ready("after the failing BIST");
        queue_frame(WORKLOAD_FRAME + 2, 1'b0);
        wait_camera_idle("first frame after the BIST");
        wait_output_drained("first frame after the BIST");
        expect_no_errors("BIST");

        run_bist_short_blanks();
    endtask

    // BIST START IN A SHORT VERTICAL BLANKING
    // Each case sends frame A with frame C right behind it, at 20 MHz with no lead or trail, and places the
    // 24th rising edge of the BIST start write `lead` pixel clocks before the edge that samples C's vin_fv
    // high. With lead above the blanking the start waits in A and is taken as the blanking begins, else it
    // lands in the blanking. When the FIFO still holds A's last pixels, the chip may also take it only at C's
    // end; C must then come out whole instead.
    localparam int SHORT_BLANK_CASES = 12;
    localparam int SHORT_BLANKS [SHORT_BLANK_CASES] = '{1, 2, 3, 4, 5, 6, 7, 8, 1, 2, 3, 4};
    localparam int SHORT_LEADS [SHORT_BLANK_CASES] = '{1, 1, 1, 1, 1, 1, 1, 1, 2, 3, 4, 5};

    int short_blank_taken = 0;           // starts taken in a blanking of at most 4 clocks

    task automatic bist_in_short_blanking(input int blank, input int lead, input string what);
        logic [15:0] status;
        real         frame_start;
        real         start_at;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;

        frame_blank = blank - 1;
        queue_frame(WORKLOAD_FRAME + 2, 1'b0);
        queue_frame(WORKLOAD_FRAME, 1'b0);

        // the frame before shows no error
        wait_row(100);
        reg_read(REG_STATUS, status);
        if ((status & (FIFO_OVERFLOW | FRAME_ERROR)) != 0) begin
            fail($sformatf("%s: STATUS 0x%04h in the frame before the BIST start", what, status));
            reg_write(REG_STATUS, FIFO_OVERFLOW | FRAME_ERROR);
        end

        // BIST start timed against C's frame start
        wait_row(HEIGHT - 1);
        frame_start = edge_time + real'(WIDTH + 2 + blank) * pclk_period;
        start_at = frame_start - real'(lead) * pclk_period - (23.0 * 2.0 + 1.0) * SPI_HALF;
        port_open = 1'b0;
        frame_optional = 1'b1;
        maybe_taken = 1'b0;
        quiet_fv_slots = 0;
        quiet_pixels = 0;
        bist_quiet = 1'b1;
        #(start_at - $realtime);
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_BIST_START);
        if (fv_rise_time < frame_start - pclk_period || fv_rise_time > frame_start - pclk_period + DRIVE_DELAY + 0.5) begin
            fail($sformatf("%s: bench timing, C began at %0.3f ns against %0.3f ns", what, fv_rise_time,
                           frame_start - pclk_period + DRIVE_DELAY));
        end
        read_state(phase, band, count, code, initializing);
        frame_optional = 1'b0;

        if (phase == PHASE_BIST) begin
            // taken in the blanking: nothing of C may leave
            if (blank <= 4) begin
                short_blank_taken++;
            end
            if (maybe_taken) begin
                fail($sformatf("%s: pixels of the frame that began after the BIST start left the chip", what));
                pixel_queue.delete();
                out_in_frame = 1'b0;
            end
            maybe_queue.delete();
            frame_live = 1'b0;
            frame_maybe = 1'b0;
            frame_rows = 8;
        end else begin
            note($sformatf("%s: BIST start taken at the end of C (STATE phase %0d)", what, phase));
            if (!maybe_taken) begin
                pixel_queue = {pixel_queue, maybe_queue};
                maybe_queue.delete();
                frame_live = frame_maybe;
                frame_maybe = 1'b0;
            end
            quiet_fv_slots = 0;
            quiet_pixels = 0;
        end
        wait_camera_idle({what, ": frame C"});
        frame_rows = HEIGHT;

        // test and store init with the output quiet
        wait_irq({what, ": BIST done"});
        init_image();
        reg_expect(REG_STATUS, BIST_DONE, {what, ": STATUS after the BIST"});
        reg_expect(REG_BIST_STATUS, 16'h0001, {what, ": BIST_STATUS"});
        reg_write(REG_STATUS, BIST_DONE);
        wait_ready({what, ": after the BIST"});
        bist_quiet = 1'b0;
        if (quiet_pixels != 0) begin
            fail($sformatf("%s: %0d pixels left the chip between the BIST start and the port opening", what,
                           quiet_pixels));
        end
        if (quiet_fv_slots != 0) begin
            fail($sformatf("%s: vout_fv high on %0d slots between the BIST start and the port opening", what,
                           quiet_fv_slots));
        end
    endtask

    task automatic run_bist_short_blanks();
        line_blank = 1;
        frame_lead = 0;
        frame_trail = 0;
        set_pixel_clock(50.0);
        for (int i = 0; i < SHORT_BLANK_CASES; i++) begin
            bist_in_short_blanking(SHORT_BLANKS[i], SHORT_LEADS[i],
                                   $sformatf("BIST start %0d clocks before a frame start, blanking %0d",
                                             SHORT_LEADS[i], SHORT_BLANKS[i]));
        end

        // frame after the last case
        frame_blank = 40;
        queue_frame(WORKLOAD_FRAME + 1, 1'b0);
        wait_camera_idle("frame after the short blankings");
        wait_output_drained("frame after the short blankings");
        expect_no_errors("BIST starts in short blankings");
        note($sformatf("BIST starts in short blankings: %0d of %0d taken in a blanking of at most 4 clocks",
                       short_blank_taken, SHORT_BLANK_CASES));
        if (short_blank_taken == 0) begin
            fail("BIST starts in short blankings: none was taken in a blanking of at most 4 clocks");
        end
    endtask

    task automatic run_bist_frozen();
        int phase = -1;
        int band;
        int count;
        int code;
        bit initializing;

        start_chip();
        soft_reset_with_nframes(2);
        band_frames = 2;
        reg_write(REG_IRQ_EN, CYCLE_DECIDED | BAND_SOLVED | BIST_DONE);
        video_hold = 1'b1;
        learning_cycle(WORKLOAD_FRAME, WORKLOAD_FRAME + 1, WORKLOAD_SET, 0, 1'b0, "cycle 1");

        capture_pair(WORKLOAD_FRAME + 1, WORKLOAD_FRAME + 2, "cycle 2");
        freeze = 1'b1;
        reg_write(REG_STATUS, CYCLE_DECIDED);
        for (int attempt = 0; attempt < 100 && phase != PHASE_SOLVE; attempt++) begin
            read_state(phase, band, count, code, initializing);
        end
        if (phase != PHASE_SOLVE) begin
            fail($sformatf("no solve under freeze (phase %0d)", phase));
        end
        #(30000.0);
        read_state(phase, band, count, code, initializing);
        if (phase != PHASE_SOLVE || irq === 1'b1) begin
            fail($sformatf("frozen solve moved on (phase %0d, irq %b)", phase, irq));
        end

        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_BIST_START);
        port_open = 1'b0;
        wait_irq("BIST during a frozen solve");
        init_image();
        reg_expect(REG_STATUS, BIST_DONE, "BIST during a frozen solve");
        reg_expect(REG_BIST_STATUS, 16'h0001, "BIST during a frozen solve");
        reg_write(REG_STATUS, BIST_DONE);
        wait_ready("after the BIST");
        read_state(phase, band, count, code, initializing);
        if (phase != PHASE_WAIT || band != 0 || count != 0) begin
            fail($sformatf("STATE phase %0d band %0d count %0d after the BIST", phase, band, count));
        end
        coef_check(0, 0, "after the BIST");
        coef_check(11, 159, "after the BIST");

        // the aborted solve must not come back
        freeze = 1'b0;
        #(50000.0);
        reg_expect(REG_STATUS, 16'h0000, "after freeze fell");
        coef_check(5, 80, "after freeze fell");
    endtask

    // RESETS
    // The rst_n pulse ends before the 5th rising edge of this read of ID, and from that edge on
    // the frame carries a write of 0x001F to IRQ_EN, which must not be decoded.
    localparam logic [31:0] TRAP_FRAME = {1'b1, 3'b000, 1'b0, REG_IRQ_EN, 16'h001F, 4'b0000};

    bit spi_reset_armed = 1'b0;

    initial begin
        forever begin
            while (!(spi_reset_armed && spi_edges == 2)) @(bench_step);
            #(20.0);
            rst_n = 1'b0;
            while (spi_edges != 4) @(bench_step);
            #(20.0);
            rst_n = 1'b1;
            spi_reset_armed = 1'b0;
        end
    end

    // The write starts a whole number of core cycles after a vout_pclk rise. Two cases two cycles apart put the
    // soft reset in opposite halves of the output period, so an output cleared at the core edge that takes the
    // soft reset lands more than 18 ns after the rise in one of them.
    task automatic soft_reset_mid_line(input int shift, input string what);
        queue_frame(WORKLOAD_FRAME, 1'b0);
        wait_row(2);
        @(posedge vout_pclk);
        #(EDGE_CLEAR + real'(shift) * clk_period);

        // soft reset with learning off
        relax_until = $realtime + 5000.0;
        reset_watch_from = -1.0;
        reset_watch_loud = 0;
        reset_watch_phase = 0.0;
        reset_watch = 1'b1;
        reg_write(REG_CTRL, CTRL_NORM | CTRL_SOFT_RESET);
        forget_video();
        init_image();
        frame_rows = current_row + 1;
        wait_camera_idle({what, ": frame cut"});
        frame_rows = HEIGHT;
        wait_ready(what);
        reset_watch = 1'b0;

        // outputs cleared at a vout_pclk edge
        if (reset_watch_fv !== 1'b1 || reset_watch_row != 2) begin
            fail($sformatf("%s: bench timing, the write ended with vout_fv %b in camera row %0d", what,
                           reset_watch_fv, reset_watch_row));
        end
        if (reset_watch_loud != 0) begin
            fail($sformatf("%s: video output not low on %0d slots after the soft reset was taken", what,
                           reset_watch_loud));
        end
        if (reset_watch_phase > OUTPUT_VALID) begin
            fail($sformatf("%s: %s changed %0.1f ns after the vout_pclk edge", what, reset_watch_name,
                           reset_watch_phase));
        end
    endtask

    task automatic run_resets();
        logic [15:0] value;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;

        start_chip();

        // rst_n in the first line; the rest of that frame is dropped
        queue_frame(WORKLOAD_FRAME + 1, 1'b0);
        while (!camera_busy) @(bench_step);
        #(3000.0);
        reset_pulse(200.0, "reset in the first line");
        #(RESET_TO_SPI);
        reg_expect(REG_FRAMES, 16'h0000, "first access after rst_n");
        wait_ready("reset during a frame");
        queue_frame(WORKLOAD_FRAME, 1'b0);
        wait_camera_idle("first frame after reset");
        wait_output_drained("first frame after reset");
        expect_no_errors("first frame after reset");

        // rst_n in mid-line
        reg_write(REG_NFRAMES, 16'h0003);
        reg_write(REG_IRQ_EN, FIFO_OVERFLOW | FRAME_ERROR);
        queue_frame(WORKLOAD_FRAME + 2, 1'b0);
        wait_row(50);
        repeat (80) begin
            @(posedge vin_pclk);
        end
        reset_pulse(600.0, "reset in mid-line");
        #(RESET_TO_SPI);
        reg_expect(REG_NFRAMES, 16'h0004, "first access after a reset in mid-frame");
        reg_expect(REG_IRQ_EN, 16'h0000, "after a reset in mid-frame");
        reg_expect(REG_FRAMES, 16'h0000, "after a reset in mid-frame");
        wait_ready("reset in mid-frame");
        queue_frame(WORKLOAD_FRAME, 1'b0);
        wait_camera_idle("frame after a reset in mid-frame");
        wait_output_drained("frame after a reset in mid-frame");
        expect_no_errors("reset in mid-frame");

        // rst_n in mid-transfer; what the host clocks in afterwards must not be decoded
        spi_reset_armed = 1'b1;
        spi_frame(TRAP_FRAME, 32, value);
        forget_video();
        init_image();
        reg_expect(REG_IRQ_EN, 16'h0000, "after a reset in mid-transfer");
        reg_expect(REG_CTRL, CTRL_DEFAULT, "after a reset in mid-transfer");
        reg_expect(REG_NFRAMES, 16'h0004, "after a reset in mid-transfer");
        reg_expect(REG_STEP, 16'h0100, "after a reset in mid-transfer");
        reg_expect(REG_COEF_ADDR, 16'h0000, "after a reset in mid-transfer");
        if (irq !== 1'b0) begin
            fail("irq high after a reset in mid-transfer");
        end
        wait_ready("reset in mid-transfer");

        // soft reset between two lines of a frame
        reg_write(REG_NFRAMES, 16'h0003);
        reg_write(REG_IRQ_EN, FIFO_OVERFLOW | FRAME_ERROR);
        coef_write(20, 10, 32'h2000, 32'h0100);
        queue_frame(WORKLOAD_FRAME + 1, 1'b0);
        wait_row(30);
        video_hold = 1'b1;
        wait_output_drained("frame before the soft reset");
        relax_until = $realtime + 5000.0;
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_SOFT_RESET);
        forget_video();
        init_image();
        read_state(phase, band, count, code, initializing);
        if (!initializing && phase != PHASE_INIT) begin
            fail($sformatf("STATE phase %0d right after the soft reset", phase));
        end
        reg_expect(REG_CTRL, CTRL_DEFAULT, "after the soft reset");
        reg_expect(REG_NFRAMES, 16'h0003, "kept through the soft reset");
        reg_expect(REG_IRQ_EN, FIFO_OVERFLOW | FRAME_ERROR, "kept through the soft reset");
        video_hold = 1'b0;
        wait_ready("soft reset");
        queue_frame(WORKLOAD_FRAME, 1'b0);
        wait_camera_idle("frame after the soft reset");
        wait_output_drained("frame after the soft reset");
        coef_check(20, 10, "stores initialized by the soft reset");
        expect_no_errors("soft reset");
        if (irq !== 1'b0) begin
            fail("irq high after the soft reset");
        end

        // soft reset in mid-line, on two phases of vout_pclk
        reg_write(REG_CTRL, CTRL_NORM);
        soft_reset_mid_line(0, "soft reset in mid-line");
        soft_reset_mid_line(2, "soft reset in mid-line, two cycles later");
        expect_no_errors("soft reset in mid-line");
        reg_write(REG_CTRL, CTRL_DEFAULT);

        // soft reset and BIST start in one write: the BIST start is dropped
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_SOFT_RESET | CTRL_BIST_START);
        forget_video();
        reg_read(REG_CTRL, value);
        if (value[9]) begin
            fail("BIST start kept together with a soft reset");
        end
        for (int attempt = 0; attempt < 20; attempt++) begin
            read_state(phase, band, count, code, initializing);
            if (phase == PHASE_BIST) begin
                fail("BIST ran after a soft reset with a BIST start");
                break;
            end
        end
        reg_expect(REG_BIST_STATUS, 16'h0000, "soft reset with a BIST start");
        wait_ready("soft reset with a BIST start");
    endtask

    // LEARNING CASES
    localparam int LEARNING_PROBES = 8;
    localparam int FLAT_ROWS [LEARNING_PROBES] = '{0, 0, 4, 7, 2, 6, 9, 11};
    localparam int FLAT_COLUMNS [LEARNING_PROBES] = '{5, 159, 158, 159, 40, 81, 120, 3};

    // The freeze pad case starts from a soft reset with N = 2 and ends on the first flat band cycle, which
    // leaves band 0 at count 1 as a cycle of its own would.
    task automatic run_learning();
        start_chip();
        reg_write(REG_IRQ_EN, CYCLE_DECIDED | BAND_SOLVED);
        video_hold = 1'b1;

        frozen_while_armed(1'b0, "freeze pad in phase 1");
        // raised in mid-band, so band 0 keeps N = 2
        reg_write(REG_NFRAMES, 16'h0005);
        learning_cycle(LEARNING_FRAME + 1, LEARNING_FRAME + 2, LEARNING_SET, 1, 1'b1, "flat band cycle 2");
        reg_expect(REG_NFRAMES, 16'h0005, "NFRAMES");

        for (int i = 0; i < LEARNING_PROBES; i++) begin
            coef_check(FLAT_ROWS[i], FLAT_COLUMNS[i], "flat band 0");
        end

        queue_frame(LEARNING_FRAME, 1'b0);
        video_hold = 1'b0;
        wait_camera_idle("frame after the flat solve");
        wait_output_drained("frame after the flat solve");
        expect_no_errors("learning");
    endtask

    // The write lands about 20 us into the search, while every stream of the search holds words. The
    // abort must flush them, or the next search starts on stale words, so the next cycle is checked
    // against its case file. Pixel (2, 3) lies outside every row that a search reads.
    task automatic search_cut_by_write(input int previous, input int current, input string what);
        logic [15:0] status;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;

        queue_frame(previous, 1'b0);
        queue_frame(current, 1'b0);
        video_hold = 1'b0;
        wait_camera_idle({what, ": frames"});
        video_hold = 1'b1;
        for (int attempt = 0; attempt < 20 && phase != PHASE_SEARCH; attempt++) begin
            read_state(phase, band, count, code, initializing);
        end
        if (phase != PHASE_SEARCH) begin
            fail($sformatf("%s: STATE phase %0d after the frames, expected the search", what, phase));
        end

        coef_write(2, 3, 32'h4321, 32'hFF80);
        for (int attempt = 0; attempt < 50; attempt++) begin
            read_state(phase, band, count, code, initializing);
            if (phase == PHASE_WAIT) begin
                break;
            end
        end
        if (phase != PHASE_WAIT || band != 0 || count != 0) begin
            fail($sformatf("%s: STATE phase %0d band %0d count %0d, expected phase 1 band 0 count 0",
                           what, phase, band, count));
        end
        reg_read(REG_STATUS, status);
        if (status !== 16'h0000 || irq !== 1'b0) begin
            fail($sformatf("%s: STATUS 0x%04h, irq %b after the cut search", what, status, irq));
        end
    endtask

    // The abort must also return the frame buffer's read credits. A stream that keeps the credits of its lost
    // words fetches fewer words ahead from then on, so the search after the cut is held to the limit of
    // 240,000 x 16 / L cycles.
    task automatic search_within_limit(input string what);
        logic [15:0] id;
        longint      limit;

        reg_read(REG_ID, id);
        limit = 64'd240000 * 16 / longint'(id[4:0]);
        if (search_cycles > limit) begin
            fail($sformatf("%s: search took %0d cycles, limit %0d at %0d lanes", what, search_cycles, limit,
                           id[4:0]));
        end
    endtask

    task automatic run_rejects();
        start_chip();
        band_frames = 4;
        reg_write(REG_IRQ_EN, CYCLE_DECIDED | BAND_SOLVED);
        video_hold = 1'b1;
        search_cut_by_write(WORKLOAD_FRAME, WORKLOAD_FRAME + 1, "coefficient write in a search");
        learning_cycle(EDGE_FRAME, EDGE_FRAME + 1, REJECTS_SET, 0, 1'b0, "minimum on the edge");
        search_within_limit("first search after the cut");
        learning_cycle(WORKLOAD_FRAME, WORKLOAD_FRAME, REJECTS_SET, 1, 1'b0, "too little motion");
        coef_check(2, 3, "written in a search");
        coef_check(5, 80, "after rejected cycles");
        expect_no_errors("rejected cycles");
    endtask

    // VIDEO TIMING
    task automatic run_video();
        logic [15:0] status;
        int          fast;
        int          slow;

        start_chip();
        reg_write(REG_CTRL, CTRL_NORM);

        // 20 MHz with the shortest blanking
        line_blank = 1;
        frame_lead = 0;
        frame_trail = 0;
        frame_blank = 0;
        set_pixel_clock(50.0);
        fast = segment;

        // The chip never sees line 119 of a frame cut after three lines. Its vout_fv is left open
        // until the slot before the next frame, which must be low, and the early start is a frame error.
        frame_rows = 3;
        queue_frame(WORKLOAD_FRAME + 2, 1'b0);
        wait_camera_idle("cut frame");
        frame_rows = HEIGHT;
        queue_frame(WORKLOAD_FRAME, 1'b0);
        queue_frame(WORKLOAD_FRAME + 1, 1'b0);
        wait_camera_idle("20 MHz frames");
        wait_output_drained("20 MHz frames");
        check_delays(fast, "20 MHz");
        reg_expect(REG_STATUS, FRAME_ERROR, "frame after a cut frame");
        reg_write(REG_STATUS, FRAME_ERROR);

        // 2 MHz for the first 16 lines, then 20 MHz again
        line_blank = 2;
        frame_lead = 2;
        frame_trail = 2;
        frame_blank = 4;
        set_pixel_clock(500.0);
        slow = segment;
        switch_row = 16;
        switch_period = 50.0;
        queue_frame(WORKLOAD_FRAME + 2, 1'b0);
        wait_camera_idle("2 MHz frame");
        wait_output_drained("2 MHz frame");
        switch_row = -1;
        check_delays(slow, "2 MHz");
        check_delays(segment, "20 MHz after 2 MHz");
        expect_no_errors("video timing");
        reg_expect(REG_FRAMES, 16'h0004, "frame count");

        // a short line is a frame error
        set_pixel_clock(50.0);
        reg_write(REG_IRQ_EN, FRAME_ERROR);
        monitor_loose = 1'b1;
        short_line = 7;
        port_open = 1'b0;
        queue_frame(WORKLOAD_FRAME, 1'b0);

        // A read held after its 16th rising edge until the error raises irq must not show the error,
        // because the read value is taken before that edge.
        while (!camera_busy) @(bench_step);
        spi_hold_for_irq = 1'b1;
        reg_read(REG_STATUS, status);
        if (status !== 16'h0000) begin
            fail($sformatf("STATUS read gives 0x%04h, set after its 16th rising edge", status));
        end
        wait_camera_idle("frame with a short line");
        short_line = -1;
        reg_read(REG_STATUS, status);
        if (status !== FRAME_ERROR) begin
            fail($sformatf("STATUS 0x%04h after a short line", status));
        end
        reg_write(REG_STATUS, FRAME_ERROR);
        if (irq !== 1'b0) begin
            fail("irq stays high after frame_error was cleared");
        end

        // Pixels faster than the output slots overflow the FIFO. With unit gains and zero offsets the
        // expected value does not depend on the position the chip assigns after a lost line end.
        reg_write(REG_IRQ_EN, FIFO_OVERFLOW);
        set_pixel_clock(25.0);
        monitor_loose = 1'b0;
        monitor_drops = 1'b1;
        port_open = 1'b1;
        queue_frame(WORKLOAD_FRAME + 1, 1'b0);
        wait_camera_idle("frame at 40 MHz");
        #(2000.0);
        note($sformatf("frame at 40 MHz: %0d of %0d pixels left in order", drops_matched, PIXELS));
        if (drops_matched < PIXELS / 4) begin
            fail($sformatf("only %0d pixels left the chip from a frame at 40 MHz", drops_matched));
        end
        // Lost line ends keep the chip short of line 119, so vout_fv may stay high until the next frame.
        monitor_drops = 1'b0;
        monitor_loose = 1'b1;
        forget_video();
        wait_irq("FIFO overflow");
        reg_read(REG_STATUS, status);
        if ((status & FIFO_OVERFLOW) == 0) begin
            fail($sformatf("STATUS 0x%04h after a frame at 40 MHz", status));
        end
        reg_write(REG_STATUS, FIFO_OVERFLOW | FRAME_ERROR);
        if (irq !== 1'b0) begin
            fail("irq stays high after fifo_overflow was cleared");
        end
    endtask

    // SPI WRITE CASES
    task automatic run_review();
        logic [15:0] value;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;

        start_chip();

        // spi_cs_n rises 10 ns after the 24th rising edge
        spi_early_cs = 1'b1;
        reg_write(REG_STEP, 16'h0080);
        reg_expect(REG_STEP, 16'h0080, "write with an early spi_cs_n rise");

        // a write cut after 23 clocks does nothing
        spi_frame({1'b0, REG_STEP, 16'h0033, 8'h00}, 23, value);
        reg_expect(REG_STEP, 16'h0080, "write cut after 23 clocks");
        reg_write(REG_STEP, 16'h0100);

        soft_reset_with_nframes(2);
        band_frames = 2;
        reg_write(REG_IRQ_EN, CYCLE_DECIDED | BAND_SOLVED);
        video_hold = 1'b1;
        learning_cycle(WORKLOAD_FRAME, WORKLOAD_FRAME + 1, WORKLOAD_SET, 0, 1'b0, "cycle 1");

        capture_pair(WORKLOAD_FRAME + 1, WORKLOAD_FRAME + 2, "cycle 2");
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_FREEZE);
        reg_write(REG_STATUS, CYCLE_DECIDED);
        for (int attempt = 0; attempt < 100 && phase != PHASE_SOLVE; attempt++) begin
            read_state(phase, band, count, code, initializing);
        end
        if (phase != PHASE_SOLVE || count != 2) begin
            fail($sformatf("no frozen solve (phase %0d, count %0d)", phase, count));
        end
        #(20000.0);

        // the SPI value stands and the band starts over
        coef_write(5, 77, 32'h5123, 32'h0456);
        for (int attempt = 0; attempt < 20; attempt++) begin
            read_state(phase, band, count, code, initializing);
            if (phase == PHASE_WAIT) begin
                break;
            end
        end
        if (phase != PHASE_WAIT || band != 0 || count != 0) begin
            fail($sformatf("STATE phase %0d band %0d count %0d after a coefficient write in a frozen solve",
                           phase, band, count));
        end
        reg_write(REG_CTRL, CTRL_DEFAULT);
        #(100000.0);
        reg_expect(REG_STATUS, 16'h0000, "after the frozen solve was dropped");
        coef_check(5, 77, "SPI write in a frozen solve");
        coef_check(5, 78, "pixel beside it");
        coef_check(0, 0, "first pixel of the band");
        read_state(phase, band, count, code, initializing);
        if (band != 0 || count != 0) begin
            fail($sformatf("band %0d count %0d after the dropped solve", band, count));
        end
        expect_no_errors("SPI write cases");
    endtask

    // LEARNING CONTROL
    // The freeze cases start from a soft reset with N = 2, so that they find band 0 and count 0 whatever
    // the case before left behind. The learn_en cases go on from band 0 at count 1, where the case
    // before normally leaves it.
    task automatic control_start(input string what);
        video_repeat = 1'b0;
        video_hold = 1'b0;
        wait_camera_idle({what, ": video stopped"});
        wait_output_drained({what, ": video stopped"});
        video_hold = 1'b1;
        freeze = 1'b0;
        soft_reset_with_nframes(2);
        reg_write(REG_STATUS, CYCLE_DECIDED | BAND_SOLVED);
        band_frames = 2;
        expected_band = 0;
        expected_count = 0;
    endtask

    // Reads STATE until the camera has started frame `frames_until` and the time `end_time` has passed. Each
    // read must show phase 1, band 0 and the count `count_held`; each kind of miss is reported once. A step
    // that should not have run is followed for up to 15 ms until phase 1 returns, so that the status bits,
    // count and coefficients it leaves are judged after it.
    task automatic watch_waiting(input int count_held, input int frames_until, input real end_time, input string what);
        int  phase = -1;
        int  band;
        int  count;
        int  code;
        bit  initializing;
        bit  moved = 1'b0;
        bit  counted = 1'b0;
        real deadline = 0.0;

        while (frames_sent < frames_until || $realtime < end_time
                || (moved && phase != PHASE_WAIT && $realtime < deadline)) begin
            read_state(phase, band, count, code, initializing);
            if (phase != PHASE_WAIT && !moved) begin
                moved = 1'b1;
                deadline = $realtime + 15.0e6;
                fail($sformatf("%s: STATE phase %0d, expected 1", what, phase));
            end
            if ((band != 0 || count != count_held) && !counted) begin
                counted = 1'b1;
                fail($sformatf("%s: STATE band %0d count %0d, expected band 0 count %0d", what, band, count,
                               count_held));
            end
        end
    endtask

    task automatic expect_flat_image(input string what);
        for (int i = 0; i < LEARNING_PROBES; i++) begin
            coef_check(FLAT_ROWS[i], FLAT_COLUMNS[i], what);
        end
    endtask

    // With freeze low again the next pair is captured and searched as usual. The cycle is judged from the
    // band and count that STATE shows before it, so that a miss under freeze is not reported twice. A
    // cycle that never showed its capture is not judged further, for the same reason.
    task automatic cycle_after_freeze(input string what);
        int  phase = -1;
        int  band;
        int  count;
        int  code;
        bit  initializing;
        bit  captured = 1'b0;
        bit  searched = 1'b0;
        real deadline;
        string seen;

        read_state(phase, band, count, code, initializing);
        if (phase != PHASE_WAIT) begin
            fail($sformatf("%s: STATE phase %0d once freeze fell, expected 1", what, phase));
        end
        expected_band = band;
        expected_count = count;

        // capture, then search
        queue_frame(LEARNING_FRAME, 1'b0);
        queue_frame(LEARNING_FRAME + 1, 1'b0);
        video_hold = 1'b0;
        deadline = $realtime + 12.0e6;
        while (irq !== 1'b1 && $realtime < deadline) begin
            read_state(phase, band, count, code, initializing);
            if (phase == PHASE_CAPTURE) begin
                captured = 1'b1;
            end
            if (phase == PHASE_SEARCH && captured) begin
                searched = 1'b1;
            end
        end
        video_hold = 1'b1;

        if (!captured || !searched) begin
            seen = captured ? "a capture but no search" : "no capture";
            fail($sformatf("%s: after freeze fell the next cycle showed %s", what, seen));
            return;
        end
        if (irq !== 1'b1) begin
            fail($sformatf("%s: no cycle decision within 12 ms after freeze fell", what));
            return;
        end

        // decision as in the case file
        check_decision(learning_expect[0], learning_expect[1], learning_expect[2], learning_expect[3], what);
        finish_cycle(int'(learning_expect[0]), LEARNING_SET, 1'b0, what);
    endtask

    task automatic frozen_while_armed(input bit by_register, input string what);
        logic [15:0] status;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;

        control_start(what);

        // frames running, cycle armed in mid-frame
        reg_write(REG_CTRL, CTRL_NORM);
        rotation = '{LEARNING_FRAME + 2, LEARNING_FRAME, LEARNING_FRAME + 1};
        video_repeat = 1'b1;
        video_hold = 1'b0;
        wait_row(10);
        reg_write(REG_CTRL, CTRL_DEFAULT);
        read_state(phase, band, count, code, initializing);
        if (phase != PHASE_WAIT) begin
            fail($sformatf("%s: STATE phase %0d once learn_en was set in mid-frame, expected 1", what, phase));
        end

        // freeze raised in phase 1
        if (by_register) begin
            reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_FREEZE);
        end else begin
            freeze = 1'b1;
        end

        // three whole frames
        watch_waiting(0, frames_sent + 4, 0.0, {what, ", under freeze"});
        reg_read(REG_STATUS, status);
        if ((status & (CYCLE_DECIDED | BAND_SOLVED)) != 0) begin
            fail($sformatf("%s: STATUS 0x%04h after three frames under freeze", what, status));
            reg_write(REG_STATUS, CYCLE_DECIDED | BAND_SOLVED);
        end

        // released between frames
        video_repeat = 1'b0;
        wait_camera_idle({what, ": last frame under freeze"});
        if (by_register) begin
            reg_write(REG_CTRL, CTRL_DEFAULT);
        end else begin
            freeze = 1'b0;
        end
        cycle_after_freeze({what, ", cycle after freeze"});
    endtask

    // After a miss in the case before, the band is restarted with a soft reset and one cycle, so that the
    // checks of the next case still apply.
    task automatic band_short_of_n(input string what);
        int phase = -1;
        int band;
        int count;
        int code;
        bit initializing;

        reg_write(REG_CTRL, CTRL_DEFAULT);
        read_state(phase, band, count, code, initializing);
        if (phase == PHASE_WAIT && band == 0 && count == band_frames - 1 && irq === 1'b0) begin
            return;
        end
        note($sformatf("%s: band restarted from STATE phase %0d band %0d count %0d", what, phase, band, count));
        control_start(what);
        learning_cycle(LEARNING_FRAME, LEARNING_FRAME + 1, LEARNING_SET, 0, 1'b0, {what, ", first cycle"});
    endtask

    // This cycle brings the count to N, so a cycle that went on past its decision would accumulate and
    // solve band 0.
    task automatic learn_off_in_search(input string what);
        logic [15:0] status;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;
        real         deadline;

        band_short_of_n(what);

        // learn_en cleared in the search
        queue_frame(LEARNING_FRAME + 1, 1'b0);
        queue_frame(LEARNING_FRAME + 2, 1'b0);
        video_hold = 1'b0;
        deadline = $realtime + 4.0e6;
        while (phase != PHASE_SEARCH && $realtime < deadline) begin
            read_state(phase, band, count, code, initializing);
        end
        reg_write(REG_CTRL, CTRL_NORM);
        read_state(phase, band, count, code, initializing);
        if (phase != PHASE_SEARCH) begin
            fail($sformatf("%s: STATE phase %0d once learn_en was cleared, expected the search (3)", what, phase));
            return;
        end

        // decision made, then no later step
        wait_irq({what, ": cycle decision"});
        video_hold = 1'b1;
        reg_read(REG_STATUS, status);
        if (!status[0]) begin
            fail($sformatf("%s: STATUS 0x%04h without cycle_decided", what, status));
        end
        watch_waiting(1, 0, $realtime + 1.0e6, {what, ", after the decision"});
        reg_read(REG_STATUS, status);
        if (status !== CYCLE_DECIDED) begin
            fail($sformatf("%s: STATUS 0x%04h after the decision, expected cycle_decided alone", what, status));
        end
        check_decision(learning_expect[4], learning_expect[5], learning_expect[6], learning_expect[7], what);
        expect_flat_image({what, ", coefficients"});
        reg_write(REG_STATUS, CYCLE_DECIDED);
    endtask

    // The accumulation starts with the decision and takes about 44 us, so learn_en is cleared at once
    // and the phase read back to prove that the write landed inside it.
    task automatic learn_off_in_accumulation(input string what);
        logic [15:0] status;
        int          phase = -1;
        int          band;
        int          count;
        int          code;
        bit          initializing;
        real         deadline;

        band_short_of_n(what);

        // learn_en cleared in the accumulation
        capture_pair(LEARNING_FRAME + 1, LEARNING_FRAME + 2, what);
        reg_write(REG_CTRL, CTRL_NORM);
        read_state(phase, band, count, code, initializing);
        if (phase != PHASE_ACCUM) begin
            fail($sformatf("%s: STATE phase %0d once learn_en was cleared, expected the accumulation (4)",
                           what, phase));
            return;
        end

        // count at N, no solve
        deadline = $realtime + 200000.0;
        while (phase == PHASE_ACCUM && $realtime < deadline) begin
            read_state(phase, band, count, code, initializing);
        end
        watch_waiting(2, 0, $realtime + 1.0e6, {what, ", after the accumulation"});
        reg_read(REG_STATUS, status);
        if (status !== CYCLE_DECIDED) begin
            fail($sformatf("%s: STATUS 0x%04h after the accumulation, expected cycle_decided alone", what, status));
        end
        check_decision(learning_expect[4], learning_expect[5], learning_expect[6], learning_expect[7], what);
        expect_flat_image({what, ", coefficients"});
        reg_write(REG_STATUS, CYCLE_DECIDED);
    endtask

    task automatic run_learn_control();
        start_chip();
        reg_write(REG_IRQ_EN, CYCLE_DECIDED | BAND_SOLVED);
        video_hold = 1'b1;

        // cases
        frozen_while_armed(1'b1, "CTRL freeze in phase 1");
        learn_off_in_search("learn_en cleared in the search");
        learn_off_in_accumulation("learn_en cleared in the last accumulation");

        // video left clean
        wait_camera_idle("learning control end");
        wait_output_drained("learning control end");
        expect_no_errors("learning control");
    endtask

    // RUN SELECTION
    real watchdog_us = 1.0;

    initial begin
        string frame_files [STORED_FRAMES];

        frame_files = '{"workload_frame0", "workload_frame1", "workload_frame2",
                        "learning_frame0", "learning_frame1", "learning_frame2",
                        "edge_frame0", "edge_frame1"};
        for (int i = 0; i < STORED_FRAMES; i++) begin
            $readmemh({"tests/cases/", frame_files[i], ".hex"}, frame_store, i * PIXELS, (i + 1) * PIXELS - 1);
        end
        $readmemh("tests/cases/workload_expect.hex", workload_expect);
        $readmemh("tests/cases/learning_expect.hex", learning_expect);
        $readmemh("tests/cases/rejects_expect.hex", rejects_expect);
        $readmemh("tests/cases/correction.hex", correction_table);

        set_pixel_clock(50.0);
        // The reset starts high for a moment, so that asynchronous resets see a falling edge even
        // in flops whose clock does not run yet.
        rst_n = 1'b1;
        test_mode = 1'b0;
        scan_en = 1'b0;
        freeze = 1'b0;
        spi_cs_n = 1'b1;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        spi_early_cs = 1'b0;
        init_image();

        void'($value$plusargs("test=%s", test_name));
        case (test_name)
            "workload": watchdog_us = 30000.0;
            "correction": watchdog_us = 8000.0;
            "bist": watchdog_us = 30000.0;
            "bist_frozen": watchdog_us = 25000.0;
            "resets": watchdog_us = 12000.0;
            "learning": watchdog_us = 40000.0;
            "rejects": watchdog_us = 30000.0;
            "video": watchdog_us = 20000.0;
            "review": watchdog_us = 25000.0;
            "learn_control": watchdog_us = 90000.0;
            default: watchdog_us = 1.0;
        endcase

        case (test_name)
            "workload": run_workload();
            "correction": run_correction();
            "bist": run_bist();
            "bist_frozen": run_bist_frozen();
            "resets": run_resets();
            "learning": run_learning();
            "rejects": run_rejects();
            "video": run_video();
            "review": run_review();
            "learn_control": run_learn_control();
            default: fail($sformatf("unknown run %s", test_name));
        endcase
        verdict();
    end

    initial begin
        #(1.0);
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s still going after %0.0f us%s", test_name, watchdog_us,
                       (waiting_for == "") ? "" : {", waiting for ", waiting_for}));
        verdict();
    end

    function automatic void verdict();
        note($sformatf("%0d pixels checked, %0d frames sent, %0d SPI frames", pixels_out, frames_sent, spi_frames));
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
        end
        $finish;
    endfunction

    // BENCH STATE
    // The waits on the bench's own state share this one event. The simulator keeps a trigger list for each
    // waited condition and visits every list at every step of every clock edge, which took 14% of the run time.
    always @(video_hold or frames_queued or frames_taken or video_repeat or camera_busy or current_row or frames_sent
             or spi_edges or spi_reset_armed) begin
        -> bench_step;
    end

endmodule
