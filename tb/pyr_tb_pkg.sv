package pyr_tb_pkg;

    timeunit 1ns;
    timeprecision 1ps;

    // STUCK BIT INJECTION
    string       stuck_bank = "";        // part of the macro instance path, empty for none
    int          stuck_address = -1;     // one word, or -1 for every word
    int          stuck_bit = 0;
    bit          stuck_value = 1'b0;
    int unsigned stuck_serial = 0;       // bumped on every change so the models match again

    // The models judge the chip only once the first reset has acted, since netlist runs start from
    // random states.
    bit judging = 1'b0;

    // ERRORS
    int errors = 0;
    int errors_shown = 0;

    function automatic void fail(string text);
        errors++;
        if (errors_shown < 25) begin
            errors_shown++;
            $display("ERROR at %0.3f us: %s", $realtime / 1000.0, text);
        end
    endfunction

    function automatic void note(string text);
        $display("NOTE at %0.3f us: %s", $realtime / 1000.0, text);
    endfunction

    function automatic void inject_stuck(string bank, int address, int bit_index, bit value);
        stuck_bank = bank;
        stuck_address = address;
        stuck_bit = bit_index;
        stuck_value = value;
        stuck_serial++;
    endfunction

    function automatic void clear_stuck();
        stuck_bank = "";
        stuck_serial++;
    endfunction

    function automatic bit contains(string text, string part);
        if (part.len() == 0 || part.len() > text.len()) begin
            return 1'b0;
        end
        for (int start = 0; start + part.len() <= text.len(); start++) begin
            if (text.substr(start, start + part.len() - 1) == part) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

endpackage
