// SPI mode 0 slave with holding registers handed to the core domain.
module pyr_spi (
    // SPI CLOCK SIDE
    input  logic        sclk,
    input  logic        cs_n,
    input  logic        mosi,
    input  logic        spi_rst_n,      // rst_n from the pad, or the tester's reset
    output logic        miso,
    output logic        miso_en,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,          // core hard reset
    output logic        wr_valid,       // pulse
    output logic [6:0]  wr_addr,
    output logic [15:0] wr_data,
    output logic        rd_valid,       // pulse: load rd_data for this address
    output logic [6:0]  rd_addr,
    input  logic [15:0] rd_data         // register value, held until the next rd_valid
);

    // FRAME ARMING
    // A frame is decoded only if cs_n was seen high after the last reset, so
    // the tail of a frame cut by rst_n is never taken as a new command. The
    // flag gates the decode and not the reset: it changes only while cs_n is
    // high, when sclk is still.
    logic cs_n_sync;
    logic armed_q;
    logic frame_rst_n;

    pyr_sync u_cs_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cs_n),
        .q     (cs_n_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            armed_q <= 1'b0;
        end else if (cs_n_sync) begin
            armed_q <= 1'b1;
        end
    end

    assign frame_rst_n = spi_rst_n & ~cs_n;

    // SHIFT REGISTER AND BIT COUNTER
    logic [5:0]  bit_count;         // rising edges in this frame, stops at 32
    logic [22:0] shift_q;
    logic        read_frame_q;
    logic        header_edge;
    logic        last_write_edge;

    assign header_edge = armed_q && (bit_count == 6'd7);
    assign last_write_edge = armed_q && (bit_count == 6'd23) && !shift_q[22];

    always_ff @(posedge sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            bit_count <= '0;
            shift_q <= '0;
            read_frame_q <= 1'b0;
        end else begin
            if (!bit_count[5]) begin
                bit_count <= bit_count + 6'd1;
            end
            shift_q <= {shift_q[21:0], mosi};
            if (header_edge) begin
                read_frame_q <= shift_q[6];
            end
        end
    end

    // HOLDING REGISTERS
    logic [6:0]  wr_addr_hold;
    logic [15:0] wr_data_hold;
    logic        wr_toggle;
    logic [6:0]  rd_addr_hold;
    logic        rd_toggle;

    always_ff @(posedge sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            wr_addr_hold <= '0;
            wr_data_hold <= '0;
            wr_toggle <= 1'b0;
        end else if (last_write_edge) begin
            wr_addr_hold <= shift_q[21:15];
            wr_data_hold <= {shift_q[14:0], mosi};
            wr_toggle <= ~wr_toggle;
        end
    end

    always_ff @(posedge sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            rd_addr_hold <= '0;
            rd_toggle <= 1'b0;
        end else if (header_edge && shift_q[6]) begin
            rd_addr_hold <= {shift_q[5:0], mosi};
            rd_toggle <= ~rd_toggle;
        end
    end

    // READ DATA OUT ON FALLING EDGES
    // The core word has been stable for several hundred nanoseconds when it
    // is loaded after the 16th rising edge.
    logic [15:0] miso_shift_q;

    always_ff @(negedge sclk or negedge frame_rst_n) begin
        if (!frame_rst_n) begin
            miso_shift_q <= '0;
        end else if (read_frame_q && (bit_count == 6'd16)) begin
            miso_shift_q <= rd_data;
        end else begin
            miso_shift_q <= {miso_shift_q[14:0], 1'b0};
        end
    end

    assign miso = miso_shift_q[15];
    assign miso_en = ~cs_n;

    // CORE SIDE OF THE CROSSING
    logic wr_toggle_sync;
    logic wr_toggle_seen;
    logic rd_toggle_sync;
    logic rd_toggle_seen;

    pyr_sync u_wr_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (wr_toggle),
        .q     (wr_toggle_sync)
    );

    pyr_sync u_rd_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (rd_toggle),
        .q     (rd_toggle_sync)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_toggle_seen <= 1'b0;
            wr_valid <= 1'b0;
            wr_addr <= '0;
            wr_data <= '0;
        end else begin
            wr_toggle_seen <= wr_toggle_sync;
            wr_valid <= wr_toggle_sync ^ wr_toggle_seen;
            if (wr_toggle_sync ^ wr_toggle_seen) begin
                wr_addr <= wr_addr_hold;
                wr_data <= wr_data_hold;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_toggle_seen <= 1'b0;
            rd_valid <= 1'b0;
            rd_addr <= '0;
        end else begin
            rd_toggle_seen <= rd_toggle_sync;
            rd_valid <= rd_toggle_sync ^ rd_toggle_seen;
            if (rd_toggle_sync ^ rd_toggle_seen) begin
                rd_addr <= rd_addr_hold;
            end
        end
    end

endmodule
