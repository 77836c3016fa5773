# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "skew budget: FAIL $message"
    exit 1
}

set def_file [setting BUDGET_DEF build/flow/place.def]
set out_file [setting BUDGET_OUT build/clock_report/skew_budget.tsv]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]
set clocks {clk vin_pclk spi_sclk vout_pclk_div}

set lef_files [lmap name {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    file join $platform lef $name.lef
}]
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C}
}
foreach path [concat $lef_files [list $def_file constraints/func.sdc constraints/shift.sdc]] {
    if {![file isfile $path]} {
        fail "missing input $path"
    }
}

# LAYOUT
# Both corners are read in one session as scenes of their own, each with its own libraries, so that setup is
# taken at the slow corner and hold at the fast one. The clocks stay ideal: the placed layout has no tree yet.
set_thread_count 4
foreach path $lef_files {
    read_lef $path
}
define_corners slow fast
foreach corner {slow fast} {
    foreach name [dict get $libraries $corner] {
        read_liberty -corner $corner [file join $platform lib $name.lib]
    }
}
read_def $def_file
source [file join $platform setRC.tcl]

# MARGINS
# Paths between two registers of one clock, banks left out, since a bank's own paths are set by its lead.
proc registers {clock} {
    set cells {}
    foreach cell [all_registers -cells -clock $clock] {
        if {![string match RM_* [get_property $cell ref_name]]} {
            lappend cells $cell
        }
    }
    return $cells
}

proc worst {kind corner clock} {
    set cells [registers $clock]
    if {![llength $cells]} {
        fail "no registers on $clock"
    }
    set paths [find_timing_paths -from $cells -to $cells -path_delay $kind -corner $corner -group_path_count 1]
    if {![llength $paths]} {
        fail "no $kind path between registers of $clock"
    }
    return [list [get_property [lindex $paths 0] slack] [llength $cells]]
}

set rows {}
foreach mode {func shift} {
    read_sdc constraints/$mode.sdc
    estimate_parasitics -placement
    foreach clock [expr {$mode eq "func" ? $clocks : {clk}}] {
        lassign [worst max slow $clock] setup count
        lassign [worst min fast $clock] hold
        lappend rows [list $mode $clock $count $setup $hold]
    }
}

# TABLE
file mkdir [file dirname $out_file]
set output [open $out_file w]
puts $output "mode\tclock\tregisters\tsetup_slack_slow_ns\thold_slack_fast_ns"
foreach row $rows {
    lassign $row mode clock count setup hold
    set line [format "%s\t%s\t%d\t%.3f\t%.3f" $mode $clock $count $setup $hold]
    puts $output $line
    puts $line
}
close $output
puts "skew budget: table $out_file"
