source flow/corners.tcl
read_db $build/stitch.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# BANKS OFF THE TREE
# The banks are clocked ahead of their registers, which the tree builder can't do from pin latencies. Their clock
# pins are taken off the net now and hung on a spine of their own once the tree is built. In a memory test the
# macro clocks its array from A_BIST_CLK, while the timing model gives the read data from A_CLK alone, so both pins
# hang on the same bank buffer and the timed launch is the real one.
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        [$inst findITerm A_CLK] disconnect
        [$inst findITerm A_BIST_CLK] disconnect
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

# BANK SPINE
# The banks must lead the registers around them by 0.8 ns, but the far banks lie over 4 mm of wire from the clock
# pad, farther than the register tree's own path to their neighbours allows. So the banks get a spine of their own
# from the pad: a trunk up the logic east of the banks, a rail along each channel, and a branch from the rail to
# each bank's clock pin. The register tree is then held back by a delay at its root until every bank can reach its
# aim, and trim cells in front of each bank buffer close the rest.
# The placement estimate reads the leads 0.02 to 0.09 ns longer than extraction does on the routed layout (the
# estimate takes the wires of the tree and spine slower than they route), so the aim sits 0.05 ns above the
# specification's 0.8 ns.
set clock_offset 0.85
# The first respin layout read the banks on the lower rail (C0 to C4 and F4) 0.13 to 0.17 ns behind this stage's
# estimate after routing, those on the upper rail within 0.03 ns, and F4 led its earliest neighbour by 0.595 ns
# against the clock report's 0.6. The lower rail's banks are therefore aimed 0.12 ns further ahead.
set lower_rail_extra 0.12
set tolerance 0.03
set margin 0.05
set neighbour_radius 300.0
set spine_step 500.0
set spine_master [$db findMaster sg13g2_buf_8]
set bank_master [$db findMaster sg13g2_buf_16]
set root_master [$db findMaster sg13g2_buf_4]
set trim_masters [list [$db findMaster sg13g2_dlygate4sd3_1] [$db findMaster sg13g2_buf_1]]
set fine_masters [lmap name {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4} {$db findMaster $name}]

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

proc new_buffer {master name x y source} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $::block "${name}_net"]
    $net setSigType CLOCK
    [$inst findITerm A] connect $source
    [$inst findITerm X] connect $net
    return $net
}

# A buffer every spine step along the corner points; each entry is the net that a buffer drives and its place.
proc spine_path {name source points} {
    set taps {}
    set count 0
    set run $::spine_step
    lassign [lindex $points 0] x0 y0
    foreach point [lrange $points 1 end] {
        lassign $point x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        for {set at [expr {$::spine_step - $run}]} {$at < $length} {set at [expr {$at + $::spine_step}]} {
            set x [expr {$x0 + ($x1 - $x0) * $at / $length}]
            set y [expr {$y0 + ($y1 - $y0) * $at / $length}]
            set source [new_buffer $::spine_master "${name}_$count" $x $y $source]
            lappend taps [list $source $x $y]
            incr count
        }
        set run [expr {($run + $length) - $::spine_step * floor(($run + $length) / $::spine_step)}]
        set x0 $x1
        set y0 $y1
    }
    return $taps
}

set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set core [$block getCoreArea]
lassign [iterm_xy [[$block findInst u_pad_clk] findITerm p2c]] pad_x pad_y
set east 0.0
set pin_rows {}
foreach bank $banks {
    set east [expr {max($east, [[$bank getBBox] xMax] / double($dbu))}]
    lappend pin_rows [lindex [iterm_xy [$bank findITerm A_CLK]] 1]
}
set east [expr {$east + 50.0}]

# Each channel lies between two rows of bank pins that face it.
set pin_rows [lsort -real -unique $pin_rows]
set channels {}
foreach {low high} $pin_rows {
    lappend channels [expr {($low + $high) / 2.0}]
}
set entry_y [expr {[$core yMin] / double($dbu) + 20.0}]
set trunk [spine_path u_bank_spine_trunk $pad_net [list [list $pad_x $entry_y] [list $east $entry_y] \
    [list $east [lindex $channels end]]]]

