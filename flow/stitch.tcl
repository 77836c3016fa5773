source flow/kit.tcl
read_db $build/place.odb
read_sdc constraints/func.sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8

# CLOCK TREES
# A flop belongs to the tree that reaches its clock pin. Buffers, inverters and clock gates are looked through, so
# the gated branches join the core clock, and an odd count of inverters marks a falling-edge flop.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc clock_root {net} {
    set inverted 0
    while {[set driver [driver_of $net]] ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(inv|buf)_} $master]} {
            set input [$inst findITerm A]
            if {[string match *inv* $master]} {
                set inverted [expr {!$inverted}]
            }
        } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
            set input [$inst findITerm CLK]
        } else {
            return [list [$inst getName] $inverted]
        }
        set net [$input getNet]
    }
    return [list [[lindex [$net getBTerms] 0] getName] $inverted]
}

set flops {}
set domain_of {}
# Spare flops have their clocks tied low and stay out of every chain.
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict set domain_of [$inst getName] $domain
    dict lappend flops $domain $inst
}
set flop_count [dict size $domain_of]

# Every chain ends on its output register, so the output clock tree holds the tails. The largest other tree is
# the core clock, and the remaining ones start chains.
set ends {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set inst [$block findInst "u_core/u_vout/data_q\[$chain\]\$_DFF_PN0_"]
    if {$inst eq "NULL"} {
        stop_flow "no output register for vout_data\[$chain\]"
    }
    lappend ends $inst
}
set tail_domain [dict get $domain_of [[lindex $ends 0] getName]]
set main_domain {}
dict for {domain members} $flops {
    if {$domain ne $tail_domain && ($main_domain eq "" || [llength $members] > [llength [dict get $flops $main_domain]])} {
        set main_domain $domain
    }
}
dict for {domain members} $flops {
    puts "clock tree [lindex $domain 0] [expr {[lindex $domain 1] ? "falling" : "rising"}]: [llength $members] flops"
}

# SCAN INPUTS
set heads {}
set pad_y {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set pad [$block findInst u_pad_vin_data_$chain]
    if {$pad eq "NULL" || [set net [[$pad findITerm p2c] getNet]] eq "NULL"} {
        stop_flow "vin_data\[$chain\] has no core-side net"
    }
    lappend heads $net
    lappend pad_y [list $chain [lindex [$pad getLocation] 1]]
}
set chains_by_height [lmap entry [lsort -integer -index 1 $pad_y] {lindex $entry 0}]

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}

