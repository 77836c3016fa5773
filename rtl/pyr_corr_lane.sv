// One correlation lane: absolute difference and SAD accumulator.
module pyr_corr_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,          // start a new sum
    input  logic        enable,         // add this cycle's difference
    input  logic [13:0] cur,
    input  logic [13:0] ref_pixel,
    output logic [27:0] sad
);
