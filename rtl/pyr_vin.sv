// Video input port and asynchronous pixel FIFO.
module pyr_vin (
    // PIXEL CLOCK SIDE
    input  logic        pclk,
    input  logic        prst_n,         // synchronized to pclk, includes soft reset
    input  logic [13:0] vin_data,
    input  logic        vin_fv,
    input  logic        vin_lv,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,          // core datapath reset
    input  logic        port_open,      // level; frames are taken from the next vin_fv rise on
    input  logic        fifo_rd,        // pop the head entry
    output logic        fifo_empty,
    output logic [15:0] fifo_data,      // {sof, eol, pixel[13:0]}, valid while !fifo_empty
    output logic        overflow,       // one-cycle pulse for each dropped pixel burst
    output logic        fv_level        // vin_fv synchronized to clk
);

    // PORT REGISTERS
    logic [13:0] data_q;
    logic        fv_q;
    logic        lv_q;
    logic        fv_last_q;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            data_q <= '0;
            fv_q <= 1'b0;
            lv_q <= 1'b0;
            fv_last_q <= 1'b0;
        end else begin
            data_q <= vin_data;
            fv_q <= vin_fv;
            lv_q <= vin_lv;
            fv_last_q <= fv_q;
        end
    end

    // FRAME ACCEPTANCE
    logic open_sync;
    logic fv_rise;
    logic frame_taken_q;
    logic accepting;
    logic pixel_in;

    pyr_sync u_open_sync (
        .clk   (pclk),
        .rst_n (prst_n),
        .d     (port_open),
        .q     (open_sync)
    );

    assign fv_rise = fv_q & ~fv_last_q;
    assign accepting = open_sync & (frame_taken_q | fv_rise);
    assign pixel_in = fv_q & lv_q & accepting;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            frame_taken_q <= 1'b0;
        end else if (!open_sync) begin
            frame_taken_q <= 1'b0;
        end else if (fv_rise) begin
            frame_taken_q <= 1'b1;
        end
    end

    // START AND END TAGS
    // A pixel waits here for one pixel clock, because its end-of-line tag depends on the next sample.
    logic        first_q;
    logic        pend_valid_q;
    logic        pend_sof_q;
    logic [13:0] pend_data_q;
    logic        pend_eol;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            first_q <= 1'b1;
        end else if (!fv_q) begin
            first_q <= 1'b1;
        end else if (pixel_in) begin
            first_q <= 1'b0;
        end
    end

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            pend_valid_q <= 1'b0;
            pend_sof_q <= 1'b0;
            pend_data_q <= '0;
        end else begin
            pend_valid_q <= pixel_in;
            if (pixel_in) begin
                pend_sof_q <= first_q;
                pend_data_q <= data_q;
            end
        end
    end

    assign pend_eol = ~(fv_q & lv_q);

    // FIFO WRITE SIDE
    logic [15:0][15:0] mem_q;
    logic [4:0]        wr_bin_q;
    logic [4:0]        wr_gray_q;
    logic [4:0]        wr_bin_next;
    logic [4:0]        rd_gray_sync;
    logic              full;
    logic              write;
    logic              drop;

    assign full = (wr_gray_q == {~rd_gray_sync[4:3], rd_gray_sync[2:0]});
    assign write = pend_valid_q & ~full;
    assign drop = pend_valid_q & full;
    assign wr_bin_next = wr_bin_q + 5'd1;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            mem_q <= '0;
            wr_bin_q <= '0;
            wr_gray_q <= '0;
        end else if (write) begin
            mem_q[wr_bin_q[3:0]] <= {pend_sof_q, pend_eol, pend_data_q};
            wr_bin_q <= wr_bin_next;
            wr_gray_q <= wr_bin_next ^ (wr_bin_next >> 1);
        end
    end

    // OVERFLOW TOGGLE
    logic dropping_q;
    logic drop_toggle_q;

    always_ff @(posedge pclk or negedge prst_n) begin
        if (!prst_n) begin
            dropping_q <= 1'b0;
            drop_toggle_q <= 1'b0;
        end else begin
            if (drop) begin
                dropping_q <= 1'b1;
            end else if (write) begin
                dropping_q <= 1'b0;
            end
            if (drop && !dropping_q) begin
                drop_toggle_q <= ~drop_toggle_q;
            end
        end
    end

    // POINTER CROSSINGS
    logic [4:0] rd_bin_q;
    logic [4:0] rd_gray_q;
    logic [4:0] wr_gray_sync;

    for (genvar i = 0; i < 5; i++) begin : g_ptr_sync
        pyr_sync u_rd_sync (
            .clk   (pclk),
            .rst_n (prst_n),
            .d     (rd_gray_q[i]),
            .q     (rd_gray_sync[i])
        );
        pyr_sync u_wr_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (wr_gray_q[i]),
            .q     (wr_gray_sync[i])
        );
    end

    // FIFO READ SIDE
    // The head entry was written at least two core cycles before its pointer update arrives here, and it is stable when read.
    logic [4:0] rd_bin_next;
    logic       head_valid;
    logic       head_sof;
    logic       head_drop;
    logic       advance;

    assign head_valid = (rd_gray_q != wr_gray_sync);
    assign fifo_data = mem_q[rd_bin_q[3:0]];
    assign head_sof = fifo_data[15];
    assign fifo_empty = !head_valid || head_drop;
    assign advance = head_drop || (fifo_rd && !fifo_empty);
    assign rd_bin_next = rd_bin_q + 5'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_bin_q <= '0;
            rd_gray_q <= '0;
        end else if (advance) begin
            rd_bin_q <= rd_bin_next;
            rd_gray_q <= rd_bin_next ^ (rd_bin_next >> 1);
        end
    end

    // CLOSED PORT
    // The closure reaches the pixel side two or three pixel clocks late, so a frame that starts meanwhile still
    // enters the FIFO. Its entries are dropped here, from a start tag read while port_open is low to the next one.
    logic drop_frame_q;                 // the head entry belongs to a frame that started after the closure

    assign head_drop = head_valid && (head_sof ? !port_open : drop_frame_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_frame_q <= 1'b0;
        end else if (advance && head_sof) begin
            drop_frame_q <= head_drop;
        end
    end

    // CORE SIDE FLAGS
    logic drop_toggle_sync;
    logic drop_toggle_last_q;

    pyr_sync u_drop_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (drop_toggle_q),
        .q     (drop_toggle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_toggle_last_q <= 1'b0;
        end else begin
            drop_toggle_last_q <= drop_toggle_sync;
        end
    end

    assign overflow = drop_toggle_sync ^ drop_toggle_last_q;

    pyr_sync u_fv_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fv_q),
        .q     (fv_level)
    );

endmodule
