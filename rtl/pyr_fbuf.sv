// Frame buffer: five banks, capture write and four read streams.
module pyr_fbuf (
    input  logic        clk,
    input  logic        rst_n,

    // CAPTURE WRITE, never stalled, at most one every four cycles
    input  logic        cap_we,
    input  logic        cap_slot,
    input  logic [6:0]  cap_row,
    input  logic [7:0]  cap_col,
    input  logic [15:0] cap_data,

    // READ STREAMS: a request fetches count words of one row from word on, in order
    input  logic             str_flush,         // drop all requests and words
    input  logic [3:0]       str_req,
    output logic [3:0]       str_ready,         // a stream queues up to two requests
    input  logic [3:0]       str_slot,
    input  logic [3:0][6:0]  str_row,
    input  logic [3:0][5:0]  str_word,          // 0 to 39
    input  logic [3:0][5:0]  str_count,         // 1 to 40
    output logic [3:0]       str_valid,
    output logic [3:0][63:0] str_data,          // pixel c at bits 16 * (c mod 4)
    input  logic [3:0]       str_pop,

    // BANKS F0 TO F4
    output logic [4:0]        bank_men,
    output logic [4:0]        bank_wen,
    output logic [4:0][10:0]  bank_addr,
    output logic [4:0][63:0]  bank_din,
    output logic [4:0][63:0]  bank_bm,
    input  logic [4:0][63:0]  bank_rdata
);
