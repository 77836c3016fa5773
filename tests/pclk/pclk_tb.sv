module pclk_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // PINS
    logic [13:0] vin_data = '0;
    logic        vin_pclk;
    logic        vin_fv = 1'b0;
    logic        vin_lv = 1'b0;
    wire  [13:0] vout_data;
    wire         vout_pclk;
    wire         vout_fv;
    wire         vout_lv;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;
    logic        clk;
    logic        rst_n;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    wire         irq;
    logic        freeze = 1'b0;

    pullup (spi_miso);

    pyr_chip dut (.*);

    // REGISTERS
    localparam bit [6:0] REG_CTRL = 7'h01;
    localparam bit [6:0] REG_STATUS = 7'h02;
    localparam bit [6:0] REG_IRQ_EN = 7'h03;
    localparam bit [6:0] REG_STATE = 7'h04;
    localparam bit [6:0] REG_BIST_STATUS = 7'h18;
    localparam bit [6:0] REG_BIST_MAP = 7'h19;

    localparam logic [15:0] CTRL_DEFAULT = 16'h0005;
    localparam logic [15:0] CTRL_VIDEO = 16'h0004;       // learning off
    localparam logic [15:0] CTRL_SOFT_RESET = 16'h0100;
    localparam logic [15:0] CTRL_BIST_START = 16'h0200;
    localparam logic [15:0] BIST_DONE = 16'h0004;
    localparam logic [15:0] ERROR_BITS = 16'h0018;       // fifo_overflow, frame_error
    localparam int          PHASE_INIT = 0;
    localparam int          PHASE_BIST = 8;

    // TIMING
    localparam real CLK_PERIOD = real'(4 * longint'($floor(`PYR_CORE_PERIOD_NS * 250.0 + 0.5))) / 1000.0;
    localparam real EDGE_CLEAR = 0.001;
    localparam real SPI_HALF = 50.0;
    localparam real SPI_GAP = 1000.0;
    localparam real RESET_TO_SPI = 100.0;
    localparam real DRIVE_DELAY = 10.0;
    localparam real STOP_TIME = 50000.0;
    localparam real DRAIN_TIME = 20000.0;
    localparam real CASE_LIMIT = 60.0e6;

    // FRAMES
    localparam int WIDTH = 160;
    localparam int HEIGHT = 120;
    localparam int PIXELS = WIDTH * HEIGHT;
    localparam int FRAME_LEAD = 2;
    localparam int LINE_BLANK = 8;
    localparam int FRAME_BLANK = 16;

    // Learning stays off, so the coefficients keep their initial g = 1, o = 0 and every pixel leaves as it came.
    // The frame term gives each frame a first pixel of its own, by which the monitor names it.
    function automatic logic [13:0] pixel_value(int frame, int row, int column);
        return 14'((frame * 1031 + row * WIDTH + column) % 16384);
    endfunction

    // FAILURES AND WATCHDOG
    int    errors = 0;
    string first_failure = "";
    string case_name = "";
    string waiting_for = "";
    real   watch_until = 0.0;

    function automatic void fail(string text);
        errors++;
        if (errors == 1) begin
            first_failure = text;
        end
        if (errors <= 20) begin
            $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
        end
    endfunction

    function automatic void check(bit ok, string text);
        if (!ok) begin
            fail(text);
        end
    endfunction

    function automatic void watch(string what, real limit);
        waiting_for = what;
        watch_until = $realtime + limit;
    endfunction

    initial begin
        forever begin
            #(10000.0);
            if ($realtime > watch_until) begin
                fail($sformatf("watchdog at %0.3f ms: still waiting for %s", $realtime / 1.0e6, waiting_for));
                verdict("");
            end
        end
    end

    // CLOCKS
    real pclk_period = 50.0;
    bit  pclk_run = 1'b1;
    bit  pclk_parked = 1'b0;

    // The core clock starts 1 ps late and its period is rounded to 4 ps, so its edges fall on odd picoseconds
    // and every input change on an even one. No input then shares a time step with a clk edge, and no result
    // depends on the order in which the simulator runs the bench and the clocked logic.
    initial begin
        clk = 1'b0;
        #(EDGE_CLEAR);
        forever begin
            #(CLK_PERIOD / 2.0);
            clk = ~clk;
        end
    end

    // The pixel clock parks low once the high phase under way has ended.
    /* verilator lint_off ZERODLY */
    initial begin
        vin_pclk = 1'b0;
        forever begin
            if (!pclk_run) begin
                pclk_parked = 1'b1;
                wait (pclk_run);
                pclk_parked = 1'b0;
            end
            #(pclk_period / 2.0);
            vin_pclk = 1'b1;
            #(pclk_period / 2.0);
            vin_pclk = 1'b0;
        end
    end
    /* verilator lint_on ZERODLY */

    task automatic stop_pclk();
        pclk_run = 1'b0;
        wait (pclk_parked);
    endtask

    // INPUT TIMING
    function automatic longint picoseconds(real time_ns);
        return longint'($floor(time_ns * 1000.0 + 0.5));
    endfunction

    function automatic bit on_clk_edge(real time_ns);
        longint offset;
        offset = picoseconds(time_ns) - picoseconds(EDGE_CLEAR);
        return offset > 0 && offset % picoseconds(CLK_PERIOD / 2.0) == 0;
    endfunction

    always @(rst_n or freeze or test_mode or scan_en or spi_sclk or spi_cs_n or spi_mosi or vin_pclk or vin_fv
             or vin_lv or vin_data) begin
        if (on_clk_edge($realtime)) begin
            fail("bench timing: an input changed in the time step of a clk edge");
        end
    end

    // SPI HOST
    task automatic spi_frame(input logic [31:0] pattern, input int clocks, output logic [15:0] received);
        received = '0;
        spi_cs_n = 1'b0;
        for (int i = 0; i < clocks; i++) begin
            spi_mosi = pattern[31 - i];
            #(SPI_HALF);
            spi_sclk = 1'b1;
            if (clocks == 32 && i >= 16) begin
                received = {received[14:0], spi_miso};
            end
            #(SPI_HALF);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(SPI_GAP);
    endtask

    task automatic reg_write(input bit [6:0] address, input logic [15:0] value);
        logic [15:0] ignored;
        spi_frame({1'b0, address, value, 8'h00}, 24, ignored);
    endtask

    logic [15:0] flags_seen = '0;                         // error bits of STATUS read in the case

    task automatic reg_read(input bit [6:0] address, output logic [15:0] value);
        spi_frame({1'b1, address, 24'h000000}, 32, value);
        if (address == REG_STATUS) begin
            flags_seen |= value & ERROR_BITS;
        end
    endtask

    task automatic reg_expect(input bit [6:0] address, input logic [15:0] expected, input string what);
        logic [15:0] value;
        reg_read(address, value);
        check(value === expected, $sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, value,
                                            expected));
    endtask

    // CAMERA
    int next_frame = 0;
    int sent [$];                                         // frames sent that have not started at the output
    int current_row = -1;

    task automatic pixel_clock();
        @(posedge vin_pclk);
        #(DRIVE_DELAY);
    endtask

    task automatic blank(input int edges);
        vin_fv = 1'b0;
        vin_lv = 1'b0;
        vin_data = '0;
        repeat (edges) begin
            pixel_clock();
        end
    endtask

    // A frame ends with vin_fv and vin_lv falling together after the last pixel, the shortest end the
    // interface allows. The task returns just after the edge that takes the last pixel.
    task automatic send_frame(output int frame);
        frame = next_frame++;
        sent.push_back(frame);
        vin_fv = 1'b1;
        repeat (FRAME_LEAD) begin
            pixel_clock();
        end
        for (int row = 0; row < HEIGHT; row++) begin
            current_row = row;
            for (int column = 0; column < WIDTH; column++) begin
                vin_lv = 1'b1;
                vin_data = pixel_value(frame, row, column);
                pixel_clock();
            end
            vin_lv = 1'b0;
            vin_data = '0;
            if (row < HEIGHT - 1) begin
                repeat (LINE_BLANK) begin
                    pixel_clock();
                end
            end
        end
        vin_fv = 1'b0;
        current_row = -1;
    endtask

    // VIDEO OUTPUT MONITOR
    // Each stretch of vout_fv high becomes a record. Its first pixel names the frame, found among those
    // sent, and every later pixel must follow that frame's pattern in row order.
    typedef struct {
        int  frame;                                       // -1 when the first pixel starts no frame sent
        int  pixels;
        int  wrong;
        bit  framing;                                     // vout_fv out of step with the pixels
        real ended;
    } record_t;

    record_t done [$];
    record_t current;
    bit      monitoring = 1'b0;
    bit      in_frame = 1'b0;
    int      stray = 0;                                   // pixels or data outside a frame, unknown slots

    function automatic int match(logic [13:0] value);
        int frame;
        for (int i = 0; i < sent.size(); i++) begin
            if (pixel_value(sent[i], 0, 0) == value) begin
                frame = sent[i];
                repeat (i + 1) begin
                    void'(sent.pop_front());
                end
                return frame;
            end
        end
        return -1;
    endfunction

    function automatic void close_record();
        current.ended = $realtime;
        done.push_back(current);
        in_frame = 1'b0;
    endfunction

    function automatic void check_slot();
        int index;

        if ($isunknown({vout_fv, vout_lv, vout_data})) begin
            stray++;
            return;
        end
        if (!vout_fv && in_frame) begin
            close_record();
        end
        if (vout_fv && !in_frame) begin
            in_frame = 1'b1;
            current = '{-1, 0, 0, !vout_lv, 0.0};
        end
        if (!vout_lv) begin
            if (vout_data != '0) begin
                stray++;
            end
            if (in_frame && current.pixels >= PIXELS) begin
                current.framing = 1'b1;
            end
            return;
        end
        if (!in_frame) begin
            stray++;
            return;
        end
        index = current.pixels;
        if (index == 0) begin
            current.frame = match(vout_data);
        end
        if (index >= PIXELS) begin
            current.framing = 1'b1;
        end else if (current.frame < 0 || vout_data != pixel_value(current.frame, index / WIDTH, index % WIDTH)) begin
            current.wrong++;
        end
        current.pixels++;
    endfunction

    // The host samples in the second half of each slot.
    always @(negedge vout_pclk) begin
        if (monitoring && rst_n === 1'b1) begin
            check_slot();
        end
    end

    always @(negedge rst_n) begin
        if (in_frame) begin
            close_record();
        end
    end

    function automatic int find(int frame);
        foreach (done[i]) begin
            if (done[i].frame == frame) begin
                return i;
            end
        end
        return -1;
    endfunction

    // A frame counts as dropped only if nothing else left the chip outside the whole frames.
    function automatic string outcome(int frame);
        int index;
        bit clean;

        index = find(frame);
        if (index >= 0) begin
            clean = done[index].pixels == PIXELS && done[index].wrong == 0 && !done[index].framing;
            return clean ? "whole" : "partial";
        end
        if (in_frame && current.frame == frame) begin
            return "open";
        end
        clean = (stray == 0) && !(in_frame && current.frame < 0);
        foreach (done[i]) begin
            clean &= (done[i].frame >= 0);
        end
        return clean ? "dropped" : "partial";
    endfunction

    // CASES
    int cases = 0;

    task automatic begin_case(input string what);
        case_name = what;
        watch({"the end of the case ", what}, CASE_LIMIT);
        done.delete();
        sent.delete();
        stray = 0;
        flags_seen = '0;
        cases++;
    endtask

    // Gives the camera its vertical blanking and lets the output finish the last frame, then reads STATUS and
    // clears its error bits for the next case.
    task automatic settle(output logic [15:0] flags);
        real         deadline;
        logic [15:0] value;

        blank(FRAME_BLANK);
        deadline = $realtime + DRAIN_TIME;
        while (in_frame && $realtime < deadline) begin
            #(100.0);
        end
        #(2000.0);
        reg_read(REG_STATUS, value);
        flags = flags_seen | (value & ERROR_BITS);
        if (flags != '0) begin
            reg_write(REG_STATUS, flags);
        end
    endtask

    function automatic string pad(string text, int width);
        string result;
        result = text;
        while (result.len() < width) begin
            result = {result, " "};
        end
        return result;
    endfunction

    function automatic void report(string kind, string setting, string result, logic [15:0] flags);
        $display("CASE %s %s %s STATUS errors 0x%04h", pad(kind, 17), pad(setting, 12), pad(result, 72), flags);
    endfunction

    // RESET, SOFT RESET AND BIST
    task automatic wait_ready(input string what);
        logic [15:0] value;
        for (int attempt = 0; attempt < 100; attempt++) begin
            reg_read(REG_STATE, value);
            if (!value[14] && value[3:0] != 4'(PHASE_INIT) && value[3:0] != 4'(PHASE_BIST)) begin
                return;
            end
        end
        fail($sformatf("%s: stores still initializing (STATE 0x%04h)", what, value));
    endtask

    task automatic start_chip();
        watch("the chip to start", 1.0e6);
        // Chip select falls before the first reset and rises during it, so the slave leaves a known state.
        spi_cs_n = 1'b0;
        rst_n = 1'b1;
        #(100.0);
        rst_n = 1'b0;
        #(20.0);
        spi_cs_n = 1'b1;
        #(480.0);
        rst_n = 1'b1;
        #(RESET_TO_SPI);
        wait_ready("start");
        reg_write(REG_CTRL, CTRL_VIDEO);
        monitoring = 1'b1;
    endtask

    // BIST start and end as in the memory test procedure of the integration notes.
    real irq_rise = 0.0;

    task automatic bist_start(input string what);
        logic [15:0] value;
        reg_write(REG_IRQ_EN, BIST_DONE);
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_BIST_START);
        reg_read(REG_CTRL, value);
        check(value[9], $sformatf("%s: CTRL reads 0x%04h after the BIST start", what, value));
    endtask

    task automatic bist_taken(input string what);
        logic [15:0] value;
        for (int attempt = 0; attempt < 20; attempt++) begin
            reg_read(REG_STATE, value);
            if (value[3:0] == 4'(PHASE_BIST)) begin
                break;
            end
        end
        check(value[3:0] == 4'(PHASE_BIST), $sformatf("%s: STATE 0x%04h, the BIST was not taken", what, value));
        reg_expect(REG_BIST_STATUS, 16'h0004, {what, ", BIST busy"});
    endtask

    task automatic bist_end(input string what, output bit passed);
        logic [15:0] value;
        logic [15:0] map;

        watch({"irq at the end of the BIST, ", what}, 1.0e6);
        wait (irq === 1'b1);
        irq_rise = $realtime;
        // irq rises on a clk edge, so the host waits 1 ps before it drives the port.
        #(EDGE_CLEAR);
        watch({"the end of the case ", case_name}, CASE_LIMIT);
        reg_read(REG_BIST_STATUS, value);
        reg_read(REG_BIST_MAP, map);
        passed = (value === 16'h0001 && map === 16'h0000);
        check(passed, $sformatf("%s: BIST_STATUS 0x%04h, BIST_MAP 0x%04h", what, value, map));
        reg_read(REG_STATUS, value);
        check((value & ~ERROR_BITS) === BIST_DONE, $sformatf("%s: STATUS 0x%04h after the BIST", what, value));
        reg_write(REG_STATUS, BIST_DONE);
        check(irq === 1'b0, $sformatf("%s: irq stays high after bist_done was cleared", what));
        wait_ready({what, ", after the BIST"});
        reg_expect(REG_CTRL, CTRL_DEFAULT, {what, ", start bit after the BIST"});
        reg_write(REG_CTRL, CTRL_VIDEO);
    endtask

    task automatic bist_finish(input string what, output bit passed);
        bist_taken(what);
        bist_end(what, passed);
    endtask

    // BASELINE
    task automatic run_baseline();
        int          frame;
        logic [15:0] flags;
        string       result;

        begin_case("baseline");
        blank(8);
        send_frame(frame);
        settle(flags);
        result = outcome(frame);
        report("baseline", "pclk 50 ns", {"frame ", result}, flags);
        check(result == "whole" && flags == '0, $sformatf("baseline: frame %s, STATUS errors 0x%04h", result, flags));
    endtask

    // RESTART AFTER AN EVENT
    localparam int SOFT_RESET = 0;
    localparam int CHIP_RESET = 1;
    localparam int BIST_IDLE = 2;
    localparam int BIST_LATE_STOP = 3;
    localparam int BIST_FRAME_IN_TEST = 4;
    localparam int EVENTS = 5;
    localparam int LEADS [6] = '{0, 1, 2, 3, 4, 6};

    string event_names [EVENTS] = '{"soft reset", "rst_n", "BIST", "BIST stop in test", "BIST frame in test"};
    string dropped_leads [EVENTS] = '{"", "", "", "", ""};

    task automatic restart_case(input int kind, input int lead);
        int          during;
        int          first;
        int          second;
        logic [15:0] flags;
        bit          passed;
        string       what;
        string       result;
        string       after;

        what = $sformatf("%s, k = %0d", event_names[kind], lead);
        begin_case(what);
        blank(4);
        stop_pclk();
        case (kind)
            SOFT_RESET: begin
                reg_write(REG_CTRL, CTRL_VIDEO | CTRL_SOFT_RESET);
                wait_ready(what);
                reg_expect(REG_CTRL, CTRL_VIDEO, {what, ", CTRL kept"});
            end
            CHIP_RESET: begin
                rst_n = 1'b0;
                #(500.0);
                rst_n = 1'b1;
                #(RESET_TO_SPI);
                wait_ready(what);
                reg_write(REG_CTRL, CTRL_VIDEO);
            end
            BIST_IDLE: begin
                bist_start(what);
                bist_finish(what, passed);
            end
            BIST_LATE_STOP: begin
                // The pixel clock runs on until the closed port has reached the pixel side.
                pclk_run = 1'b1;
                bist_start(what);
                #(5000.0);
                stop_pclk();
                bist_finish(what, passed);
            end
            BIST_FRAME_IN_TEST: begin
                // The pixel side has not seen the port close, since its clock stopped before the start, and a
                // frame that the camera starts during the test must still be dropped.
                bist_start(what);
                bist_taken(what);
                pclk_run = 1'b1;
                blank(lead);
                fork
                    send_frame(during);
                    bist_end(what, passed);
                join
                blank(FRAME_BLANK);
            end
        endcase

        pclk_run = 1'b1;
        blank(lead);
        send_frame(first);
        blank(FRAME_BLANK);
        send_frame(second);
        settle(flags);

        result = outcome(first);
        after = outcome(second);
        if (kind == BIST_FRAME_IN_TEST) begin
            report(event_names[kind], $sformatf("k = %0d", lead), {"frame in the test ", outcome(during),
                   ", first frame ", result, ", second frame ", after}, flags);
            check(outcome(during) == "dropped", {what, ": frame started during the test ", outcome(during)});
        end else begin
            report(event_names[kind], $sformatf("k = %0d", lead), {"first frame ", result, ", second frame ",
                   after}, flags);
        end
        if (result == "dropped") begin
            dropped_leads[kind] = {dropped_leads[kind], (dropped_leads[kind] == "") ? "k = " : ",",
                                   $sformatf("%0d", lead)};
        end
        check(lead < 3 || result == "whole", {what, ": first frame ", result, " after three edges with vin_fv low"});
        check(result == "whole" || result == "dropped", {what, ": first frame ", result});
        check(after == "whole", {what, ": second frame ", after});
        check(flags == '0, $sformatf("%s: STATUS errors 0x%04h", what, flags));
    endtask

    // PIXEL CLOCK STOPPED AFTER A FRAME
    string late_edges = "";

    task automatic stop_case(input int edges);
        int          first;
        int          second;
        logic [15:0] flags;
        string       what;
        string       result;
        string       after;
        bit          fell;

        what = $sformatf("stop after n = %0d edges", edges);
        begin_case(what);
        blank(4);
        send_frame(first);
        repeat (edges) begin
            pixel_clock();
        end
        stop_pclk();
        #(STOP_TIME);
        fell = (outcome(first) == "whole");
        pclk_run = 1'b1;
        blank(4);
        send_frame(second);
        settle(flags);

        result = outcome(first);
        if (result == "whole" && !fell) begin
            result = "whole, late";
            late_edges = {late_edges, (late_edges == "") ? "" : ",", $sformatf("%0d", edges)};
        end
        after = outcome(second);
        report("stop", $sformatf("n = %0d", edges), {"frame ", result, fell ? ", vout_fv fell while stopped" :
               ", vout_fv high while stopped", ", next frame ", after}, flags);
        check(edges < 2 || fell, {what, ": the frame did not end while vin_pclk was stopped"});
        check(result == "whole" || result == "whole, late", {what, ": frame ", result});
        check(after == "whole", {what, ": next frame ", after});
        check(flags == '0, $sformatf("%s: STATUS errors 0x%04h", what, flags));
    endtask

    // BIST REQUESTED DURING A FRAME
    task automatic bist_case(input real period);
        int          first;
        int          second;
        logic [15:0] flags;
        logic [15:0] value;
        bit          passed;
        bit          fell;
        string       what;
        string       result;
        string       after;

        what = $sformatf("BIST in a frame at %0.0f ns", period);
        begin_case(what);
        pclk_period = period;
        blank(8);
        fork
            send_frame(first);
            begin
                wait (current_row >= HEIGHT / 2);
                bist_start(what);
                reg_read(REG_STATE, value);
                check(current_row < 0 || value[3:0] != 4'(PHASE_BIST), {what, ": BIST taken in mid-frame"});
            end
        join
        bist_finish(what, passed);
        result = outcome(first);
        fell = (find(first) >= 0 && done[find(first)].ended < irq_rise);
        blank(8);
        send_frame(second);
        settle(flags);

        after = outcome(second);
        report("BIST in frame", $sformatf("pclk %0.0f ns", period), {"frame before ", result,
               fell ? ", vout_fv fell before irq" : "", passed ? ", BIST pass" : ", BIST fail", ", frame after ",
               after}, flags);
        check(result == "whole" && fell, {what, ": frame before the BIST ", result,
                                          fell ? "" : ", vout_fv high at irq"});
        check(after == "whole", {what, ": frame after the BIST ", after});
        check(flags == '0, $sformatf("%s: STATUS errors 0x%04h", what, flags));
    endtask

    // RUN
    localparam real PERIODS [4] = '{50.0, 200.0, 400.0, 1000.0};

    initial begin
        string summary;

        start_chip();
        run_baseline();
        for (int kind = 0; kind < EVENTS; kind++) begin
            foreach (LEADS[i]) begin
                restart_case(kind, LEADS[i]);
            end
        end
        for (int edges = 0; edges < 4; edges++) begin
            stop_case(edges);
        end
        foreach (PERIODS[i]) begin
            bist_case(PERIODS[i]);
        end

        summary = $sformatf("%0d cases; first frame dropped after", cases);
        for (int kind = 0; kind < EVENTS; kind++) begin
            summary = {summary, (kind == 0) ? " " : ", ", event_names[kind], " for ",
                       (dropped_leads[kind] == "") ? "no k" : dropped_leads[kind]};
        end
        summary = {summary, "; frame end only after the restart for n = ", (late_edges == "") ? "none" : late_edges,
                   "; BIST in a frame at 50 to 1000 ns whole before and after; ",
                   $sformatf("%0.1f ms simulated", $realtime / 1.0e6)};
        verdict(summary);
    end

    function automatic void verdict(string summary);
        if (errors == 0) begin
            $display("PCLK PASS: %s", summary);
        end else begin
            $display("PCLK FAIL: %s (%0d errors)", first_failure, errors);
            $error("pixel clock check failed");
        end
        $finish;
    endfunction

endmodule
