// Bilinear target from the previous frame at the measured shift.
module pyr_interp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,          // pulse: walk the band in raster order
    input  logic        abort,
    input  logic [3:0]  band,
    input  logic [8:0]  shift_x,        // signed, 1/16 pixel
    input  logic [8:0]  shift_y,
    output logic        busy,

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
    output logic [3:0]       str_pop,

    // PIXELS TO THE ACCUMULATOR
    output logic        pix_valid,
    input  logic        pix_ready,
    output logic [10:0] pix_addr,       // sum word (row - 12 * band) * 160 + column
    output logic [15:0] pix_value,      // own value from slot B
    output logic [15:0] pix_target,     // bilinear target from slot A
    output logic        pix_in_range    // target lies inside the frame
);