set rails {}
foreach channel $channels {
    set hub NULL
    foreach tap $trunk {
        lassign $tap net x y
        if {$hub eq "NULL" || abs($y - $channel) < $hub_distance} {
            set hub $net
            set hub_distance [expr {abs($y - $channel)}]
        }
    }
    set west $east
    foreach bank $banks {
        set west [expr {min($west, [lindex [iterm_xy [$bank findITerm A_CLK]] 0])}]
    }
    set index [llength $rails]
    lappend rails [list $channel [spine_path u_bank_spine_rail$index $hub [list [list $east $channel] [list $west $channel]]]]
}

# BANK BUFFERS
set branches {}
foreach bank $banks {
    lassign [iterm_xy [$bank findITerm A_CLK]] pin_x pin_y
    set rail NULL
    foreach entry $rails {
        lassign $entry channel taps
        if {$rail eq "NULL" || abs($channel - $pin_y) < $rail_distance} {
            set rail $taps
            set rail_distance [expr {abs($channel - $pin_y)}]
            set rail_y $channel
        }
    }
    set source NULL
    foreach tap $rail {
        lassign $tap net x y
        if {$source eq "NULL" || abs($x - $pin_x) < $source_distance} {
            set source $net
            set source_distance [expr {abs($x - $pin_x)}]
        }
    }
    set bank_extra([$bank getName]) [expr {$rail_y == [lindex $channels 0] ? $lower_rail_extra : 0.0}]
    set name "u_bank_clock_[regsub -all {\W} [$bank getName] _]"
    set buffer_y [expr {$pin_y + ($rail_y > $pin_y ? 10.0 : -10.0)}]
    set bank_net [new_buffer $bank_master $name $pin_x $buffer_y $source]
    [$bank findITerm A_CLK] connect $bank_net
    [$bank findITerm A_BIST_CLK] connect $bank_net
    lappend branches $bank [$block findInst $name]
}
estimate_parasitics -placement
puts "bank spine: [llength $trunk] trunk buffers, [llength [concat {*}[lmap entry $rails {lindex $entry 1}]]] rail buffers"

# Clock pins and places of the core clock registers, spares left out.
proc core_registers {} {
    set registers {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name $clocks] ne "clk"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
            continue
        }
        lappend registers [list $pin {*}[iterm_xy $iterm]]
    }
    return $registers
}

# The bank's aim is 0.8 ns ahead of the mean of the core clock registers within 300 um of its clock pin, on any
# branch, which is the reference of the clock report.
proc bank_aim {bank registers} {
    set offset [expr {$::clock_offset + $::bank_extra([$bank getName])}]
    lassign [iterm_xy [$bank findITerm A_CLK]] pin_x pin_y
    set latencies {}
    foreach register $registers {
        lassign $register pin x y
        if {abs($x - $pin_x) + abs($y - $pin_y) <= $::neighbour_radius} {
            lappend latencies [expr {[sta::Pin_arrival $pin rise max] * 1e9}]
        }
    }
    if {![llength $latencies]} {
        stop_flow "no core clock registers near [$bank getName]"
    }
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    return [list $mean [expr {$mean - $offset}]]
}

proc clear_trims {buffer} {
    set input [$buffer findITerm A]
    while {[set driver [[$input getNet] getFirstOutput]] ne "NULL" &&
           [string match *_trim_* [[$driver getInst] getName]]} {
        set trim [$driver getInst]
        set source [[$trim findITerm A] getNet]
        set net [$input getNet]
        $input disconnect
        odb::dbInst_destroy $trim
        odb::dbNet_destroy $net
        $input connect $source
    }
}

