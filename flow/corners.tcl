set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/full"}]

# CORNERS
# From the clock tree on, hold is repaired at the fast corner while setup is held at the slow one.
define_corners slow fast
foreach {corner stdcell io sram} {
    slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C
    fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C
} {
    foreach library [list $stdcell $io $sram] {
        read_liberty -corner $corner $platform/lib/$library.lib
    }
}

set_thread_count 4

# MODES AFTER THE TREE
# Repair and reports see the operating mode and the shift mode together, each at both corners, so that hold is also
# repaired on the tester inputs, whose flops shift mode clocks through the test multiplexers. The memory test mode
# shares the operating constraints. Scan enable is left free in operation too, and the banks get 0.1 ns more hold
# uncertainty, because their input hold at the slow corner leaves no margin for extraction.
proc read_modes {} {
    set ::clock_tree_built 1
    read_sdc -mode func constraints/func.sdc
    set_propagated_clock [all_clocks]
    unset_case_analysis [get_ports scan_en]
    set_clock_uncertainty -hold 0.15 [get_pins {*/u_macro/A_CLK */u_macro/A_BIST_CLK}]

    read_sdc -mode shift constraints/shift.sdc
    set_mode shift
    set_propagated_clock [all_clocks]
    foreach {scene stdcell io sram} {
        shift_slow sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C
        shift_fast sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C
    } {
        define_scene $scene -mode shift -liberty [list $stdcell $io $sram]
    }
    set_mode func
}

proc stop_flow {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}

# Worst and total negative slack of each check at each corner, one line a figure.
proc report_slacks {output prefix} {
    foreach corner [expr {[sta::find_scene shift_slow] eq "NULL" ? {slow fast} : {slow fast shift_slow shift_fast}}] {
        set scene [sta::find_scene $corner]
        foreach {check side} {setup max hold min} {
            set worst [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
            set total [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
            puts $output "${prefix}${check}_worst_slack_${corner}_ns [format %.3f $worst]"
            puts $output "${prefix}${check}_wns_${corner}_ns [format %.3f [expr {min($worst, 0.0)}]]"
            puts $output "${prefix}${check}_tns_${corner}_ns [format %.3f $total]"
        }
    }
}
