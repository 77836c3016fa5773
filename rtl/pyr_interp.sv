// Bilinear target from the previous frame at the measured shift.
module pyr_interp (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,          // pulse: walk the band in raster order
    /* verilator lint_off SYMRSVDWORD */
    input  logic        abort,
    /* verilator lint_on SYMRSVDWORD */
    input  logic [3:0]  band,
    input  logic [8:0]  shift_x,        // signed, 1/16 pixel
    input  logic [8:0]  shift_y,
    output logic        busy,

    // FRAME BUFFER STREAMS
    output logic             str_flush,
    output logic [3:0]       str_req,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]       str_ready,         // stream 3 is not used
    output logic [3:0]       str_slot,
    output logic [3:0][6:0]  str_row,
    output logic [3:0][5:0]  str_word,
    output logic [3:0][5:0]  str_count,
    input  logic [3:0]       str_valid,
    input  logic [3:0][63:0] str_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [3:0]       str_pop,

    // PIXELS TO THE ACCUMULATOR
    output logic        pix_valid,
    input  logic        pix_ready,
    output logic [10:0] pix_addr,       // sum word (row - 12 * band) * 160 + column
    output logic [15:0] pix_value,      // own value from slot B
    output logic [15:0] pix_target,     // bilinear target from slot A
    output logic        pix_in_range    // target lies inside the frame
);

    localparam logic [3:0] LAST_BAND_ROW = 4'd11;
    localparam logic [7:0] LAST_COLUMN = 8'd159;

    // SHIFT AND BAND
    logic [6:0]        base_row_q;      // 12 * band
    logic signed [4:0] step_x_q;        // whole pixels, sx >>> 4
    logic signed [4:0] step_y_q;
    logic [3:0]        frac_x_q;
    logic [3:0]        frac_y_q;
    logic [5:0]        first_word_q;    // first slot A word of a row
    logic [5:0]        last_word_q;     // last slot A word of a row
    logic signed [4:0] start_step_x;

    // REQUESTS
    logic              request_active_q;
    logic [3:0]        request_row_q;
    logic [2:0]        request_open_q;  // streams 0..2 that still owe this row's request
    logic [6:0]        request_row_b;
    logic signed [8:0] request_row_a;
    logic              request_rows_ok;
    logic [2:0]        request_needed;
    logic [2:0]        request_taken;

    // PIXEL WALK
    logic              walk_active_q;
    logic [3:0]        walk_row_q;
    logic [7:0]        column_q;
    logic [10:0]       addr_q;
    logic signed [8:0] walk_row_a;
    logic              walk_rows_ok;
    logic signed [8:0] column_a;        // ix
    logic [5:0]        need_word;

    // SLOT A WINDOW, the held word below the stream heads
    logic              window_valid_q;
    logic [5:0]        window_word_q;
    logic [63:0]       window_upper_q;  // row iy
    logic [63:0]       window_lower_q;  // row iy + 1
    logic              window_current;
    logic              heads_valid;
    logic              leftover_q;      // last word of the row still at the heads
    logic              drain;
    logic              load;
    logic              ready_a;
    logic              issue;
    logic              advance;

    // ISSUE STAGE
    logic [127:0]      span_upper;
    logic [127:0]      span_lower;
    logic [6:0]        lane_bit;
    logic              in_range;

    logic              issue_valid_q;
    logic [10:0]       issue_addr_q;
    logic [15:0]       issue_value_q;
    logic              issue_in_range_q;
    logic [15:0]       upper_left_q;
    logic [15:0]       upper_right_q;
    logic [15:0]       lower_left_q;
    logic [15:0]       lower_right_q;

    // HORIZONTAL STAGE
    logic [4:0]        weight_right;
    logic [4:0]        weight_left;
    logic [4:0]        weight_down;
    logic [4:0]        weight_up;

    logic              blend_valid_q;
    logic [10:0]       blend_addr_q;
    logic [15:0]       blend_value_q;
    logic              blend_in_range_q;
    logic [19:0]       blend_upper_q;
    logic [19:0]       blend_lower_q;

    // OUTPUT STAGE
    logic              out_valid_q;
    logic [10:0]       out_addr_q;
    logic [15:0]       out_value_q;
    logic [15:0]       out_target_q;
    logic              out_in_range_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [23:0]       vertical_sum;    // bits 7:0 are rounded off
    /* verilator lint_on UNUSEDSIGNAL */

    // START VALUES
    assign start_step_x = shift_x[8:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            base_row_q <= '0;
            step_x_q <= '0;
            step_y_q <= '0;
            frac_x_q <= '0;
            frac_y_q <= '0;
            first_word_q <= '0;
            last_word_q <= '0;
        end else if (start && !busy) begin
            base_row_q <= {band, 3'd0} + {1'b0, band, 2'd0};
            step_x_q <= start_step_x;
            step_y_q <= shift_y[8:4];
            frac_x_q <= shift_x[3:0];
            frac_y_q <= shift_y[3:0];
            first_word_q <= start_step_x[4] ? 6'd0 : {4'd0, start_step_x[3:2]};
            last_word_q <= start_step_x[4] ? 6'd40 + {{3{start_step_x[4]}}, start_step_x[4:2]} : 6'd39;
        end
    end

    // ROW REQUESTS
    // Both slot A rows are fetched only when the pair lies inside the frame,
    // since a target that needs a missing row is out of range anyway.
    assign request_row_b = base_row_q + {3'd0, request_row_q};
    assign request_row_a = $signed({2'd0, request_row_b}) + 9'(step_y_q);
    assign request_rows_ok = !request_row_a[8] && (request_row_a[7:0] <= 8'd118);
    assign request_needed = {request_rows_ok, request_rows_ok, 1'b1};
    assign request_taken = str_req[2:0] & str_ready[2:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_active_q <= 1'b0;
            request_row_q <= '0;
            request_open_q <= '0;
        end else if (abort) begin
            request_active_q <= 1'b0;
        end else if (start && !busy) begin
            request_active_q <= 1'b1;
            request_row_q <= '0;
            request_open_q <= 3'b111;
        end else if (request_active_q) begin
            if ((request_open_q & request_needed & ~request_taken) == 3'b000) begin
                request_open_q <= 3'b111;
                request_row_q <= request_row_q + 4'd1;
                if (request_row_q == LAST_BAND_ROW) begin
                    request_active_q <= 1'b0;
                end
            end else begin
                request_open_q <= request_open_q & ~request_taken;
            end
        end
    end

    assign str_flush = abort;
    assign str_req = {1'b0, {3{request_active_q}} & request_open_q & request_needed};
    assign str_slot = 4'b0001;
    assign str_row[0] = request_row_b;
    assign str_row[1] = request_row_a[6:0];
    assign str_row[2] = request_row_a[6:0] + 7'd1;
    assign str_row[3] = '0;
    assign str_word[0] = '0;
    assign str_word[1] = first_word_q;
    assign str_word[2] = first_word_q;
    assign str_word[3] = '0;
    assign str_count[0] = 6'd40;
    assign str_count[1] = last_word_q - first_word_q + 6'd1;
    assign str_count[2] = last_word_q - first_word_q + 6'd1;
    assign str_count[3] = '0;

    // PIXEL WALK
    assign walk_row_a = $signed({2'd0, base_row_q + {3'd0, walk_row_q}}) + 9'(step_y_q);
    assign walk_rows_ok = !walk_row_a[8] && (walk_row_a[7:0] <= 8'd118);
    assign column_a = $signed({1'b0, column_q}) + 9'(step_x_q);

    always_comb begin
        if (column_a[8]) begin
            need_word = first_word_q;
        end else if (column_a[7:2] > last_word_q) begin
            need_word = last_word_q;
        end else begin
            need_word = column_a[7:2];
        end
    end

    // The window holds word need_word of both slot A rows, and the stream
    // heads hold the next word, so ix and ix + 1 are both at hand.
    assign window_current = window_valid_q && (window_word_q == need_word);
    assign heads_valid = str_valid[1] && str_valid[2];
    assign drain = leftover_q && heads_valid;
    assign load = walk_active_q && walk_rows_ok && !leftover_q && !window_current && heads_valid;
    assign ready_a = !walk_rows_ok || (window_current && (heads_valid || (window_word_q == last_word_q)));
    assign advance = !out_valid_q || pix_ready;
    assign issue = walk_active_q && ready_a && str_valid[0] && advance;

    assign str_pop[0] = issue && (column_q[1:0] == 2'd3);
    assign str_pop[1] = load || drain;
    assign str_pop[2] = load || drain;
    assign str_pop[3] = 1'b0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active_q <= 1'b0;
            walk_row_q <= '0;
            column_q <= '0;
            addr_q <= '0;
        end else if (abort) begin
            walk_active_q <= 1'b0;
        end else if (start && !busy) begin
            walk_active_q <= 1'b1;
            walk_row_q <= '0;
            column_q <= '0;
            addr_q <= '0;
        end else if (issue) begin
            addr_q <= addr_q + 11'd1;
            if (column_q == LAST_COLUMN) begin
                column_q <= '0;
                walk_row_q <= walk_row_q + 4'd1;
                if (walk_row_q == LAST_BAND_ROW) begin
                    walk_active_q <= 1'b0;
                end
            end else begin
                column_q <= column_q + 8'd1;
            end
        end
    end

    // When 160 + ix is a multiple of four the last word fetched for a row holds
    // only the right neighbour of the last pixel, and is dropped after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            window_valid_q <= 1'b0;
            window_word_q <= '0;
            window_upper_q <= '0;
            window_lower_q <= '0;
            leftover_q <= 1'b0;
        end else if (abort || (start && !busy)) begin
            window_valid_q <= 1'b0;
            leftover_q <= 1'b0;
        end else if (drain) begin
            leftover_q <= 1'b0;
        end else if (load) begin
            window_valid_q <= 1'b1;
            window_word_q <= window_valid_q ? window_word_q + 6'd1 : first_word_q;
            window_upper_q <= str_data[1];
            window_lower_q <= str_data[2];
        end else if (issue && (column_q == LAST_COLUMN)) begin
            window_valid_q <= 1'b0;
            leftover_q <= walk_rows_ok && (window_word_q != last_word_q);
        end
    end

    // ISSUE STAGE
    assign span_upper = {str_data[1], window_upper_q};
    assign span_lower = {str_data[2], window_lower_q};
    assign lane_bit = {1'b0, column_a[1:0], 4'd0};
    assign in_range = walk_rows_ok && !column_a[8] && (column_a[7:0] <= 8'd158);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid_q <= 1'b0;
            issue_addr_q <= '0;
            issue_value_q <= '0;
            issue_in_range_q <= 1'b0;
            upper_left_q <= '0;
            upper_right_q <= '0;
            lower_left_q <= '0;
            lower_right_q <= '0;
        end else if (abort) begin
            issue_valid_q <= 1'b0;
        end else if (advance) begin
            issue_valid_q <= issue;
            if (issue) begin
                issue_addr_q <= addr_q;
                issue_value_q <= str_data[0][{column_q[1:0], 4'd0} +: 16];
                issue_in_range_q <= in_range;
                upper_left_q <= span_upper[lane_bit +: 16];
                upper_right_q <= span_upper[lane_bit + 7'd16 +: 16];
                lower_left_q <= span_lower[lane_bit +: 16];
                lower_right_q <= span_lower[lane_bit + 7'd16 +: 16];
            end
        end
    end

    // HORIZONTAL BLEND
    assign weight_right = {1'b0, frac_x_q};
    assign weight_left = 5'd16 - weight_right;
    assign weight_down = {1'b0, frac_y_q};
    assign weight_up = 5'd16 - weight_down;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blend_valid_q <= 1'b0;
            blend_addr_q <= '0;
            blend_value_q <= '0;
            blend_in_range_q <= 1'b0;
            blend_upper_q <= '0;
            blend_lower_q <= '0;
        end else if (abort) begin
            blend_valid_q <= 1'b0;
        end else if (advance) begin
            blend_valid_q <= issue_valid_q;
            blend_addr_q <= issue_addr_q;
            blend_value_q <= issue_value_q;
            blend_in_range_q <= issue_in_range_q;
            blend_upper_q <= weight_left * upper_left_q + weight_right * upper_right_q;
            blend_lower_q <= weight_left * lower_left_q + weight_right * lower_right_q;
        end
    end

    // VERTICAL BLEND AND ROUNDING
    assign vertical_sum = weight_up * blend_upper_q + weight_down * blend_lower_q + 24'd128;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_addr_q <= '0;
            out_value_q <= '0;
            out_target_q <= '0;
            out_in_range_q <= 1'b0;
        end else if (abort) begin
            out_valid_q <= 1'b0;
        end else if (advance) begin
            out_valid_q <= blend_valid_q;
            out_addr_q <= blend_addr_q;
            out_value_q <= blend_value_q;
            out_target_q <= blend_in_range_q ? vertical_sum[23:8] : 16'd0;
            out_in_range_q <= blend_in_range_q;
        end
    end

    assign pix_valid = out_valid_q;
    assign pix_addr = out_addr_q;
    assign pix_value = out_value_q;
    assign pix_target = out_target_q;
    assign pix_in_range = out_in_range_q;

    assign busy = request_active_q || walk_active_q || leftover_q || issue_valid_q || blend_valid_q || out_valid_q;

endmodule
