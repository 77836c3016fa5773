// Per-pixel least-squares update, gain normalization and sum clearing.
module pyr_solver (
    input  logic         clk,           // gated, running while busy
    input  logic         rst_n,
    input  logic         start_solve,   // pulse: fit and update the band, then clear its sums
    input  logic         start_norm,    // pulse: rescale all gains to a mean of one
    input  logic         start_clear,   // pulse: clear the sums of all 1,920 words
    /* verilator lint_off SYMRSVDWORD */
    input  logic         abort,         // stop after any coefficient write in flight
    /* verilator lint_on SYMRSVDWORD */
    input  logic [3:0]   band,
    input  logic [8:0]   step,          // 1 to 256
    input  logic [15:0]  det_thr,
    input  logic         freeze,        // hold before the next coefficient write
    output logic         busy,
    output logic         done,          // pulse

    // SUM STORE, read data in the second cycle after the read
    output logic         sum_men,
    output logic         sum_wen,
    output logic [10:0]  sum_addr,
    output logic [127:0] sum_din,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] sum_rdata,     // bits 127:116 are always zero
    /* verilator lint_on UNUSEDSIGNAL */

    // COEFFICIENT PORT
    output logic         coef_req,
    output logic         coef_we,
    output logic [2:0]   coef_bank,
    output logic [10:0]  coef_word,
    output logic         coef_half,
    output logic [31:0]  coef_wdata,    // {offset, gain}
    input  logic         coef_gnt,
    input  logic         coef_rvalid,
    input  logic [31:0]  coef_rdata
);

    localparam int W = 46;                              // accumulator width
    localparam logic [10:0] LAST_WORD = 11'd1919;       // last sum word, last coefficient word of a bank
    localparam logic [14:0] PIXELS = 15'd19200;
    localparam logic [W-1:0] MEAN_DIVISOR = W'(64'd19200 << 16);
    localparam logic [W-1:0] FACTOR_DIVIDEND = W'(64'd1 << 15);
    localparam logic [28:0] UNIT_GAIN = 29'd16384;
    localparam logic [21:0] OUTPUT_MIDDLE = 22'd32768;  // 8192.0 in Q.2 units
    localparam logic [2:0] READ_LIMIT = 3'd3;

    typedef enum logic [4:0] {
        IDLE,
        CLEAR,
        FETCH,
        WAIT_READ,
        WAIT_DATA,
        LATCH,
        DETCOV,
        DECIDE,
        PRECHECK,
        SLOPE_DIV,
        SLOPE_CLAMP,
        NUMERATOR,
        DIV_PREP,
        INTERCEPT_DIV,
        STEP_INIT,
        STEP_SCALE,
        SCALE_INIT,
        COEF_SCALE,
        FINISH,
        WRITE,
        SKIP,
        SUM_GAINS,
        MEAN_DIV,
        FACTOR_INIT,
        FACTOR_DIV,
        NORM_INIT,
        NORM_FETCH,
        NORM_WAIT,
        NORM_SCALE,
        DONE,
        DRAIN
    } state_t;

    state_t state_q;

    // SUMS OF THE PIXEL
    logic [3:0]   count_q;
    logic [19:0]  sum_y_q;
    logic [19:0]  sum_t_q;
    logic [36:0]  sum_yy_q;             // with the ridge term DET_THR * 65536
    logic [36:0]  sum_yt_q;

    // COEFFICIENTS OF THE PIXEL
    logic [15:0]  gain_q;
    logic [15:0]  offset_q;
    logic         coef_have_q;

    // ARITHMETIC
    logic [W-1:0] acc0_q;
    logic [W-1:0] acc1_q;
    logic [21:0]  bits_a_q;             // multiplier bits, most significant first
    logic [21:0]  bits_b_q;
    logic [4:0]   steps_q;
    logic         first_q;
    logic         full_fit_q;
    logic         negative_q;           // dividend of the intercept held inverted
    logic [3:0]   remainder_q;
    logic [28:0]  quotient_q;
    logic [14:0]  slope_q;              // a
    logic [21:0]  intercept_q;          // b, then b2

    // PORT REGISTERS
    logic         sum_men_q;
    logic         sum_wen_q;
    logic [10:0]  sum_addr_q;
    logic         coef_req_q;
    logic         coef_we_q;
    logic [2:0]   coef_bank_q;
    logic [10:0]  coef_word_q;
    logic         coef_half_q;
    logic [31:0]  coef_wdata_q;
    logic [7:0]   column_q;
    logic [10:0]  row_word_q;           // coefficient word of column 0 of the row
    logic [2:0]   reads_open_q;         // granted reads whose data has not returned
    logic         normalizing_q;

    // NORMALIZATION
    logic [30:0]  gain_total_q;
    logic [14:0]  reads_issued_q;
    logic [14:0]  reads_returned_q;

    // BAND START
    logic [2:0]   band_bank;
    logic [10:0]  band_word;

    // ADDER INPUTS
    logic [W-1:0] base0;
    logic [W-1:0] add0_first;
    logic [W-1:0] add0_second;
    logic         invert0_first;
    logic         invert0_second;
    logic [W-1:0] base1;
    logic [W-1:0] add1_first;
    logic [W-1:0] add1_second;
    logic         invert1_first;
    logic         invert1_second;
    logic [W-1:0] sum0;
    logic [W-1:0] sum1;
    logic         bit_a;
    logic         bit_b;

    // DERIVED VALUES
    logic [8:0]   step_used;
    logic [15:0]  slope_delta;          // a - 16384
    logic [14:0]  slope_clamped;
    logic [14:0]  slope_scaled;         // a2
    logic         det_enough;
    logic [5:0]   count_double;
    logic [5:0]   count_triple;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [6:0]   trial_one;            // a remainder below n needs four bits
    logic [6:0]   trial_two;
    logic [6:0]   trial_three;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]   partial;
    logic [1:0]   digit;
    logic [3:0]   remainder_next;
    logic [21:0]  dividend;
    logic [21:0]  intercept_next;
    logic [15:0]  gain_new;
    logic [15:0]  offset_new;
    logic         granted;
    logic         read_granted;
    logic [2:0]   reads_open_next;
    logic         last_pixel;
    logic         last_norm_word;
    logic [7:0]   column_next;
    logic [2:0]   bank_next;
    logic [10:0]  word_next;
    logic         half_next;
    logic [10:0]  row_word_next;

    // BAND START TABLE
    // Row 12 * band lies in bank (12 * band) mod 5 at word ((12 * band) div 5) * 80.
    always_comb begin
        case (band)
            4'd0: begin band_bank = 3'd0; band_word = 11'd0; end
            4'd1: begin band_bank = 3'd2; band_word = 11'd160; end
            4'd2: begin band_bank = 3'd4; band_word = 11'd320; end
            4'd3: begin band_bank = 3'd1; band_word = 11'd560; end
            4'd4: begin band_bank = 3'd3; band_word = 11'd720; end
            4'd5: begin band_bank = 3'd0; band_word = 11'd960; end
            4'd6: begin band_bank = 3'd2; band_word = 11'd1120; end
            4'd7: begin band_bank = 3'd4; band_word = 11'd1280; end
            4'd8: begin band_bank = 3'd1; band_word = 11'd1520; end
            4'd9: begin band_bank = 3'd3; band_word = 11'd1680; end
            default: begin band_bank = 3'd0; band_word = 11'd0; end
        endcase
    end

    // OPERANDS
    assign bit_a = bits_a_q[21];
    assign bit_b = bits_b_q[21];
    assign step_used = (step == 9'd0) ? 9'd1 : (step[8] ? 9'd256 : step);
    assign slope_delta = {1'b0, slope_q} - 16'd16384;
    assign slope_scaled = 15'd16384 + acc0_q[22:8];
    assign det_enough = !acc0_q[W-1] && (acc0_q != '0);

    always_comb begin
        if (quotient_q[14:0] < 15'd8192) begin
            slope_clamped = 15'd8192;
        end else if (quotient_q[14:0] > 15'd24576) begin
            slope_clamped = 15'd24576;
        end else begin
            slope_clamped = quotient_q[14:0];
        end
    end

    // ACCUMULATOR ADDERS
    // Each accumulator takes a shifted copy of itself and up to two addends,
    // an inverted addend getting its +1 as a carry in.
    always_comb begin
        base0 = {acc0_q[W-2:0], 1'b0};
        add0_first = '0;
        add0_second = '0;
        invert0_first = 1'b0;
        invert0_second = 1'b0;
        base1 = {acc1_q[W-2:0], 1'b0};
        add1_first = '0;
        add1_second = '0;
        invert1_first = 1'b0;
        invert1_second = 1'b0;
        case (state_q)
            DETCOV: begin
                add0_first = bit_a ? W'(sum_yy_q) : '0;
                add0_second = bit_b ? W'(sum_y_q) : '0;
                invert0_second = bit_b;
                add1_first = bit_a ? W'(sum_yt_q) : '0;
                add1_second = bit_b ? W'(sum_t_q) : '0;
                invert1_second = bit_b;
            end
            DECIDE: begin
                base0 = '0;
                add0_first = W'(sum_t_q);
                add0_second = W'(sum_y_q);
                invert0_second = 1'b1;
            end
            PRECHECK: begin
                base1 = acc1_q;
                add1_first = {acc0_q[W-2:0], 1'b0};
                invert1_first = 1'b1;
            end
            SLOPE_DIV, MEAN_DIV, FACTOR_DIV: begin
                base1 = acc1_q;
                add1_first = acc0_q;
                invert1_first = 1'b1;
            end
            NUMERATOR: begin
                add0_first = first_q ? W'(sum_t_q) : '0;
                add0_second = bit_b ? W'(sum_y_q) : '0;
                invert0_second = bit_b;
            end
            STEP_SCALE: begin
                add0_first = bit_b ? W'($signed(slope_delta)) : '0;
                add1_first = bit_b ? W'($signed(intercept_q)) : '0;
            end
            COEF_SCALE: begin
                add0_first = bit_b ? W'(gain_q) : '0;
                add1_first = bit_b ? W'($signed(offset_q)) : '0;
            end
            NORM_SCALE: begin
                add0_first = bit_a ? W'(quotient_q) : '0;
                add1_first = bit_b ? W'(quotient_q) : '0;
                invert1_first = bit_b && first_q;
            end
            FINISH: begin
                base1 = W'($signed(acc1_q[W-1:14]));
                add1_first = W'($signed(intercept_q));
            end
            default: begin
            end
        endcase
    end

    assign sum0 = base0 + (add0_first ^ {W{invert0_first}}) + (add0_second ^ {W{invert0_second}})
                + W'(invert0_first) + W'(invert0_second);
    assign sum1 = base1 + (add1_first ^ {W{invert1_first}}) + (add1_second ^ {W{invert1_second}})
                + W'(invert1_first) + W'(invert1_second);

    // INTERCEPT DIVIDER, two bits a step by the small count n
    assign count_double = {1'b0, count_q, 1'b0};
    assign count_triple = count_double + {2'd0, count_q};
    assign partial = {remainder_q, bits_b_q[21:20]};
    assign trial_one = {1'b0, partial} - {3'd0, count_q};
    assign trial_two = {1'b0, partial} - {1'b0, count_double};
    assign trial_three = {1'b0, partial} - {1'b0, count_triple};

    always_comb begin
        if (!trial_three[6]) begin
            digit = 2'd3;
            remainder_next = trial_three[3:0];
        end else if (!trial_two[6]) begin
            digit = 2'd2;
            remainder_next = trial_two[3:0];
        end else if (!trial_one[6]) begin
            digit = 2'd1;
            remainder_next = trial_one[3:0];
        end else begin
            digit = 2'd0;
            remainder_next = partial[3:0];
        end
    end

    // Floors toward minus infinity use floor(x / n) = ~floor(~x / n) for x < 0.
    assign dividend = full_fit_q ? acc0_q[35:14] : acc0_q[21:0];
    assign intercept_next = negative_q ? ~quotient_q[21:0] : quotient_q[21:0];

    // SATURATION
    assign gain_new = (acc0_q[W-1:30] != '0) ? 16'hffff : acc0_q[29:14];

    always_comb begin
        if (acc1_q[W-1] && !(&acc1_q[W-2:15])) begin
            offset_new = 16'h8000;
        end else if (!acc1_q[W-1] && (|acc1_q[W-2:15])) begin
            offset_new = 16'h7fff;
        end else begin
            offset_new = acc1_q[15:0];
        end
    end

    // READ BOOKKEEPING
    assign granted = coef_req_q && coef_gnt;
    assign read_granted = granted && !coef_we_q;
    assign reads_open_next = reads_open_q + {2'd0, read_granted} - {2'd0, coef_rvalid};
    assign last_pixel = (sum_addr_q == LAST_WORD);
    assign last_norm_word = (coef_bank_q == 3'd4) && (coef_word_q == LAST_WORD) && coef_half_q;

    // NEXT PIXEL
    // The solve walks the band in raster order, the normalization walks
    // every bank word by word.
    always_comb begin
        column_next = column_q;
        bank_next = coef_bank_q;
        word_next = coef_word_q;
        half_next = !coef_half_q;
        row_word_next = row_word_q;
        if (normalizing_q) begin
            if (coef_half_q) begin
                if (coef_word_q == LAST_WORD) begin
                    word_next = '0;
                    bank_next = coef_bank_q + 3'd1;
                end else begin
                    word_next = coef_word_q + 11'd1;
                end
            end
        end else if (column_q == 8'd159) begin
            column_next = '0;
            half_next = 1'b0;
            if (coef_bank_q == 3'd4) begin
                bank_next = '0;
                row_word_next = row_word_q + 11'd80;
            end else begin
                bank_next = coef_bank_q + 3'd1;
            end
            word_next = row_word_next;
        end else begin
            column_next = column_q + 8'd1;
            if (coef_half_q) begin
                word_next = coef_word_q + 11'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reads_open_q <= '0;
        end else begin
            reads_open_q <= reads_open_next;
        end
    end

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            count_q <= '0;
            sum_y_q <= '0;
            sum_t_q <= '0;
            sum_yy_q <= '0;
            sum_yt_q <= '0;
            gain_q <= '0;
            offset_q <= '0;
            coef_have_q <= 1'b0;
            acc0_q <= '0;
            acc1_q <= '0;
            bits_a_q <= '0;
            bits_b_q <= '0;
            steps_q <= '0;
            first_q <= 1'b0;
            full_fit_q <= 1'b0;
            negative_q <= 1'b0;
            remainder_q <= '0;
            quotient_q <= '0;
            slope_q <= '0;
            intercept_q <= '0;
            sum_men_q <= 1'b0;
            sum_wen_q <= 1'b0;
            sum_addr_q <= '0;
            coef_req_q <= 1'b0;
            coef_we_q <= 1'b0;
            coef_bank_q <= '0;
            coef_word_q <= '0;
            coef_half_q <= 1'b0;
            coef_wdata_q <= '0;
            column_q <= '0;
            row_word_q <= '0;
            normalizing_q <= 1'b0;
            gain_total_q <= '0;
            reads_issued_q <= '0;
            reads_returned_q <= '0;
        end else begin
            sum_men_q <= 1'b0;
            sum_wen_q <= 1'b0;
            if (granted) begin
                coef_req_q <= 1'b0;
            end
            if (coef_rvalid) begin
                gain_q <= coef_rdata[15:0];
                offset_q <= coef_rdata[31:16];
                coef_have_q <= 1'b1;
            end

            if (abort && (state_q != IDLE)) begin
                // A write already requested is completed, and reads already
                // granted are drained, so that no late data reaches a new start.
                if (coef_req_q && !coef_we_q && !coef_gnt) begin
                    coef_req_q <= 1'b0;
                end
                if ((coef_req_q && coef_we_q && !coef_gnt) || (reads_open_next != 3'd0)) begin
                    state_q <= DRAIN;
                end else begin
                    state_q <= IDLE;
                end
            end else begin
                case (state_q)
                    IDLE: begin
                        if (start_solve) begin
                            sum_addr_q <= '0;
                            column_q <= '0;
                            coef_bank_q <= band_bank;
                            coef_word_q <= band_word;
                            coef_half_q <= 1'b0;
                            row_word_q <= band_word;
                            normalizing_q <= 1'b0;
                            state_q <= FETCH;
                        end else if (start_norm) begin
                            normalizing_q <= 1'b1;
                            coef_bank_q <= '0;
                            coef_word_q <= '0;
                            coef_half_q <= 1'b0;
                            gain_total_q <= '0;
                            reads_issued_q <= '0;
                            reads_returned_q <= '0;
                            coef_req_q <= 1'b1;
                            coef_we_q <= 1'b0;
                            state_q <= SUM_GAINS;
                        end else if (start_clear) begin
                            sum_men_q <= 1'b1;
                            sum_wen_q <= 1'b1;
                            sum_addr_q <= '0;
                            state_q <= CLEAR;
                        end
                    end

                    // CLEARING
                    CLEAR: begin
                        if (last_pixel) begin
                            state_q <= DONE;
                        end else begin
                            sum_men_q <= 1'b1;
                            sum_wen_q <= 1'b1;
                            sum_addr_q <= sum_addr_q + 11'd1;
                        end
                    end

                    // PIXEL FETCH
                    FETCH: begin
                        sum_men_q <= 1'b1;
                        coef_req_q <= 1'b1;
                        coef_we_q <= 1'b0;
                        coef_have_q <= 1'b0;
                        state_q <= WAIT_READ;
                    end

                    WAIT_READ: begin
                        state_q <= WAIT_DATA;
                    end

                    WAIT_DATA: begin
                        state_q <= LATCH;
                    end

                    LATCH: begin
                        count_q <= sum_rdata[3:0];
                        sum_y_q <= sum_rdata[23:4];
                        sum_t_q <= sum_rdata[43:24];
                        // DET_THR * 65536 added to Syy and Syt puts the ridge term n * DET_THR * 65536 into
                        // both the determinant and the covariance, which pulls the slope toward one.
                        sum_yy_q <= {1'b0, sum_rdata[79:44]} + {5'd0, det_thr, 16'd0};
                        sum_yt_q <= {1'b0, sum_rdata[115:80]} + {5'd0, det_thr, 16'd0};
                        sum_men_q <= 1'b1;
                        sum_wen_q <= 1'b1;
                        acc0_q <= '0;
                        acc1_q <= '0;
                        bits_a_q <= {16'd0, sum_rdata[3:0], 2'd0};
                        bits_b_q <= {sum_rdata[23:4], 2'd0};
                        steps_q <= 5'd20;
                        state_q <= (sum_rdata[3:0] == 4'd0) ? SKIP : DETCOV;
                    end

                    // DETERMINANT AND COVARIANCE
                    DETCOV: begin
                        acc0_q <= sum0;
                        acc1_q <= sum1;
                        bits_a_q <= {bits_a_q[20:0], 1'b0};
                        bits_b_q <= {bits_b_q[20:0], 1'b0};
                        steps_q <= steps_q - 5'd1;
                        if (steps_q == 5'd1) begin
                            state_q <= DECIDE;
                        end
                    end

                    DECIDE: begin
                        full_fit_q <= det_enough;
                        if (!det_enough) begin
                            acc0_q <= sum0;
                            state_q <= DIV_PREP;
                        end else if (acc1_q[W-1]) begin
                            quotient_q <= '0;
                            state_q <= SLOPE_CLAMP;
                        end else begin
                            state_q <= PRECHECK;
                        end
                    end

                    // SLOPE
                    PRECHECK: begin
                        steps_q <= 5'd15;
                        quotient_q <= '0;
                        if (!sum1[W-1]) begin
                            quotient_q <= 29'h7fff;
                            state_q <= SLOPE_CLAMP;
                        end else begin
                            state_q <= SLOPE_DIV;
                        end
                    end

                    SLOPE_DIV, MEAN_DIV, FACTOR_DIV: begin
                        quotient_q <= {quotient_q[27:0], !sum1[W-1]};
                        acc1_q <= sum1[W-1] ? {acc1_q[W-2:0], 1'b0} : {sum1[W-2:0], 1'b0};
                        steps_q <= steps_q - 5'd1;
                        if (steps_q == 5'd1) begin
                            case (state_q)
                                SLOPE_DIV: state_q <= SLOPE_CLAMP;
                                MEAN_DIV: state_q <= FACTOR_INIT;
                                default: state_q <= NORM_INIT;
                            endcase
                        end
                    end

                    SLOPE_CLAMP: begin
                        slope_q <= slope_clamped;
                        acc0_q <= '0;
                        bits_b_q <= {slope_clamped, 7'd0};
                        steps_q <= 5'd15;
                        first_q <= 1'b1;
                        state_q <= NUMERATOR;
                    end

                    // INTERCEPT
                    NUMERATOR: begin
                        acc0_q <= sum0;
                        bits_b_q <= {bits_b_q[20:0], 1'b0};
                        first_q <= 1'b0;
                        steps_q <= steps_q - 5'd1;
                        if (steps_q == 5'd1) begin
                            state_q <= DIV_PREP;
                        end
                    end

                    DIV_PREP: begin
                        if (!full_fit_q) begin
                            slope_q <= 15'd16384;
                        end
                        negative_q <= dividend[21];
                        bits_b_q <= dividend[21] ? ~dividend : dividend;
                        remainder_q <= '0;
                        quotient_q <= '0;
                        steps_q <= 5'd11;
                        state_q <= INTERCEPT_DIV;
                    end

                    INTERCEPT_DIV: begin
                        quotient_q <= {quotient_q[26:0], digit};
                        remainder_q <= remainder_next;
                        bits_b_q <= {bits_b_q[19:0], 2'd0};
                        steps_q <= steps_q - 5'd1;
                        if (steps_q == 5'd1) begin
                            state_q <= STEP_INIT;
                        end
                    end

                    // UPDATE STEP
                    STEP_INIT: begin
                        intercept_q <= intercept_next;
                        acc0_q <= '0;
                        acc1_q <= '0;
                        bits_b_q <= {step_used, 13'd0};
                        steps_q <= 5'd9;
                        state_q <= STEP_SCALE;
                    end

                    STEP_SCALE: begin
                        acc0_q <= sum0;
                        acc1_q <= sum1;
                        bits_b_q <= {bits_b_q[20:0], 1'b0};
                        steps_q <= steps_q - 5'd1;
                        if (steps_q == 5'd1) begin
                            state_q <= SCALE_INIT;
                        end
                    end

                    // NEW COEFFICIENTS
                    // With the offset-only fit a2 is exactly one, so the scaling is skipped.
                    SCALE_INIT: begin
                        if (coef_have_q) begin
                            intercept_q <= acc1_q[29:8];
                            if (full_fit_q) begin
                                acc0_q <= '0;
                                acc1_q <= '0;
                                bits_b_q <= {slope_scaled, 7'd0};
                                steps_q <= 5'd15;
                                state_q <= COEF_SCALE;
                            end else begin
                                acc0_q <= {16'd0, gain_q, 14'd0};
                                acc1_q <= {{16{offset_q[15]}}, offset_q, 14'd0};
                                state_q <= FINISH;
                            end
                        end
                    end

                    COEF_SCALE: begin
                        acc0_q <= sum0;
                        acc1_q <= sum1;
                        bits_b_q <= {bits_b_q[20:0], 1'b0};
                        steps_q <= steps_q - 5'd1;
                        if (steps_q == 5'd1) begin
                            state_q <= FINISH;
                        end
                    end

                    FINISH: begin
                        acc1_q <= sum1;
                        state_q <= WRITE;
                    end

                    WRITE: begin
                        if (!coef_req_q && !freeze) begin
                            coef_req_q <= 1'b1;
                            coef_we_q <= 1'b1;
                            coef_wdata_q <= {offset_new, gain_new};
                        end
                        if (granted) begin
                            coef_we_q <= 1'b0;
                            column_q <= column_next;
                            coef_bank_q <= bank_next;
                            coef_word_q <= word_next;
                            coef_half_q <= half_next;
                            row_word_q <= row_word_next;
                            if (normalizing_q) begin
                                state_q <= last_norm_word ? DONE : NORM_FETCH;
                            end else begin
                                sum_addr_q <= sum_addr_q + 11'd1;
                                state_q <= last_pixel ? DONE : FETCH;
                            end
                        end
                    end

                    SKIP: begin
                        if (coef_have_q) begin
                            column_q <= column_next;
                            coef_bank_q <= bank_next;
                            coef_word_q <= word_next;
                            coef_half_q <= half_next;
                            row_word_q <= row_word_next;
                            sum_addr_q <= sum_addr_q + 11'd1;
                            state_q <= last_pixel ? DONE : FETCH;
                        end
                    end

                    // GAIN SUM
                    SUM_GAINS: begin
                        if (granted) begin
                            reads_issued_q <= reads_issued_q + 15'd1;
                            coef_bank_q <= bank_next;
                            coef_word_q <= word_next;
                            coef_half_q <= half_next;
                        end
                        coef_req_q <= ((reads_issued_q + {14'd0, granted}) != PIXELS) && (reads_open_next < READ_LIMIT);
                        if (coef_rvalid) begin
                            gain_total_q <= gain_total_q + {15'd0, coef_rdata[15:0]};
                            reads_returned_q <= reads_returned_q + 15'd1;
                            if (reads_returned_q == PIXELS - 15'd1) begin
                                acc0_q <= MEAN_DIVISOR;
                                acc1_q <= W'(gain_total_q + {15'd0, coef_rdata[15:0]});
                                quotient_q <= '0;
                                steps_q <= 5'd17;
                                state_q <= MEAN_DIV;
                            end
                        end
                    end

                    // SCALE FACTOR
                    FACTOR_INIT: begin
                        if (quotient_q[15:0] == 16'd0) begin
                            quotient_q <= UNIT_GAIN;
                            state_q <= NORM_INIT;
                        end else begin
                            acc0_q <= {15'd0, quotient_q[15:0], 15'd0};
                            acc1_q <= FACTOR_DIVIDEND;
                            quotient_q <= '0;
                            steps_q <= 5'd29;
                            state_q <= FACTOR_DIV;
                        end
                    end

                    NORM_INIT: begin
                        coef_bank_q <= '0;
                        coef_word_q <= '0;
                        coef_half_q <= 1'b0;
                        intercept_q <= OUTPUT_MIDDLE;
                        state_q <= NORM_FETCH;
                    end

                    // RESCALING
                    NORM_FETCH: begin
                        coef_req_q <= 1'b1;
                        coef_we_q <= 1'b0;
                        coef_have_q <= 1'b0;
                        state_q <= NORM_WAIT;
                    end

                    NORM_WAIT: begin
                        if (coef_rvalid) begin
                            acc0_q <= '0;
                            acc1_q <= '0;
                            bits_a_q <= {1'b0, coef_rdata[15:0], 5'd0};
                            bits_b_q <= {1'b1, !coef_rdata[31], coef_rdata[30:16], 5'd0};
                            steps_q <= 5'd17;
                            first_q <= 1'b1;
                            state_q <= NORM_SCALE;
                        end
                    end

                    NORM_SCALE: begin
                        acc0_q <= sum0;
                        acc1_q <= sum1;
                        bits_a_q <= {bits_a_q[20:0], 1'b0};
                        bits_b_q <= {bits_b_q[20:0], 1'b0};
                        first_q <= 1'b0;
                        steps_q <= steps_q - 5'd1;
                        if (steps_q == 5'd1) begin
                            state_q <= FINISH;
                        end
                    end

                    DONE: begin
                        state_q <= IDLE;
                    end

                    DRAIN: begin
                        if (!(coef_req_q && coef_we_q && !coef_gnt) && (reads_open_next == 3'd0)) begin
                            state_q <= IDLE;
                        end
                    end

                    default: begin
                        state_q <= IDLE;
                    end
                endcase
            end
        end
    end

    assign busy = (state_q != IDLE);
    assign done = (state_q == DONE);

    assign sum_men = sum_men_q;
    assign sum_wen = sum_wen_q;
    assign sum_addr = sum_addr_q;
    assign sum_din = '0;

    assign coef_req = coef_req_q;
    assign coef_we = coef_we_q;
    assign coef_bank = coef_bank_q;
    assign coef_word = coef_word_q;
    assign coef_half = coef_half_q;
    assign coef_wdata = coef_wdata_q;

endmodule
