package reset_x_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // TALLY
    event        sample_now;
    string       phase_name = "";
    int          samples [string];
    int          unknown [string];
    realtime     first_seen [string];
    string       first_phase [string];
    string       order [$];
    int          flops_watched = 0;
    int          flops_skipped = 0;
    string       flop_unknown [$];

    function automatic void note_x(string name, bit is_unknown);
        if (!samples.exists(name)) begin
            samples[name] = 0;
            unknown[name] = 0;
            order.push_back(name);
        end
        samples[name]++;
        if (is_unknown) begin
            if (unknown[name] == 0) begin
                first_seen[name] = $realtime;
                first_phase[name] = phase_name;
            end
            unknown[name]++;
        end
    endfunction

    function automatic void note_flop(string name);
        flop_unknown.push_back($sformatf("%s: first at %0.3f us (%s)", name, $realtime / 1000.0, phase_name));
    endfunction

    function automatic bit contains(string text, string part);
        for (int i = 0; i + part.len() <= text.len(); i++) begin
            if (text.substr(i, i + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Names are kept relative to the chip, so that RTL and netlist reports read alike.
    function automatic string short_name(string path);
        for (int i = 0; i + 4 <= path.len(); i++) begin
            if (path.substr(i, i + 3) == "dut.") begin
                return path.substr(i + 4, path.len() - 1);
            end
        end
        return path;
    endfunction

endpackage

// MACRO PINS
module reset_x_macro_probe (
    input logic        A_CLK,
    input logic        A_MEN,
    input logic        A_WEN,
    input logic        A_REN,
    input logic [10:0] A_ADDR,
    input logic [63:0] A_DIN,
    input logic        A_DLY,
    input logic [63:0] A_BM,
    input logic        A_BIST_CLK,
    input logic        A_BIST_EN,
    input logic        A_BIST_MEN,
    input logic        A_BIST_WEN,
    input logic        A_BIST_REN,
    input logic [10:0] A_BIST_ADDR,
    input logic [63:0] A_BIST_DIN,
    input logic [63:0] A_BIST_BM
);

    import reset_x_pkg::*;

    string macro;

    initial begin
        macro = short_name($sformatf("%m"));
        macro = macro.substr(0, macro.len() - 9);
    end

    // Address, data and mask only count while the port they belong to is used.
    always @(sample_now) begin
        note_x({macro, ".A_CLK"}, $isunknown(A_CLK));
        note_x({macro, ".A_MEN"}, $isunknown(A_MEN));
        note_x({macro, ".A_WEN"}, $isunknown(A_WEN));
        note_x({macro, ".A_REN"}, $isunknown(A_REN));
        note_x({macro, ".A_DLY"}, $isunknown(A_DLY));
        note_x({macro, ".A_BIST_CLK"}, $isunknown(A_BIST_CLK));
        note_x({macro, ".A_BIST_EN"}, $isunknown(A_BIST_EN));
        note_x({macro, ".A_BIST_MEN"}, $isunknown(A_BIST_MEN));
        note_x({macro, ".A_BIST_WEN"}, $isunknown(A_BIST_WEN));
        note_x({macro, ".A_BIST_REN"}, $isunknown(A_BIST_REN));
        note_x({macro, ".A_ADDR"}, (A_MEN === 1'b1) && $isunknown(A_ADDR));
        note_x({macro, ".A_DIN"}, (A_MEN === 1'b1) && (A_WEN === 1'b1) && $isunknown(A_DIN));
        note_x({macro, ".A_BM"}, (A_MEN === 1'b1) && (A_WEN === 1'b1) && $isunknown(A_BM));
        note_x({macro, ".A_BIST_ADDR"}, (A_BIST_MEN === 1'b1) && $isunknown(A_BIST_ADDR));
        note_x({macro, ".A_BIST_DIN"}, (A_BIST_MEN === 1'b1) && (A_BIST_WEN === 1'b1) && $isunknown(A_BIST_DIN));
        note_x({macro, ".A_BIST_BM"}, (A_BIST_MEN === 1'b1) && (A_BIST_WEN === 1'b1) && $isunknown(A_BIST_BM));
    end

endmodule

// CLOCK GATE CELLS
module reset_x_gate_probe (
    input logic CLK,
    input logic GATE,
    input logic SCE,
    input logic GCLK
);

    import reset_x_pkg::*;

    string clock_gate;

    initial begin
        clock_gate = short_name($sformatf("%m"));
        clock_gate = clock_gate.substr(0, clock_gate.len() - 9);
    end

    always @(sample_now) begin
        note_x({clock_gate, ".GATE"}, $isunknown(GATE));
        note_x({clock_gate, ".SCE"}, $isunknown(SCE));
        note_x({clock_gate, ".GCLK"}, $isunknown(GCLK));
    end

endmodule

bind RM_IHPSG13_1P_2048x64_c2_bm_bist reset_x_macro_probe u_probe (.*);
bind sg13g2_slgcp_1 reset_x_gate_probe u_probe (.*);

`ifdef PYR_NETLIST
// REGISTER AND LATCH CELLS
// Synthesis renames most registers, so the netlist is judged at the output of every storage cell of the kit.
// The bank read registers are left out: they take A_DOUT on every cycle, and it stays unknown until the
// bank's first read.
module reset_x_flop_probe (
    input logic Q
);

    import reset_x_pkg::*;

    string storage;
    bit    watched;
    bit    seen = 1'b0;

    initial begin
        storage = short_name($sformatf("%m"));
        storage = storage.substr(0, storage.len() - 9);
        watched = !(contains(storage, "/u_bank_") && contains(storage, "/read_q["));
        if (watched) begin
            flops_watched++;
        end else begin
            flops_skipped++;
        end
    end

    always @(sample_now) begin
        if (watched && !seen && $isunknown(Q)) begin
            seen = 1'b1;
            note_flop(storage);
        end
    end

endmodule

bind sg13g2_dfrbp_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dfrbp_2 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dfrbpq_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dfrbpq_2 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dlhq_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dlhr_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dlhrq_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dllr_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_dllrq_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_sdfbbp_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_sdfrbp_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_sdfrbp_2 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_sdfrbpq_1 reset_x_flop_probe u_probe (.Q(Q));
bind sg13g2_sdfrbpq_2 reset_x_flop_probe u_probe (.Q(Q));
`endif

module reset_x_tb;

    timeunit 1ns;
    timeprecision 1ps;

    import reset_x_pkg::*;

    // PINS
    // Every input starts unknown, as at power-up, until the bench drives it.
    logic [13:0] vin_data;
    logic        vin_pclk;
    logic        vin_fv;
    logic        vin_lv;
    wire  [13:0] vout_data;
    wire         vout_pclk;
    wire         vout_fv;
    wire         vout_lv;
    logic        spi_sclk;
    logic        spi_cs_n;
    logic        spi_mosi;
    wire         spi_miso;
    logic        clk;
    logic        rst_n;
    logic        test_mode;
    logic        scan_en;
    wire         irq;
    logic        freeze;

    pyr_chip dut (
        .vin_data  (vin_data),
        .vin_pclk  (vin_pclk),
        .vin_fv    (vin_fv),
        .vin_lv    (vin_lv),
        .vout_data (vout_data),
        .vout_pclk (vout_pclk),
        .vout_fv   (vout_fv),
        .vout_lv   (vout_lv),
        .spi_sclk  (spi_sclk),
        .spi_cs_n  (spi_cs_n),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .irq       (irq),
        .freeze    (freeze)
    );

    // TIMING
    localparam real CLK_PERIOD = real'(4 * longint'($floor(`PYR_CORE_PERIOD_NS * 250.0 + 0.5))) / 1000.0;
    localparam real EDGE_CLEAR = 0.001;
    localparam real PCLK_PERIOD = 50.0;
    localparam real POWER_UP = 20.0;
    localparam real RESET_WIDTH = 600.0;         // 12 pixel clocks and over 50 core clocks
    localparam real RESET_TO_ACCESS = 100.0;     // least time from rst_n rising to the first SPI frame
    localparam int  IDLE_CYCLES = 3000;          // store initialization is 1,920 of them
    localparam int  SELECT_CYCLES = 8;
    localparam int  RESET_SAMPLES = 4;

    // About a quarter period, but odd in picoseconds, so that the samples and the drives after them fall on
    // even picoseconds between the clk edges.
    localparam real SAMPLE_DELAY = real'(2 * longint'($floor(CLK_PERIOD * 125.0)) + 1) / 1000.0;

    // CLOCKS
    // Both clocks start at POWER_UP. The core clock's edges follow 1 ps later, and its period is rounded to 4 ps,
    // so they fall on odd picoseconds. Every input changes on an even one, so no input shares a time step with a
    // clk edge and no sample depends on the order in which the simulator runs the bench and the clocked logic.
    bit clocks_on = 1'b0;

    initial begin
        wait (clocks_on);
        clk = 1'b0;
        #(EDGE_CLEAR);
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    initial begin
        wait (clocks_on);
        vin_pclk = 1'b0;
        forever begin
            #(PCLK_PERIOD / 2.0);
            vin_pclk = ~vin_pclk;
        end
    end

    // INPUT TIMING
    int inputs_on_edge = 0;

    function automatic longint picoseconds(real time_ns);
        return longint'($floor(time_ns * 1000.0 + 0.5));
    endfunction

    function automatic bit on_clk_edge(real time_ns);
        longint offset;
        offset = picoseconds(time_ns) - picoseconds(POWER_UP + EDGE_CLEAR);
        return offset > 0 && offset % picoseconds(CLK_PERIOD / 2.0) == 0;
    endfunction

    always @(rst_n or freeze or test_mode or scan_en or spi_sclk or spi_cs_n or spi_mosi or vin_pclk or vin_fv
             or vin_lv or vin_data) begin
        if (on_clk_edge($realtime)) begin
            inputs_on_edge++;
        end
    end

    // CHIP OUTPUTS AND INTERNAL CONTROL
    `define PROBE(signal) note_x(short_name(`"signal`"), $isunknown(signal));

    task automatic sample_all();
        -> sample_now;

        `PROBE(dut.vout_data)
        `PROBE(dut.vout_pclk)
        `PROBE(dut.vout_fv)
        `PROBE(dut.vout_lv)
        `PROBE(dut.irq)
        // spi_miso is released while spi_cs_n is high and driven low between data bits
        note_x("spi_miso", (spi_cs_n === 1'b1) ? (spi_miso !== 1'bz) : (spi_miso !== 1'b0));

`ifndef PYR_NETLIST
        // resets and clocks
        `PROBE(dut.u_core.core_rst_n)
        `PROBE(dut.u_core.soft_reset_q)
        `PROBE(dut.u_core.dp_rst_n)
        `PROBE(dut.u_core.domain_rst_n)
        `PROBE(dut.u_core.vin_rst_n)
        `PROBE(dut.u_core.vout_rst_n)
        `PROBE(dut.u_core.vin_clk)
        `PROBE(dut.u_core.spi_clk)
        `PROBE(dut.u_core.vout_clk)
        `PROBE(dut.u_core.corr_clk)
        `PROBE(dut.u_core.solver_clk)
        `PROBE(dut.u_core.corr_clock_en)
        `PROBE(dut.u_core.solver_clock_en)
        `PROBE(dut.u_core.u_corr_clock_gate.u_cell.enable_latch)
        `PROBE(dut.u_core.u_solver_clock_gate.u_cell.enable_latch)
        `PROBE(dut.u_core.freeze_all)

        // video in
        `PROBE(dut.u_core.u_vin.fv_q)
        `PROBE(dut.u_core.u_vin.lv_q)
        `PROBE(dut.u_core.u_vin.fv_last_q)
        `PROBE(dut.u_core.u_vin.open_sync)
        `PROBE(dut.u_core.u_vin.frame_taken_q)
        `PROBE(dut.u_core.u_vin.first_q)
        `PROBE(dut.u_core.u_vin.pend_valid_q)
        `PROBE(dut.u_core.u_vin.full)
        `PROBE(dut.u_core.u_vin.wr_bin_q)
        `PROBE(dut.u_core.u_vin.wr_gray_q)
        `PROBE(dut.u_core.u_vin.rd_bin_q)
        `PROBE(dut.u_core.u_vin.rd_gray_q)
        `PROBE(dut.u_core.u_vin.dropping_q)
        `PROBE(dut.u_core.u_vin.drop_toggle_q)
        `PROBE(dut.u_core.u_vin.drop_toggle_last_q)
        `PROBE(dut.u_core.u_vin.fifo_empty)
        `PROBE(dut.u_core.u_vin.overflow)
        `PROBE(dut.u_core.u_vin.fv_level)

        // correction
        `PROBE(dut.u_core.u_correct.fifo_rd)
        `PROBE(dut.u_core.u_correct.coef_rd)
        `PROBE(dut.u_core.u_correct.row_q)
        `PROBE(dut.u_core.u_correct.cap_state_q)
        `PROBE(dut.u_core.u_correct.frame_open_q)
        `PROBE(dut.u_core.u_correct.frame_start)
        `PROBE(dut.u_core.u_correct.frame_end)
        `PROBE(dut.u_core.u_correct.frame_error)
        `PROBE(dut.u_core.u_correct.valid_q)
        `PROBE(dut.u_core.u_correct.px_range_q)
        `PROBE(dut.u_core.u_correct.px_cap_q)
        `PROBE(dut.u_core.u_correct.tag_range_q)
        `PROBE(dut.u_core.u_correct.tag_cap_q)
        `PROBE(dut.u_core.u_correct.out_lv)
        `PROBE(dut.u_core.u_correct.out_fv)
        `PROBE(dut.u_core.u_correct.in_frame_q)
        `PROBE(dut.u_core.u_correct.cap_we)
        `PROBE(dut.u_core.u_correct.cap_last_q)
        `PROBE(dut.u_core.u_correct.capture_done)
        `PROBE(dut.u_core.u_correct.capture_busy)

        // coefficient store
        `PROBE(dut.u_core.u_coef.bank_men)
        `PROBE(dut.u_core.u_coef.bank_wen)
        `PROBE(dut.u_core.u_coef.init_busy_q)
        `PROBE(dut.u_core.u_coef.host_req_q)
        `PROBE(dut.u_core.u_coef.host_pipe_q)
        `PROBE(dut.u_core.u_coef.corr_valid_q)
        `PROBE(dut.u_core.u_coef.sol_valid_q)
        `PROBE(dut.u_core.u_coef.sol_gnt)
        `PROBE(dut.u_core.u_coef.sol_rvalid)
        `PROBE(dut.u_core.u_coef.host_done)

        // frame buffer
        `PROBE(dut.u_core.u_fbuf.cap_valid_q)
        `PROBE(dut.u_core.u_fbuf.head_valid_q)
        `PROBE(dut.u_core.u_fbuf.next_valid_q)
        `PROBE(dut.u_core.u_fbuf.committed_q)
        `PROBE(dut.u_core.u_fbuf.rr_q)
        `PROBE(dut.u_core.u_fbuf.men_q)
        `PROBE(dut.u_core.u_fbuf.wen_q)
        `PROBE(dut.u_core.u_fbuf.tag_valid_q)
        `PROBE(dut.u_core.u_fbuf.fill_q)
        `PROBE(dut.u_core.u_fbuf.write_ptr_q)
        `PROBE(dut.u_core.u_fbuf.read_ptr_q)
        `PROBE(dut.u_core.u_fbuf.str_ready)
        `PROBE(dut.u_core.u_fbuf.str_valid)
        `PROBE(dut.u_core.stream_owner)
        `PROBE(dut.u_core.str_req)
        `PROBE(dut.u_core.str_pop)
        `PROBE(dut.u_core.str_flush)

        // correlation
        `PROBE(dut.u_core.u_corr.state_q)
        `PROBE(dut.u_core.u_corr.busy)
        `PROBE(dut.u_core.u_corr.done)
        `PROBE(dut.u_core.u_corr.req_valid_q)
        `PROBE(dut.u_core.u_corr.active_q)
        `PROBE(dut.u_core.u_corr.primed_q)
        `PROBE(dut.u_core.u_corr.str_req)
        `PROBE(dut.u_core.u_corr.str_pop)

        // interpolation
        `PROBE(dut.u_core.u_interp.request_active_q)
        `PROBE(dut.u_core.u_interp.request_open_q)
        `PROBE(dut.u_core.u_interp.walk_active_q)
        `PROBE(dut.u_core.u_interp.window_valid_q)
        `PROBE(dut.u_core.u_interp.leftover_q)
        `PROBE(dut.u_core.u_interp.issue_valid_q)
        `PROBE(dut.u_core.u_interp.blend_valid_q)
        `PROBE(dut.u_core.u_interp.out_valid_q)
        `PROBE(dut.u_core.u_interp.busy)
        `PROBE(dut.u_core.u_interp.str_req)
        `PROBE(dut.u_core.u_interp.str_pop)

        // accumulator
        `PROBE(dut.u_core.u_accum.busy_q)
        `PROBE(dut.u_core.u_accum.more_q)
        `PROBE(dut.u_core.u_accum.accepted_q)
        `PROBE(dut.u_core.u_accum.pix_ready)
        `PROBE(dut.u_core.u_accum.read_valid_q)
        `PROBE(dut.u_core.u_accum.mult_valid_q)
        `PROBE(dut.u_core.u_accum.data_valid_q)
        `PROBE(dut.u_core.u_accum.men_q)
        `PROBE(dut.u_core.u_accum.wen_q)
        `PROBE(dut.u_core.u_accum.write_last_q)
        `PROBE(dut.u_core.u_accum.done_q)
        `PROBE(dut.u_core.sum_owner)

        // solver
        `PROBE(dut.u_core.u_solver.state_q)
        `PROBE(dut.u_core.u_solver.busy)
        `PROBE(dut.u_core.u_solver.done)
        `PROBE(dut.u_core.u_solver.sum_men_q)
        `PROBE(dut.u_core.u_solver.sum_wen_q)
        `PROBE(dut.u_core.u_solver.coef_req_q)
        `PROBE(dut.u_core.u_solver.coef_we_q)
        `PROBE(dut.u_core.u_solver.reads_open_q)
        `PROBE(dut.u_core.u_solver.normalizing_q)

        // video out
        `PROBE(dut.u_core.u_vout.count_q)
        `PROBE(dut.u_core.u_vout.data_q)
        `PROBE(dut.u_core.u_vout.fv_q)
        `PROBE(dut.u_core.u_vout.lv_q)

        // SPI and registers
        `PROBE(dut.u_core.u_spi.cs_n_sync)
        `PROBE(dut.u_core.u_spi.armed_q)
        `PROBE(dut.u_core.u_spi.bit_count)
        `PROBE(dut.u_core.u_spi.read_frame_q)
        `PROBE(dut.u_core.u_spi.wr_toggle)
        `PROBE(dut.u_core.u_spi.rd_toggle)
        `PROBE(dut.u_core.u_spi.wr_toggle_seen)
        `PROBE(dut.u_core.u_spi.rd_toggle_seen)
        `PROBE(dut.u_core.u_spi.wr_valid)
        `PROBE(dut.u_core.u_spi.rd_valid)
        `PROBE(dut.u_core.u_spi.miso_en)
        `PROBE(dut.u_core.u_regs.learn_en_q)
        `PROBE(dut.u_core.u_regs.freeze_q)
        `PROBE(dut.u_core.u_regs.norm_en_q)
        `PROBE(dut.u_core.u_regs.soft_reset_q)
        `PROBE(dut.u_core.u_regs.bist_request_q)
        `PROBE(dut.u_core.u_regs.irq_en_q)
        `PROBE(dut.u_core.u_regs.status_q)
        `PROBE(dut.u_core.u_regs.irq_q)
        `PROBE(dut.u_core.u_regs.coef_req_q)
        `PROBE(dut.u_core.u_regs.coef_we_q)

        // sequencer
        `PROBE(dut.u_core.u_seq.state_q)
        `PROBE(dut.u_core.u_seq.for_bist_q)
        `PROBE(dut.u_core.u_seq.settle_q)
        `PROBE(dut.u_core.u_seq.clear_seen_q)
        `PROBE(dut.u_core.u_seq.nframes_q)
        `PROBE(dut.u_core.u_seq.band_q)
        `PROBE(dut.u_core.u_seq.band_count_q)
        `PROBE(dut.u_core.u_seq.phase_q)
        `PROBE(dut.u_core.u_seq.port_open)
        `PROBE(dut.u_core.u_seq.capture_req)
        `PROBE(dut.u_core.u_seq.capture_abort)
        `PROBE(dut.u_core.u_seq.coef_init)
        `PROBE(dut.u_core.u_seq.corr_start)
        `PROBE(dut.u_core.u_seq.corr_abort)
        `PROBE(dut.u_core.u_seq.accum_start)
        `PROBE(dut.u_core.u_seq.accum_abort)
        `PROBE(dut.u_core.u_seq.solve_start)
        `PROBE(dut.u_core.u_seq.norm_start)
        `PROBE(dut.u_core.u_seq.clear_start)
        `PROBE(dut.u_core.u_seq.solver_abort)
        `PROBE(dut.u_core.u_seq.bist_start)
        `PROBE(dut.u_core.u_seq.bist_taken)
        `PROBE(dut.u_core.u_seq.ev_decided)
        `PROBE(dut.u_core.u_seq.ev_solved)
        `PROBE(dut.u_core.u_seq.read_allow_q)
        `PROBE(dut.u_core.u_seq.write_grant_q)
        `PROBE(dut.u_core.u_seq.host_enable)

        // memory BIST and bank wrappers
        `PROBE(dut.u_core.u_bist.state_q)
        `PROBE(dut.u_core.u_bist.group_q)
        `PROBE(dut.u_core.u_bist.element_q)
        `PROBE(dut.u_core.u_bist.step_q)
        `PROBE(dut.u_core.u_bist.read_q)
        `PROBE(dut.u_core.u_bist.busy)
        `PROBE(dut.u_core.u_bist.done)
        `PROBE(dut.u_core.u_bist.pass_done)
        `PROBE(dut.u_core.u_bist.bist_cmp)
        `PROBE(dut.u_core.u_bist.bist_clear)
        `PROBE(dut.u_core.bank_fail)
`endif
    endtask

    // SAMPLING
    // Samples fall about a quarter period after each rising clk edge, when the gated clocks show their enables.
    task automatic sample_cycles(input string phase, input int cycles);
        phase_name = phase;
        repeat (cycles) begin
            @(posedge clk);
            #(SAMPLE_DELAY);
            sample_all();
        end
    endtask

    // REPORT
    function automatic void report();
        int    bad = 0;
        int    total = 0;
        string figures;

        foreach (order[i]) begin
            total += samples[order[i]];
            if ($test$plusargs("list_probes")) begin
                $display("PROBE %s", order[i]);
            end
            if (unknown[order[i]] > 0) begin
                bad++;
                $display("UNKNOWN %s: %0d of %0d samples, first at %0.3f us (%s)", order[i], unknown[order[i]],
                         samples[order[i]], first_seen[order[i]] / 1000.0, first_phase[order[i]]);
            end
        end
        foreach (flop_unknown[i]) begin
            $display("UNKNOWN %s", flop_unknown[i]);
        end
        figures = $sformatf("%0d probes, %0d samples, %0d core cycles in reset and %0d after release", order.size(),
                            total, RESET_SAMPLES, IDLE_CYCLES + 2 * SELECT_CYCLES);
`ifdef PYR_NETLIST
        figures = $sformatf("%s, %0d register cells (%0d bank read registers left out)", figures, flops_watched,
                            flops_skipped);
        if (flops_watched == 0) begin
            $display("RESET_X FAIL: no register cell found in the netlist");
            $error("no register cell found");
            return;
        end
`endif
        if (order.size() == 0) begin
            $display("RESET_X FAIL: no probe was sampled");
            $error("no probe was sampled");
        end else if (bad > 0 || flop_unknown.size() > 0) begin
            $display("RESET_X FAIL: %0d of %0d probes unknown%s", bad, order.size(), (flops_watched == 0) ? "" :
                     $sformatf(", %0d of %0d register cells unknown", flop_unknown.size(), flops_watched));
            $error("unknown control signals after reset");
        end else if (inputs_on_edge > 0) begin
            $display("RESET_X FAIL: bench timing: %0d input changes in the time step of a clk edge", inputs_on_edge);
            $error("input changed on a clk edge");
        end else begin
            $display("RESET_X PASS: %s", figures);
        end
    endfunction

    // SEQUENCE
    initial begin
        #(POWER_UP);
        rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        freeze = 1'b0;
        vin_data = '0;
        vin_fv = 1'b0;
        vin_lv = 1'b0;
        spi_cs_n = 1'b1;
        spi_sclk = 1'b0;
        spi_mosi = 1'b0;
        clocks_on = 1'b1;

        // The reset is judged too, over its last cycles.
        #(RESET_WIDTH - RESET_SAMPLES * CLK_PERIOD);
        sample_cycles("reset", RESET_SAMPLES);
        wait (clk === 1'b0);
        #(SAMPLE_DELAY);
        rst_n = 1'b1;

        #(RESET_TO_ACCESS);
        sample_cycles("idle", IDLE_CYCLES);

        // Chip select alone, without clocks, must drive spi_miso low and then release it.
        spi_cs_n = 1'b0;
        sample_cycles("select", SELECT_CYCLES);
        spi_cs_n = 1'b1;
        sample_cycles("deselect", SELECT_CYCLES);

        // The bound probes take the last sample only once this process waits.
        #(1.0);
        report();
        $finish;
    end

    initial begin
        #(200000.0);
        $display("RESET_X FAIL: watchdog after 200 us");
        $error("watchdog");
        $finish;
    end

endmodule
