source flow/corners.tcl
read_db $build/route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FILLER CELLS
# Plain fillers only, because the kit's decap cells break rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

set fillers 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        incr fillers
    }
}

# AREA
set core [$block getCoreArea]
set die [$block getDieArea]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore] && ![string match sg13g2_fill_* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set placeable [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - 400.0 * 400.0}]

file mkdir $build/final
set output [open $build/reports/finish.rpt w]
puts $output "die_um [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]"
puts $output "cells $cells"
puts $output "cell_area_um2 [format %.0f $cell_area]"
puts $output "macro_area_um2 [format %.0f $macro_area]"
puts $output "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $placeable}]]"
puts $output "filler_cells $fillers"
close $output

# GDS SETTINGS
# Fill reaches from 45 um inside the die edge, which keeps it 8 um off the seal ring, to the core and keeps out of
# the reserved square, which carries the routing obstructions. The kit's seal ring generator takes the die height as
# its width.
set output [open $build/final/fill.args w]
puts $output "--rows [expr {[$core xMin] / double($dbu)}],[expr {[$core yMin] / double($dbu)}]"
puts $output "--core [join [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] ,]"
puts $output "--area [join [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] offset {45 45 -45 -45} {
    expr {$value / double($dbu) + $offset}}] ,]"
foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq [[ord::get_db_tech] findLayer Metal1]} {
        set box [$obstruction getBBox]
        puts $output "--keep-out [join [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] ,]"
    }
}
close $output
set output [open $build/final/sealring.args w]
puts $output "-rd width=[expr {[$die dy] / double($dbu)}] -rd height=[expr {[$die dx] / double($dbu)}]"
close $output

# OUTPUTS
# The netlist leaves out cells without logic: fillers, pad-ring fillers, corners and bond pads.
write_db $build/final/pyr_chip.odb
write_def $build/final/pyr_chip.def
set empty_cells {bondpad_70x70 sg13g2_Corner sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}
write_verilog -remove_cells $empty_cells $build/final/pyr_chip.v
write_verilog -include_pwr_gnd -remove_cells $empty_cells $build/final/pyr_chip.pg.v
