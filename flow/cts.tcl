source flow/corners.tcl
read_db $build/stitch.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# BANKS OFF THE TREE
# The banks are clocked ahead of their registers, which the tree builder can't do from pin latencies. Their clock
# pins are taken off the net now and hung on earlier taps of the finished tree.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        lappend banks $inst
    }
}
if {[llength $banks] != 12} {
    stop_flow "found [llength $banks] banks, expected 12"
}

# TREES
# The kit's fanout limit of 8 holds on clock nets too, so no cluster is larger.
clock_tree_synthesis -sink_clustering_size 8 -max_skew 0.25
estimate_parasitics -placement

# BANK TAPS
proc arrival {pin} {
    return [expr {[sta::Pin_arrival [get_pins $pin] rise max] * 1e9}]
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# Taps are the outputs of the free-running core clock tree, reached from the pad through buffers and an even count
# of inverters alone, so that neither a clock gate nor a test multiplexer lies between a bank and the pad.
set clock_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set taps {}
set front [list $clock_net 0]
while {[llength $front]} {
    set next {}
    foreach {net inverted} $front {
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} $master]} {
                continue
            }
            set output [[$iterm getInst] findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
            set parity [expr {$inverted ^ [string match *inv* $master]}]
            if {!$parity} {
                lappend taps $output
            }
            lappend next [$output getNet] $parity
        }
    }
    set front $next
}
set tap_arrival {}
foreach tap $taps {
    dict set tap_arrival $tap [arrival [iterm_name $tap]]
}

set clock_offset 0.8
set buffer_master [$db findMaster sg13g2_buf_16]
set bank_rows {}
foreach bank $banks {
    set clock_pin [$bank findITerm A_CLK]
    lassign [iterm_xy $clock_pin] pin_x pin_y

    # Registers within 300 um of the clock pin set the bank's aim.
    set latencies {}
    foreach tap $taps {
        foreach iterm [[$tap getNet] getITerms] {
            if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE" &&
                [[$iterm getInst] findITerm CLK] eq $iterm} {
                lassign [iterm_xy $iterm] x y
                if {abs($x - $pin_x) + abs($y - $pin_y) < 300.0} {
                    lappend latencies [arrival [iterm_name $iterm]]
                }
            }
        }
    }
    if {![llength $latencies]} {
        stop_flow "no registers near [$bank getName]"
    }
    set register_latency [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set aim [expr {$register_latency - $clock_offset}]

    # The bank buffer stands beside its tap and drives the long wire to the pin, so that the branch delay hardly
    # depends on the distance. The tap is chosen again once the branch has been timed.
    set name "u_bank_clock_[regsub -all {\W} [$bank getName] _]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setPlacementStatus PLACED
    set bank_net [odb::dbNet_create $block "${name}_net"]
    $bank_net setSigType CLOCK
    [$buffer findITerm X] connect $bank_net
    $clock_pin connect $bank_net

    # Near taps are tried first, to keep the branch wire short.
    set branch_delay 0.2
    set chosen NULL
    set kept NULL
    foreach radius {200.0 350.0 500.0 700.0 1000.0 1400.0} {
        for {set round 0} {$round < 3} {incr round} {
            set best NULL
            foreach tap $taps {
                lassign [iterm_xy $tap] x y
                if {abs($x - $pin_x) + abs($y - $pin_y) > $radius} {
                    continue
                }
                set miss [expr {abs([dict get $tap_arrival $tap] + $branch_delay - $aim)}]
                if {$best eq "NULL" || $miss < $best_miss} {
                    set best $tap
                    set best_miss $miss
                }
            }
            if {$best eq "NULL" || $best eq $chosen} {
                break
            }
            if {$chosen ne "NULL"} {
                [$buffer findITerm A] disconnect
            }
            [$buffer findITerm A] connect [$best getNet]
            $buffer setLocation {*}[[$best getInst] getLocation]
            set chosen $best
            estimate_parasitics -placement
            set bank_latency [arrival [iterm_name $clock_pin]]
            set branch_delay [expr {$bank_latency - [dict get $tap_arrival $chosen]}]
            if {$kept eq "NULL" || abs($bank_latency - $aim) < $kept_miss} {
                set kept $chosen
                set kept_miss [expr {abs($bank_latency - $aim)}]
            }
        }
        if {$kept ne "NULL" && $kept_miss < 0.08} {
            break
        }
    }
    if {$kept eq "NULL"} {
        stop_flow "no clock tap within 1400 um of [$bank getName]"
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [$kept getNet]
    $buffer setLocation {*}[[$kept getInst] getLocation]
    lappend bank_rows [list [$bank getName] $register_latency]
}
estimate_parasitics -placement
foreach row $bank_rows {
    lassign $row name register_latency
    puts "[string map {\\ {}} $name]: registers at [format %.3f $register_latency] ns,\
        bank at [format %.3f [arrival "$name/A_CLK"]] ns"
}
detailed_placement
estimate_parasitics -placement

# TIMING AFTER THE TREE
read_modes
estimate_parasitics -placement

set report $build/reports/cts.rpt
set output [open $report w]
report_slacks $output before_repair_

# REPAIR
repair_timing -setup -skip_last_gasp
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.03
set hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
puts $output "hold_cells $hold_cells"
report_slacks $output {}
foreach row $bank_rows {
    lassign $row name register_latency
    set bank_latency [arrival "$name/A_CLK"]
    puts $output "bank [string map {\\ {}} $name] registers_ns [format %.3f $register_latency] bank_ns [format %.3f $bank_latency]\
        offset_ns [format %.3f [expr {$register_latency - $bank_latency}]]"
}

close $output
report_clock_latency > $build/reports/cts_latency.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build/reports/cts_hold.rpt

write_db $build/cts.odb
