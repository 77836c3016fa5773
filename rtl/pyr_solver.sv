// Per-pixel least-squares update, gain normalization and sum clearing.
module pyr_solver (
    input  logic         clk,           // gated, running while busy
    input  logic         rst_n,
    input  logic         start_solve,   // pulse: fit and update the band, then clear its sums
    input  logic         start_norm,    // pulse: rescale all gains to a mean of one
    input  logic         start_clear,   // pulse: clear the sums of all 1,920 words
    input  logic         abort,         // stop after any coefficient write in flight
    input  logic [3:0]   band,
    input  logic [8:0]   step,          // 1 to 256
    input  logic [15:0]  det_thr,
    input  logic         freeze,        // hold before the next coefficient write
    output logic         busy,
    output logic         done,          // pulse

    // SUM STORE, read data in the second cycle after the read
    output logic         sum_men,
    output logic         sum_wen,
    output logic [10:0]  sum_addr,
    output logic [127:0] sum_din,
    input  logic [127:0] sum_rdata,

    // COEFFICIENT PORT
    output logic         coef_req,
    output logic         coef_we,
    output logic [2:0]   coef_bank,
    output logic [10:0]  coef_word,
    output logic         coef_half,
    output logic [31:0]  coef_wdata,    // {offset, gain}
    input  logic         coef_gnt,
    input  logic         coef_rvalid,
    input  logic [31:0]  coef_rdata
);
