// March C- memory BIST over two groups of six banks.
module pyr_bist (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start,          // pulse
    output logic        busy,
    output logic        done,           // pulse
    output logic        pass_done,      // level: a test has finished since reset
    output logic        fail,
    output logic [11:0] fail_map,
    output logic [3:0]  first_bank,
    output logic        first_valid,

    // BANK BIST PINS, shared by every bank but the enable
    output logic [11:0] bist_en,
    output logic        bist_men,
    output logic        bist_wen,
    output logic [10:0] bist_addr,
    output logic        bist_data,
    output logic        bist_cmp,
    output logic        bist_expect,
    output logic        bist_clear,
    input  logic [11:0] bank_fail
);

    // BANK GROUPS
    // Group 0 is C0, C2, C4, F0, F2 and S0, group 1 the other six banks.
    localparam logic [11:0] GROUP0_MASK = 12'b0100_1011_0101;
    localparam logic [11:0] GROUP1_MASK = 12'b1011_0100_1010;

    localparam logic [10:0] LAST_ADDR = 11'd2047;

    // STATES
    // The start cycle and TAIL2 are the idle cycles before an enable change,
    // ENABLE, SWITCH and FINISH the idle cycles after it. The sticky bits
    // are cleared in ENABLE and SWITCH, once the previous group has been read.
    typedef enum logic [2:0] {
        IDLE,
        ENABLE,
        RUN,
        TAIL1,
        TAIL2,
        SWITCH,
        FINISH
    } state_t;

    state_t      state_q;
    state_t      state_next;
    logic        group_q;
    logic [2:0]  element_q;         // March element 0 to 5
    logic        step_q;            // second operation of a read-write element
    logic [10:0] addr_q;

    // MARCH SEQUENCE
    // Elements: up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0.
    logic        two_steps;
    logic        descending;
    logic        word_done;
    logic        last_word;
    logic        group_done;
    logic [2:0]  element_next;
    logic        step_next;
    logic [10:0] addr_next;
    logic        wen_next;
    logic        data_next;

    assign two_steps = (element_q != 3'd0) && (element_q != 3'd5);
    assign descending = (element_q == 3'd3) || (element_q == 3'd4);
    assign word_done = !two_steps || step_q;
    assign last_word = descending ? (addr_q == 11'd0) : (addr_q == LAST_ADDR);
    assign group_done = word_done && last_word && (element_q == 3'd5);

    always_comb begin
        element_next = element_q;
        step_next = 1'b0;
        addr_next = addr_q;

        if (state_q != RUN) begin
            element_next = 3'd0;
            addr_next = 11'd0;
        end else if (!word_done) begin
            step_next = 1'b1;
        end else if (!last_word) begin
            addr_next = descending ? (addr_q - 11'd1) : (addr_q + 11'd1);
        end else begin
            element_next = element_q + 3'd1;
            addr_next = ((element_q == 3'd2) || (element_q == 3'd3)) ? LAST_ADDR : 11'd0;
        end
    end

    // Writes of 1 happen in elements 1 and 3, reads expect 1 in elements
    // 2 and 4. For a read the data pin carries the expected value.
    always_comb begin
        wen_next = (element_next == 3'd0) || step_next;
        if (step_next) begin
            data_next = (element_next == 3'd1) || (element_next == 3'd3);
        end else begin
            data_next = (element_next == 3'd2) || (element_next == 3'd4);
        end
    end

    // NEXT STATE
    always_comb begin
        state_next = state_q;
        case (state_q)
            IDLE: begin
                if (start) begin
                    state_next = ENABLE;
                end
            end
            ENABLE: state_next = RUN;
            RUN: begin
                if (group_done) begin
                    state_next = TAIL1;
                end
            end
            TAIL1:  state_next = TAIL2;
            TAIL2:  state_next = group_q ? FINISH : SWITCH;
            SWITCH: state_next = RUN;
            FINISH: state_next = IDLE;
            default: state_next = IDLE;
        endcase
    end

    // SEQUENCER AND BANK PINS
    logic run_next;

    assign run_next = (state_next == RUN);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            group_q <= 1'b0;
            element_q <= '0;
            step_q <= 1'b0;
            addr_q <= '0;
            bist_en <= '0;
            bist_men <= 1'b0;
            bist_wen <= 1'b0;
            bist_data <= 1'b0;
            bist_clear <= 1'b0;
        end else begin
            state_q <= state_next;
            element_q <= element_next;
            step_q <= step_next;
            addr_q <= addr_next;

            if (state_q == IDLE) begin
                group_q <= 1'b0;
            end else if (state_q == SWITCH) begin
                group_q <= 1'b1;
            end

            case (state_next)
                ENABLE:              bist_en <= GROUP0_MASK;
                SWITCH:              bist_en <= GROUP1_MASK;
                IDLE, FINISH:        bist_en <= '0;
                default: ;
            endcase

            bist_men <= run_next;
            bist_wen <= run_next && wen_next;
            bist_data <= run_next && data_next;
            bist_clear <= (state_next == ENABLE) || (state_next == SWITCH);
        end
    end

    assign bist_addr = addr_q;

    // COMPARE PIPELINE
    // A read issued in cycle t is compared by the banks in cycle t + 2.
    logic read_q;
    logic read_expect_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_q <= 1'b0;
            read_expect_q <= 1'b0;
            bist_cmp <= 1'b0;
            bist_expect <= 1'b0;
        end else begin
            read_q <= bist_men && !bist_wen;
            read_expect_q <= bist_data;
            bist_cmp <= read_q;
            bist_expect <= read_expect_q;
        end
    end

    // RESULTS
    // bist_cmp reaches every bank, so the banks outside the running group
    // compare stale data. Their bits are masked here and cleared at the
    // next group start.
    logic        watch;
    logic [11:0] group_fail;
    logic [3:0]  lowest_fail;

    always_comb begin
        case (state_q)
            RUN, TAIL1, TAIL2, SWITCH, FINISH: watch = 1'b1;
            default:                           watch = 1'b0;
        endcase
    end

    assign group_fail = bank_fail & (group_q ? GROUP1_MASK : GROUP0_MASK);

    always_comb begin
        lowest_fail = 4'd0;
        for (int i = 11; i >= 0; i--) begin
            if (group_fail[i]) begin
                lowest_fail = 4'(i);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            done <= 1'b0;
            pass_done <= 1'b0;
            fail_map <= '0;
            first_bank <= '0;
            first_valid <= 1'b0;
        end else begin
            busy <= (state_next != IDLE);
            done <= (state_q == FINISH);

            if ((state_q == IDLE) && start) begin
                pass_done <= 1'b0;
                fail_map <= '0;
                first_bank <= '0;
                first_valid <= 1'b0;
            end else if (watch) begin
                fail_map <= fail_map | group_fail;
                if (!first_valid && (group_fail != 12'd0)) begin
                    first_bank <= lowest_fail;
                    first_valid <= 1'b1;
                end
            end

            if (state_q == FINISH) begin
                pass_done <= 1'b1;
            end
        end
    end

    assign fail = |fail_map;

endmodule
