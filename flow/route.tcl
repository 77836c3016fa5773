source flow/corners.tcl
read_db $build/cts.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CONSTRAINTS
read_modes
source $platform/setRC.tcl

# GLOBAL ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
# Channel A and channel B meet only through the 80 um gaps between bank columns, where Metal2 and Metal4 are the
# only vertical layers. The placement-stage reductions (0.65, 0.5, 0.15) overflow those gaps. With no reduction at
# all the global route fits, but the detailed router then has to zigzag a few nets through a gap to 2.5 times their
# length. These small reductions fit both. Metal2 keeps only 5%, because it also carries the bank pin escapes,
# where a 10% reduction left one gcell over in channel B.
set reductions {Metal2 0.05 Metal3 0.2 Metal4-Metal5 0.02}
proc reduce_layers {scale} {
    foreach {layers reduction} $::reductions {
        set_global_routing_layer_adjustment $layers [expr {$reduction * $scale}]
    }
}
reduce_layers 1.0

# Markers of the placement-stage route are stored in the database and would be reported again.
set congestion_report $build/reports/route_congestion.rpt
file delete -force $congestion_report
set old_markers [$block findMarkerCategory "Global route"]
if {$old_markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $old_markers
}
global_route -allow_congestion -congestion_report_file $congestion_report
set overflow 0
if {[file exists $congestion_report]} {
    set congestion [open $congestion_report]
    set overflow [regexp -all {violation type} [read $congestion]]
    close $congestion
}

set report $build/reports/route.rpt
set output [open $report w]
puts $output "overflow_gcells $overflow"
if {$overflow} {
    close $output
    stop_flow "global routing leaves $overflow congested gcells, see $congestion_report"
}

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_slacks $output global_route_
global_route -start_incremental
# Extracted slews on the long nets between the channels came out up to a fifth above these estimates, so the
# repair keeps 30% of the slew limit in hand.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.03
detailed_placement
global_route -end_incremental

# The incremental update can leave a few gcells over where the repairs added cells. The route is then made again
# from scratch, and must come out clean. The reductions keep tracks free for the detailed router, and were sized
# before the repairs; where the repairs' own cells crowd a gcell past them, they are halved and then dropped for
# that route, as long as every gcell still fits its real tracks. The detailed router's markers and the detoured
# nets below then show whether the route holds.
set markers [$block findMarkerCategory "Global route"]
set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
puts $output "overflow_gcells_incremental $overflow"
foreach scale {1.0 0.5 0.0} {
    if {!$overflow} {
        break
    }
    odb::dbMarkerCategory_destroy $markers
    reduce_layers $scale
    global_route -allow_congestion -congestion_report_file $congestion_report
    set markers [$block findMarkerCategory "Global route"]
    set overflow [expr {$markers eq "NULL" ? 0 : [$markers getMarkerCount]}]
    puts $output "overflow_gcells_after_repair_reductions_x$scale $overflow"
}
if {$overflow} {
    close $output
    stop_flow "global routing after repair leaves $overflow congested gcells, see $congestion_report"
}
estimate_parasitics -global_routing
report_slacks $output repaired_

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement
puts $output "antenna_nets_after_global_route [check_antennas]"

# DETAILED ROUTE
set_thread_count 8
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
set_thread_count 4
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
    set drc [open $build/reports/route_drc.rpt]
    set markers [regexp -all {violation type} [read $drc]]
    close $drc
}
puts $output "drc_markers $markers"

# DETOURS
# A net routed far longer than its pins' span has been pushed round a full channel, and its slew is then judged
# only at sign-off. Such nets are counted here.
set detoured {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net getSigType] in {POWER GROUND} || $wire eq "NULL" || [$wire getLength] < 1000 * $dbu} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[$wire getLength] > 1.5 * $span + 300 * $dbu} {
        lappend detoured "[$net getName] [expr {[$wire getLength] / $dbu}] um over a span of [expr {$span / $dbu}] um"
    }
}
puts $output "detoured_nets [llength $detoured]"
foreach line $detoured {
    puts "detoured net: $line"
}
puts $output "antenna_nets [check_antennas -report_file $build/reports/route_antenna.rpt]"
write_db $build/route.odb

# TIMING
# The pad to bond pad nets are joined by abutment and carry no wire, which extraction takes for opens. Timing here
# therefore rests on the global routes, and the extracted figures come from sign-off.
estimate_parasitics -global_routing
report_slacks $output {}
close $output
report_checks -path_delay max -group_path_count 5 -corner slow > $build/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -corner fast > $build/reports/route_hold.rpt
