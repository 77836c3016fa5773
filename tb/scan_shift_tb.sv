module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int MAX_CYCLES = 1 << 16;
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

    logic [7:0] stimulus [0:MAX_CYCLES-1];
    string      stimulus_file;
    string      response_file;
    int         cycles;
    int         response;

    initial begin
        // STATIC INPUTS
        test_mode = 1'b1;
        scan_en = 1'b1;
        rst_n = 1'b1;
        freeze = 1'b0;
        // The SPI frame registers are reset while spi_cs_n is high, in test mode as well, so the select is held
        // low to let them shift.
        spi_cs_n = 1'b0;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        vin_pclk = 1'b0;
        vin_fv = 1'b0;
        vin_lv = 1'b0;
        vin_data = '0;
        clk = 1'b0;

        // ARGUMENTS
        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
                || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "SCAN ERROR missing +stimulus, +response or +cycles");
        end
        if (cycles < 1 || cycles > MAX_CYCLES) begin
            $fatal(1, "SCAN ERROR +cycles=%0d outside 1 to %0d", cycles, MAX_CYCLES);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        response = $fopen(response_file, "w");
        if (response == 0) begin
            $fatal(1, "SCAN ERROR cannot write %s", response_file);
        end

        // SHIFT
        // Each line of the response is sampled a quarter period before the rising edge that takes the same
        // line of the stimulus, so a chain of n flops shows line k of its input on line k + n of the response.
        #(PERIOD_NS / 4);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            $fwrite(response, "%b\n", vout_data[7:0]);
            vin_data[7:0] = stimulus[cycle];
            #(PERIOD_NS / 4) clk = 1'b1;
            #(PERIOD_NS / 2) clk = 1'b0;
            #(PERIOD_NS / 4);
        end
        $fclose(response);
        $display("SCAN DONE %0d cycles", cycles);
        $finish;
    end

endmodule
