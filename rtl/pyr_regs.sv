// Register file, status and interrupt.
module pyr_regs #(
    parameter int CORR_LANES = 16
) (
    input  logic        clk,
    input  logic        rst_n,          // hard reset only

    // SPI
    input  logic        wr_valid,
    input  logic [6:0]  wr_addr,
    input  logic [15:0] wr_data,
    input  logic        rd_valid,
    input  logic [6:0]  rd_addr,
    output logic [15:0] rd_data,

    // CONTROL
    output logic        learn_en,
    output logic        freeze_bit,
    output logic        norm_en,
    output logic        soft_reset,     // pulse
    output logic        bist_request,   // level, until bist_taken
    input  logic        bist_taken,     // pulse
    output logic [3:0]  nframes,
    output logic [8:0]  step,           // 1 to 256
    output logic [15:0] motion_thr,
    output logic [15:0] peak_thr,
    output logic [15:0] det_thr,

    // COEFFICIENT ACCESS
    output logic        coef_req,       // level, until coef_done
    output logic        coef_we,
    output logic [6:0]  coef_row,
    output logic [7:0]  coef_col,
    output logic [31:0] coef_wdata,     // {offset, gain}
    input  logic        coef_done,
    input  logic [31:0] coef_rdata,

    // STATUS
    input  logic        ev_decided,
    input  logic        ev_solved,
    input  logic        ev_bist_done,
    input  logic        ev_overflow,
    input  logic        ev_frame_error,
    input  logic        ev_frame,       // a frame was received
    input  logic [3:0]  phase,
    input  logic [3:0]  band,
    input  logic [3:0]  band_count,
    input  logic [1:0]  last_code,
    input  logic        init_busy,
    input  logic [8:0]  shift_x,
    input  logic [8:0]  shift_y,
    input  logic [27:0] sad_min,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [3:0]  bist_first,
    input  logic        bist_first_valid,
    input  logic [11:0] bist_map,
    output logic        irq
);
