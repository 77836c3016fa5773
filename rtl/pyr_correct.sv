// Pixel correction pipeline, frame counting and capture writes.
module pyr_correct (
    input  logic        clk,
    input  logic        rst_n,

    // FIFO
    input  logic        fifo_empty,
    input  logic [15:0] fifo_data,      // {sof, eol, pixel}
    output logic        fifo_rd,
    input  logic [1:0]  div_phase,      // output divider count; vout edge where it goes 1 -> 2

    // COEFFICIENT READ, always served, data in the fourth cycle after coef_rd
    output logic        coef_rd,
    output logic [2:0]  coef_bank,
    output logic [10:0] coef_word,
    output logic        coef_half,
    input  logic [31:0] coef_data,      // {offset, gain}

    // CAPTURE INTO THE FRAME BUFFER
    input  logic        capture_req,    // pulse: capture the next two whole frames into slots A and B
    input  logic        capture_abort,
    output logic        capture_busy,
    output logic        capture_done,   // pulse after the last pixel of slot B is written
    output logic        cap_we,
    output logic        cap_slot,
    output logic [6:0]  cap_row,
    output logic [7:0]  cap_col,
    output logic [15:0] cap_data,       // corrected value y, Q14.2

    // FRAME EVENTS
    output logic        frame_start,    // pulse when a start-of-frame pixel is read
    output logic        frame_end,      // pulse when pixel 159 of line 119 is read
    output logic        frame_error,    // pulse on a bad line length or an early frame start

    // TO THE OUTPUT REGISTERS, changing only on the clk edge before a vout edge
    output logic        out_lv,
    output logic        out_fv,
    output logic [13:0] out_pixel
);
