// Sum store read-modify-write, one pixel every two cycles.
module pyr_accum (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         start,         // pulse: expect the band's 1,920 pixels
    /* verilator lint_off SYMRSVDWORD */
    input  logic         abort,
    /* verilator lint_on SYMRSVDWORD */
    output logic         busy,
    output logic         done,          // pulse after the last write

    input  logic         pix_valid,
    output logic         pix_ready,
    input  logic [10:0]  pix_addr,
    input  logic [15:0]  pix_value,
    input  logic [15:0]  pix_target,
    input  logic         pix_in_range,

    // SUM STORE, read data in the second cycle after the read
    output logic         sum_men,
    output logic         sum_wen,
    output logic [10:0]  sum_addr,
    output logic [127:0] sum_din,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] sum_rdata     // bits 127:116 are always zero
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [10:0] LAST_PIXEL = 11'd1919;

    // CONTROL
    logic        busy_q;
    logic        more_q;                // pixels still to be taken
    logic [10:0] taken_q;
    logic        accept;
    logic        hazard;
    logic [3:1]  accepted_q;            // accept one, two and three cycles back

    // PIPELINE
    logic        read_valid_q;
    logic        read_last_q;
    logic [10:0] read_addr_q;
    logic [15:0] read_value_q;
    logic [15:0] read_target_q;
    logic        read_in_range_q;

    logic        mult_valid_q;
    logic        mult_last_q;
    logic [10:0] mult_addr_q;
    logic [15:0] mult_value_q;
    logic [15:0] mult_target_q;
    logic        mult_in_range_q;
    logic [23:0] square_low_q;          // yv * yv[7:0]
    logic [23:0] square_high_q;         // yv * yv[15:8]
    logic [23:0] cross_low_q;           // yv * t[7:0]
    logic [23:0] cross_high_q;          // yv * t[15:8]

    logic        data_valid_q;
    logic        data_last_q;
    logic [10:0] data_addr_q;
    logic [15:0] data_value_q;
    logic [15:0] data_target_q;
    logic        data_in_range_q;
    logic [31:0] square_q;
    logic [31:0] cross_q;

    logic        write_last_q;
    logic        done_q;

    // SUM STORE PORT
    logic         men_q;
    logic         wen_q;
    logic [10:0]  addr_q;
    logic [127:0] din_q;

    // UPDATED WORD
    logic [3:0]   count_old;
    logic [19:0]  sum_y_old;
    logic [19:0]  sum_t_old;
    logic [35:0]  sum_yy_old;
    logic [35:0]  sum_yt_old;
    logic [127:0] word_new;
    logic         update;

    // ACCEPT
    // A read must not fall on the cycle of an earlier pixel's write, which is
    // three cycles after that pixel was taken, and must not pass a pending
    // write to the same word, which only the pixel taken two cycles back can have.
    assign hazard = accepted_q[2] && (read_addr_q == pix_addr);
    assign pix_ready = busy_q && more_q && !accepted_q[1] && !accepted_q[3] && !hazard;
    assign accept = pix_valid && pix_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            more_q <= 1'b0;
            taken_q <= '0;
            accepted_q <= '0;
        end else if (abort) begin
            busy_q <= 1'b0;
            more_q <= 1'b0;
            taken_q <= '0;
            accepted_q <= '0;
        end else begin
            accepted_q <= {accepted_q[2:1], accept};
            if (start && !busy_q) begin
                busy_q <= 1'b1;
                more_q <= 1'b1;
                taken_q <= '0;
            end else if (done_q) begin
                busy_q <= 1'b0;
            end
            if (accept) begin
                taken_q <= taken_q + 11'd1;
                if (taken_q == LAST_PIXEL) begin
                    more_q <= 1'b0;
                end
            end
        end
    end

    // READ STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_valid_q <= 1'b0;
            read_last_q <= 1'b0;
            read_addr_q <= '0;
            read_value_q <= '0;
            read_target_q <= '0;
            read_in_range_q <= 1'b0;
        end else begin
            read_valid_q <= accept && !abort;
            read_last_q <= accept && (taken_q == LAST_PIXEL);
            if (accept) begin
                read_addr_q <= pix_addr;
                read_value_q <= pix_value;
                read_target_q <= pix_target;
                read_in_range_q <= pix_in_range;
            end
        end
    end

    // MULTIPLY, FIRST STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mult_valid_q <= 1'b0;
            mult_last_q <= 1'b0;
            mult_addr_q <= '0;
            mult_value_q <= '0;
            mult_target_q <= '0;
            mult_in_range_q <= 1'b0;
            square_low_q <= '0;
            square_high_q <= '0;
            cross_low_q <= '0;
            cross_high_q <= '0;
        end else begin
            mult_valid_q <= read_valid_q && !abort;
            mult_last_q <= read_last_q;
            mult_addr_q <= read_addr_q;
            mult_value_q <= read_value_q;
            mult_target_q <= read_target_q;
            mult_in_range_q <= read_in_range_q;
            square_low_q <= read_value_q * read_value_q[7:0];
            square_high_q <= read_value_q * read_value_q[15:8];
            cross_low_q <= read_value_q * read_target_q[7:0];
            cross_high_q <= read_value_q * read_target_q[15:8];
        end
    end

    // MULTIPLY, SECOND STAGE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_valid_q <= 1'b0;
            data_last_q <= 1'b0;
            data_addr_q <= '0;
            data_value_q <= '0;
            data_target_q <= '0;
            data_in_range_q <= 1'b0;
            square_q <= '0;
            cross_q <= '0;
        end else begin
            data_valid_q <= mult_valid_q && !abort;
            data_last_q <= mult_last_q;
            data_addr_q <= mult_addr_q;
            data_value_q <= mult_value_q;
            data_target_q <= mult_target_q;
            data_in_range_q <= mult_in_range_q;
            square_q <= {8'd0, square_low_q} + {square_high_q, 8'd0};
            cross_q <= {8'd0, cross_low_q} + {cross_high_q, 8'd0};
        end
    end

    // ADD TO THE SUMS
    assign count_old = sum_rdata[3:0];
    assign sum_y_old = sum_rdata[23:4];
    assign sum_t_old = sum_rdata[43:24];
    assign sum_yy_old = sum_rdata[79:44];
    assign sum_yt_old = sum_rdata[115:80];

    assign update = data_valid_q && data_in_range_q && (count_old != 4'd15);

    assign word_new[3:0] = count_old + 4'd1;
    assign word_new[23:4] = sum_y_old + {4'd0, data_value_q};
    assign word_new[43:24] = sum_t_old + {4'd0, data_target_q};
    assign word_new[79:44] = sum_yy_old + {4'd0, square_q};
    assign word_new[115:80] = sum_yt_old + {4'd0, cross_q};
    assign word_new[127:116] = '0;

    // SUM STORE REQUESTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
            addr_q <= '0;
            din_q <= '0;
        end else if (abort) begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
        end else if (accept) begin
            men_q <= 1'b1;
            wen_q <= 1'b0;
            addr_q <= pix_addr;
        end else if (update) begin
            men_q <= 1'b1;
            wen_q <= 1'b1;
            addr_q <= data_addr_q;
            din_q <= word_new;
        end else begin
            men_q <= 1'b0;
            wen_q <= 1'b0;
        end
    end

    assign sum_men = men_q;
    assign sum_wen = wen_q;
    assign sum_addr = addr_q;
    assign sum_din = din_q;

    // DONE, the cycle after the last write
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_last_q <= 1'b0;
            done_q <= 1'b0;
        end else if (abort) begin
            write_last_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            write_last_q <= data_valid_q && data_last_q;
            done_q <= write_last_q;
        end
    end

    assign busy = busy_q;
    assign done = done_q;

endmodule
