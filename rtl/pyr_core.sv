// Core: clocks, resets, the twelve banks and every unit.
module pyr_core #(
    parameter int CORR_LANES = 8
) (
    input  logic [13:0] vin_data,
    input  logic        vin_pclk,
    input  logic        vin_fv,
    input  logic        vin_lv,
    output logic [13:0] vout_data,
    output logic        vout_pclk,
    output logic        vout_fv,
    output logic        vout_lv,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        spi_miso_en,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        scan_en,
    output logic        irq,
    input  logic        freeze,
    input  logic [2:0]  revision        // silicon revision, from tie cells at the top
);

    // RESETS
    logic core_rst_n;
    logic soft_reset;
    logic soft_reset_q;
    logic soft_rst_n;
    logic dp_rst_n;
    logic vin_rst_n;
    logic vout_rst_n;
    logic domain_rst_n;

    pyr_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    // Soft reset is held for one cycle after the register pulse, then released on clk.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            soft_reset_q <= 1'b0;
        end else begin
            soft_reset_q <= soft_reset;
        end
    end

    assign soft_rst_n = core_rst_n & ~soft_reset_q;

    pyr_clock_mux u_datapath_reset_mux (
        .a   (soft_rst_n),
        .b   (rst_n),
        .sel (test_mode),
        .y   (dp_rst_n)
    );

    // In test mode the tester alone drives every reset, so the soft reset is masked.
    assign domain_rst_n = rst_n & ~(soft_reset_q & ~test_mode);

    // CLOCKS
    logic vin_clk;
    logic spi_clk;
    logic div_clk;
    logic vout_clk;
    logic corr_clk;
    logic solver_clk;
    logic corr_clock_en;
    logic solver_clock_en;

    pyr_clock_mux u_vin_clock_mux (
        .a   (vin_pclk),
        .b   (clk),
        .sel (test_mode),
        .y   (vin_clk)
    );

    pyr_clock_mux u_spi_clock_mux (
        .a   (spi_sclk),
        .b   (clk),
        .sel (test_mode),
        .y   (spi_clk)
    );

    pyr_clock_mux u_vout_clock_mux (
        .a   (div_clk),
        .b   (clk),
        .sel (test_mode),
        .y   (vout_clk)
    );

    pyr_clock_gate u_corr_clock_gate (
        .clk         (clk),
        .enable      (corr_clock_en),
        .test_enable (test_mode),
        .gclk        (corr_clk)
    );

    pyr_clock_gate u_solver_clock_gate (
        .clk         (clk),
        .enable      (solver_clock_en),
        .test_enable (test_mode),
        .gclk        (solver_clk)
    );

    pyr_reset_sync u_vin_reset (
        .clk       (vin_clk),
        .rst_in_n  (domain_rst_n),
        .test_mode (test_mode),
        .rst_out_n (vin_rst_n)
    );

    // A soft reset clears the slot that the datapath sends, so the output registers take it at their own edge.
    // Resetting them with the soft reset would change the outputs at a core edge, outside their output delay.
    pyr_reset_sync u_vout_reset (
        .clk       (vout_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (vout_rst_n)
    );

    assign vout_pclk = vout_clk;

    // FREEZE PAD
    logic freeze_pad_sync;
    logic freeze_bit;
    logic freeze_all;

    pyr_sync u_freeze_sync (
        .clk   (clk),
        .rst_n (dp_rst_n),
        .d     (freeze),
        .q     (freeze_pad_sync)
    );

    assign freeze_all = freeze_pad_sync | freeze_bit;

    // BANK SIGNALS
    // Bank numbers: C0 to C4 are 0 to 4, F0 to F4 are 5 to 9, S0 is 10 and S1 is 11.
    logic [11:0]       bank_men;
    logic [11:0]       bank_wen;
    logic [11:0][10:0] bank_addr;
    logic [11:0][63:0] bank_din;
    logic [11:0][63:0] bank_bm;
    logic [11:0][63:0] bank_rdata;
    logic [11:0]       bank_fail;

    logic [11:0] bist_en;
    logic        bist_men;
    logic        bist_wen;
    logic [10:0] bist_addr;
    logic        bist_data;
    logic        bist_cmp;
    logic        bist_expect;
    logic        bist_clear;

    // VIDEO IN
    logic        port_open;
    logic        fifo_rd;
    logic        fifo_empty;
    logic [15:0] fifo_data;
    logic        fifo_overflow;
    logic        fv_level;

    pyr_vin u_vin (
        .pclk       (vin_clk),
        .prst_n     (vin_rst_n),
        .vin_data   (vin_data),
        .vin_fv     (vin_fv),
        .vin_lv     (vin_lv),
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .port_open  (port_open),
        .fifo_rd    (fifo_rd),
        .fifo_empty (fifo_empty),
        .fifo_data  (fifo_data),
        .overflow   (fifo_overflow),
        .fv_level   (fv_level)
    );

    // CORRECTION
    logic [1:0]  div_phase;
    logic        corr_coef_rd;
    logic [2:0]  corr_coef_bank;
    logic [10:0] corr_coef_word;
    logic        corr_coef_half;
    logic [31:0] corr_coef_data;
    logic        capture_req;
    logic        capture_abort;
    logic        capture_busy;
    logic        capture_done;
    logic        cap_we;
    logic        cap_slot;
    logic [6:0]  cap_row;
    logic [7:0]  cap_col;
    logic [15:0] cap_data;
    logic        frame_start;
    logic        frame_end;
    logic        frame_error;
    logic        out_lv;
    logic        out_fv;
    logic [13:0] out_pixel;

    pyr_correct u_correct (
        .clk           (clk),
        .rst_n         (dp_rst_n),
        .fifo_empty    (fifo_empty),
        .fifo_data     (fifo_data),
        .fifo_rd       (fifo_rd),
        .div_phase     (div_phase),
        .coef_rd       (corr_coef_rd),
        .coef_bank     (corr_coef_bank),
        .coef_word     (corr_coef_word),
        .coef_half     (corr_coef_half),
        .coef_data     (corr_coef_data),
        .capture_req   (capture_req),
        .capture_abort (capture_abort),
        .capture_busy  (capture_busy),
        .capture_done  (capture_done),
        .cap_we        (cap_we),
        .cap_slot      (cap_slot),
        .cap_row       (cap_row),
        .cap_col       (cap_col),
        .cap_data      (cap_data),
        .frame_start   (frame_start),
        .frame_end     (frame_end),
        .frame_error   (frame_error),
        .out_lv        (out_lv),
        .out_fv        (out_fv),
        .out_pixel     (out_pixel)
    );

    // COEFFICIENT STORE
    logic        sol_coef_req;
    logic        sol_coef_we;
    logic [2:0]  sol_coef_bank;
    logic [10:0] sol_coef_word;
    logic        sol_coef_half;
    logic [31:0] sol_coef_wdata;
    logic        sol_coef_gnt;
    logic        sol_coef_rvalid;
    logic [31:0] sol_coef_rdata;
    logic        host_coef_req;
    logic        host_coef_we;
    logic [6:0]  host_coef_row;
    logic [7:0]  host_coef_col;
    logic [31:0] host_coef_wdata;
    logic        host_coef_done;
    logic [31:0] host_coef_rdata;
    logic        host_enable;
    logic        regs_coef_req;
    logic        coef_init;
    logic        coef_init_busy;

    assign host_coef_req = regs_coef_req & host_enable;

    pyr_coef u_coef (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .corr_rd    (corr_coef_rd),
        .corr_bank  (corr_coef_bank),
        .corr_word  (corr_coef_word),
        .corr_half  (corr_coef_half),
        .corr_data  (corr_coef_data),
        .sol_req    (sol_coef_req),
        .sol_we     (sol_coef_we),
        .sol_bank   (sol_coef_bank),
        .sol_word   (sol_coef_word),
        .sol_half   (sol_coef_half),
        .sol_wdata  (sol_coef_wdata),
        .sol_gnt    (sol_coef_gnt),
        .sol_rvalid (sol_coef_rvalid),
        .sol_rdata  (sol_coef_rdata),
        .host_req   (host_coef_req),
        .host_we    (host_coef_we),
        .host_row   (host_coef_row),
        .host_col   (host_coef_col),
        .host_wdata (host_coef_wdata),
        .host_done  (host_coef_done),
        .host_rdata (host_coef_rdata),
        .init_start (coef_init),
        .init_busy  (coef_init_busy),
        .bank_men   (bank_men[4:0]),
        .bank_wen   (bank_wen[4:0]),
        .bank_addr  (bank_addr[4:0]),
        .bank_din   (bank_din[4:0]),
        .bank_bm    (bank_bm[4:0]),
        .bank_rdata (bank_rdata[4:0])
    );

    // FRAME BUFFER STREAMS
    // The correlation owns the streams during the search, the interpolation during accumulation.
    logic             stream_owner;
    logic             str_flush;
    logic [3:0]       str_req;
    logic [3:0]       str_ready;
    logic [3:0]       str_slot;
    logic [3:0][6:0]  str_row;
    logic [3:0][5:0]  str_word;
    logic [3:0][5:0]  str_count;
    logic [3:0]       str_valid;
    logic [3:0][63:0] str_data;
    logic [3:0]       str_pop;

    logic             corr_str_flush;
    logic [3:0]       corr_str_req;
    logic [3:0]       corr_str_slot;
    logic [3:0][6:0]  corr_str_row;
    logic [3:0][5:0]  corr_str_word;
    logic [3:0][5:0]  corr_str_count;
    logic [3:0]       corr_str_pop;

    logic             interp_str_flush;
    logic [3:0]       interp_str_req;
    logic [3:0]       interp_str_slot;
    logic [3:0][6:0]  interp_str_row;
    logic [3:0][5:0]  interp_str_word;
    logic [3:0][5:0]  interp_str_count;
    logic [3:0]       interp_str_pop;

    assign str_flush = stream_owner ? interp_str_flush : corr_str_flush;
    assign str_req   = stream_owner ? interp_str_req   : corr_str_req;
    assign str_slot  = stream_owner ? interp_str_slot  : corr_str_slot;
    assign str_row   = stream_owner ? interp_str_row   : corr_str_row;
    assign str_word  = stream_owner ? interp_str_word  : corr_str_word;
    assign str_count = stream_owner ? interp_str_count : corr_str_count;
    assign str_pop   = stream_owner ? interp_str_pop   : corr_str_pop;

    pyr_fbuf u_fbuf (
        .clk        (clk),
        .rst_n      (dp_rst_n),
        .cap_we     (cap_we),
        .cap_slot   (cap_slot),
        .cap_row    (cap_row),
        .cap_col    (cap_col),
        .cap_data   (cap_data),
        .str_flush  (str_flush),
        .str_req    (str_req),
        .str_ready  (str_ready),
        .str_slot   (str_slot),
        .str_row    (str_row),
        .str_word   (str_word),
        .str_count  (str_count),
        .str_valid  (str_valid),
        .str_data   (str_data),
        .str_pop    (str_pop),
        .bank_men   (bank_men[9:5]),
        .bank_wen   (bank_wen[9:5]),
        .bank_addr  (bank_addr[9:5]),
        .bank_din   (bank_din[9:5]),
        .bank_bm    (bank_bm[9:5]),
        .bank_rdata (bank_rdata[9:5])
    );

    // CORRELATION
    logic        corr_start;
    logic        corr_abort;
    logic        corr_busy;
    logic        corr_done;
    logic [1:0]  corr_code;
    logic [8:0]  shift_x;
    logic [8:0]  shift_y;
    logic [27:0] sad_min;
    logic [15:0] motion_thr;
    logic [15:0] peak_thr;

    pyr_corr #(
        .CORR_LANES (CORR_LANES)
    ) u_corr (
        .clk        (corr_clk),
        .rst_n      (dp_rst_n),
        .start      (corr_start),
        .abort      (corr_abort),
        .motion_thr (motion_thr),
        .peak_thr   (peak_thr),
        .busy       (corr_busy),
        .done       (corr_done),
        .code       (corr_code),
        .shift_x    (shift_x),
        .shift_y    (shift_y),
        .sad_min    (sad_min),
        .str_flush  (corr_str_flush),
        .str_req    (corr_str_req),
        .str_ready  (str_ready & {4{~stream_owner}}),
        .str_slot   (corr_str_slot),
        .str_row    (corr_str_row),
        .str_word   (corr_str_word),
        .str_count  (corr_str_count),
        .str_valid  (str_valid & {4{~stream_owner}}),
        .str_data   (str_data),
        .str_pop    (corr_str_pop)
    );

    // INTERPOLATION AND ACCUMULATION
    logic         accum_start;
    logic         accum_abort;
    logic         accum_done;
    logic         accum_busy;
    logic         interp_busy;
    logic         pix_valid;
    logic         pix_ready;
    logic [10:0]  pix_addr;
    logic [15:0]  pix_value;
    logic [15:0]  pix_target;
    logic         pix_in_range;
    logic [3:0]   band;

    pyr_interp u_interp (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .start        (accum_start),
        .abort        (accum_abort),
        .band         (band),
        .shift_x      (shift_x),
        .shift_y      (shift_y),
        .busy         (interp_busy),
        .str_flush    (interp_str_flush),
        .str_req      (interp_str_req),
        .str_ready    (str_ready & {4{stream_owner}}),
        .str_slot     (interp_str_slot),
        .str_row      (interp_str_row),
        .str_word     (interp_str_word),
        .str_count    (interp_str_count),
        .str_valid    (str_valid & {4{stream_owner}}),
        .str_data     (str_data),
        .str_pop      (interp_str_pop),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_addr     (pix_addr),
        .pix_value    (pix_value),
        .pix_target   (pix_target),
        .pix_in_range (pix_in_range)
    );

    // SUM STORE
    // The accumulator owns S0 and S1 during accumulation, the solver otherwise.
    logic         sum_owner;
    logic         accum_sum_men;
    logic         accum_sum_wen;
    logic [10:0]  accum_sum_addr;
    logic [127:0] accum_sum_din;
    logic         solver_sum_men;
    logic         solver_sum_wen;
    logic [10:0]  solver_sum_addr;
    logic [127:0] solver_sum_din;
    logic [127:0] sum_rdata;

    pyr_accum u_accum (
        .clk          (clk),
        .rst_n        (dp_rst_n),
        .start        (accum_start),
        .abort        (accum_abort),
        .busy         (accum_busy),
        .done         (accum_done),
        .pix_valid    (pix_valid),
        .pix_ready    (pix_ready),
        .pix_addr     (pix_addr),
        .pix_value    (pix_value),
        .pix_target   (pix_target),
        .pix_in_range (pix_in_range),
        .sum_men      (accum_sum_men),
        .sum_wen      (accum_sum_wen),
        .sum_addr     (accum_sum_addr),
        .sum_din      (accum_sum_din),
        .sum_rdata    (sum_rdata)
    );

    assign bank_men[10]  = sum_owner ? solver_sum_men  : accum_sum_men;
    assign bank_men[11]  = sum_owner ? solver_sum_men  : accum_sum_men;
    assign bank_wen[10]  = sum_owner ? solver_sum_wen  : accum_sum_wen;
    assign bank_wen[11]  = sum_owner ? solver_sum_wen  : accum_sum_wen;
    assign bank_addr[10] = sum_owner ? solver_sum_addr : accum_sum_addr;
    assign bank_addr[11] = sum_owner ? solver_sum_addr : accum_sum_addr;
    assign bank_din[10]  = sum_owner ? solver_sum_din[63:0]   : accum_sum_din[63:0];
    assign bank_din[11]  = sum_owner ? solver_sum_din[127:64] : accum_sum_din[127:64];
    assign bank_bm[10]   = {64{1'b1}};
    assign bank_bm[11]   = {64{1'b1}};
    assign sum_rdata     = {bank_rdata[11], bank_rdata[10]};

    // SOLVER
    logic        solve_start;
    logic        norm_start;
    logic        clear_start;
    logic        solver_abort;
    logic        solver_busy;
    logic        solver_done;
    logic [8:0]  step;
    logic [15:0] det_thr;

    pyr_solver u_solver (
        .clk         (solver_clk),
        .rst_n       (dp_rst_n),
        .start_solve (solve_start),
        .start_norm  (norm_start),
        .start_clear (clear_start),
        .abort       (solver_abort),
        .band        (band),
        .step        (step),
        .det_thr     (det_thr),
        .freeze      (freeze_all),
        .busy        (solver_busy),
        .done        (solver_done),
        .sum_men     (solver_sum_men),
        .sum_wen     (solver_sum_wen),
        .sum_addr    (solver_sum_addr),
        .sum_din     (solver_sum_din),
        .sum_rdata   (sum_rdata),
        .coef_req    (sol_coef_req),
        .coef_we     (sol_coef_we),
        .coef_bank   (sol_coef_bank),
        .coef_word   (sol_coef_word),
        .coef_half   (sol_coef_half),
        .coef_wdata  (sol_coef_wdata),
        .coef_gnt    (sol_coef_gnt),
        .coef_rvalid (sol_coef_rvalid),
        .coef_rdata  (sol_coef_rdata)
    );

    // VIDEO OUT
    pyr_vout u_vout (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .div_phase (div_phase),
        .div_clk   (div_clk),
        .vclk      (vout_clk),
        .vrst_n    (vout_rst_n),
        .out_lv    (out_lv),
        .out_fv    (out_fv),
        .out_pixel (out_pixel),
        .vout_data (vout_data),
        .vout_fv   (vout_fv),
        .vout_lv   (vout_lv)
    );

    // SPI AND REGISTERS
    logic        spi_wr_valid;
    logic [6:0]  spi_wr_addr;
    logic [15:0] spi_wr_data;
    logic        spi_rd_valid;
    logic [6:0]  spi_rd_addr;
    logic [15:0] spi_rd_data;

    pyr_spi u_spi (
        .sclk      (spi_clk),
        .cs_n      (spi_cs_n),
        .mosi      (spi_mosi),
        .spi_rst_n (rst_n),
        .miso      (spi_miso),
        .miso_en   (spi_miso_en),
        .clk       (clk),
        .rst_n     (core_rst_n),
        .wr_valid  (spi_wr_valid),
        .wr_addr   (spi_wr_addr),
        .wr_data   (spi_wr_data),
        .rd_valid  (spi_rd_valid),
        .rd_addr   (spi_rd_addr),
        .rd_data   (spi_rd_data)
    );

    logic        learn_en;
    logic        norm_en;
    logic        bist_request;
    logic        bist_taken;
    logic [3:0]  nframes;
    logic        ev_decided;
    logic        ev_solved;
    logic [3:0]  phase;
    logic [3:0]  band_count;
    logic [1:0]  last_code;
    logic        bist_start;
    logic        bist_busy;
    logic        bist_done;
    logic        bist_pass_done;
    logic        bist_fail;
    logic [11:0] bist_map;
    logic [3:0]  bist_first;
    logic        bist_first_valid;

    pyr_regs #(
        .CORR_LANES (CORR_LANES)
    ) u_regs (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .wr_valid         (spi_wr_valid),
        .wr_addr          (spi_wr_addr),
        .wr_data          (spi_wr_data),
        .rd_valid         (spi_rd_valid),
        .rd_addr          (spi_rd_addr),
        .rd_data          (spi_rd_data),
        .learn_en         (learn_en),
        .freeze_bit       (freeze_bit),
        .norm_en          (norm_en),
        .soft_reset       (soft_reset),
        .bist_request     (bist_request),
        .bist_taken       (bist_taken),
        .nframes          (nframes),
        .step             (step),
        .motion_thr       (motion_thr),
        .peak_thr         (peak_thr),
        .det_thr          (det_thr),
        .coef_req         (regs_coef_req),
        .coef_we          (host_coef_we),
        .coef_row         (host_coef_row),
        .coef_col         (host_coef_col),
        .coef_wdata       (host_coef_wdata),
        .coef_done        (host_coef_done),
        .coef_rdata       (host_coef_rdata),
        .ev_decided       (ev_decided),
        .ev_solved        (ev_solved),
        .ev_bist_done     (bist_done),
        .ev_overflow      (fifo_overflow),
        .ev_frame_error   (frame_error),
        .ev_frame         (frame_start),
        .phase            (phase),
        .band             (band),
        .band_count       (band_count),
        .last_code        (last_code),
        .init_busy        (coef_init_busy),
        .shift_x          (shift_x),
        .shift_y          (shift_y),
        .sad_min          (sad_min),
        .bist_busy        (bist_busy),
        .bist_done        (bist_pass_done),
        .bist_fail        (bist_fail),
        .bist_first       (bist_first),
        .bist_first_valid (bist_first_valid),
        .bist_map         (bist_map),
        .irq              (irq),
        .revision         (revision)
    );

    // SEQUENCER
    pyr_seq u_seq (
        .clk             (clk),
        .rst_n           (dp_rst_n),
        .learn_en        (learn_en),
        .freeze          (freeze_all),
        .norm_en         (norm_en),
        .nframes         (nframes),
        .bist_request    (bist_request),
        .bist_taken      (bist_taken),
        .coef_write_req  (regs_coef_req & host_coef_we),
        .host_enable     (host_enable),
        .host_done       (host_coef_done),
        .port_open       (port_open),
        .fv_level        (fv_level),
        .fifo_empty      (fifo_empty),
        .frame_start     (frame_start),
        .capture_req     (capture_req),
        .capture_abort   (capture_abort),
        .capture_busy    (capture_busy),
        .capture_done    (capture_done),
        .coef_init       (coef_init),
        .coef_init_busy  (coef_init_busy),
        .corr_clock_en   (corr_clock_en),
        .corr_start      (corr_start),
        .corr_abort      (corr_abort),
        .corr_done       (corr_done),
        .corr_code       (corr_code),
        .stream_owner    (stream_owner),
        .accum_start     (accum_start),
        .accum_abort     (accum_abort),
        .accum_done      (accum_done),
        .solver_clock_en (solver_clock_en),
        .solve_start     (solve_start),
        .norm_start      (norm_start),
        .clear_start     (clear_start),
        .solver_abort    (solver_abort),
        .solver_busy     (solver_busy),
        .solver_done     (solver_done),
        .sum_owner       (sum_owner),
        .bist_start      (bist_start),
        .bist_busy       (bist_busy),
        .bist_done       (bist_done),
        .phase           (phase),
        .band            (band),
        .band_count      (band_count),
        .last_code       (last_code),
        .ev_decided      (ev_decided),
        .ev_solved       (ev_solved)
    );

    // MEMORY BIST
    pyr_bist u_bist (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .start       (bist_start),
        .busy        (bist_busy),
        .done        (bist_done),
        .pass_done   (bist_pass_done),
        .fail        (bist_fail),
        .fail_map    (bist_map),
        .first_bank  (bist_first),
        .first_valid (bist_first_valid),
        .bist_en     (bist_en),
        .bist_men    (bist_men),
        .bist_wen    (bist_wen),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_cmp    (bist_cmp),
        .bist_expect (bist_expect),
        .bist_clear  (bist_clear),
        .bank_fail   (bank_fail)
    );

    // BANKS
    pyr_sram u_bank_c0 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[0]), .wen (bank_wen[0]), .addr (bank_addr[0]),
        .din (bank_din[0]), .bm (bank_bm[0]), .rdata (bank_rdata[0]),
        .bist_en (bist_en[0]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[0])
    );

    pyr_sram u_bank_c1 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[1]), .wen (bank_wen[1]), .addr (bank_addr[1]),
        .din (bank_din[1]), .bm (bank_bm[1]), .rdata (bank_rdata[1]),
        .bist_en (bist_en[1]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[1])
    );

    pyr_sram u_bank_c2 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[2]), .wen (bank_wen[2]), .addr (bank_addr[2]),
        .din (bank_din[2]), .bm (bank_bm[2]), .rdata (bank_rdata[2]),
        .bist_en (bist_en[2]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[2])
    );

    pyr_sram u_bank_c3 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[3]), .wen (bank_wen[3]), .addr (bank_addr[3]),
        .din (bank_din[3]), .bm (bank_bm[3]), .rdata (bank_rdata[3]),
        .bist_en (bist_en[3]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[3])
    );

    pyr_sram u_bank_c4 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[4]), .wen (bank_wen[4]), .addr (bank_addr[4]),
        .din (bank_din[4]), .bm (bank_bm[4]), .rdata (bank_rdata[4]),
        .bist_en (bist_en[4]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[4])
    );

    pyr_sram u_bank_f0 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[5]), .wen (bank_wen[5]), .addr (bank_addr[5]),
        .din (bank_din[5]), .bm (bank_bm[5]), .rdata (bank_rdata[5]),
        .bist_en (bist_en[5]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[5])
    );

    pyr_sram u_bank_f1 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[6]), .wen (bank_wen[6]), .addr (bank_addr[6]),
        .din (bank_din[6]), .bm (bank_bm[6]), .rdata (bank_rdata[6]),
        .bist_en (bist_en[6]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[6])
    );

    pyr_sram u_bank_f2 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[7]), .wen (bank_wen[7]), .addr (bank_addr[7]),
        .din (bank_din[7]), .bm (bank_bm[7]), .rdata (bank_rdata[7]),
        .bist_en (bist_en[7]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[7])
    );

    pyr_sram u_bank_f3 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[8]), .wen (bank_wen[8]), .addr (bank_addr[8]),
        .din (bank_din[8]), .bm (bank_bm[8]), .rdata (bank_rdata[8]),
        .bist_en (bist_en[8]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[8])
    );

    pyr_sram u_bank_f4 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[9]), .wen (bank_wen[9]), .addr (bank_addr[9]),
        .din (bank_din[9]), .bm (bank_bm[9]), .rdata (bank_rdata[9]),
        .bist_en (bist_en[9]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[9])
    );

    pyr_sram u_bank_s0 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[10]), .wen (bank_wen[10]), .addr (bank_addr[10]),
        .din (bank_din[10]), .bm (bank_bm[10]), .rdata (bank_rdata[10]),
        .bist_en (bist_en[10]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[10])
    );

    pyr_sram u_bank_s1 (
        .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode),
        .men (bank_men[11]), .wen (bank_wen[11]), .addr (bank_addr[11]),
        .din (bank_din[11]), .bm (bank_bm[11]), .rdata (bank_rdata[11]),
        .bist_en (bist_en[11]), .bist_men (bist_men), .bist_wen (bist_wen), .bist_addr (bist_addr),
        .bist_data (bist_data), .bist_cmp (bist_cmp), .bist_expect (bist_expect),
        .bist_clear (bist_clear), .bist_fail (bank_fail[11])
    );

endmodule
