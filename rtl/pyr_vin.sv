// Video input port and asynchronous pixel FIFO.
module pyr_vin (
    // PIXEL CLOCK SIDE
    input  logic        pclk,
    input  logic        prst_n,         // synchronized to pclk, includes soft reset
    input  logic [13:0] vin_data,
    input  logic        vin_fv,
    input  logic        vin_lv,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,          // core datapath reset
    input  logic        port_open,      // level; frames are taken from the next vin_fv rise on
    input  logic        fifo_rd,        // pop the head entry
    output logic        fifo_empty,
    output logic [15:0] fifo_data,      // {sof, eol, pixel[13:0]}, valid while !fifo_empty
    output logic        overflow,       // one-cycle pulse for each dropped pixel burst
    output logic        fv_level        // vin_fv synchronized to clk
);
