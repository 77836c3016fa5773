source flow/kit.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]

# BANKS
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {u_bank_([cfs][0-9])\\?/u_macro$} [$inst getName] -> bank]} {
        dict set banks $bank $inst
    }
}
if {[dict size $banks] != 12} {
    stop_flow "found [dict size $banks] SRAM banks, expected 12"
}
set master [[dict get $banks c0] getMaster]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# ROWS OF THREE
# Rows 1 and 3 are flipped (FS) so that their pins face up into channels A and B, and rows 2 and 4 face down into
# the same channels. Between rows 2 and 3 the banks stand back to back.
set west_margin 30.0
set column_gap 80.0
set row_y [dict create \
    1 40.0 \
    2 [expr {40.0 + $height + 380.0}] \
    3 [expr {40.0 + 2 * $height + 380.0 + 60.0}] \
    4 [expr {40.0 + 3 * $height + 380.0 + 60.0 + 440.0}]]
set rows {
    1 MX {c0 c1 c2}
    2 R0 {c3 c4 f4}
    3 MX {f0 f1 f2}
    4 R0 {f3 s0 s1}
}
foreach {row orientation names} $rows {
    set y [expr {$core_y + round([dict get $row_y $row] / 3.78) * 3.78}]
    foreach name $names column {0 1 2} {
        set offset [expr {$west_margin + $column * ($width + $column_gap)}]
        set x [expr {$core_x + round($offset / 0.48) * 0.48}]
        place_macro -macro_name [[dict get $banks $name] getName] -location [list $x $y] -orientation $orientation
    }
}

# HALOS
# No rows within 20 um of a bank, so that its pin edge stays free for the router and no cell sits in a sliver.
cut_rows -halo_width_x 20 -halo_width_y 20

# RESERVED SQUARE
# The 400 um square at the core's north-east corner is kept for the process monitor and temperature sensor.
set reserved [list [expr {$core_right - 400.0}] [expr {$core_top - 400.0}] $core_right $core_top]
create_blockage -region $reserved
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        {*}[lmap value $reserved {expr {round($value * $dbu)}}]
}

# The power grid draws its Metal1 rails along the rows, so the rows end at the square's west edge.
lassign [lmap value $reserved {expr {round($value * $dbu)}}] square_x1 square_y1 square_x2 square_y2
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $square_x1 || [$box xMin] >= $square_x2 || [$box yMax] <= $square_y1 || [$box yMin] >= $square_y2} {
        continue
    }
    lassign [$row getOrigin] row_x row_y
    set spacing [$row getSpacing]
    set sites [expr {($square_x1 - $row_x) / $spacing}]
    set name [$row getName]
    set site [$row getSite]
    set orientation [$row getOrient]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $row_x $row_y $orientation HORIZONTAL $sites $spacing
    }
    incr cut
}
puts "cut $cut rows at the reserved square"

# LEGALITY
set grid [[ord::get_db_tech] getManufacturingGrid]
set placed {}
dict for {name inst} $banks {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop_flow "bank $name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        stop_flow "bank $name has orientation [$inst getOrient]"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        stop_flow "bank $name is off the manufacturing grid"
    }
    foreach {other other_box} $placed {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            stop_flow "banks $name and $other overlap"
        }
    }
    lappend placed $name $box
    $inst setPlacementStatus FIRM
}

# GAPS BETWEEN BANKS
# The placer would fill the narrow rows left between banks, and between a bank and the core edge. Their wires then
# crowd the gap, which only Metal2 and Metal4 cross, so these rows carry placement blockages.
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set gap_limit [expr {100 * $dbu}]
set gaps {}
proc span {low high other_low other_high} {
    if {$other_low >= $high} {
        return [list $high $other_low]
    } elseif {$low >= $other_high} {
        return [list $other_high $low]
    }
    return [list [expr {max($low, $other_low)}] [expr {min($high, $other_high)}]]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    lassign [lindex $boxes $i] x1 y1 x2 y2
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $j] u1 v1 u2 v2
        set gap_x [expr {max($u1 - $x2, $x1 - $u2)}]
        set gap_y [expr {max($v1 - $y2, $y1 - $v2)}]
        if {max($gap_x, $gap_y) > 0 && $gap_x < $gap_limit && $gap_y < $gap_limit} {
            lassign [span $x1 $x2 $u1 $u2] left right
            lassign [span $y1 $y2 $v1 $v2] bottom top
            lappend gaps [list $left $bottom $right $top]
        }
    }
    if {$x1 - [$core xMin] < $gap_limit} {
        lappend gaps [list [$core xMin] $y1 $x1 $y2]
    }
    if {$y1 - [$core yMin] < $gap_limit} {
        lappend gaps [list $x1 [$core yMin] $x2 $y1]
    }
    if {[$core yMax] - $y2 < $gap_limit} {
        lappend gaps [list $x1 $y2 $x2 [$core yMax]]
    }
}
foreach gap $gaps {
    create_blockage -region [lmap value $gap {expr {$value / double($dbu)}}]
}
puts "blocked [llength $gaps] gaps beside the banks"

# GAP MOUTHS
# The wires between the two channels leave the gaps between bank columns on Metal2 and Metal4 alone, and the first
# full layout of this RTL overflowed by a track where they met the bank pins' own wiring in front of one gap. The
# channel in front of each gap is held to half density, so that the wires fan out there.
set mouth_depth [expr {100 * $dbu}]
set mouth_side [expr {80 * $dbu}]
set mouths 0
foreach gap $gaps {
    lassign $gap x1 y1 x2 y2
    if {$x2 - $x1 >= $gap_limit || $x1 == [$core xMin]} {
        continue
    }
    foreach region [list [list [expr {$x1 - $mouth_side}] $y2 [expr {$x2 + $mouth_side}] [expr {$y2 + $mouth_depth}]] \
                         [list [expr {$x1 - $mouth_side}] [expr {$y1 - $mouth_depth}] [expr {$x2 + $mouth_side}] $y1]] {
        lassign $region u1 v1 u2 v2
        set clear 1
        foreach box $boxes {
            lassign $box b1 c1 b2 c2
            if {$u1 < $b2 && $b1 < $u2 && $v1 < $c2 && $c1 < $v2} {
                set clear 0
            }
        }
        if {$clear && $v1 >= [$core yMin] && $v2 <= [$core yMax]} {
            create_blockage -region [lmap value $region {expr {$value / double($dbu)}}] -max_density 50
            incr mouths
        }
    }
}
puts "held [expr {$mouths}] gap mouths to half density"

write_db $build/macros.odb
