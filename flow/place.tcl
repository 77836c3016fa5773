source flow/kit.tcl
read_db $build/pdn.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
# While the constraints are read, a query that matches nothing stops the stage instead of warning.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
    rename $query lenient_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [lenient_QUERY {*}$args]
        if {[llength $found] == 0} {
            stop_flow "QUERY $args matches nothing in the constraints"
        }
        return $found
    }]
}
read_sdc constraints/func.sdc
foreach query $queries {
    rename $query {}
    rename lenient_$query $query
}

# Scan inputs stay open until the chains are stitched. A clock's own source pin and an endpoint that only a
# set_max_delay times are reported by check_setup too, and pass.
set clock_sources {}
foreach clock [all_clocks] {
    lappend clock_sources {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
foreach check {-unconstrained_endpoints -no_clock -generated_clocks} {
    with_output_to_variable findings [list check_setup $check -verbose]
    set faults {}
    foreach line [split $findings \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name] || $name in $clock_sources} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {[string match */SCD $name] && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
            continue
        }
        if {$check eq "-unconstrained_endpoints" && [llength [find_timing_paths -to $pin]]} {
            continue
        }
        lappend faults $name
    }
    if {[llength $faults]} {
        puts [join $faults \n]
        stop_flow "check_setup $check finds [llength $faults] faults"
    }
}

# WIRES
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.6
estimate_parasitics -placement

# SPARE ISLANDS
# The islands are planned from the globally placed registers and go in before legalization. Spare gates and ties
# are held against repair; the flops stay free, because the tree builder stops on a held flop.
set spare_islands 48
set spare_reach_um 280
write_def $build/global.def
if {[catch {exec python3 scripts/spare_plan.py --def $build/global.def --islands $spare_islands \
        --reach $spare_reach_um --out $build/spares.tcl --report $build/reports/spares.rpt} message]} {
    stop_flow "spare plan: $message"
}
puts $message
proc spare_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        stop_flow "net $name exists already"
    }
    odb::dbNet_create $::block $name
}
proc spare_cell {name master_name x y pins} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || [$::block findInst $name] ne "NULL"} {
        stop_flow "spare $name: no master $master_name, or the name is taken"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    foreach {pin net_name} $pins {
        [$inst findITerm $pin] connect [$::block findNet $net_name]
    }
    if {![string match sg13g2_sdf* $master_name]} {
        $inst setDoNotTouch 1
    }
}
source $build/spares.tcl
global_connect

# REVISION TIES
# Each unloaded tie cell goes beside the one that drives its revision bit, so that a change of metal can swap them.
foreach bit {0 1 2} {
    set high [$block findInst u_rev${bit}_hi]
    set low [$block findInst u_rev${bit}_lo]
    if {$high eq "NULL" || $low eq "NULL"} {
        stop_flow "revision bit $bit lacks a tie cell"
    }
    set loaded [expr {[[$high findITerm L_HI] getNet] ne "NULL" ? $high : $low}]
    set unloaded [expr {$loaded eq $high ? $low : $high}]
    lassign [$loaded getLocation] x y
    $unloaded setLocation [expr {$x + round(2.0 * $dbu)}] $y
    $high setDoNotTouch 1
    $low setDoNotTouch 1
}

# DESIGN RULES
# Scan enable and the resets are constant or untimed in the functional mode, so the timing-driven placer leaves them
# unbuffered. The repair gives every net a tree within the fanout, slew and load limits.
repair_design
estimate_parasitics -placement

# REPORT
set report $build/reports/place.rpt
file mkdir [file dirname $report]
set core [$block getCoreArea]
set placeable [expr {[$core dx] * double([$core dy]) / $dbu / $dbu - 400.0 * 400.0}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $placeable}]

file delete -force $build/reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $build/reports/place_congestion.rpt
set congested 0
if {[file exists $build/reports/place_congestion.rpt]} {
    set congestion [open $build/reports/place_congestion.rpt]
    set congested [regexp -all {violation type} [read $congestion]]
    close $congestion
}

set output [open $report w]
puts $output "wns_ns [format %.3f [sta::worst_slack -max]]"
puts $output "tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $output "cell_area_um2 [format %.0f $cell_area]"
puts $output "macro_area_um2 [format %.0f $macro_area]"
puts $output "placeable_area_um2 [format %.0f $placeable]"
puts $output "utilization_pct [format %.1f $utilization]"
puts $output "congested_gcells $congested"
close $output
report_checks -path_delay max -group_path_count 5 > $build/reports/place_paths.rpt
report_design_area

write_db $build/place.odb
write_def $build/place.def
write_verilog -remove_cells {bondpad_70x70 sg13g2_Corner sg13g2_Filler200 sg13g2_Filler400 sg13g2_Filler1000 sg13g2_Filler2000 sg13g2_Filler4000 sg13g2_Filler10000} $build/place.v