# ORDER BY LOCATION
# Flops are taken in columns 60 um wide, west to east, going up one column and down the next.
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {int($x / 60.0)}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc centroid {insts} {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [location $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# HEAD SEGMENTS
# A tree too small to share goes whole to the chain whose scan input lies nearest. Falling-edge flops come first
# in their chain, so that they need no lockup latch. Larger trees are dealt out by height to the other chains.
set segments {}
set sharing {}
set head_roots {}
dict for {domain members} $flops {
    if {$domain ni [list $main_domain $tail_domain]} {
        dict lappend head_roots [lindex $domain 0] $domain
    }
}
set small_limit [expr {$flop_count / $chain_count / 4}]
set taken {}
dict for {root domains} $head_roots {
    set members [concat {*}[lmap domain $domains {dict get $flops $domain}]]
    if {[llength $members] >= $small_limit} {
        lappend sharing $domains
        continue
    }
    lassign [centroid $members] center_x center_y
    set best ""
    foreach chain $chains_by_height {
        if {$chain in $taken} {
            continue
        }
        lassign [location [$block findInst u_pad_vin_data_$chain]] pad_x pad_y
        set distance [expr {abs($pad_x - $center_x) + abs($pad_y - $center_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $chain
            set best_distance $distance
        }
    }
    lappend taken $best
    foreach domain [lsort -index 1 -integer -decreasing $domains] {
        dict lappend segments $best [list $domain [snake [dict get $flops $domain]]]
    }
}
set open_chains {}
foreach chain $chains_by_height {
    if {$chain ni $taken} {
        lappend open_chains $chain
    }
}
foreach domains $sharing {
    foreach domain $domains {
        set members [lsort -real -index 0 [lmap inst [dict get $flops $domain] {list [lindex [location $inst] 1] $inst}]]
        set share [expr {int(ceil([llength $members] / double([llength $open_chains])))}]
        foreach chain $open_chains {
            set part [lmap entry [lrange $members 0 $share-1] {lindex $entry 1}]
            set members [lrange $members $share end]
            if {[llength $part]} {
                dict lappend segments $chain [list $domain [snake $part]]
            }
        }
    }
}

# TAIL SEGMENTS
# The other output-clock flops are dealt out by height and stand just ahead of each chain's last flop.
set tails {}
foreach chain $chains_by_height {
    dict set tails $chain {}
}
set extras {}
foreach inst [dict get $flops $tail_domain] {
    if {$inst ni $ends} {
        lappend extras [list [lindex [location $inst] 1] $inst]
    }
}
set extras [lmap entry [lsort -real -index 0 $extras] {lindex $entry 1}]
set per_chain [expr {int(ceil([llength $extras] / double($chain_count)))}]
foreach chain $chains_by_height {
    dict set tails $chain [concat [lrange $extras 0 $per_chain-1] [list [lindex $ends $chain]]]
    set extras [lrange $extras $per_chain end]
}

# MAIN SEGMENTS
# The core clock's flops are cut into bands by height, sized so that every chain gets the same total.
set length_of {}
foreach chain $chains_by_height {
    set used [llength [dict get $tails $chain]]
    if {[dict exists $segments $chain]} {
        foreach segment [dict get $segments $chain] {
            incr used [llength [lindex $segment 1]]
        }
    }
    dict set length_of $chain $used
}
set main [lsort -real -index 0 [lmap inst [dict get $flops $main_domain] {list [lindex [location $inst] 1] $inst}]]
set position 0
foreach chain $chains_by_height {
    set target [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set share [expr {$target - [dict get $length_of $chain]}]
    set band [lmap entry [lrange $main $position [expr {$position + $share - 1}]] {lindex $entry 1}]
    incr position $share
    dict lappend segments $chain [list $main_domain [snake $band]]
    dict lappend segments $chain [list $tail_domain [dict get $tails $chain]]
}
if {$position != [llength $main]} {
    stop_flow "[expr {[llength $main] - $position}] core clock flops were left out of the chains"
}

# SYNCHRONIZERS
# A synchronizer's first stage never stands last in a segment, where the chain would carry it into another clock.
proc is_first_stage {inst} {
    return [regexp {/meta_q(\$|$)} [$inst getName]]
}

foreach chain $chains_by_height {
    set fixed {}
    foreach segment [dict get $segments $chain] {
        lassign $segment domain members
        set last [expr {[llength $members] - 1}]
        if {$domain ne $tail_domain && [is_first_stage [lindex $members $last]]} {
            set other [lsearch -not -exact -all [lmap inst $members {is_first_stage $inst}] 1]
            if {![llength $other]} {
                stop_flow "segment of chain $chain holds only synchronizer first stages"
            }
            set swap [lindex $other end]
            set members [lreplace [lreplace $members $swap $swap [lindex $members $last]] $last $last [lindex $members $swap]]
        }
        lappend fixed [list $domain $members]
    }
    dict set segments $chain $fixed
}

# STITCH
# Where the chain moves to another tree, a latch open while the launching clock is low holds the bit for half a
# period, so the skew between the trees in test mode can't race the shift. After a falling-edge flop the half
# period is already there.
set latch_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report_lines [list "chain\tposition\tkind\tinstance"]
set lockups 0
foreach chain $chains_by_height {
    set net [lindex $heads $chain]
    set previous ""
    set position 0
    lappend report_lines "$chain\t$position\tscan_in\tvin_data\[$chain\]"
    foreach segment [dict get $segments $chain] {
        lassign $segment domain members
        foreach inst $members {
            set flop_domain [dict get $domain_of [$inst getName]]
            if {$previous ne "" && [lindex [dict get $domain_of [$previous getName]] 0] ne [lindex $flop_domain 0] &&
                ![lindex [dict get $domain_of [$previous getName]] 1]} {
                set name "u_scan_lockup_${chain}_$lockups"
                set latch [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master "u_scan_tie_${chain}_$lockups"]
                set tie_net [odb::dbNet_create $block "scan_tie_${chain}_$lockups"]
                set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_$lockups"]
                [$tie findITerm L_HI] connect $tie_net
                [$latch findITerm RESET_B] connect $tie_net
                [$latch findITerm D] connect $net
                [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
                [$latch findITerm Q] connect $latch_net
                foreach cell [list $latch $tie] {
                    $cell setLocation {*}[$previous getLocation]
                    $cell setPlacementStatus PLACED
                }
                set net $latch_net
                incr position
                incr lockups
                lappend report_lines "$chain\t$position\tlockup\t$name"
            }
            if {[[$inst findITerm SCD] getNet] ne "NULL"} {
                stop_flow "[$inst getName] is stitched twice"
            }
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_q_[$inst getId]"]
                [$inst findITerm Q] connect $net
            }
            set previous $inst
            incr position
            lappend report_lines "$chain\t$position\tflop\t[string map {\\ {}} [$inst getName]]"
        }
    }
    lappend report_lines "$chain\t[incr position]\tscan_out\tvout_data\[$chain\]"
}

# SCAN ENABLE AT FALLING-EDGE FLOPS
# A falling-edge flop samples scan enable half a shift period after the tester drives it, which the shared enable
# tree can't meet. These flops get their own buffers, fed straight from the pad, at most eight loads each.
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
set buffer_master [$db findMaster sg13g2_buf_4]
set falling {}
set emptied {}
dict for {domain members} $flops {
    if {[lindex $domain 1]} {
        lappend falling {*}[snake $members]
    }
}
for {set first 0} {$first < [llength $falling]} {incr first 8} {
    set group [lrange $falling $first [expr {$first + 7}]]
    set name "u_scan_enable_falling_[expr {$first / 8}]"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm A] connect $scan_enable
    [$buffer findITerm X] connect $net
    foreach inst $group {
        lappend emptied [[[$inst findITerm SCE] getNet] getName]
        [$inst findITerm SCE] disconnect
        [$inst findITerm SCE] connect $net
    }
    lassign [centroid $group] x y
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
}

# Repairs would fold these branches back into the shared tree, so they and the pad net are kept as they are.
$scan_enable setDoNotTouch 1
foreach inst [$block getInsts] {
    if {[string match u_scan_enable_falling_* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm X] getNet] setDoNotTouch 1
    }
}

# Enable buffers left without loads are removed, up the tree as far as they go.
set emptied [lsort -unique $emptied]
while {[llength $emptied]} {
    set net [$block findNet [lindex $emptied 0]]
    set emptied [lrange $emptied 1 end]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
        continue
    }
    set driver [[lindex [$net getITerms] 0] getInst]
    if {![regexp {^sg13g2_(inv|buf)_} [[$driver getMaster] getName]]} {
        continue
    }
    set upstream [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    lappend emptied [$upstream getName]
}

# CHECKS
set lengths {}
foreach chain $chains_by_height {
    set length 0
    foreach segment [dict get $segments $chain] {
        incr length [llength [lindex $segment 1]]
    }
    lappend lengths $length
}
set lengths [lsort -integer $lengths]
puts "scan chains: $chain_count of [lindex $lengths 0] to [lindex $lengths end] flops, $lockups lockup latches"
if {[lindex $lengths end] - [lindex $lengths 0] > 10} {
    stop_flow "scan chains differ by more than 10 flops"
}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
        stop_flow "[$inst getName] has an open scan input"
    }
}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] ||
        [string match spare_* [$inst getName]]} {
        continue
    }
    set net [$enable getNet]
    while {$net ne $scan_enable} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![regexp {^sg13g2_(inv|buf)_} [[[$driver getInst] getMaster] getName]]} {
            stop_flow "[$inst getName]/SCE is not on the scan enable tree"
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set report $build/reports/chains.txt
file mkdir [file dirname $report]
set output [open $report w]
puts $output [join $report_lines \n]
close $output

# LEGALIZE
global_connect
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $build/stitch.odb
