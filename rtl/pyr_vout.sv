// Output clock divider and output registers.
module pyr_vout (
    input  logic        clk,
    input  logic        rst_n,          // hard reset; the divider runs through soft resets
    output logic [1:0]  div_phase,      // divider count; vout edge where it goes 1 -> 2
    output logic        div_clk,        // divided clock, to the test clock multiplexer

    input  logic        vclk,           // divided clock after the multiplexer
    input  logic        vrst_n,         // synchronized to vclk, hard reset only
    input  logic        out_lv,
    input  logic        out_fv,
    input  logic [13:0] out_pixel,
    output logic [13:0] vout_data,
    output logic        vout_fv,
    output logic        vout_lv
);

    logic [1:0]  count_q;
    logic [13:0] data_q;
    logic        fv_q;
    logic        lv_q;

    // DIVIDER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 2'd0;
        end else begin
            count_q <= count_q + 2'd1;
        end
    end

    assign div_phase = count_q;
    assign div_clk = count_q[1];

    // OUTPUT REGISTERS
    // No gate may follow these flops, because the pads and the scan chain ends take them directly.
    always_ff @(posedge vclk or negedge vrst_n) begin
        if (!vrst_n) begin
            data_q <= '0;
            fv_q <= 1'b0;
            lv_q <= 1'b0;
        end else begin
            data_q <= out_pixel;
            fv_q <= out_fv;
            lv_q <= out_lv;
        end
    end

    assign vout_data = data_q;
    assign vout_fv = fv_q;
    assign vout_lv = lv_q;

endmodule
