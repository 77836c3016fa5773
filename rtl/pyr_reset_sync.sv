// Reset synchronizer: asynchronous assertion, release on the domain's clock.
module pyr_reset_sync (
    input  logic clk,
    input  logic rst_in_n,          // asynchronous reset request
    input  logic test_mode,         // tester drives the reset directly
    output logic rst_out_n
);

    logic meta_q;
    logic sync_q;

    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    pyr_clock_mux u_bypass (
        .a         (sync_q),
        .b         (rst_in_n),
        .sel       (test_mode),
        .y         (rst_out_n)
    );

endmodule
