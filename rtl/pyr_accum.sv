// Sum store read-modify-write, one pixel every two cycles.
module pyr_accum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,         // pulse: expect the band's 1,920 pixels
    input  logic         abort,
    output logic         busy,
    output logic         done,          // pulse after the last write

    input  logic         pix_valid,
    output logic         pix_ready,
    input  logic [10:0]  pix_addr,
    input  logic [15:0]  pix_value,
    input  logic [15:0]  pix_target,
    input  logic         pix_in_range,

    // SUM STORE, read data in the second cycle after the read
    output logic         sum_men,
    output logic         sum_wen,
    output logic [10:0]  sum_addr,
    output logic [127:0] sum_din,
    input  logic [127:0] sum_rdata
);
