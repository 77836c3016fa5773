// Learning-cycle sequencer, store initialization and BIST hand-over.
module pyr_seq (
    input  logic        clk,
    input  logic        rst_n,          // core datapath reset

    // CONTROL FROM REGISTERS
    input  logic        learn_en,
    input  logic        freeze,         // pad or register bit, synchronized
    input  logic        norm_en,
    input  logic [3:0]  nframes,
    input  logic        bist_request,
    output logic        bist_taken,     // pulse
    input  logic        coef_write_req, // host coefficient write waiting
    output logic        host_enable,    // the host may use the coefficient port
    input  logic        host_done,      // host access finished on the coefficient port

    // VIDEO
    output logic        port_open,
    input  logic        fv_level,
    input  logic        fifo_empty,
    input  logic        frame_start,
    output logic        capture_req,
    output logic        capture_abort,
    input  logic        capture_busy,
    input  logic        capture_done,

    // STORES
    output logic        coef_init,
    input  logic        coef_init_busy,

    // SEARCH
    output logic        corr_clock_en,
    output logic        corr_start,
    output logic        corr_abort,
    input  logic        corr_done,
    input  logic [1:0]  corr_code,
    output logic        stream_owner,   // 0 correlation, 1 interpolation

    // ACCUMULATE
    output logic        accum_start,
    output logic        accum_abort,
    input  logic        accum_done,

    // SOLVE
    output logic        solver_clock_en,
    output logic        solve_start,
    output logic        norm_start,
    output logic        clear_start,
    output logic        solver_abort,
    input  logic        solver_busy,
    input  logic        solver_done,
    output logic        sum_owner,      // 0 accumulator, 1 solver

    // BIST
    output logic        bist_start,
    input  logic        bist_busy,
    input  logic        bist_done,

    // STATE
    output logic [3:0]  phase,
    output logic [3:0]  band,
    output logic [3:0]  band_count,
    output logic [1:0]  last_code,
    output logic        ev_decided,
    output logic        ev_solved
);

    // STATES
    typedef enum logic [4:0] {
        INIT_ENABLE,
        INIT_START,
        INIT_WAIT,
        IDLE,
        CAPTURE_ARMED,
        CAPTURE,
        SEARCH_ENABLE,
        SEARCH_START,
        SEARCH,
        DECIDE,
        ACCUM_START,
        ACCUM,
        SOLVE_ENABLE,
        SOLVE_START,
        SOLVE,
        NORM_START,
        NORM,
        ABORT,
        ABORT_WAIT,
        HOST_WRITE,
        CLEAR_ENABLE,
        CLEAR_START,
        CLEAR,
        BIST_START,
        BIST_RUN
    } state_t;

    localparam logic [3:0] PHASE_INIT      = 4'd0;
    localparam logic [3:0] PHASE_WAIT      = 4'd1;
    localparam logic [3:0] PHASE_CAPTURE   = 4'd2;
    localparam logic [3:0] PHASE_SEARCH    = 4'd3;
    localparam logic [3:0] PHASE_ACCUM     = 4'd4;
    localparam logic [3:0] PHASE_SOLVE     = 4'd5;
    localparam logic [3:0] PHASE_NORM      = 4'd6;
    localparam logic [3:0] PHASE_CLEAR     = 4'd7;
    localparam logic [3:0] PHASE_BIST      = 4'd8;

    localparam logic [3:0] LAST_BAND = 4'd9;

    state_t      state_q;
    state_t      state_next;
    logic        for_bist_q;        // the abort in progress leads to the BIST
    logic        for_bist_next;
    logic [3:0]  settle_q;          // cycles spent in ABORT_WAIT
    logic        clear_seen_q;      // the solver finished the init clear
    logic [3:0]  nframes_q;         // N latched for the active band
    logic [3:0]  band_q;
    logic [3:0]  band_count_q;
    logic [3:0]  band_count_inc;
    logic [1:0]  last_code_q;

    // ABORTABLE STATES
    logic abortable;
    logic take_bist;
    logic take_host;

    always_comb begin
        case (state_q)
            IDLE, CAPTURE_ARMED, CAPTURE,
            SEARCH_ENABLE, SEARCH_START, SEARCH, DECIDE,
            ACCUM_START, ACCUM,
            SOLVE_ENABLE, SOLVE_START, SOLVE,
            NORM_START, NORM: abortable = 1'b1;
            default:          abortable = 1'b0;
        endcase
    end

    assign take_bist = abortable && bist_request && !fv_level && fifo_empty;
    assign take_host = abortable && coef_write_req && !take_bist;

    // The count saturates, so that a count held at N = 15 by a cleared learn_en still reaches N.
    assign band_count_inc = (band_count_q == 4'd15) ? band_count_q : band_count_q + 4'd1;

    // NEXT STATE
    logic drop_capture;

    always_comb begin
        state_next = state_q;
        for_bist_next = for_bist_q;
        drop_capture = 1'b0;

        if (take_bist || take_host) begin
            state_next = ABORT;
            for_bist_next = take_bist;
        end else begin
            case (state_q)
                // A soft reset can arrive while the BIST still owns the banks.
                INIT_ENABLE: begin
                    if (!bist_busy) begin
                        state_next = INIT_START;
                    end
                end
                INIT_START:  state_next = INIT_WAIT;
                INIT_WAIT: begin
                    if (!coef_init_busy && (clear_seen_q || solver_done)) begin
                        state_next = IDLE;
                    end
                end

                IDLE: begin
                    if (learn_en && !freeze) begin
                        state_next = CAPTURE_ARMED;
                    end
                end

                // A cycle that waits for its frame start has not started: freeze drops it like a cleared
                // learn_en, and the next one is armed once freeze falls. A capture under way goes on.
                CAPTURE_ARMED, CAPTURE: begin
                    if (capture_done) begin
                        state_next = SEARCH_ENABLE;
                    end else if (!learn_en || (freeze && (state_q == CAPTURE_ARMED))) begin
                        state_next = IDLE;
                        drop_capture = 1'b1;
                    end else if (frame_start) begin
                        state_next = CAPTURE;
                    end
                end

                SEARCH_ENABLE: state_next = SEARCH_START;
                SEARCH_START:  state_next = SEARCH;
                SEARCH: begin
                    if (corr_done) begin
                        state_next = DECIDE;
                    end
                end
                // Once learn_en is clear no later step starts: a search, an accumulation or a solve under
                // way ends its step, and the sequencer then waits in IDLE.
                DECIDE: begin
                    if ((last_code_q == 2'd0) && learn_en) begin
                        state_next = ACCUM_START;
                    end else begin
                        state_next = IDLE;
                    end
                end

                ACCUM_START: state_next = ACCUM;
                ACCUM: begin
                    if (accum_done) begin
                        if ((band_count_inc >= nframes_q) && learn_en) begin
                            state_next = SOLVE_ENABLE;
                        end else begin
                            state_next = IDLE;
                        end
                    end
                end

                SOLVE_ENABLE: state_next = SOLVE_START;
                SOLVE_START:  state_next = SOLVE;
                SOLVE: begin
                    if (solver_done) begin
                        if ((band_q == LAST_BAND) && norm_en && learn_en) begin
                            state_next = NORM_START;
                        end else begin
                            state_next = IDLE;
                        end
                    end
                end

                NORM_START: state_next = NORM;
                NORM: begin
                    if (solver_done) begin
                        state_next = IDLE;
                    end
                end

                // Wait at least 16 cycles, so that the last pixels of the frame
                // that ended have left the FIFO and a host read already granted
                // has finished before the banks are handed to the BIST. A frame
                // that starts after the take is dropped by the video input.
                ABORT: state_next = ABORT_WAIT;
                ABORT_WAIT: begin
                    if ((&settle_q) && !solver_busy && !capture_busy) begin
                        if (!for_bist_q) begin
                            state_next = HOST_WRITE;
                        end else if (fifo_empty) begin
                            state_next = BIST_START;
                        end
                    end
                end

                HOST_WRITE: begin
                    if (host_done) begin
                        state_next = CLEAR_ENABLE;
                    end
                end
                CLEAR_ENABLE: state_next = CLEAR_START;
                CLEAR_START:  state_next = CLEAR;
                CLEAR: begin
                    if (solver_done) begin
                        state_next = IDLE;
                    end
                end

                BIST_START: state_next = BIST_RUN;
                BIST_RUN: begin
                    if (bist_done) begin
                        state_next = INIT_ENABLE;
                    end
                end

                default: state_next = INIT_ENABLE;
            endcase
        end
    end

    // STATE REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= INIT_ENABLE;
            for_bist_q <= 1'b0;
            settle_q <= '0;
            clear_seen_q <= 1'b0;
        end else begin
            state_q <= state_next;
            for_bist_q <= for_bist_next;
            if (state_q == ABORT_WAIT) begin
                if (!(&settle_q)) begin
                    settle_q <= settle_q + 4'd1;
                end
            end else begin
                settle_q <= '0;
            end
            if (state_q == INIT_START) begin
                clear_seen_q <= 1'b0;
            end else if (solver_done) begin
                clear_seen_q <= 1'b1;
            end
        end
    end

    // BAND BOOKKEEPING
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            nframes_q <= 4'd2;
            band_q <= '0;
            band_count_q <= '0;
            last_code_q <= '0;
        end else begin
            if (state_q == INIT_START) begin
                nframes_q <= nframes;
                band_q <= '0;
                band_count_q <= '0;
            end

            if ((state_q == SEARCH) && corr_done) begin
                last_code_q <= corr_code;
            end

            if ((state_q == ACCUM) && accum_done && !take_bist && !take_host) begin
                band_count_q <= band_count_inc;
            end

            if ((state_q == SOLVE) && solver_done && !take_bist && !take_host) begin
                nframes_q <= nframes;
                band_count_q <= '0;
                if (band_q == LAST_BAND) begin
                    band_q <= '0;
                end else begin
                    band_q <= band_q + 4'd1;
                end
            end

            if ((state_q == CLEAR) && solver_done) begin
                nframes_q <= nframes;
                band_count_q <= '0;
            end
        end
    end

    assign band = band_q;
    assign band_count = band_count_q;
    assign last_code = last_code_q;

    // REGISTERED OUTPUTS
    // Every output below is decoded from the next state, so it is a flop
    // output that holds for exactly the cycles spent in that state. Reset
    // values match INIT_ENABLE, the state after reset.
    logic bist_path_next;
    logic read_allow_q;
    logic write_grant_q;
    logic [3:0] phase_q;

    assign bist_path_next = for_bist_next && ((state_next == ABORT) || (state_next == ABORT_WAIT));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_open <= 1'b0;
            capture_req <= 1'b0;
            capture_abort <= 1'b0;
            coef_init <= 1'b0;
            corr_clock_en <= 1'b0;
            corr_start <= 1'b0;
            corr_abort <= 1'b0;
            stream_owner <= 1'b0;
            accum_start <= 1'b0;
            accum_abort <= 1'b0;
            solver_clock_en <= 1'b1;
            solve_start <= 1'b0;
            norm_start <= 1'b0;
            clear_start <= 1'b0;
            solver_abort <= 1'b0;
            sum_owner <= 1'b1;
            bist_start <= 1'b0;
            bist_taken <= 1'b0;
            ev_decided <= 1'b0;
            ev_solved <= 1'b0;
            read_allow_q <= 1'b0;
            write_grant_q <= 1'b0;
            phase_q <= PHASE_INIT;
        end else begin
            // Video port and capture
            case (state_next)
                INIT_ENABLE, INIT_START, INIT_WAIT,
                BIST_START, BIST_RUN: port_open <= 1'b0;
                default:              port_open <= !bist_path_next;
            endcase
            capture_req <= (state_next == CAPTURE_ARMED) && (state_q == IDLE);
            capture_abort <= drop_capture || (state_next == ABORT) || (state_next == ABORT_WAIT);

            // Stores and host port
            coef_init <= (state_next == INIT_START);
            case (state_next)
                INIT_ENABLE, INIT_START, INIT_WAIT,
                BIST_START, BIST_RUN: read_allow_q <= 1'b0;
                default:              read_allow_q <= !bist_path_next;
            endcase
            write_grant_q <= (state_next == HOST_WRITE);

            // Search
            case (state_next)
                SEARCH_ENABLE, SEARCH_START, SEARCH, DECIDE,
                ABORT, ABORT_WAIT: corr_clock_en <= 1'b1;
                default:           corr_clock_en <= 1'b0;
            endcase
            corr_start <= (state_next == SEARCH_START);
            corr_abort <= (state_next == ABORT) || (state_next == ABORT_WAIT);
            if (state_next == SEARCH_ENABLE) begin
                stream_owner <= 1'b0;
            end else if (state_next == ACCUM_START) begin
                stream_owner <= 1'b1;
            end

            // Accumulate
            accum_start <= (state_next == ACCUM_START);
            accum_abort <= (state_next == ABORT) || (state_next == ABORT_WAIT);

            // Solve, normalize and clear
            case (state_next)
                INIT_ENABLE, INIT_START, INIT_WAIT,
                SOLVE_ENABLE, SOLVE_START, SOLVE,
                NORM_START, NORM,
                ABORT, ABORT_WAIT,
                CLEAR_ENABLE, CLEAR_START, CLEAR: solver_clock_en <= 1'b1;
                default:                          solver_clock_en <= solver_busy;
            endcase
            solve_start <= (state_next == SOLVE_START);
            norm_start <= (state_next == NORM_START);
            clear_start <= (state_next == INIT_START) || (state_next == CLEAR_START);
            solver_abort <= (state_next == ABORT) || (state_next == ABORT_WAIT);
            case (state_next)
                ACCUM_START:                              sum_owner <= 1'b0;
                INIT_ENABLE, SOLVE_ENABLE, CLEAR_ENABLE: sum_owner <= 1'b1;
                default: ;
            endcase

            // BIST
            bist_start <= (state_next == BIST_START);
            bist_taken <= (state_next == BIST_START);

            // Events
            ev_decided <= (state_next == DECIDE);
            ev_solved <= (state_q == SOLVE) && solver_done && !take_bist && !take_host;

            // Phase shown in STATE
            case (state_next)
                INIT_ENABLE, INIT_START, INIT_WAIT:         phase_q <= PHASE_INIT;
                IDLE, CAPTURE_ARMED:                        phase_q <= PHASE_WAIT;
                CAPTURE:                                    phase_q <= PHASE_CAPTURE;
                SEARCH_ENABLE, SEARCH_START, SEARCH, DECIDE: phase_q <= PHASE_SEARCH;
                ACCUM_START, ACCUM:                         phase_q <= PHASE_ACCUM;
                SOLVE_ENABLE, SOLVE_START, SOLVE:           phase_q <= PHASE_SOLVE;
                NORM_START, NORM:                           phase_q <= PHASE_NORM;
                ABORT, ABORT_WAIT:                          phase_q <= bist_path_next ? PHASE_BIST : PHASE_CLEAR;
                HOST_WRITE, CLEAR_ENABLE, CLEAR_START, CLEAR: phase_q <= PHASE_CLEAR;
                BIST_START, BIST_RUN:                       phase_q <= PHASE_BIST;
                default:                                    phase_q <= PHASE_INIT;
            endcase
        end
    end

    assign phase = phase_q;

    // HOST COEFFICIENT PORT
    // A waiting write is held back until the learning cycle has been
    // stopped, while reads pass at once outside the init and the BIST.
    // The select is combinational so that a new write request never slips
    // through in its first cycle.
    assign host_enable = coef_write_req ? write_grant_q : read_allow_q;

endmodule
