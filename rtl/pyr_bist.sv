// March C- memory BIST over two groups of six banks.
module pyr_bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,          // pulse
    output logic        busy,
    output logic        done,           // pulse
    output logic        pass_done,      // level: a test has finished since reset
    output logic        fail,
    output logic [11:0] fail_map,
    output logic [3:0]  first_bank,
    output logic        first_valid,

    // BANK BIST PINS, shared by every bank but the enable
    output logic [11:0] bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic [10:0] bist_addr,
    output logic        bist_data,
    output logic        bist_cmp,
    output logic        bist_expect,
    output logic        bist_clear,
    input  logic [11:0] bank_fail
);
