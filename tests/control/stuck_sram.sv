`timescale 1ns/1ps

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

    logic [63:0] memory [2048];
    logic [63:0] dout_q = '0;
    bit          stuck_here = 1'b0;
    int          stuck_addr = 0;
    int          stuck_bit = 0;
    int          stuck_value = 0;

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // STUCK BIT FROM PLUSARGS
    // +stuck_banks is a mask over the bench instances g_bank[0] to g_bank[11].
    initial begin
        int mask;
        string path;
        path = $sformatf("%m");
        if ($value$plusargs("stuck_banks=%h", mask)) begin
            for (int bank = 0; bank < 12; bank++) begin
                if (mask[bank] && contains(path, $sformatf("g_bank[%0d]", bank))) begin
                    stuck_here = 1'b1;
                end
            end
            void'($value$plusargs("stuck_addr=%d", stuck_addr));
            void'($value$plusargs("stuck_bit=%d", stuck_bit));
            void'($value$plusargs("stuck_value=%d", stuck_value));
        end
        if (stuck_here) begin
            $display("stuck bit %0d of word %0d at %0d in %s", stuck_bit, stuck_addr, stuck_value, path);
        end
    end

    logic        men;
    logic        wen;
    logic        ren;
    logic [10:0] addr;
    logic [63:0] din;
    logic [63:0] bm;

    assign men = A_BIST_EN ? A_BIST_MEN : A_MEN;
    assign wen = A_BIST_EN ? A_BIST_WEN : A_WEN;
    assign ren = A_BIST_EN ? A_BIST_REN : A_REN;
    assign addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
    assign din = A_BIST_EN ? A_BIST_DIN : A_DIN;
    assign bm = A_BIST_EN ? A_BIST_BM : A_BM;

    always @(posedge A_CLK) begin
        if (men && wen) begin
            memory[addr] <= (memory[addr] & ~bm) | (din & bm);
        end else if (men && ren) begin
            dout_q <= memory[addr];
            if (stuck_here && (int'(addr) == stuck_addr)) begin
                dout_q[stuck_bit] <= stuck_value[0];
            end
        end
    end

    assign A_DOUT = dout_q;

endmodule
