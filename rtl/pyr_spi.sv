// SPI mode 0 slave with holding registers handed to the core domain.
module pyr_spi (
    // SPI CLOCK SIDE
    input  logic        sclk,
    input  logic        cs_n,
    input  logic        mosi,
    input  logic        spi_rst_n,      // rst_n from the pad, or the tester's reset
    output logic        miso,
    output logic        miso_en,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,          // core hard reset
    output logic        wr_valid,       // pulse
    output logic [6:0]  wr_addr,
    output logic [15:0] wr_data,
    output logic        rd_valid,       // pulse: load rd_data for this address
    output logic [6:0]  rd_addr,
    input  logic [15:0] rd_data         // register value, held until the next rd_valid
);
