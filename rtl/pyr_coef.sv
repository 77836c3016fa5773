// Coefficient store: five banks, arbitration and initialization.
module pyr_coef (
    input  logic        clk,
    input  logic        rst_n,

    // CORRECTION PORT, served in every cycle, data in the fourth cycle after corr_rd
    input  logic        corr_rd,
    input  logic [2:0]  corr_bank,
    input  logic [10:0] corr_word,
    input  logic        corr_half,
    output logic [31:0] corr_data,      // {offset, gain}

    // SOLVER PORT, request held until granted, reads return in order
    input  logic        sol_req,
    input  logic        sol_we,
    input  logic [2:0]  sol_bank,
    input  logic [10:0] sol_word,
    input  logic        sol_half,
    input  logic [31:0] sol_wdata,
    output logic        sol_gnt,
    output logic        sol_rvalid,
    output logic [31:0] sol_rdata,

    // HOST PORT, request held until done
    input  logic        host_req,
    input  logic        host_we,
    input  logic [6:0]  host_row,
    input  logic [7:0]  host_col,
    input  logic [31:0] host_wdata,
    output logic        host_done,      // pulse; read data valid with it
    output logic [31:0] host_rdata,

    // INITIALIZATION to g = 1, o = 0
    input  logic        init_start,
    output logic        init_busy,

    // BANKS C0 TO C4
    output logic [4:0]        bank_men,
    output logic [4:0]        bank_wen,
    output logic [4:0][10:0]  bank_addr,
    output logic [4:0][63:0]  bank_din,
    output logic [4:0][63:0]  bank_bm,
    input  logic [4:0][63:0]  bank_rdata
);

    localparam logic [63:0] INIT_DATA = 64'h0000_4000_0000_4000;
    localparam logic [10:0] LAST_WORD = 11'd1919;
    localparam logic [63:0] LOW_HALF = {32'h0, 32'hffff_ffff};

    // HOST ADDRESS
    // Row div 5 as (row * 103) >> 9, exact for every 7-bit row.
    logic [4:0]  host_quotient;
    logic        host_req_q;
    logic [2:0]  host_bank_q;
    logic [10:0] host_word_q;
    logic        host_half_q;

    assign host_quotient = 5'((14'(host_row) * 14'd103) >> 9);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            host_req_q <= 1'b0;
            host_bank_q <= '0;
            host_word_q <= '0;
            host_half_q <= 1'b0;
        end else begin
            host_req_q <= host_req;
            host_bank_q <= 3'(host_row - 7'(host_quotient) * 7'd5);
            host_word_q <= 11'(host_quotient) * 11'd80 + 11'(host_col[7:1]);
            host_half_q <= host_col[0];
        end
    end

    // INITIALIZATION
    logic        init_busy_q;
    logic [10:0] init_word_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_busy_q <= 1'b0;
            init_word_q <= '0;
        end else if (init_start) begin
            init_busy_q <= 1'b1;
            init_word_q <= '0;
        end else if (init_busy_q) begin
            init_word_q <= init_word_q + 11'd1;
            if (init_word_q == LAST_WORD) begin
                init_busy_q <= 1'b0;
            end
        end
    end

    assign init_busy = init_busy_q;

    // ARBITRATION
    logic [5:0] host_pipe_q;
    logic       host_gnt;
    logic       corr_on_sol;
    logic       corr_on_host;
    logic       sol_on_host;

    assign corr_on_sol = corr_rd && (corr_bank == sol_bank);
    assign corr_on_host = corr_rd && (corr_bank == host_bank_q);
    assign sol_on_host = sol_req && (sol_bank == host_bank_q);

    assign sol_gnt = sol_req && !init_busy_q && !corr_on_sol;

    // The guard stages in host_pipe_q block a second access while the host request is still high after done.
    assign host_gnt = host_req && host_req_q && (host_pipe_q == '0) && !init_busy_q && !corr_on_host && !sol_on_host;

    // BANK REQUEST REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_men <= '0;
            bank_wen <= '0;
            bank_addr <= '0;
            bank_din <= '0;
            bank_bm <= '0;
        end else begin
            for (int b = 0; b < 5; b++) begin
                if (init_busy_q) begin
                    bank_men[b] <= 1'b1;
                    bank_wen[b] <= 1'b1;
                    bank_addr[b] <= init_word_q;
                    bank_din[b] <= INIT_DATA;
                    bank_bm[b] <= '1;
                end else if (corr_rd && corr_bank == 3'(b)) begin
                    bank_men[b] <= 1'b1;
                    bank_wen[b] <= 1'b0;
                    bank_addr[b] <= corr_word;
                end else if (sol_gnt && sol_bank == 3'(b)) begin
                    bank_men[b] <= 1'b1;
                    bank_wen[b] <= sol_we;
                    bank_addr[b] <= sol_word;
                    bank_din[b] <= {sol_wdata, sol_wdata};
                    bank_bm[b] <= sol_half ? ~LOW_HALF : LOW_HALF;
                end else if (host_gnt && host_bank_q == 3'(b)) begin
                    bank_men[b] <= 1'b1;
                    bank_wen[b] <= host_we;
                    bank_addr[b] <= host_word_q;
                    bank_din[b] <= {host_wdata, host_wdata};
                    bank_bm[b] <= host_half_q ? ~LOW_HALF : LOW_HALF;
                end else begin
                    bank_men[b] <= 1'b0;
                end
            end
        end
    end

    // READ RETURN TRACKING
    logic [2:0]       corr_valid_q;
    logic [2:0][2:0]  corr_bank_q;
    logic [2:0]       corr_half_q;
    logic [2:0]       sol_valid_q;
    logic [2:0][2:0]  sol_bank_q;
    logic [2:0]       sol_half_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_valid_q <= '0;
            corr_bank_q <= '0;
            corr_half_q <= '0;
            sol_valid_q <= '0;
            sol_bank_q <= '0;
            sol_half_q <= '0;
            host_pipe_q <= '0;
        end else begin
            corr_valid_q <= {corr_valid_q[1:0], corr_rd && !init_busy_q};
            corr_bank_q <= {corr_bank_q[1:0], corr_bank};
            corr_half_q <= {corr_half_q[1:0], corr_half};
            sol_valid_q <= {sol_valid_q[1:0], sol_gnt && !sol_we};
            sol_bank_q <= {sol_bank_q[1:0], sol_bank};
            sol_half_q <= {sol_half_q[1:0], sol_half};
            host_pipe_q <= {host_pipe_q[4:0], host_gnt};
        end
    end

    // READ DATA SELECT
    logic [63:0] corr_word_data;
    logic [63:0] sol_word_data;
    logic [63:0] host_word_data;

    // Bank numbers above 4 never occur; they read zero so that the selection is defined everywhere.
    assign corr_word_data = (corr_bank_q[2] < 3'd5) ? bank_rdata[corr_bank_q[2]] : '0;
    assign sol_word_data = (sol_bank_q[2] < 3'd5) ? bank_rdata[sol_bank_q[2]] : '0;
    assign host_word_data = (host_bank_q < 3'd5) ? bank_rdata[host_bank_q] : '0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_data <= '0;
            sol_rvalid <= 1'b0;
            sol_rdata <= '0;
            host_rdata <= '0;
        end else begin
            if (corr_valid_q[2]) begin
                corr_data <= corr_half_q[2] ? corr_word_data[63:32] : corr_word_data[31:0];
            end
            sol_rvalid <= sol_valid_q[2];
            if (sol_valid_q[2]) begin
                sol_rdata <= sol_half_q[2] ? sol_word_data[63:32] : sol_word_data[31:0];
            end
            if (host_pipe_q[2]) begin
                host_rdata <= host_half_q ? host_word_data[63:32] : host_word_data[31:0];
            end
        end
    end

    assign host_done = host_pipe_q[3];

endmodule
