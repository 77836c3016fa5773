source flow/corners.tcl
set start $::env(ECO_START)
set eco_build $::env(ECO_BUILD)
read_db $start

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

read_modes
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-Metal5 0.02

# START STATE
# Fillers are taken out and put back by name where no new cell lands, so that the start's placement is kept.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fillers {}
set start_status [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_masters} {
        lappend fillers [list [$inst getName] $master {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        odb::dbInst_destroy $inst
    } else {
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
}
puts "eco: [llength $fillers] fillers taken out, [dict size $start_status] cells at the start"

# NETLIST PATCH
# The global router follows every edit from here on, and routes what they touched at the end of the session.
global_route -start_incremental
set touched [dict create]
set added {}
set removed {}
proc touch {net} {
    dict set ::touched [$net getName] $net
}
proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        stop_flow "net $name is in the start layout already"
    }
    odb::dbNet_create $::block $name
}
proc eco_cell {name master_name x y pins} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        stop_flow "no master $master_name"
    }
    if {[$::block findInst $name] ne "NULL"} {
        stop_flow "cell $name is in the start layout already"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            stop_flow "cell $name pin $pin: no net $net_name"
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::added $name
}
proc eco_connect {name pin net_name} {
    set inst [$::block findInst $name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        stop_flow "eco_connect $name $pin $net_name: not found"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}
proc eco_remove {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        stop_flow "eco_remove $name: not found"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            touch $net
        }
    }
    lappend ::removed $name
    odb::dbInst_destroy $inst
}
source $eco_build/patch.tcl

# SPARE CELLS
source $eco_build/spares.tcl
foreach name $added {
    if {[string match spare_* $name] || [string match u_rev* $name]} {
        [$block findInst $name] setDoNotTouch 1
    }
}

# Nets that lost every pin with the swept cells go too.
set dead_nets 0
foreach {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched $name
        odb::dbNet_destroy $net
        incr dead_nets
    }
}
global_connect
puts "eco: [llength $added] cells added, [llength $removed] removed, $dead_nets nets left empty"

# PLACEMENT
# Every start cell is locked, so that only the new cells are legalized.
proc lock_start {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::start_status [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}
proc unlock_start {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name] && [$inst getPlacementStatus] ne [dict get $::start_status $name]} {
            $inst setPlacementStatus [dict get $::start_status $name]
        }
    }
}
lock_start
detailed_placement
unlock_start
check_placement

# REPAIR ON THE CHANGED NETS
# Every other net and every start cell is held, so that the repair buffers and sizes the patch alone.
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
lock_start
detailed_placement
unlock_start

# Wires of the touched nets are taken out, so that the router draws them again to their new pins.
set rerouted 0
foreach {name net} $touched {
    if {[catch {$net getName}]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
global_route -end_incremental
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
    }
}
foreach inst [$block getInsts] {
    if {[dict exists $start_status [$inst getName]]} {
        $inst setDoNotTouch 0
    }
}

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $eco_build/route_drc.rpt -verbose 1
set_thread_count 4
set markers 0
if {[file exists $eco_build/route_drc.rpt]} {
    set drc [open $eco_build/route_drc.rpt]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
}
set antennas [check_antennas -report_file $eco_build/route_antenna.rpt]

# ANTENNA REPAIR
# Rerouted nets can break the antenna rule again. Each round puts diodes on the nets that break it and routes
# again; the stage stops if three rounds leave any.
set antenna_rounds 0
while {$antennas > 0 && $antenna_rounds < 3} {
    incr antenna_rounds
    repair_antennas sg13g2_antennanp -ratio_margin 10
    lock_start
    detailed_placement
    unlock_start
    global_connect
    set_thread_count 8
    detailed_route -output_drc $eco_build/route_drc.rpt -verbose 1
    set_thread_count 4
    set antennas [check_antennas -report_file $eco_build/route_antenna.rpt]
    puts "eco: antenna round $antenna_rounds leaves $antennas nets"
}
if {$antennas > 0} {
    stop_flow "$antennas nets break the antenna rule after $antenna_rounds repair rounds"
}
if {$antenna_rounds > 0} {
    set markers 0
    if {[file exists $eco_build/route_drc.rpt]} {
        set drc [open $eco_build/route_drc.rpt]
        set markers [regexp -all {violation type} [read $drc]]
        close $drc
    }
}
if {$markers > 0} {
    stop_flow "$markers DRC markers after detailed route, in $eco_build/route_drc.rpt"
}

# FILLERS BACK
# A start filler goes back under its own name unless a new cell overlaps it; the gaps it leaves are filled anew.
set new_cells [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $start_status [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend new_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set removed_fillers {}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient status
    set master_object [$db findMaster $master]
    set x_max [expr {$x + [$master_object getWidth]}]
    set overlap 0
    if {[dict exists $new_cells $y]} {
        foreach span [dict get $new_cells $y] {
            if {[lindex $span 0] < $x_max && $x < [lindex $span 1]} {
                set overlap 1
                break
            }
        }
    }
    if {$overlap} {
        lappend removed_fillers $name
        continue
    }
    set inst [odb::dbInst_create $block $master_object $name]
    $inst setSourceType DIST
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
}
filler_placement $fill_masters
global_connect
check_placement
puts "eco: $restored fillers back, [llength $removed_fillers] under new cells"

# REPORT
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isCore] && [[$inst getMaster] getName] ni $fill_masters} {
        incr cells
    }
}
set output [open $eco_build/eco.rpt w]
puts $output "cells_added [llength $added]"
puts $output "cells_removed [llength $removed]"
puts $output "fillers_removed [llength $removed_fillers]"
puts $output "nets_rerouted $rerouted"
puts $output "drc_markers $markers"
puts $output "antenna_nets $antennas"
puts $output "antenna_rounds $antenna_rounds"
puts $output "core_cells $cells"
close $output
set output [open $eco_build/removed.txt w]
puts $output [join $removed \n]
close $output
set output [open $eco_build/removed_fillers.txt w]
puts $output [join $removed_fillers \n]
close $output

# OUTPUTS
set final $::env(ECO_OUT)
file mkdir $final
write_db $final/pyr_chip.odb
write_def $final/pyr_chip.def
set empty_cells {bondpad_70x70 sg13g2_Corner sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
    sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000}
write_verilog -remove_cells $empty_cells $final/pyr_chip.v
write_verilog -include_pwr_gnd -remove_cells $empty_cells $final/pyr_chip.pg.v
if {$markers || $antennas} {
    stop_flow "the ECO route leaves $markers DRC markers and $antennas antenna nets"
}
