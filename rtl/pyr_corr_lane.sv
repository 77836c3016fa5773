// One correlation lane: absolute difference and SAD accumulator.
module pyr_corr_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,          // start a new sum
    input  logic        enable,         // add this cycle's difference
    input  logic [13:0] cur,
    input  logic [13:0] ref_pixel,
    output logic [27:0] sad
);

    logic [13:0] diff_q;
    logic        valid_q;
    logic        clear_q;
    logic [27:0] sad_q;

    // ABSOLUTE DIFFERENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            diff_q  <= '0;
            valid_q <= 1'b0;
            clear_q <= 1'b0;
        end else begin
            diff_q  <= (cur >= ref_pixel) ? (cur - ref_pixel) : (ref_pixel - cur);
            valid_q <= enable;
            clear_q <= clear;
        end
    end

    // ACCUMULATE
    // A clear with a valid difference starts the new sum at that difference.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sad_q <= '0;
        end else if (clear_q) begin
            sad_q <= valid_q ? {14'd0, diff_q} : '0;
        end else if (valid_q) begin
            sad_q <= sad_q + {14'd0, diff_q};
        end
    end

    assign sad = sad_q;

endmodule
