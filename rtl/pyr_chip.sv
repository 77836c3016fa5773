// Chip top: pad ring around the core.
module pyr_chip (
    input  wire [13:0] vin_data,
    input  wire        vin_pclk,
    input  wire        vin_fv,
    input  wire        vin_lv,
    output wire [13:0] vout_data,
    output wire        vout_pclk,
    output wire        vout_fv,
    output wire        vout_lv,
    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    output wire        irq,
    input  wire        freeze
);

    // CORE SIDE OF THE PADS
    logic [13:0] vin_data_core;
    logic        vin_pclk_core;
    logic        vin_fv_core;
    logic        vin_lv_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        clk_core;
    logic        rst_n_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic        freeze_core;
    logic [13:0] vout_data_core;
    logic        vout_pclk_core;
    logic        vout_fv_core;
    logic        vout_lv_core;
    logic        spi_miso_core;
    logic        spi_miso_en_core;
    logic        irq_core;

    // SILICON REVISION
    // ID[7:5] reads the revision, 3 in this release. Each bit has a tie-high and a tie-low cell of its own side by
    // side; the bit's net joins one of them and the other stays unloaded, so that a change of metal alone can set
    // any revision. The cells are kept, so that synthesis neither sweeps the unloaded one nor merges equal ones.
    logic [2:0]  revision;
    (* keep *) sg13g2_tiehi u_rev0_hi (.L_HI(revision[0]));
    (* keep *) sg13g2_tielo u_rev0_lo (.L_LO());
    (* keep *) sg13g2_tiehi u_rev1_hi (.L_HI(revision[1]));
    (* keep *) sg13g2_tielo u_rev1_lo (.L_LO());
    (* keep *) sg13g2_tiehi u_rev2_hi (.L_HI());
    (* keep *) sg13g2_tielo u_rev2_lo (.L_LO(revision[2]));

    pyr_core u_core (
        .vin_data     (vin_data_core),
        .vin_pclk     (vin_pclk_core),
        .vin_fv       (vin_fv_core),
        .vin_lv       (vin_lv_core),
        .vout_data    (vout_data_core),
        .vout_pclk    (vout_pclk_core),
        .vout_fv      (vout_fv_core),
        .vout_lv      (vout_lv_core),
        .spi_sclk     (spi_sclk_core),
        .spi_cs_n     (spi_cs_n_core),
        .spi_mosi     (spi_mosi_core),
        .spi_miso     (spi_miso_core),
        .spi_miso_en  (spi_miso_en_core),
        .clk          (clk_core),
        .rst_n        (rst_n_core),
        .test_mode    (test_mode_core),
        .scan_en      (scan_en_core),
        .irq          (irq_core),
        .freeze       (freeze_core),
        .revision     (revision)
    );

    // WEST: VIDEO IN
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_0 (
        .pad (vin_data[0]),
        .p2c (vin_data_core[0])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_1 (
        .pad (vin_data[1]),
        .p2c (vin_data_core[1])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_2 (
        .pad (vin_data[2]),
        .p2c (vin_data_core[2])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_3 (
        .pad (vin_data[3]),
        .p2c (vin_data_core[3])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_4 (
        .pad (vin_data[4]),
        .p2c (vin_data_core[4])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_5 (
        .pad (vin_data[5]),
        .p2c (vin_data_core[5])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_6 (
        .pad (vin_data[6]),
        .p2c (vin_data_core[6])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_7 (
        .pad (vin_data[7]),
        .p2c (vin_data_core[7])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_8 (
        .pad (vin_data[8]),
        .p2c (vin_data_core[8])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_9 (
        .pad (vin_data[9]),
        .p2c (vin_data_core[9])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_10 (
        .pad (vin_data[10]),
        .p2c (vin_data_core[10])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_11 (
        .pad (vin_data[11]),
        .p2c (vin_data_core[11])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_12 (
        .pad (vin_data[12]),
        .p2c (vin_data_core[12])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_data_13 (
        .pad (vin_data[13]),
        .p2c (vin_data_core[13])
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_pclk (
        .pad (vin_pclk),
        .p2c (vin_pclk_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_fv (
        .pad (vin_fv),
        .p2c (vin_fv_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_vin_lv (
        .pad (vin_lv),
        .p2c (vin_lv_core)
    );
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();

    // EAST: VIDEO OUT
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_0 (
        .pad (vout_data[0]),
        .c2p (vout_data_core[0])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_1 (
        .pad (vout_data[1]),
        .c2p (vout_data_core[1])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_2 (
        .pad (vout_data[2]),
        .c2p (vout_data_core[2])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_3 (
        .pad (vout_data[3]),
        .c2p (vout_data_core[3])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_4 (
        .pad (vout_data[4]),
        .c2p (vout_data_core[4])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_5 (
        .pad (vout_data[5]),
        .c2p (vout_data_core[5])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_6 (
        .pad (vout_data[6]),
        .c2p (vout_data_core[6])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_7 (
        .pad (vout_data[7]),
        .c2p (vout_data_core[7])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_8 (
        .pad (vout_data[8]),
        .c2p (vout_data_core[8])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_9 (
        .pad (vout_data[9]),
        .c2p (vout_data_core[9])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_10 (
        .pad (vout_data[10]),
        .c2p (vout_data_core[10])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_11 (
        .pad (vout_data[11]),
        .c2p (vout_data_core[11])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_12 (
        .pad (vout_data[12]),
        .c2p (vout_data_core[12])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_data_13 (
        .pad (vout_data[13]),
        .c2p (vout_data_core[13])
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_pclk (
        .pad (vout_pclk),
        .c2p (vout_pclk_core)
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_fv (
        .pad (vout_fv),
        .c2p (vout_fv_core)
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_vout_lv (
        .pad (vout_lv),
        .c2p (vout_lv_core)
    );
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    // SOUTH: SPI, CLOCK, RESET, TEST
    (* keep *) sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );
    (* keep *) sg13g2_IOPadTriOut16mA u_pad_spi_miso (
        .pad    (spi_miso),
        .c2p    (spi_miso_core),
        .c2p_en (spi_miso_en_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_clk (
        .pad (clk),
        .p2c (clk_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );
    (* keep *) sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p (irq_core)
    );
    (* keep *) sg13g2_IOPadIn u_pad_freeze (
        .pad (freeze),
        .p2c (freeze_core)
    );
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_3 ();

    // NORTH: SUPPLIES ONLY
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_2 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_3 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_4 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_5 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_6 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_7 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north_8 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_4 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_5 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_6 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_7 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_8 ();

endmodule