# The register tree's root is moved behind a chain of buffers on the pad net, away from the spine.
set root_delays 0
proc add_root_delay {} {
    global root_delays
    set loads {}
    foreach iterm [$::pad_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match u_bank_spine_* [$inst getName]]} {
            lappend loads $iterm
        }
    }
    if {$root_delays} {
        set last [$::block findNet "u_clock_root_delay_[expr {$root_delays - 1}]_net"]
        set loads [lmap iterm [$last getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set source $last
    } else {
        set source $::pad_net
    }
    set driver [[lindex $loads 0] getInst]
    lassign [$driver getLocation] x y
    foreach iterm $loads {
        $iterm disconnect
    }
    set net [new_buffer $::root_master "u_clock_root_delay_$root_delays" [expr {$x / double($::dbu)}] \
        [expr {$y / double($::dbu)}] $source]
    foreach iterm $loads {
        $iterm connect $net
    }
    incr root_delays
}

proc insert_trim {buffer master index} {
    set input [$buffer findITerm A]
    set source [$input getNet]
    lassign [$buffer getLocation] x y
    $input disconnect
    set net [new_buffer $master "[$buffer getName]_trim_$index" [expr {$x / double($::dbu)}] \
        [expr {$y / double($::dbu)}] $source]
    $input connect $net
    estimate_parasitics -placement
    return $net
}

proc remove_trim {buffer net} {
    set trim [[$net getFirstOutput] getInst]
    set source [[$trim findITerm A] getNet]
    set input [$buffer findITerm A]
    $input disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $net
    $input connect $source
    estimate_parasitics -placement
}

proc aim_branches {branches} {
    set registers [core_registers]

    # ROOT DELAY
    foreach {bank buffer} $branches {
        clear_trims $buffer
    }
    estimate_parasitics -placement
    for {set round 0} {$round < 20} {incr round} {
        set need -1.0
        foreach {bank buffer} $branches {
            lassign [bank_aim $bank $registers] mean aim
            set bare [arrival [iterm_name [$bank findITerm A_CLK]]]
            set need [expr {max($need, $bare - $aim + $::margin)}]
        }
        if {$need <= 0.0} {
            break
        }
        add_root_delay
        estimate_parasitics -placement
    }
    if {$need > 0.0} {
        stop_flow "the banks still need [format %.3f $need] ns more lead after $::root_delays root delays"
    }

    # TRIM
    set rows {}
    foreach {bank buffer} $branches {
        lassign [bank_aim $bank $registers] mean aim
        set pin [iterm_name [$bank findITerm A_CLK]]
        set latency [arrival $pin]
        set trims 0
        foreach master $::trim_masters {
            while {$latency < $aim - $::tolerance && $trims < 20} {
                set net [insert_trim $buffer $master $trims]
                set trimmed [arrival $pin]
                if {$trimmed > $aim + $::tolerance} {
                    remove_trim $buffer $net
                    break
                }
                set latency $trimmed
                incr trims
            }
        }

        # FINE TRIM
        # A buffer step is about 0.08 ns, wider than the tolerance, so one more buffer of each small drive is tried
        # and the closest result kept.
        if {abs($latency - $aim) > $::tolerance} {
            set best ""
            set best_miss [expr {abs($latency - $aim)}]
            foreach master $::fine_masters {
                set net [insert_trim $buffer $master $trims]
                set trimmed [arrival $pin]
                remove_trim $buffer $net
                if {abs($trimmed - $aim) < $best_miss} {
                    set best $master
                    set best_miss [expr {abs($trimmed - $aim)}]
                }
            }
            if {$best ne ""} {
                insert_trim $buffer $best $trims
                set latency [arrival $pin]
                incr trims
            }
        }
        lappend rows [list [$bank getName] $mean $aim $latency $trims]
    }
    return $rows
}

proc report_branches {rows} {
    puts "register tree root delays: $::root_delays"
    foreach row $rows {
        lassign $row name register_latency aim latency trims
        puts "[string map {\\ {}} $name]: registers at [format %.3f $register_latency] ns, aim [format %.3f $aim] ns,\
            bank at [format %.3f $latency] ns, lead [format %.3f [expr {$register_latency - $latency}]] ns,\
            $trims trim cells"
    }
}

set bank_rows [aim_branches $branches]
report_branches $bank_rows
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

# BANK BRANCHES AFTER REPAIR
# Repair and legalization move the registers' arrivals, by about 0.1 ns near the banks in the first full layout of
# this RTL, so the branches are aimed again on the repaired tree and the bank hold that this changes is repaired.
set bank_rows [aim_branches $branches]
report_branches $bank_rows
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.03
incr hold_cells [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
check_placement
estimate_parasitics -placement

# REPORT
puts $output "hold_cells $hold_cells"
report_slacks $output {}
foreach row $bank_rows {
    lassign $row name register_latency aim latency trims
    set bank_latency [arrival "$name/A_CLK"]
    puts $output "bank [string map {\\ {}} $name] registers_ns [format %.3f $register_latency] bank_ns [format %.3f $bank_latency]\
        lead_ns [format %.3f [expr {$register_latency - $bank_latency}]] trims $trims"
}

close $output
report_clock_latency > $build/reports/cts_latency.rpt
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -corner slow > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build/reports/cts_hold.rpt

write_db $build/cts.odb
