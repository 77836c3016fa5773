// Output clock divider and output registers.
module pyr_vout (
    input  logic        clk,
    input  logic        rst_n,          // hard reset; the divider runs through soft resets
    output logic [1:0]  div_phase,      // divider count; vout edge where it goes 1 -> 2
    output logic        div_clk,        // divided clock, to the test clock multiplexer

    input  logic        vclk,           // divided clock after the multiplexer
    input  logic        vrst_n,         // synchronized to vclk, includes soft reset
    input  logic        out_lv,
    input  logic        out_fv,
    input  logic [13:0] out_pixel,
    output logic [13:0] vout_data,
    output logic        vout_fv,
    output logic        vout_lv
);
