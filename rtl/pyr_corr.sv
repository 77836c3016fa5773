// Shift search by sum of absolute differences, with sub-pixel fit and tests.
module pyr_corr #(
    parameter int CORR_LANES = 16
) (
    input  logic        clk,            // gated, running while busy
    input  logic        rst_n,
    input  logic        start,          // pulse
    input  logic        abort,
    input  logic [15:0] motion_thr,
    input  logic [15:0] peak_thr,
    output logic        busy,
    output logic        done,           // pulse; results hold until the next start
    output logic [1:0]  code,           // 0 accept, 1 edge, 2 weak, 3 motion
    output logic [8:0]  shift_x,        // signed, 1/16 pixel
    output logic [8:0]  shift_y,
    output logic [27:0] sad_min,

    // FRAME BUFFER STREAMS
    output logic             str_flush,
    output logic [3:0]       str_req,
    input  logic [3:0]       str_ready,
    output logic [3:0]       str_slot,
    output logic [3:0][6:0]  str_row,
    output logic [3:0][5:0]  str_word,
    output logic [3:0][5:0]  str_count,
    input  logic [3:0]       str_valid,
    input  logic [3:0][63:0] str_data,
    output logic [3:0]       str_pop
);
