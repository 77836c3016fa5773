// Learning-cycle sequencer, store initialization and BIST hand-over.
module pyr_seq (
    input  logic        clk,
    input  logic        rst_n,          // core datapath reset

    // CONTROL FROM REGISTERS
    input  logic        learn_en,
    input  logic        freeze,         // pad or register bit, synchronized
    input  logic        norm_en,
    input  logic [3:0]  nframes,
    input  logic        bist_request,
    output logic        bist_taken,     // pulse
    input  logic        coef_write_req, // host coefficient write waiting
    output logic        host_enable,    // the host may use the coefficient port

    // VIDEO
    output logic        port_open,
    input  logic        fv_level,
    input  logic        fifo_empty,
    input  logic        frame_start,
    output logic        capture_req,
    output logic        capture_abort,
    input  logic        capture_busy,
    input  logic        capture_done,

    // STORES
    output logic        coef_init,
    input  logic        coef_init_busy,

    // SEARCH
    output logic        corr_clock_en,
    output logic        corr_start,
    output logic        corr_abort,
    input  logic        corr_done,
    input  logic [1:0]  corr_code,
    output logic        stream_owner,   // 0 correlation, 1 interpolation

    // ACCUMULATE
    output logic        accum_start,
    output logic        accum_abort,
    input  logic        accum_done,

    // SOLVE
    output logic        solver_clock_en,
    output logic        solve_start,
    output logic        norm_start,
    output logic        clear_start,
    output logic        solver_abort,
    input  logic        solver_busy,
    input  logic        solver_done,
    output logic        sum_owner,      // 0 accumulator, 1 solver

    // BIST
    output logic        bist_start,
    input  logic        bist_busy,
    input  logic        bist_done,

    // STATE
    output logic [3:0]  phase,
    output logic [3:0]  band,
    output logic [3:0]  band_count,
    output logic [1:0]  last_code,
    output logic        ev_decided,
    output logic        ev_solved
);
