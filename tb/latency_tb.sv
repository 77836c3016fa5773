module latency_tb;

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
    localparam bit [6:0] REG_CTRL = 7'h01;
    localparam bit [6:0] REG_STATUS = 7'h02;
    localparam bit [6:0] REG_STATE = 7'h04;
    localparam bit [6:0] REG_FRAMES = 7'h0E;

    localparam logic [2:0] REVISION = pyr_release_pkg::REVISION;

    localparam logic [15:0] CTRL_LEARN = 16'h0001;
    localparam logic [15:0] CTRL_NORM = 16'h0004;
    localparam logic [15:0] ERROR_BITS = 16'h0018;  // fifo_overflow, frame_error

    // TIMING
    localparam real CLK_PERIOD = real'(4 * longint'($floor(`PYR_CORE_PERIOD_NS * 250.0 + 0.5))) / 1000.0;
    localparam real EDGE_CLEAR = 0.001;
    localparam real SPI_HALF = 50.0;
    localparam real SPI_GAP = 1000.0;
    localparam real RESET_TO_SPI = 100.0;
    localparam real DRIVE_DELAY = 10.0;
    localparam int  LATENCY_LIMIT = 12;

    // FRAMES
    localparam int WIDTH = 160;
    localparam int HEIGHT = 120;
    localparam int PIXELS = WIDTH * HEIGHT;
    localparam int FRAMES = 3;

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

    // LATENCY MONITOR
    // A read is counted in the core cycle whose closing edge takes it, and an output in the cycle that
    // follows the vout_pclk edge loading it, so the nine pipeline steps read as nine.
    typedef struct {
        longint cycle;
        int     pixel;
    } read_t;

    read_t  reads [$];
    longint cycle = 0;
    longint vout_edge_cycle = -1;
    int     pixels_out = 0;
    int     latency_min = 1 << 30;
    int     latency_max = -1;
    bit     monitoring = 1'b0;

    always @(posedge clk) begin
        cycle++;
    end

    always @(posedge dut.u_core.vout_clk) begin
        vout_edge_cycle = cycle;
    end

    always @(negedge clk) begin
        if (monitoring) begin
            if (dut.u_core.fifo_rd === 1'b1 && dut.u_core.fifo_empty === 1'b0
                    && dut.u_core.u_correct.in_range === 1'b1) begin
                reads.push_back('{cycle, int'(dut.u_core.fifo_data[13:0])});
            end
            if (vout_edge_cycle == cycle && dut.u_core.u_vout.vout_lv === 1'b1) begin
                check_output();
            end
        end
    end

    function automatic void check_output();
        read_t read;
        int    latency;

        if (reads.size() == 0) begin
            fail($sformatf("pixel 0x%04h entered the output register without a FIFO read",
                           dut.u_core.u_vout.vout_data));
            return;
        end
        read = reads.pop_front();
        pixels_out++;
        latency = int'(cycle - read.cycle);
        if (latency < latency_min) begin
            latency_min = latency;
        end
        if (latency > latency_max) begin
            latency_max = latency;
        end
        // With the reset coefficients (g = 1, o = 0) a pixel leaves unchanged.
        if (dut.u_core.u_vout.vout_data !== 14'(read.pixel)) begin
            fail($sformatf("output 0x%04h, expected 0x%04h read in cycle %0d", dut.u_core.u_vout.vout_data,
                           read.pixel, read.cycle));
        end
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
        if (value[15:5] !== {8'h50, REVISION}) begin
            fail($sformatf("ID reads 0x%04h, expected 0x50 and silicon revision %0d", value, REVISION));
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

        files = '{"workload_frame0", "workload_frame1", "learning_frame0"};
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
        monitoring = 1'b1;

        // Learning is off for the first frame and on for the next two, whose capture writes run beside the
        // correction.
        reg_write(REG_CTRL, CTRL_NORM);
        send_frame(0);
        reg_write(REG_CTRL, CTRL_NORM | CTRL_LEARN);
        send_frame(1);
        // A slower pixel clock moves the arrivals against the output slots.
        pclk_period = 73.1;
        send_frame(2);
        #(2000.0);
        monitoring = 1'b0;

        reg_read(REG_STATUS, value);
        if ((value & ERROR_BITS) != 0) begin
            fail($sformatf("STATUS 0x%04h shows a FIFO overflow or frame error", value));
        end
        reg_read(REG_FRAMES, value);
        if (value !== 16'(FRAMES)) begin
            fail($sformatf("FRAMES reads %0d, expected %0d", value, FRAMES));
        end
        if (reads.size() != 0) begin
            fail($sformatf("%0d pixels read from the FIFO never reached the output register", reads.size()));
        end
        if (pixels_out != FRAMES * PIXELS) begin
            fail($sformatf("%0d pixels left, expected %0d", pixels_out, FRAMES * PIXELS));
        end
        verdict();
    end

    initial begin
        #(10000000.0);
        fail("watchdog after 10 ms");
        verdict();
    end

    function automatic void verdict();
        string figures;

        figures = $sformatf("%0d pixels, %0d to %0d core cycles from FIFO read to output register (limit %0d)",
                            pixels_out, latency_min, latency_max, LATENCY_LIMIT);
        if (pixels_out > 0 && latency_max > LATENCY_LIMIT) begin
            fail($sformatf("latency %0d cycles is over the limit of %0d", latency_max, LATENCY_LIMIT));
        end
        if (pixels_out > 0 && latency_min != latency_max) begin
            fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
        end
        if (errors == 0) begin
            $display("LATENCY PASS: %s", figures);
        end else begin
            $display("LATENCY FAIL: %s (%0d errors); %s", first_failure, errors, figures);
            $error("pixel latency check failed");
        end
        $finish;
    endfunction

endmodule
