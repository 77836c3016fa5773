// Frame buffer: five banks, capture write and four read streams.
module pyr_fbuf (
    input  logic        clk,
    input  logic        rst_n,

    // CAPTURE WRITE, never stalled, at most one every four cycles
    input  logic        cap_we,
    input  logic        cap_slot,
    input  logic [6:0]  cap_row,
    input  logic [7:0]  cap_col,
    input  logic [15:0] cap_data,

    // READ STREAMS: a request fetches count words of one row from word on, in order
    input  logic             str_flush,         // drop all requests and words
    input  logic [3:0]       str_req,
    output logic [3:0]       str_ready,         // a stream queues up to two requests
    input  logic [3:0]       str_slot,
    input  logic [3:0][6:0]  str_row,
    input  logic [3:0][5:0]  str_word,          // 0 to 39
    input  logic [3:0][5:0]  str_count,         // 1 to 40
    output logic [3:0]       str_valid,
    output logic [3:0][63:0] str_data,          // pixel c at bits 16 * (c mod 4)
    input  logic [3:0]       str_pop,

    // BANKS F0 TO F4
    output logic [4:0]        bank_men,
    output logic [4:0]        bank_wen,
    output logic [4:0][10:0]  bank_addr,
    output logic [4:0][63:0]  bank_din,
    output logic [4:0][63:0]  bank_bm,
    input  logic [4:0][63:0]  bank_rdata
);

    // Words held or in flight per stream. Three keep the search streams at full
    // rate against the bank read latency, two do not.
    localparam int DEPTH = 3;

    // ADDRESS MAP
    // For rows below 128, r div 5 equals (r * 205) >> 10.
    function automatic logic [4:0] row_group(input logic [6:0] row);
        return 5'(({8'd0, row} * 15'd205) >> 10);
    endfunction

    function automatic logic [2:0] row_bank(input logic [6:0] row);
        return 3'(row - 7'(row_group(row) * 5));
    endfunction

    function automatic logic [10:0] word_addr(input logic slot, input logic [6:0] row, input logic [5:0] word);
        logic [10:0] base;
        base = slot ? 11'd960 : 11'd0;
        return base + 11'(row_group(row) * 40) + {5'd0, word};
    endfunction

    // CAPTURE STAGE
    logic        cap_valid_q;
    logic [2:0]  cap_bank_q;
    logic [10:0] cap_addr_q;
    logic [1:0]  cap_pixel_q;
    logic [15:0] cap_data_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid_q <= 1'b0;
            cap_bank_q  <= '0;
            cap_addr_q  <= '0;
            cap_pixel_q <= '0;
            cap_data_q  <= '0;
        end else begin
            cap_valid_q <= cap_we;
            if (cap_we) begin
                cap_bank_q  <= row_bank(cap_row);
                cap_addr_q  <= word_addr(cap_slot, cap_row, cap_col[7:2]);
                cap_pixel_q <= cap_col[1:0];
                cap_data_q  <= cap_data;
            end
        end
    end

    // REQUEST QUEUES
    // The head request is the one being fetched. Its address and count move on with each grant.
    logic [3:0]        head_valid_q;
    logic [3:0][2:0]   head_bank_q;
    logic [3:0][10:0]  head_addr_q;
    logic [3:0][5:0]   head_left_q;
    logic [3:0]        next_valid_q;
    logic [3:0][2:0]   next_bank_q;
    logic [3:0][10:0]  next_addr_q;
    logic [3:0][5:0]   next_left_q;

    logic [3:0]        accept;
    logic [3:0]        grant;
    logic [3:0]        head_done;
    logic [3:0][2:0]   new_bank;
    logic [3:0][10:0]  new_addr;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            accept[s]    = str_req[s] & ~next_valid_q[s];
            head_done[s] = grant[s] & (head_left_q[s] == 6'd1);
            new_bank[s]  = row_bank(str_row[s]);
            new_addr[s]  = word_addr(str_slot[s], str_row[s], str_word[s]);
        end
    end

    assign str_ready = ~next_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_valid_q <= '0;
            head_bank_q  <= '0;
            head_addr_q  <= '0;
            head_left_q  <= '0;
            next_valid_q <= '0;
            next_bank_q  <= '0;
            next_addr_q  <= '0;
            next_left_q  <= '0;
        end else if (str_flush) begin
            head_valid_q <= '0;
            next_valid_q <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (head_done[s] && next_valid_q[s]) begin
                    head_bank_q[s]  <= next_bank_q[s];
                    head_addr_q[s]  <= next_addr_q[s];
                    head_left_q[s]  <= next_left_q[s];
                end else if (head_done[s] || !head_valid_q[s]) begin
                    head_valid_q[s] <= accept[s];
                    head_bank_q[s]  <= new_bank[s];
                    head_addr_q[s]  <= new_addr[s];
                    head_left_q[s]  <= str_count[s];
                end else if (grant[s]) begin
                    head_addr_q[s]  <= head_addr_q[s] + 11'd1;
                    head_left_q[s]  <= head_left_q[s] - 6'd1;
                end

                if (head_done[s] || (accept[s] && head_valid_q[s])) begin
                    next_valid_q[s] <= accept[s] & head_valid_q[s] & (next_valid_q[s] | ~head_done[s]);
                    next_bank_q[s]  <= new_bank[s];
                    next_addr_q[s]  <= new_addr[s];
                    next_left_q[s]  <= str_count[s];
                end
            end
        end
    end

    // CREDITS
    // A stream may read only while its FIFO has room for every word in flight.
    logic [3:0][1:0] committed_q;
    logic [3:0]      want;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            want[s] = head_valid_q[s] & (committed_q[s] < 2'(DEPTH));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            committed_q <= '0;
        end else if (str_flush) begin
            committed_q <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                committed_q[s] <= committed_q[s] + 2'(grant[s]) - 2'(str_pop[s] & str_valid[s]);
            end
        end
    end

    // BANK ARBITERS
    // Capture first, then round robin
    logic [4:0]      cap_hit;
    logic [4:0][3:0] bank_grant;
    logic [4:0][1:0] bank_stream;
    logic [4:0][1:0] rr_q;

    always_comb begin
        for (int b = 0; b < 5; b++) begin
            cap_hit[b]     = cap_valid_q & (cap_bank_q == 3'(b));
            bank_grant[b]  = '0;
            bank_stream[b] = '0;
            for (int n = 3; n >= 0; n--) begin
                logic [1:0] s;
                s = rr_q[b] + 2'(n);
                if (want[s] && (head_bank_q[s] == 3'(b)) && !cap_hit[b]) begin
                    bank_grant[b]  = 4'b0001 << s;
                    bank_stream[b] = s;
                end
            end
        end
        grant = '0;
        for (int b = 0; b < 5; b++) begin
            grant = grant | bank_grant[b];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rr_q <= '0;
        end else begin
            for (int b = 0; b < 5; b++) begin
                if (bank_grant[b] != 4'd0) begin
                    rr_q[b] <= bank_stream[b] + 2'd1;
                end
            end
        end
    end

    // BANK PORTS
    logic [4:0]       men_q;
    logic [4:0]       wen_q;
    logic [4:0][10:0] addr_q;
    logic [4:0][15:0] din_q;
    logic [4:0][3:0]  mask_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men_q  <= '0;
            wen_q  <= '0;
            addr_q <= '0;
            din_q  <= '0;
            mask_q <= '0;
        end else begin
            for (int b = 0; b < 5; b++) begin
                men_q[b] <= cap_hit[b] | (bank_grant[b] != 4'd0);
                wen_q[b] <= cap_hit[b];
                if (cap_hit[b]) begin
                    addr_q[b] <= cap_addr_q;
                    din_q[b]  <= cap_data_q;
                    mask_q[b] <= 4'b0001 << cap_pixel_q;
                end else if (bank_grant[b] != 4'd0) begin
                    addr_q[b] <= head_addr_q[bank_stream[b]];
                end
            end
        end
    end

    always_comb begin
        for (int b = 0; b < 5; b++) begin
            bank_men[b]  = men_q[b];
            bank_wen[b]  = wen_q[b];
            bank_addr[b] = addr_q[b];
            bank_din[b]  = {4{din_q[b]}};
            for (int p = 0; p < 4; p++) begin
                bank_bm[b][16*p +: 16] = {16{mask_q[b][p]}};
            end
        end
    end

    // READ TAGS
    // A grant in cycle t drives the bank in t + 1, and its word is in the read register in t + 3.
    logic [3:0][2:0]      tag_valid_q;
    logic [3:0][2:0][2:0] tag_bank_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid_q <= '0;
            tag_bank_q  <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                tag_valid_q[s] <= {tag_valid_q[s][1:0], grant[s] & ~str_flush};
                tag_bank_q[s]  <= {tag_bank_q[s][1:0], head_bank_q[s]};
                if (str_flush) begin
                    tag_valid_q[s] <= '0;
                end
            end
        end
    end

    // WORD FIFOS
    logic [3:0][DEPTH-1:0][63:0] fifo_q;
    logic [3:0][1:0]             write_ptr_q;
    logic [3:0][1:0]             read_ptr_q;
    logic [3:0][1:0]             fill_q;
    logic [3:0]                  fifo_write;
    logic [3:0]                  fifo_read;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            str_valid[s]  = (fill_q[s] != '0);
            str_data[s]   = fifo_q[s][0];
            for (int e = 1; e < DEPTH; e++) begin
                if (read_ptr_q[s] == 2'(e)) begin
                    str_data[s] = fifo_q[s][e];
                end
            end
            fifo_write[s] = tag_valid_q[s][2];
            fifo_read[s]  = str_pop[s] & str_valid[s];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            fill_q      <= '0;
        end else if (str_flush) begin
            write_ptr_q <= '0;
            read_ptr_q  <= '0;
            fill_q      <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (fifo_write[s]) begin
                    write_ptr_q[s] <= (write_ptr_q[s] == 2'(DEPTH - 1)) ? 2'd0 : write_ptr_q[s] + 2'd1;
                end
                if (fifo_read[s]) begin
                    read_ptr_q[s] <= (read_ptr_q[s] == 2'(DEPTH - 1)) ? 2'd0 : read_ptr_q[s] + 2'd1;
                end
                fill_q[s] <= fill_q[s] + 2'(fifo_write[s]) - 2'(fifo_read[s]);
            end
        end
    end

    logic [3:0][63:0] returned;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            returned[s] = '0;
            for (int b = 0; b < 5; b++) begin
                if (tag_bank_q[s][2] == 3'(b)) begin
                    returned[s] = bank_rdata[b];
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_q <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                for (int e = 0; e < DEPTH; e++) begin
                    if (fifo_write[s] && write_ptr_q[s] == 2'(e)) begin
                        fifo_q[s][e] <= returned[s];
                    end
                end
            end
        end
    end

endmodule
