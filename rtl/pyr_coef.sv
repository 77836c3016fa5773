// Coefficient store: five banks, arbitration and initialization.
module pyr_coef (
    input  logic        clk,
    input  logic        rst_n,

    // CORRECTION PORT, served in every cycle, data in the fourth cycle after corr_rd
    input  logic        corr_rd,
    input  logic [2:0]  corr_bank,
    input  logic [10:0] corr_word,
    input  logic        corr_half,
    output logic [31:0] corr_data,      // {offset, gain}

    // SOLVER PORT, request held until granted, reads return in order
    input  logic        sol_req,
    input  logic        sol_we,
    input  logic [2:0]  sol_bank,
    input  logic [10:0] sol_word,
    input  logic        sol_half,
    input  logic [31:0] sol_wdata,
    output logic        sol_gnt,
    output logic        sol_rvalid,
    output logic [31:0] sol_rdata,

    // HOST PORT, request held until done
    input  logic        host_req,
    input  logic        host_we,
    input  logic [6:0]  host_row,
    input  logic [7:0]  host_col,
    input  logic [31:0] host_wdata,
    output logic        host_done,      // pulse; read data valid with it
    output logic [31:0] host_rdata,

    // INITIALIZATION to g = 1, o = 0
    input  logic        init_start,
    output logic        init_busy,

    // BANKS C0 TO C4
    output logic [4:0]        bank_men,
    output logic [4:0]        bank_wen,
    output logic [4:0][10:0]  bank_addr,
    output logic [4:0][63:0]  bank_din,
    output logic [4:0][63:0]  bank_bm,
    input  logic [4:0][63:0]  bank_rdata
);
