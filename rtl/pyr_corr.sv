// Shift search by sum of absolute differences, with sub-pixel fit and tests.
module pyr_corr #(
    parameter int CORR_LANES = 8
) (
    input  logic        clk,            // gated, running while busy
    input  logic        rst_n,
    input  logic        start,          // pulse
    input  logic        abort,
    input  logic [15:0] motion_thr,
    input  logic [15:0] peak_thr,
    output logic        busy,
    output logic        done,           // pulse; results hold until the next start
    output logic [1:0]  code,           // 0 accept, 1 edge, 2 weak, 3 motion
    output logic [8:0]  shift_x,        // signed, 1/16 pixel
    output logic [8:0]  shift_y,
    output logic [27:0] sad_min,

    // FRAME BUFFER STREAMS
    output logic             str_flush,
    output logic [3:0]       str_req,
    input  logic [3:0]       str_ready,
    output logic [3:0]       str_slot,
    output logic [3:0][6:0]  str_row,
    output logic [3:0][5:0]  str_word,
    output logic [3:0][5:0]  str_count,
    input  logic [3:0]       str_valid,
    input  logic [3:0][63:0] str_data,
    output logic [3:0]       str_pop
);

    // SIZES
    // Stream 0 carries the current row, streams 1 to GROUPS the reference rows of a pass.
    localparam int LANES      = CORR_LANES;
    localparam int GROUPS     = (LANES + 15) / 17 + 1;
    localparam int TAPS       = GROUPS * 17;
    localparam int PASSES     = (289 + LANES - 1) / LANES;
    localparam int LAST_LANES = 289 - (PASSES - 1) * LANES;

    localparam logic [6:0] FIRST_ROW = 7'd12;
    localparam logic [6:0] LAST_ROW  = 7'd107;
    localparam logic [5:0] LAST_PASS = 6'(PASSES - 1);

    // A reference row spans columns 8 to 151 (words 2 to 37), the current row columns
    // 16 to 143 (words 4 to 35). The first five words of a reference row go to the
    // standby line and are read one at a time between the running words of the row
    // before, so no stream has to deliver a burst at a row end.
    localparam logic [5:0] CURRENT_WORD  = 6'd4;
    localparam logic [5:0] CURRENT_COUNT = 6'd32;
    localparam logic [5:0] FIRST_WORD    = 6'd2;
    localparam logic [5:0] RUN_WORD      = 6'd7;
    localparam logic [5:0] LAST_WORD     = 6'd37;
    localparam logic [5:0] PRELOAD       = 6'd5;
    localparam logic [5:0] CHUNK         = 6'd6;
    localparam logic [3:0] LAST_PART     = 4'd10;

    typedef enum logic [3:0] {
        S_IDLE,
        S_FLUSH,
        S_RUN,
        S_EDGE,
        S_PEAK_NEAR,
        S_PEAK_DEPTH,
        S_PEAK_TEST,
        S_FIT_SUM,
        S_FIT_DEN,
        S_FIT_DIVIDE,
        S_FIT_STORE,
        S_MOTION_SUM,
        S_MOTION_TEST
    } state_t;

    state_t state_q;

    function automatic logic [13:0] word_pixel(input logic [63:0] word, input logic [1:0] index);
        return word[16 * index + 2 +: 14];
    endfunction

    // Candidate offset within the row of 17 after adding one pass of lanes.
    function automatic logic [5:0] pass_step(input logic [4:0] offset);
        logic [5:0] sum;
        sum = {1'b0, offset} + 6'(LANES);
        if (sum >= 6'd34) begin
            return sum - 6'd34;
        end else if (sum >= 6'd17) begin
            return sum - 6'd17;
        end
        return sum;
    endfunction

    function automatic logic [4:0] pass_rows(input logic [4:0] offset);
        logic [5:0] sum;
        sum = {1'b0, offset} + 6'(LANES);
        if (sum >= 6'd34) begin
            return 5'd2;
        end else if (sum >= 6'd17) begin
            return 5'd1;
        end
        return 5'd0;
    endfunction

    logic run_start;
    logic finish;

    assign run_start = (state_q == S_FLUSH);

    // REQUEST GENERATORS
    logic [3:0]       req_valid_q;
    logic [3:0][6:0]  req_row_q;
    logic [3:0][5:0]  req_word_q;
    logic [3:0][5:0]  req_count_q;
    logic [3:0]       req_prime_q;
    logic [3:0][3:0]  req_part_q;       // even parts run the row, odd ones preload the next
    logic [3:0][6:0]  req_y_q;
    logic [3:0][5:0]  req_pass_q;
    logic [3:0][4:0]  req_dy_q;         // dy + 8 of the first reference row
    logic [3:0][4:0]  req_offset_q;

    logic [3:0]       req_last;
    logic [3:0][6:0]  next_y;
    logic [3:0][5:0]  next_pass;
    logic [3:0][4:0]  next_dy;
    logic [3:0][4:0]  next_offset;
    logic [3:0][6:0]  next_row;
    logic [3:0][6:0]  this_row;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            req_last[s] = (req_pass_q[s] == LAST_PASS) && (req_y_q[s] == LAST_ROW);
            if (req_y_q[s] == LAST_ROW) begin
                next_y[s]      = FIRST_ROW;
                next_pass[s]   = req_pass_q[s] + 6'd1;
                next_dy[s]     = req_dy_q[s] + pass_rows(req_offset_q[s]);
                next_offset[s] = 5'(pass_step(req_offset_q[s]));
            end else begin
                next_y[s]      = req_y_q[s] + 7'd1;
                next_pass[s]   = req_pass_q[s];
                next_dy[s]     = req_dy_q[s];
                next_offset[s] = req_offset_q[s];
            end
            if (s == 0) begin
                next_row[s] = next_y[s];
                this_row[s] = req_y_q[s];
            end else begin
                next_row[s] = next_y[s] + 7'(next_dy[s]) + 7'(s - 1) - 7'd8;
                this_row[s] = req_y_q[s] + 7'(req_dy_q[s]) + 7'(s - 1) - 7'd8;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            req_valid_q  <= '0;
            req_row_q    <= '0;
            req_word_q   <= '0;
            req_count_q  <= '0;
            req_prime_q  <= '0;
            req_part_q   <= '0;
            req_y_q      <= '0;
            req_pass_q   <= '0;
            req_dy_q     <= '0;
            req_offset_q <= '0;
        end else if (abort) begin
            req_valid_q <= '0;
        end else if (run_start) begin
            for (int s = 0; s < 4; s++) begin
                req_valid_q[s]  <= (s <= GROUPS);
                req_row_q[s]    <= (s == 0) ? FIRST_ROW : FIRST_ROW + 7'(s - 1) - 7'd8;
                req_word_q[s]   <= (s == 0) ? CURRENT_WORD : FIRST_WORD;
                req_count_q[s]  <= (s == 0) ? CURRENT_COUNT : PRELOAD;
                req_prime_q[s]  <= (s != 0);
                req_part_q[s]   <= '0;
                req_y_q[s]      <= FIRST_ROW;
                req_pass_q[s]   <= '0;
                req_dy_q[s]     <= '0;
                req_offset_q[s] <= '0;
            end
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (req_valid_q[s] && str_ready[s]) begin

                    // Whole current rows
                    if (s == 0) begin
                        req_valid_q[s]  <= ~req_last[s];
                        req_row_q[s]    <= next_row[s];
                        req_y_q[s]      <= next_y[s];
                        req_pass_q[s]   <= next_pass[s];

                    // Reference rows after the first preload
                    end else if (req_prime_q[s]) begin
                        req_prime_q[s]  <= 1'b0;
                        req_part_q[s]   <= '0;
                        req_word_q[s]   <= RUN_WORD;
                        req_count_q[s]  <= CHUNK;

                    // Next reference row
                    end else if (req_part_q[s] == LAST_PART) begin
                        req_valid_q[s]  <= ~req_last[s];
                        req_part_q[s]   <= '0;
                        req_row_q[s]    <= next_row[s];
                        req_word_q[s]   <= RUN_WORD;
                        req_count_q[s]  <= CHUNK;
                        req_y_q[s]      <= next_y[s];
                        req_pass_q[s]   <= next_pass[s];
                        req_dy_q[s]     <= next_dy[s];
                        req_offset_q[s] <= next_offset[s];

                    // One preload word of the next row
                    end else if (!req_part_q[s][0]) begin
                        req_part_q[s]   <= req_part_q[s] + 4'd1;
                        req_row_q[s]    <= next_row[s];
                        req_word_q[s]   <= FIRST_WORD + 6'(req_part_q[s][3:1]);
                        req_count_q[s]  <= 6'd1;

                    // Running words, the last one alone
                    end else begin
                        req_part_q[s]   <= req_part_q[s] + 4'd1;
                        req_row_q[s]    <= this_row[s];
                        if (req_part_q[s] == LAST_PART - 4'd1) begin
                            req_word_q[s]  <= LAST_WORD;
                            req_count_q[s] <= 6'd1;
                        end else begin
                            req_word_q[s]  <= RUN_WORD + 6'(CHUNK * 6'(req_part_q[s][3:1] + 3'd1));
                            req_count_q[s] <= CHUNK;
                        end
                    end
                end
            end
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            str_req[s]   = req_valid_q[s] & ~abort;
            str_slot[s]  = (s == 0);
            str_row[s]   = req_row_q[s];
            str_word[s]  = req_word_q[s];
            str_count[s] = req_count_q[s];
        end
    end

    // DATAPATH CONTROL
    // One window pixel a cycle. The datapath waits only for a word that has not
    // arrived, and a row end swaps in the standby line without a pause.
    logic        active_q;
    logic        primed_q;
    logic [6:0]  column_q;
    logic [6:0]  row_q;
    logic [5:0]  pass_q;
    logic [4:0]  offset_q;

    logic [GROUPS-1:0] standby_full_q;
    logic [GROUPS-1:0] feed_full_q;
    logic              current_full_q;

    logic [1:0]  phase;
    logic        feed_needed;
    logic        row_end;
    logic        final_row;
    logic        advance;
    logic        prime;
    logic        transfer;
    logic        feed_consume;
    logic        current_consume;

    assign phase       = column_q[1:0];
    assign feed_needed = (column_q <= 7'd123);
    assign row_end     = (column_q == 7'd127);
    assign final_row   = (pass_q == LAST_PASS) && (row_q == LAST_ROW);

    always_comb begin
        logic feeds_ok;
        logic standby_ok;
        feeds_ok   = 1'b1;
        standby_ok = 1'b1;
        for (int g = 0; g < GROUPS; g++) begin
            feeds_ok   = feeds_ok & (feed_full_q[g] | ~feed_needed);
            standby_ok = standby_ok & (standby_full_q[g] | ~row_end | final_row);
        end
        advance         = active_q & primed_q & current_full_q & feeds_ok & standby_ok;
        prime           = active_q & ~primed_q & (&standby_full_q);
        transfer        = prime | (advance & row_end & ~final_row);
        feed_consume    = advance & (phase == 2'd3) & feed_needed;
        current_consume = advance & (phase == 2'd3);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            primed_q <= 1'b0;
            column_q <= '0;
            row_q    <= '0;
            pass_q   <= '0;
            offset_q <= '0;
        end else if (abort) begin
            active_q <= 1'b0;
            primed_q <= 1'b0;
        end else if (run_start) begin
            active_q <= 1'b1;
            primed_q <= 1'b0;
            column_q <= '0;
            row_q    <= FIRST_ROW;
            pass_q   <= '0;
            offset_q <= '0;
        end else if (prime) begin
            primed_q <= 1'b1;
        end else if (advance) begin
            if (!row_end) begin
                column_q <= column_q + 7'd1;
            end else begin
                column_q <= '0;
                if (final_row) begin
                    active_q <= 1'b0;
                end else if (row_q == LAST_ROW) begin
                    row_q    <= FIRST_ROW;
                    pass_q   <= pass_q + 6'd1;
                    offset_q <= 5'(pass_step(offset_q));
                end else begin
                    row_q <= row_q + 7'd1;
                end
            end
        end
    end

    // REFERENCE LINES
    // Each reference row has a running line of 20 pixels, tap j holding the pixel at
    // shift dx = j - 8 from the current window column. A standby line takes the
    // first 20 pixels of the next row while the running line is in use.
    logic [GROUPS-1:0]             priming_q;
    logic [GROUPS-1:0][5:0]        word_index_q;      // place in the request pattern of a row
    logic [GROUPS-1:0][2:0]        slot_q;            // next standby word
    logic [GROUPS-1:0][19:0][13:0] standby_q;
    logic [GROUPS-1:0][3:0][13:0]  feed_q;
    logic [GROUPS-1:0][19:0][13:0] line_q;
    logic [3:0][13:0]              current_word_q;

    logic [GROUPS-1:0] to_standby;
    logic [GROUPS-1:0] reference_pop;
    logic              current_pop;

    // Pops into the standby, feed and current words
    always_comb begin
        str_pop     = '0;
        current_pop = str_valid[0] & active_q & (~current_full_q | current_consume);
        str_pop[0]  = current_pop;
        for (int g = 0; g < GROUPS; g++) begin
            to_standby[g] = priming_q[g]
                          | (word_index_q[g] == 6'd6)
                          | (word_index_q[g] == 6'd13)
                          | (word_index_q[g] == 6'd20)
                          | (word_index_q[g] == 6'd27)
                          | (word_index_q[g] == 6'd34);
            if (to_standby[g]) begin
                reference_pop[g] = str_valid[g + 1] & active_q & ~standby_full_q[g];
            end else begin
                reference_pop[g] = str_valid[g + 1] & active_q & (~feed_full_q[g] | feed_consume);
            end
            str_pop[g + 1] = reference_pop[g];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            priming_q      <= '0;
            word_index_q   <= '0;
            slot_q         <= '0;
            standby_full_q <= '0;
            feed_full_q    <= '0;
            current_full_q <= 1'b0;
        end else if (abort || run_start) begin
            priming_q      <= {GROUPS{run_start}};
            word_index_q   <= '0;
            slot_q         <= '0;
            standby_full_q <= '0;
            feed_full_q    <= '0;
            current_full_q <= 1'b0;
        end else begin
            if (current_pop) begin
                current_full_q <= 1'b1;
            end else if (current_consume) begin
                current_full_q <= 1'b0;
            end
            for (int g = 0; g < GROUPS; g++) begin
                if (reference_pop[g] && !priming_q[g]) begin
                    word_index_q[g] <= (word_index_q[g] == 6'd35) ? 6'd0 : word_index_q[g] + 6'd1;
                end
                if (reference_pop[g] && to_standby[g]) begin
                    slot_q[g] <= (slot_q[g] == 3'd4) ? 3'd0 : slot_q[g] + 3'd1;
                end
                if (reference_pop[g] && to_standby[g] && (slot_q[g] == 3'd4)) begin
                    priming_q[g]      <= 1'b0;
                    standby_full_q[g] <= 1'b1;
                end else if (transfer) begin
                    standby_full_q[g] <= 1'b0;
                end
                if (reference_pop[g] && !to_standby[g]) begin
                    feed_full_q[g] <= 1'b1;
                end else if (feed_consume) begin
                    feed_full_q[g] <= 1'b0;
                end
            end
        end
    end

    // Word capture and line shift
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            standby_q      <= '0;
            feed_q         <= '0;
            line_q         <= '0;
            current_word_q <= '0;
        end else begin
            if (current_pop) begin
                for (int p = 0; p < 4; p++) begin
                    current_word_q[p] <= word_pixel(str_data[0], 2'(p));
                end
            end
            for (int g = 0; g < GROUPS; g++) begin
                if (reference_pop[g] && to_standby[g]) begin
                    for (int p = 0; p < 4; p++) begin
                        standby_q[g][4 * slot_q[g] + p] <= word_pixel(str_data[g + 1], 2'(p));
                    end
                end
                if (reference_pop[g] && !to_standby[g]) begin
                    for (int p = 0; p < 4; p++) begin
                        feed_q[g][p] <= word_pixel(str_data[g + 1], 2'(p));
                    end
                end
                if (transfer) begin
                    line_q[g] <= standby_q[g];
                end else if (advance) begin
                    for (int i = 0; i < 19; i++) begin
                        line_q[g][i] <= line_q[g][i + 1];
                    end
                    line_q[g][19] <= feed_q[g][phase];
                end
            end
        end
    end

    // LANE INPUTS
    // Lane i of a pass takes candidate k = pass * LANES + i, which is tap
    // (offset + i) of the reference rows laid end to end, 17 taps a row.
    logic [TAPS-1:0][13:0]  taps;
    logic [LANES-1:0][13:0] lane_reference;
    logic [LANES-1:0]       lane_enable;
    logic                   lane_clear;
    logic [1:0]             pass_end_q;

    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            for (int j = 0; j < 17; j++) begin
                taps[17 * g + j] = line_q[g][j];
            end
        end
        for (int i = 0; i < LANES; i++) begin
            lane_reference[i] = taps[i];
            for (int m = 1; m < 17; m++) begin
                if (offset_q == 5'(m)) begin
                    lane_reference[i] = taps[i + m];
                end
            end
        end
        for (int i = 0; i < LANES; i++) begin
            lane_enable[i] = advance & ((pass_q != LAST_PASS) || (i < LAST_LANES));
        end
        lane_clear = advance & (column_q == 7'd0) & (row_q == FIRST_ROW);
    end

    // The sums of a pass are final two cycles after its last pixel.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_end_q <= '0;
        end else if (abort) begin
            pass_end_q <= '0;
        end else begin
            pass_end_q <= {pass_end_q[0], advance & row_end & (row_q == LAST_ROW)};
        end
    end

    // LANES
    logic [LANES-1:0][27:0] lane_sad;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
        pyr_corr_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .clear     (lane_clear),
            .enable    (lane_enable[i]),
            .cur       (current_word_q[phase]),
            .ref_pixel (lane_reference[i]),
            .sad       (lane_sad[i])
        );
    end

    // SAD SCAN
    // The sums of a pass are copied when final and shifted out in candidate order
    // while the next pass runs. The last 17 sums are kept for the left and upper
    // neighbours of a new minimum, and the right and lower ones are caught as they pass.
    logic [LANES-1:0][27:0] scan_sad_q;
    logic [5:0]             scan_left_q;
    logic [8:0]             scan_k_q;
    logic [4:0]             scan_x_q;
    logic [4:0]             scan_y_q;
    logic [16:0][27:0]      history_q;
    logic [4:0]             since_min_q;
    logic [27:0]            min_sad_q;
    logic [4:0]             min_x_q;            // dx + 8
    logic [4:0]             min_y_q;            // dy + 8
    logic [27:0]            left_q;
    logic [27:0]            right_q;
    logic [27:0]            up_q;
    logic [27:0]            down_q;

    logic        scan_step;
    logic [27:0] scan_sad;
    logic        new_min;
    logic        scan_done;

    assign scan_sad  = scan_sad_q[0];
    assign scan_done = (scan_k_q == 9'd289);
    assign scan_step = (scan_left_q != 6'd0) && !scan_done;
    assign new_min   = (scan_k_q == 9'd0) || (scan_sad < min_sad_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_sad_q  <= '0;
            scan_left_q <= '0;
            scan_k_q    <= '0;
            scan_x_q    <= '0;
            scan_y_q    <= '0;
        end else if (abort || run_start) begin
            scan_left_q <= '0;
            scan_k_q    <= '0;
            scan_x_q    <= '0;
            scan_y_q    <= '0;
        end else if (pass_end_q[1]) begin
            scan_sad_q  <= lane_sad;
            scan_left_q <= 6'(LANES);
        end else if (scan_step) begin
            for (int i = 0; i < LANES - 1; i++) begin
                scan_sad_q[i] <= scan_sad_q[i + 1];
            end
            scan_left_q <= scan_left_q - 6'd1;
            scan_k_q    <= scan_k_q + 9'd1;
            if (scan_x_q == 5'd16) begin
                scan_x_q <= '0;
                scan_y_q <= scan_y_q + 5'd1;
            end else begin
                scan_x_q <= scan_x_q + 5'd1;
            end
        end
    end

    // Minimum and neighbours
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history_q   <= '0;
            since_min_q <= '0;
            min_sad_q   <= '0;
            min_x_q     <= '0;
            min_y_q     <= '0;
            left_q      <= '0;
            right_q     <= '0;
            up_q        <= '0;
            down_q      <= '0;
        end else if (scan_step) begin
            history_q <= {history_q[15:0], scan_sad};
            if (new_min) begin
                min_sad_q   <= scan_sad;
                min_x_q     <= scan_x_q;
                min_y_q     <= scan_y_q;
                left_q      <= history_q[0];
                up_q        <= history_q[16];
                since_min_q <= '0;
            end else begin
                if (since_min_q != 5'd31) begin
                    since_min_q <= since_min_q + 5'd1;
                end
                if (since_min_q == 5'd0) begin
                    right_q <= scan_sad;
                end
                if (since_min_q == 5'd16) begin
                    down_q <= scan_sad;
                end
            end
        end
    end

    // DECISION
    logic        axis_q;
    logic [28:0] work_q;                // nearest neighbour, peak depth, denominator, motion
    logic [31:0] rem_q;
    logic [3:0]  quotient_q;
    logic [1:0]  step_q;
    logic        negative_q;
    logic        zero_q;
    logic [4:0]  frac_x_q;              // signed, 1/16 pixel
    logic [8:0]  sx_q;
    logic [8:0]  sy_q;

    logic [1:0]  code_q;
    logic [8:0]  shift_x_q;
    logic [8:0]  shift_y_q;
    logic [27:0] sad_min_q;
    logic        done_q;

    logic [27:0] neighbour;
    logic [27:0] fit_low;
    logic [27:0] fit_high;
    logic [28:0] low_minus_high;
    logic [27:0] high_minus_low;
    logic [8:0]  whole_x;
    logic [8:0]  whole_y;
    logic [32:0] trial;
    logic [3:0]  limited;
    logic [4:0]  fraction;
    logic        on_edge;

    always_comb begin
        case (step_q)
            2'd0:    neighbour = left_q;
            2'd1:    neighbour = right_q;
            2'd2:    neighbour = up_q;
            default: neighbour = down_q;
        endcase
    end

    assign fit_low        = axis_q ? up_q : left_q;
    assign fit_high       = axis_q ? down_q : right_q;
    assign low_minus_high = {1'b0, fit_low} - {1'b0, fit_high};
    assign high_minus_low = fit_high - fit_low;
    assign whole_x        = {min_x_q - 5'd8, 4'd0};
    assign whole_y        = {min_y_q - 5'd8, 4'd0};
    assign trial          = {1'b0, rem_q} - ({4'd0, work_q} << (2'd3 - step_q));
    assign limited        = (quotient_q > 4'd8) ? 4'd8 : quotient_q;
    assign fraction       = zero_q ? 5'd0 : (negative_q ? -{1'b0, limited} : {1'b0, limited});
    assign on_edge        = (min_x_q == 5'd0) || (min_x_q == 5'd16) || (min_y_q == 5'd0) || (min_y_q == 5'd16);
    assign finish         = (state_q == S_EDGE) && on_edge
                         || (state_q == S_PEAK_TEST) && (work_q < {9'd0, peak_thr, 4'd0})
                         || (state_q == S_MOTION_TEST);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q    <= S_IDLE;
            axis_q     <= 1'b0;
            work_q     <= '0;
            rem_q      <= '0;
            quotient_q <= '0;
            step_q     <= '0;
            negative_q <= 1'b0;
            zero_q     <= 1'b0;
            frac_x_q   <= '0;
            sx_q       <= '0;
            sy_q       <= '0;
        end else if (abort) begin
            state_q <= S_IDLE;
        end else begin
            case (state_q)
                S_IDLE: begin
                    if (start) begin
                        state_q <= S_FLUSH;
                    end
                end

                S_FLUSH: begin
                    state_q <= S_RUN;
                end

                S_RUN: begin
                    if (scan_done) begin
                        step_q  <= '0;
                        state_q <= S_EDGE;
                    end
                end

                // Edge first, which also covers a minimum without four neighbours
                S_EDGE: begin
                    state_q <= finish ? S_IDLE : S_PEAK_NEAR;
                end

                S_PEAK_NEAR: begin
                    if (step_q == 2'd0 || {1'b0, neighbour} < work_q) begin
                        work_q <= {1'b0, neighbour};
                    end
                    step_q <= step_q + 2'd1;
                    if (step_q == 2'd3) begin
                        state_q <= S_PEAK_DEPTH;
                    end
                end

                S_PEAK_DEPTH: begin
                    work_q  <= work_q - {1'b0, min_sad_q};
                    axis_q  <= 1'b0;
                    state_q <= S_PEAK_TEST;
                end

                S_PEAK_TEST: begin
                    state_q <= finish ? S_IDLE : S_FIT_SUM;
                end

                // Parabola fit, one axis at a time
                S_FIT_SUM: begin
                    work_q     <= {1'b0, fit_low} + {1'b0, fit_high};
                    negative_q <= low_minus_high[28];
                    zero_q     <= (fit_low == fit_high);
                    rem_q      <= {1'b0, low_minus_high[28] ? high_minus_low : low_minus_high[27:0], 3'd0};
                    state_q    <= S_FIT_DEN;
                end

                S_FIT_DEN: begin
                    work_q     <= work_q - {min_sad_q, 1'b0};
                    quotient_q <= '0;
                    step_q     <= '0;
                    state_q    <= S_FIT_DIVIDE;
                end

                S_FIT_DIVIDE: begin
                    if (!trial[32]) begin
                        rem_q                     <= trial[31:0];
                        quotient_q[2'd3 - step_q] <= 1'b1;
                    end
                    step_q <= step_q + 2'd1;
                    if (step_q == 2'd3) begin
                        state_q <= S_FIT_STORE;
                    end
                end

                S_FIT_STORE: begin
                    if (axis_q) begin
                        sx_q    <= whole_x + {{4{frac_x_q[4]}}, frac_x_q};
                        sy_q    <= whole_y + {{4{fraction[4]}}, fraction};
                        state_q <= S_MOTION_SUM;
                    end else begin
                        frac_x_q <= fraction;
                        axis_q   <= 1'b1;
                        state_q  <= S_FIT_SUM;
                    end
                end

                S_MOTION_SUM: begin
                    work_q  <= {19'd0, sx_q[8] ? -sx_q : sx_q} + {19'd0, sy_q[8] ? -sy_q : sy_q};
                    state_q <= S_MOTION_TEST;
                end

                S_MOTION_TEST: begin
                    state_q <= S_IDLE;
                end

                default: begin
                    state_q <= S_IDLE;
                end
            endcase
        end
    end

    // RESULTS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_q    <= '0;
            shift_x_q <= '0;
            shift_y_q <= '0;
            sad_min_q <= '0;
            done_q    <= 1'b0;
        end else begin
            done_q <= finish & ~abort;
            if (finish && !abort) begin
                sad_min_q <= min_sad_q;
                case (state_q)
                    S_EDGE: begin
                        code_q    <= 2'd1;
                        shift_x_q <= whole_x;
                        shift_y_q <= whole_y;
                    end
                    S_PEAK_TEST: begin
                        code_q    <= 2'd2;
                        shift_x_q <= whole_x;
                        shift_y_q <= whole_y;
                    end
                    default: begin
                        code_q    <= (work_q < {13'd0, motion_thr}) ? 2'd3 : 2'd0;
                        shift_x_q <= sx_q;
                        shift_y_q <= sy_q;
                    end
                endcase
            end
        end
    end

    // FLUSH
    logic flush_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush_q <= 1'b0;
        end else begin
            flush_q <= (state_q == S_IDLE) & start & ~abort;
        end
    end

    assign str_flush = flush_q | abort;
    assign busy      = (state_q != S_IDLE);
    assign done      = done_q;
    assign code      = code_q;
    assign shift_x   = shift_x_q;
    assign shift_y   = shift_y_q;
    assign sad_min   = sad_min_q;

endmodule
