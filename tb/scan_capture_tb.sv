module scan_capture_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import scan_capture_cells_pkg::*;

    localparam int MAX_CYCLES = 1 << 16;
    localparam int MAX_PATTERNS = 64;
    localparam real PERIOD_NS = 40.0;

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

    scan_capture_cells cells ();

    // Tester words: vin_data on bits 13:0, then vin_fv, vin_lv, spi_mosi and scan_en.
    logic [17:0]       program_words [0:MAX_CYCLES-1];
    logic [17:0]       input_words [0:MAX_PATTERNS-1];
    logic [FLOPS-1:0]  images [0:MAX_PATTERNS-1];
    logic [FLOPS-1:0]  state;
    logic [FLOPS-1:0]  clocks_low;
    logic [FLOPS-1:0]  clocks_high;
    logic [FLOPS-1:0]  rising;
    logic [FLOPS-1:0]  falling;
    string             mode;
    string             folder;
    int                cycles;
    int                patterns;
    int                response;
    int                loaded;
    int                captured;
    int                captured_x;
    int                clocks;

    task automatic apply(logic [17:0] word);
        vin_data = word[13:0];
        vin_fv = word[14];
        vin_lv = word[15];
        spi_mosi = word[16];
        scan_en = word[17];
    endtask

    function automatic int open_write(string name);
        int handle;
        handle = $fopen({folder, "/", name}, "w");
        if (handle == 0) begin
            $fatal(1, "CAPTURE ERROR cannot write %s/%s", folder, name);
        end
        return handle;
    endfunction

    // CAPTURE FROM DEPOSITED STATE
    // The cell keeps its state in a table primitive, which cannot be written, so its output net is forced
    // and released after the cell's own clock edge, which hands the net back to the primitive. Flops on the
    // falling edge stay forced until the clock falls, so that they capture from the state that the rising
    // edge left, as on the tester.
    task automatic capture_directly(int pattern, int handle);
        apply(input_words[pattern]);
        scan_en = 1'b0;
        cells.image = images[pattern];
        cells.force_state();
        #(PERIOD_NS / 4) clk = 1'b1;
        #(PERIOD_NS / 4) cells.release_state(rising);
        #(PERIOD_NS / 4) clk = 1'b0;
        #(PERIOD_NS / 8) cells.release_state(falling);
        #(PERIOD_NS / 8);
        cells.read_state(state);
        $fwrite(handle, "%b\n", state);
    endtask

    initial begin
        // STATIC INPUTS
        test_mode = 1'b1;
        rst_n = 1'b1;
        freeze = 1'b0;
        // The SPI frame registers are cleared while spi_cs_n is high, in test mode as well.
        spi_cs_n = 1'b0;
        spi_sclk = 1'b0;
        vin_pclk = 1'b0;
        clk = 1'b0;
        apply(18'h2_0000);

        // ARGUMENTS
        if (!$value$plusargs("mode=%s", mode) || !$value$plusargs("folder=%s", folder)
                || !$value$plusargs("patterns=%d", patterns)) begin
            $fatal(1, "CAPTURE ERROR missing +mode, +folder or +patterns");
        end
        if (patterns < 1 || patterns > MAX_PATTERNS) begin
            $fatal(1, "CAPTURE ERROR +patterns=%0d outside 1 to %0d", patterns, MAX_PATTERNS);
        end

        if (mode == "scan") begin
            // TESTER SEQUENCE
            // The response is sampled a quarter period before each rising edge, as in the shift check. Before
            // the capture edge every flop is read as well, to show where the load landed.
            if (!$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
                $fatal(1, "CAPTURE ERROR +cycles missing or outside 1 to %0d", MAX_CYCLES);
            end
            $readmemh({folder, "/program.hex"}, program_words, 0, cycles - 1);
            response = open_write("response.txt");
            loaded = open_write("loaded.txt");
            #(PERIOD_NS / 4);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                $fwrite(response, "%b\n", vout_data[7:0]);
                apply(program_words[cycle]);
                #(PERIOD_NS / 8);
                if (!scan_en) begin
                    cells.read_state(state);
                    $fwrite(loaded, "%b\n", state);
                end
                #(PERIOD_NS / 8) clk = 1'b1;
                #(PERIOD_NS / 2) clk = 1'b0;
                #(PERIOD_NS / 4);
            end
            $fclose(response);
            $fclose(loaded);

        end else if (mode == "direct") begin
            $readmemh({folder, "/inputs.hex"}, input_words, 0, patterns - 1);
            $readmemb({folder, "/images.txt"}, images, 0, patterns - 1);

            // CLOCK PHASES
            #(PERIOD_NS / 4) cells.read_clocks(clocks_low);
            clk = 1'b1;
            #(PERIOD_NS / 4) cells.read_clocks(clocks_high);
            #(PERIOD_NS / 4) clk = 1'b0;
            #(PERIOD_NS / 4);
            rising = ~clocks_low & clocks_high;
            falling = clocks_low & ~clocks_high;
            clocks = open_write("clocks.txt");
            $fwrite(clocks, "%b\n%b\n", clocks_low, clocks_high);
            $fclose(clocks);

            // REFERENCE CAPTURE
            // Each pattern is captured a second time with the read data of every bank unknown, to find the
            // flops that take bank data in test mode.
            captured = open_write("direct.txt");
            captured_x = open_write("direct_banks_x.txt");
            for (int pattern = 0; pattern < patterns; pattern++) begin
                capture_directly(pattern, captured);
                cells.banks_unknown();
                capture_directly(pattern, captured_x);
                cells.banks_restore();
            end
            $fclose(captured);
            $fclose(captured_x);

        end else begin
            $fatal(1, "CAPTURE ERROR +mode=%s is neither scan nor direct", mode);
        end

        $display("CAPTURE DONE %s %0d patterns", mode, patterns);
        $finish;
    end

endmodule
