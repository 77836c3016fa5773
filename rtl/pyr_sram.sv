// One 2048x64 SRAM bank with its read register and BIST compare.
module pyr_sram (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,

    // FUNCTIONAL PORT
    input  logic        men,            // access in this cycle
    input  logic        wen,            // write, else read
    input  logic [10:0] addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,             // bit write mask
    output logic [63:0] rdata,          // read register, data of a read two cycles back

    // BIST PORT
    input  logic        bist_en,        // bank under test, selects the BIST pins
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic [10:0] bist_addr,
    input  logic        bist_data,      // solid background, copied to all 64 bits
    input  logic        bist_cmp,       // compare the read register in this cycle
    input  logic        bist_expect,
    input  logic        bist_clear,     // clear the sticky fail bit
    output logic        bist_fail       // sticky
);

    logic [63:0] dout;
    logic [63:0] read_q;
    logic        fail_q;

    // Scan shift must never operate the array, whatever the enable flops hold.
    logic        men_safe;
    logic        bist_men_safe;

    assign men_safe = men & ~test_mode;
    assign bist_men_safe = bist_men & ~test_mode;

    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_safe),
        .A_WEN       (wen),
        .A_REN       (~wen),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bm),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men_safe),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (~bist_wen),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  ({64{bist_data}}),
        .A_BIST_BM   ({64{1'b1}})
    );

    // READ REGISTER
    // No logic between A_DOUT and this register: the access time leaves none.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= '0;
        end else begin
            read_q <= dout;
        end
    end

    assign rdata = read_q;

    // BIST COMPARE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail_q <= 1'b0;
        end else if (bist_clear) begin
            fail_q <= 1'b0;
        end else if (bist_cmp && (read_q != {64{bist_expect}})) begin
            fail_q <= 1'b1;
        end
    end

    assign bist_fail = fail_q;

endmodule
