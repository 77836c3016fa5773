module RM_IHPSG13_1P_2048x64_c2_bm_bist (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [10:0] A_ADDR,
    input  logic [63:0] A_DIN,
    input  logic        A_DLY,
    output logic [63:0] A_DOUT,
    input  logic [63:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [10:0] A_BIST_ADDR,
    input  logic [63:0] A_BIST_DIN,
    input  logic [63:0] A_BIST_BM
);

    timeunit 1ns;
    timeprecision 1ps;

    import pyr_tb_pkg::*;

    logic [63:0] memory [0:2047];
    logic [63:0] read_data;

    string       path;
    int unsigned seed;
    int unsigned state;
    bit          stuck_here;
    int unsigned stuck_seen;
    bit          started;
    bit          bist_en_before;
    bit          access_before;

    // The clock is selected here and the other ports inside the clocked block, so that a bank does no work
    // between its edges.
    wire         clock = A_BIST_EN ? A_BIST_CLK : A_CLK;

    function automatic int unsigned next_random(inout int unsigned value);
        value ^= value << 13;
        value ^= value >> 17;
        value ^= value << 5;
        return value;
    endfunction

    // RANDOM CONTENTS
    // Each instance gets its own sequence from the seed and its path.
    initial begin
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        path = $sformatf("%m");
        state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
        for (int i = 0; i < path.len(); i++) begin
            state = (state ^ int'(path[i])) * 32'h0100_0193;
        end
        if (state == 0) begin
            state = 32'h1234_5678;
        end
        for (int word = 0; word < 2048; word++) begin
            memory[word][31:0] = next_random(state);
            memory[word][63:32] = next_random(state);
        end
        read_data[31:0] = next_random(state);
        read_data[63:32] = next_random(state);
        stuck_here = 1'b0;
        stuck_seen = 0;
        started = 1'b0;
        bist_en_before = 1'b0;
        access_before = 1'b0;
    end

    always @(posedge clock) begin
        logic [63:0] word;
        logic [63:0] data;
        logic [63:0] mask;
        logic [10:0] address;
        bit          enable;
        bit          write;
        bit          read;
        bit          stuck_word;

        // port select
        if (A_BIST_EN) begin
            enable = A_BIST_MEN;
            write = A_BIST_WEN;
            read = A_BIST_REN;
            address = A_BIST_ADDR;
        end else begin
            enable = A_MEN;
            write = A_WEN;
            read = A_REN;
            address = A_ADDR;
        end

        if (stuck_seen != stuck_serial) begin
            stuck_seen = stuck_serial;
            stuck_here = contains(path, stuck_bank);
        end
        stuck_word = stuck_here && (stuck_address < 0 || stuck_address == int'(address));

        // The datasheet wants no operation in the cycle before and after a change of A_BIST_EN.
        if (judging && started && A_BIST_EN != bist_en_before && (access_before || A_MEN || A_BIST_MEN)) begin
            fail($sformatf("%s: bank operated next to a change of A_BIST_EN", path));
        end
        started = 1'b1;
        bist_en_before = A_BIST_EN;
        access_before = A_MEN || A_BIST_MEN;

        if (enable && write) begin
            data = A_BIST_EN ? A_BIST_DIN : A_DIN;
            mask = A_BIST_EN ? A_BIST_BM : A_BM;
            word = (memory[address] & ~mask) | (data & mask);
            if (stuck_word) begin
                word[stuck_bit] = stuck_value;
            end
            memory[address] = word;
            if (read) begin
                read_data <= word;
            end
        end else if (enable && read) begin
            word = memory[address];
            if (stuck_word) begin
                word[stuck_bit] = stuck_value;
            end
            read_data <= word;
        end
    end

    assign A_DOUT = read_data;

endmodule
