// Pixel correction pipeline, frame counting and capture writes.
module pyr_correct (
    input  logic        clk,
    input  logic        rst_n,

    // FIFO
    input  logic        fifo_empty,
    input  logic [15:0] fifo_data,      // {sof, eol, pixel}
    output logic        fifo_rd,
    input  logic [1:0]  div_phase,      // output divider count; vout edge where it goes 1 -> 2

    // COEFFICIENT READ, always served, data in the fourth cycle after coef_rd
    output logic        coef_rd,
    output logic [2:0]  coef_bank,
    output logic [10:0] coef_word,
    output logic        coef_half,
    input  logic [31:0] coef_data,      // {offset, gain}

    // CAPTURE INTO THE FRAME BUFFER
    input  logic        capture_req,    // pulse: capture the next two whole frames into slots A and B
    input  logic        capture_abort,
    output logic        capture_busy,
    output logic        capture_done,   // pulse after the last pixel of slot B is written
    output logic        cap_we,
    output logic        cap_slot,
    output logic [6:0]  cap_row,
    output logic [7:0]  cap_col,
    output logic [15:0] cap_data,       // corrected value y, Q14.2

    // FRAME EVENTS
    output logic        frame_start,    // pulse when a start-of-frame pixel is read
    output logic        frame_end,      // pulse when pixel 159 of line 119 is read
    output logic        frame_error,    // pulse on a bad line length or an early frame start

    // TO THE OUTPUT REGISTERS, changing only on the clk edge before a vout edge
    output logic        out_lv,
    output logic        out_fv,
    output logic [13:0] out_pixel
);

    localparam logic [6:0] NO_ROW = 7'd120;       // past line 119, or no frame start seen yet
    localparam logic [7:0] NO_COL = 8'd160;       // past pixel 159 of a long line
    localparam logic [6:0] LAST_ROW = 7'd119;
    localparam logic [7:0] LAST_COL = 8'd159;

    localparam logic [2:0] CAP_IDLE = 3'd0;
    localparam logic [2:0] CAP_ARMED = 3'd1;
    localparam logic [2:0] CAP_A = 3'd2;
    localparam logic [2:0] CAP_WAIT_B = 3'd3;
    localparam logic [2:0] CAP_B = 3'd4;
    localparam logic [2:0] CAP_DRAIN = 3'd5;

    // FIFO READ
    // The pop phase puts the pixel into the output register at the vout edge nine cycles later.
    logic        pop;
    logic        head_sof;
    logic        head_eol;
    logic [13:0] head_pixel;

    assign pop = !fifo_empty && (div_phase == 2'd1);
    assign fifo_rd = pop;
    assign head_sof = fifo_data[15];
    assign head_eol = fifo_data[14];
    assign head_pixel = fifo_data[13:0];

    // PIXEL POSITION
    // The registers hold the position of the next pixel. A start-of-frame tag overrides them with (0, 0).
    logic [6:0]  row_q;
    logic [7:0]  col_q;
    logic [2:0]  bank_q;
    logic [10:0] line_word_q;
    logic [10:0] word_q;
    logic [6:0]  cur_row;
    logic [7:0]  cur_col;
    logic [2:0]  cur_bank;
    logic [10:0] cur_line_word;
    logic [10:0] cur_word;
    logic        in_range;
    logic        last_line;

    assign cur_row = head_sof ? 7'd0 : row_q;
    assign cur_col = head_sof ? 8'd0 : col_q;
    assign cur_bank = head_sof ? 3'd0 : bank_q;
    assign cur_line_word = head_sof ? 11'd0 : line_word_q;
    assign cur_word = head_sof ? 11'd0 : word_q;
    assign in_range = (cur_row != NO_ROW) && (cur_col != NO_COL);
    assign last_line = (cur_row == LAST_ROW);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_q <= NO_ROW;
            col_q <= '0;
            bank_q <= '0;
            line_word_q <= '0;
            word_q <= '0;
        end else if (pop) begin
            if (head_eol) begin
                col_q <= '0;
                if (cur_row == NO_ROW) begin
                    row_q <= NO_ROW;
                    bank_q <= cur_bank;
                    line_word_q <= cur_line_word;
                    word_q <= cur_line_word;
                end else if (cur_bank == 3'd4) begin
                    row_q <= cur_row + 7'd1;
                    bank_q <= '0;
                    line_word_q <= cur_line_word + 11'd80;
                    word_q <= cur_line_word + 11'd80;
                end else begin
                    row_q <= cur_row + 7'd1;
                    bank_q <= cur_bank + 3'd1;
                    line_word_q <= cur_line_word;
                    word_q <= cur_line_word;
                end
            end else begin
                row_q <= cur_row;
                col_q <= (cur_col == NO_COL) ? NO_COL : cur_col + 8'd1;
                bank_q <= cur_bank;
                line_word_q <= cur_line_word;
                word_q <= cur_word + 11'(cur_col[0]);
            end
        end
    end

    // COEFFICIENT READ
    assign coef_rd = pop && in_range;
    assign coef_bank = cur_bank;
    assign coef_word = cur_word;
    assign coef_half = cur_col[0];

    // FRAME CHECKS
    logic frame_open_q;
    logic early_start;
    logic bad_line;
    logic end_pixel;

    assign early_start = pop && head_sof && frame_open_q;
    assign bad_line = pop && head_eol && (cur_row != NO_ROW) && (cur_col != LAST_COL);
    assign end_pixel = pop && last_line && (cur_col == LAST_COL);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_open_q <= 1'b0;
            frame_start <= 1'b0;
            frame_end <= 1'b0;
            frame_error <= 1'b0;
        end else begin
            if (pop && head_eol && last_line) begin
                frame_open_q <= 1'b0;
            end else if (pop && head_sof) begin
                frame_open_q <= 1'b1;
            end
            frame_start <= pop && head_sof;
            frame_end <= end_pixel;
            frame_error <= early_start || bad_line;
        end
    end

    // CAPTURE CONTROL
    // The state a pixel belongs to is decided when it is read and travels with it to the write.
    logic [2:0] cap_state_q;
    logic [2:0] pixel_state;
    logic       pixel_cap;
    logic       pixel_last;
    logic       cap_last_q;

    always_comb begin
        pixel_state = cap_state_q;
        if (head_sof) begin
            case (cap_state_q)
                CAP_ARMED: pixel_state = CAP_A;
                CAP_A: pixel_state = CAP_A;
                CAP_WAIT_B: pixel_state = CAP_B;
                CAP_B: pixel_state = CAP_A;
                default: pixel_state = cap_state_q;
            endcase
        end
    end

    assign pixel_cap = in_range && !capture_abort && ((pixel_state == CAP_A) || (pixel_state == CAP_B));
    assign pixel_last = (pixel_state == CAP_B) && end_pixel;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_state_q <= CAP_IDLE;
        end else if (capture_abort) begin
            cap_state_q <= CAP_IDLE;
        end else if (cap_state_q == CAP_IDLE) begin
            if (capture_req) begin
                cap_state_q <= CAP_ARMED;
            end
        end else if (cap_state_q == CAP_DRAIN) begin
            if (cap_last_q) begin
                cap_state_q <= CAP_IDLE;
            end
        end else if (pop) begin
            if (bad_line && (pixel_state != CAP_ARMED)) begin
                cap_state_q <= CAP_ARMED;
            end else if (end_pixel && (pixel_state == CAP_A)) begin
                cap_state_q <= CAP_WAIT_B;
            end else if (pixel_last) begin
                cap_state_q <= CAP_DRAIN;
            end else begin
                cap_state_q <= pixel_state;
            end
        end
    end

    assign capture_busy = (cap_state_q != CAP_IDLE);

    // PIXEL REGISTER
    // Loaded on the read and held for four cycles, until the multiplier has taken it.
    logic [13:0] px_q;
    logic [6:0]  px_row_q;
    logic [7:0]  px_col_q;
    logic        px_range_q;
    logic        px_sof_q;
    logic        px_frame_end_q;
    logic        px_cap_q;
    logic        px_slot_q;
    logic        px_last_q;
    logic [7:1]  valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_q <= '0;
            px_row_q <= '0;
            px_col_q <= '0;
            px_range_q <= 1'b0;
            px_sof_q <= 1'b0;
            px_frame_end_q <= 1'b0;
            px_cap_q <= 1'b0;
            px_slot_q <= 1'b0;
            px_last_q <= 1'b0;
        end else if (pop) begin
            px_q <= head_pixel;
            px_row_q <= cur_row;
            px_col_q <= cur_col;
            px_range_q <= in_range;
            px_sof_q <= head_sof;
            px_frame_end_q <= in_range && last_line && (head_eol || (cur_col == LAST_COL));
            px_cap_q <= pixel_cap;
            px_slot_q <= (pixel_state == CAP_B);
            px_last_q <= pixel_last;
        end else if (capture_abort) begin
            px_cap_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[6:1], pop};
        end
    end

    // MULTIPLY, FIRST STAGE
    logic [20:0] mul_low_q;
    logic [20:0] mul_mid_q;
    logic [19:0] mul_high_q;
    logic [15:0] offset_q;
    logic [6:0]  tag_row_q;
    logic [7:0]  tag_col_q;
    logic        tag_range_q;
    logic        tag_frame_end_q;
    logic        tag_cap_q;
    logic        tag_slot_q;
    logic        tag_last_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mul_low_q <= '0;
            mul_mid_q <= '0;
            mul_high_q <= '0;
        end else begin
            mul_low_q <= px_q[4:0] * coef_data[15:0];
            mul_mid_q <= px_q[9:5] * coef_data[15:0];
            mul_high_q <= px_q[13:10] * coef_data[15:0];
        end
    end

    // Tags move once per pixel and stay put until the output stage has used them.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            offset_q <= '0;
            tag_row_q <= '0;
            tag_col_q <= '0;
            tag_range_q <= 1'b0;
            tag_frame_end_q <= 1'b0;
            tag_cap_q <= 1'b0;
            tag_slot_q <= 1'b0;
            tag_last_q <= 1'b0;
        end else if (valid_q[4]) begin
            offset_q <= coef_data[31:16];
            tag_row_q <= px_row_q;
            tag_col_q <= px_col_q;
            tag_range_q <= px_range_q;
            tag_frame_end_q <= px_frame_end_q;
            tag_cap_q <= px_cap_q && !capture_abort;
            tag_slot_q <= px_slot_q;
            tag_last_q <= px_last_q;
        end else if (capture_abort) begin
            tag_cap_q <= 1'b0;
        end
    end

    // MULTIPLY, SECOND STAGE
    logic [29:11] product_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_q <= '0;
        end else begin
            product_q <= 19'(({9'd0, mul_low_q} + {4'd0, mul_mid_q, 5'd0} + {mul_high_q, 10'd0}) >> 11);
        end
    end

    // ROUNDING AND OFFSET
    // The rounding bit enters as the carry of the offset add, which keeps the stage at one adder.
    logic [19:0] sum_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_q <= '0;
        end else begin
            sum_q <= {2'b00, product_q[29:12]} + {{4{offset_q[15]}}, offset_q} + {19'd0, product_q[11]};
        end
    end

    // SATURATION AND OUTPUT ROUNDING
    logic [15:0] y_value;
    logic [13:0] out_value;

    always_comb begin
        if (sum_q[19]) begin
            y_value = 16'd0;
        end else if (sum_q[18:16] != 3'd0) begin
            y_value = 16'hffff;
        end else begin
            y_value = sum_q[15:0];
        end
    end

    assign out_value = (y_value[15:1] == 15'h7fff) ? 14'h3fff : y_value[15:2] + 14'(y_value[1]);

    // OUTPUT SLOT
    // An empty slot just before a frame's first pixel drops out_fv. A frame cut short then still shows its end.
    logic slot_pixel;
    logic next_sof;
    logic in_frame_q;

    assign slot_pixel = valid_q[7] && tag_range_q;
    assign next_sof = valid_q[3] && px_sof_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_lv <= 1'b0;
            out_fv <= 1'b0;
            out_pixel <= '0;
            in_frame_q <= 1'b0;
        end else if (div_phase == 2'd0) begin
            out_lv <= slot_pixel;
            out_pixel <= slot_pixel ? out_value : 14'd0;
            if (slot_pixel) begin
                out_fv <= 1'b1;
                in_frame_q <= !tag_frame_end_q;
            end else begin
                out_fv <= in_frame_q && !next_sof;
                in_frame_q <= in_frame_q && !next_sof;
            end
        end
    end

    // CAPTURE WRITE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_we <= 1'b0;
            cap_slot <= 1'b0;
            cap_row <= '0;
            cap_col <= '0;
            cap_data <= '0;
            cap_last_q <= 1'b0;
            capture_done <= 1'b0;
        end else begin
            cap_we <= valid_q[7] && tag_cap_q && !capture_abort;
            cap_last_q <= valid_q[7] && tag_cap_q && tag_last_q && !capture_abort;
            capture_done <= cap_last_q && !capture_abort;
            if (valid_q[7]) begin
                cap_slot <= tag_slot_q;
                cap_row <= tag_row_q;
                cap_col <= tag_col_q;
                cap_data <= y_value;
            end
        end
    end

endmodule
