// Register file, status and interrupt.
module pyr_regs #(
    parameter int CORR_LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,          // hard reset only

    // SPI
    input  logic        wr_valid,
    input  logic [6:0]  wr_addr,
    input  logic [15:0] wr_data,
    input  logic        rd_valid,
    input  logic [6:0]  rd_addr,
    output logic [15:0] rd_data,

    // CONTROL
    output logic        learn_en,
    output logic        freeze_bit,
    output logic        norm_en,
    output logic        soft_reset,     // pulse
    output logic        bist_request,   // level, until bist_taken
    input  logic        bist_taken,     // pulse
    output logic [3:0]  nframes,
    output logic [8:0]  step,           // 1 to 256
    output logic [15:0] motion_thr,
    output logic [15:0] peak_thr,
    output logic [15:0] det_thr,

    // COEFFICIENT ACCESS
    output logic        coef_req,       // level, until coef_done
    output logic        coef_we,
    output logic [6:0]  coef_row,
    output logic [7:0]  coef_col,
    output logic [31:0] coef_wdata,     // {offset, gain}
    input  logic        coef_done,
    input  logic [31:0] coef_rdata,

    // STATUS
    input  logic        ev_decided,
    input  logic        ev_solved,
    input  logic        ev_bist_done,
    input  logic        ev_overflow,
    input  logic        ev_frame_error,
    input  logic        ev_frame,       // a frame was received
    input  logic [3:0]  phase,
    input  logic [3:0]  band,
    input  logic [3:0]  band_count,
    input  logic [1:0]  last_code,
    input  logic        init_busy,
    input  logic [8:0]  shift_x,
    input  logic [8:0]  shift_y,
    input  logic [27:0] sad_min,
    input  logic        bist_busy,
    input  logic        bist_done,
    input  logic        bist_fail,
    input  logic [3:0]  bist_first,
    input  logic        bist_first_valid,
    input  logic [11:0] bist_map,
    output logic        irq,
    input  logic [2:0]  revision        // silicon revision, read as ID[7:5]
);

    // ADDRESSES
    localparam logic [6:0] ADDR_ID          = 7'h00;
    localparam logic [6:0] ADDR_CTRL        = 7'h01;
    localparam logic [6:0] ADDR_STATUS      = 7'h02;
    localparam logic [6:0] ADDR_IRQ_EN      = 7'h03;
    localparam logic [6:0] ADDR_STATE       = 7'h04;
    localparam logic [6:0] ADDR_NFRAMES     = 7'h05;
    localparam logic [6:0] ADDR_STEP        = 7'h06;
    localparam logic [6:0] ADDR_MOTION_THR  = 7'h07;
    localparam logic [6:0] ADDR_PEAK_THR    = 7'h08;
    localparam logic [6:0] ADDR_DET_THR     = 7'h09;
    localparam logic [6:0] ADDR_SHIFT_X     = 7'h0A;
    localparam logic [6:0] ADDR_SHIFT_Y     = 7'h0B;
    localparam logic [6:0] ADDR_SAD_HI      = 7'h0C;
    localparam logic [6:0] ADDR_SAD_LO      = 7'h0D;
    localparam logic [6:0] ADDR_FRAMES      = 7'h0E;
    localparam logic [6:0] ADDR_COEF_ADDR   = 7'h10;
    localparam logic [6:0] ADDR_COEF_CTRL   = 7'h11;
    localparam logic [6:0] ADDR_COEF_GAIN   = 7'h12;
    localparam logic [6:0] ADDR_COEF_OFFSET = 7'h13;
    localparam logic [6:0] ADDR_BIST_STATUS = 7'h18;
    localparam logic [6:0] ADDR_BIST_MAP    = 7'h19;

    localparam logic [4:0] LANES = 5'(CORR_LANES);

    // WRITE STROBES
    logic write_ctrl;
    logic write_status;
    logic write_coef_ctrl;

    assign write_ctrl = wr_valid && (wr_addr == ADDR_CTRL);
    assign write_status = wr_valid && (wr_addr == ADDR_STATUS);
    assign write_coef_ctrl = wr_valid && (wr_addr == ADDR_COEF_CTRL);

    // CONTROL REGISTERS
    logic        learn_en_q;
    logic        freeze_q;
    logic        norm_en_q;
    logic        soft_reset_q;
    logic        bist_request_q;
    logic [4:0]  irq_en_q;
    logic [3:0]  nframes_q;
    logic [8:0]  step_q;
    logic [15:0] motion_thr_q;
    logic [15:0] peak_thr_q;
    logic [15:0] det_thr_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            learn_en_q <= 1'b1;
            freeze_q <= 1'b0;
            norm_en_q <= 1'b1;
            irq_en_q <= '0;
            nframes_q <= 4'd4;
            step_q <= 9'd256;
            motion_thr_q <= 16'd8;
            peak_thr_q <= 16'd16;
            det_thr_q <= 16'd1024;
        end else if (wr_valid) begin
            case (wr_addr)
                ADDR_CTRL: begin
                    learn_en_q <= wr_data[0];
                    freeze_q <= wr_data[1];
                    norm_en_q <= wr_data[2];
                end
                ADDR_IRQ_EN:     irq_en_q <= wr_data[4:0];
                ADDR_NFRAMES:    nframes_q <= wr_data[3:0];
                ADDR_STEP:       step_q <= wr_data[8:0];
                ADDR_MOTION_THR: motion_thr_q <= wr_data;
                ADDR_PEAK_THR:   peak_thr_q <= wr_data;
                ADDR_DET_THR:    det_thr_q <= wr_data;
                default: ;
            endcase
        end
    end

    // SOFT RESET AND BIST REQUEST
    // A BIST start written while the test runs is dropped, so that a
    // read-modify-write of CTRL, which reads bit 9 as 1, starts no second run.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_reset_q <= 1'b0;
            bist_request_q <= 1'b0;
        end else begin
            soft_reset_q <= write_ctrl && wr_data[8];
            if (bist_taken) begin
                bist_request_q <= 1'b0;
            end else if (write_ctrl && wr_data[9] && !wr_data[8] && !bist_busy) begin
                bist_request_q <= 1'b1;
            end
        end
    end

    assign learn_en = learn_en_q;
    assign freeze_bit = freeze_q;
    assign norm_en = norm_en_q;
    assign soft_reset = soft_reset_q;
    assign bist_request = bist_request_q;
    assign motion_thr = motion_thr_q;
    assign peak_thr = peak_thr_q;
    assign det_thr = det_thr_q;

    // CLAMPED SETTINGS
    assign nframes = (nframes_q < 4'd2) ? 4'd2 : nframes_q;

    always_comb begin
        if (step_q == 9'd0) begin
            step = 9'd1;
        end else if (step_q > 9'd256) begin
            step = 9'd256;
        end else begin
            step = step_q;
        end
    end

    // STATUS AND INTERRUPT
    logic [4:0] events;
    logic [4:0] status_q;
    logic [4:0] status_clear;
    logic       irq_q;

    assign events = {ev_frame_error, ev_overflow, ev_bist_done, ev_solved, ev_decided};
    assign status_clear = write_status ? wr_data[4:0] : 5'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_q <= '0;
            irq_q <= 1'b0;
        end else begin
            status_q <= events | (status_q & ~status_clear);
            irq_q <= |(status_q & irq_en_q);
        end
    end

    assign irq = irq_q;

    // LAST SEARCH RESULT AND FRAME COUNT
    logic [8:0]  shift_x_q;
    logic [8:0]  shift_y_q;
    logic [27:0] sad_q;
    logic [15:0] frames_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_x_q <= '0;
            shift_y_q <= '0;
            sad_q <= '0;
            frames_q <= '0;
        end else begin
            if (ev_decided) begin
                shift_x_q <= shift_x;
                shift_y_q <= shift_y;
                sad_q <= sad_min;
            end
            if (ev_frame) begin
                frames_q <= frames_q + 16'd1;
            end
        end
    end

    // COEFFICIENT ACCESS
    logic [6:0]  coef_addr_row_q;
    logic [7:0]  coef_addr_col_q;
    logic [15:0] coef_gain_q;
    logic [15:0] coef_offset_q;
    logic        coef_req_q;
    logic        coef_we_q;
    logic [6:0]  coef_row_q;
    logic [7:0]  coef_col_q;
    logic [31:0] coef_wdata_q;
    logic        coef_start;
    logic        coef_in_frame;

    assign coef_in_frame = (coef_addr_row_q < 7'd120) && (coef_addr_col_q < 8'd160);
    assign coef_start = write_coef_ctrl && (wr_data[0] || wr_data[1]) && !coef_req_q && coef_in_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_addr_row_q <= '0;
            coef_addr_col_q <= '0;
        end else if (wr_valid && (wr_addr == ADDR_COEF_ADDR)) begin
            coef_addr_row_q <= wr_data[14:8];
            coef_addr_col_q <= wr_data[7:0];
        end
    end

    // A read result that lands together with a host write of the same
    // register wins, because the host asked for it before writing.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_gain_q <= '0;
            coef_offset_q <= '0;
        end else if (coef_done && !coef_we_q) begin
            coef_gain_q <= coef_rdata[15:0];
            coef_offset_q <= coef_rdata[31:16];
        end else if (wr_valid) begin
            if (wr_addr == ADDR_COEF_GAIN) begin
                coef_gain_q <= wr_data;
            end
            if (wr_addr == ADDR_COEF_OFFSET) begin
                coef_offset_q <= wr_data;
            end
        end
    end

    // Address and data are copied at the request, so the host may prepare
    // the next access while this one waits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coef_req_q <= 1'b0;
            coef_we_q <= 1'b0;
            coef_row_q <= '0;
            coef_col_q <= '0;
            coef_wdata_q <= '0;
        end else if (coef_start) begin
            coef_req_q <= 1'b1;
            coef_we_q <= wr_data[1];
            coef_row_q <= coef_addr_row_q;
            coef_col_q <= coef_addr_col_q;
            coef_wdata_q <= {coef_offset_q, coef_gain_q};
        end else if (coef_done) begin
            coef_req_q <= 1'b0;
        end
    end

    assign coef_req = coef_req_q;
    assign coef_we = coef_we_q;
    assign coef_row = coef_row_q;
    assign coef_col = coef_col_q;
    assign coef_wdata = coef_wdata_q;

    // READ MUX
    logic [15:0] read_value;

    always_comb begin
        case (rd_addr)
            ADDR_ID:          read_value = {8'h50, revision, LANES};
            ADDR_CTRL:        read_value = {6'd0, bist_request_q | bist_busy, 6'd0, norm_en_q, freeze_q, learn_en_q};
            ADDR_STATUS:      read_value = {11'd0, status_q};
            ADDR_IRQ_EN:      read_value = {11'd0, irq_en_q};
            ADDR_STATE:       read_value = {1'b0, init_busy, last_code, band_count, band, phase};
            ADDR_NFRAMES:     read_value = {12'd0, nframes_q};
            ADDR_STEP:        read_value = {7'd0, step_q};
            ADDR_MOTION_THR:  read_value = motion_thr_q;
            ADDR_PEAK_THR:    read_value = peak_thr_q;
            ADDR_DET_THR:     read_value = det_thr_q;
            ADDR_SHIFT_X:     read_value = {{7{shift_x_q[8]}}, shift_x_q};
            ADDR_SHIFT_Y:     read_value = {{7{shift_y_q[8]}}, shift_y_q};
            ADDR_SAD_HI:      read_value = {4'd0, sad_q[27:16]};
            ADDR_SAD_LO:      read_value = sad_q[15:0];
            ADDR_FRAMES:      read_value = frames_q;
            ADDR_COEF_ADDR:   read_value = {1'b0, coef_addr_row_q, coef_addr_col_q};
            ADDR_COEF_CTRL:   read_value = {~coef_req_q, 15'd0};
            ADDR_COEF_GAIN:   read_value = coef_gain_q;
            ADDR_COEF_OFFSET: read_value = coef_offset_q;
            ADDR_BIST_STATUS: read_value = {7'd0, bist_first_valid, bist_first, 1'b0, bist_busy, bist_fail, bist_done};
            ADDR_BIST_MAP:    read_value = {4'd0, bist_map};
            default:          read_value = 16'd0;
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_data <= '0;
        end else if (rd_valid) begin
            rd_data <= read_value;
        end
    end

endmodule
