# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "open views: FAIL $message"
    exit 1
}

proc checked {step script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$step: [lindex [split $message \n] 0]"
    }
}

proc need_file {path} {
    if {![file isfile $path] || ![file readable $path]} {
        fail "$path is missing or unreadable"
    }
    if {[file size $path] == 0} {
        fail "$path is empty"
    }
}

proc need_count {what count} {
    if {$count == 0} {
        fail "no $what"
    }
}

set views [setting OPEN_VIEWS build/flow/views]
set corner [setting OPEN_CORNER slow]
set part [setting OPEN_PART liberty]
set mode [setting OPEN_MODE func]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]

# KIT LIBRARIES
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C}]
if {![dict exists $libraries $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $libraries]"
}
if {$part ni {liberty design}} {
    fail "unknown part $part, expected liberty or design"
}
foreach library [dict get $libraries $corner] {
    checked "kit Liberty $library" {read_liberty $platform/lib/$library.lib}
}

# TIMING VIEW
# The view is read beside the kit's cells, as a top that places the chip would read it.
if {$part eq "liberty"} {
    set file $views/pyr_chip_$corner.lib
    need_file $file
    checked "read_liberty $file" {read_liberty $file}
    set name pyr_chip_$corner
    if {[sta::find_liberty $name] eq "NULL"} {
        fail "$file holds no library $name"
    }
    set cells [get_lib_cells -quiet $name/*]
    need_count "cell in $file" [llength $cells]
    set cell [get_lib_cells -quiet $name/pyr_chip]
    need_count "cell pyr_chip in $file" [llength $cell]
    # A bus is listed beside its bits, so only the bits are counted.
    set pins 0
    foreach pin [get_lib_pins -quiet $name/pyr_chip/*] {
        if {![$pin is_bus]} {
            incr pins
        }
    }
    need_count "pin on pyr_chip in $file" $pins

    set arc_sets [$cell timing_arc_sets]
    set arcs 0
    set roles [dict create]
    foreach arc_set $arc_sets {
        incr arcs [llength [$arc_set timing_arcs]]
        dict incr roles [$arc_set role]
    }
    need_count "timing arc in $file" $arcs
    foreach role {setup hold {Reg Clk to Q} combinational} {
        need_count "$role arc in $file" [expr {[dict exists $roles $role] ? [dict get $roles $role] : 0}]
    }
    puts "open views: liberty $corner file [file tail $file] cells [llength $cells] pins $pins\
        arc_sets [llength $arc_sets] arcs $arcs"
    puts "open views: liberty $corner arc sets by role [join [lmap {role count} $roles {string cat $role " " $count}] {, }]"
    exit 0
}

# NETLIST
foreach lef {sg13g2_tech sg13g2_stdcell sg13g2_io RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    checked "kit LEF $lef" {read_lef $platform/lef/$lef.lef}
}
set_thread_count 4

set netlist $views/pyr_chip.v
need_file $netlist
checked "read_verilog $netlist" {read_verilog $netlist}
checked "link_design pyr_chip" {link_design pyr_chip}
set instances [llength [get_cells -quiet *]]
set ports [llength [get_ports -quiet *]]
need_count "instance in $netlist" $instances
need_count "port in $netlist" $ports

# PARASITICS
# Only the port nets may lack parasitics, because each joins its bond pad to its pad cell by abutment and carries
# no wire. Any other driver without them means a SPEF that does not fit the netlist.
set spef $views/pyr_chip_$corner.spef
need_file $spef
checked "read_spef $spef" {read_spef $spef}
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
puts $annotation
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation report for $spef"
}
# An output that drives no load has no wire either: the spare cells' outputs and the unloaded revision tie cells.
proc drives_nothing {driver} {
    set pin [get_pins -quiet $driver]
    if {[llength $pin] != 1} {
        return 0
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
        return 1
    }
    foreach other [get_pins -quiet -of_objects $net] {
        if {[get_property $other direction] in {input inout}} {
            return 0
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] in {output inout}} {
            return 0
        }
    }
    return 1
}
set strays {}
set open_outputs {}
foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} {
        continue
    }
    if {[get_ports -quiet $driver] eq "" && ![string match u_pad_*/pad $driver]} {
        if {[drives_nothing $driver]} {
            lappend open_outputs $driver
        } else {
            lappend strays $driver
        }
    }
}
set open_spares [llength [lsearch -all -glob $open_outputs spare_*]]
puts "open views: [llength $open_outputs] outputs drive no load and have no wire ($open_spares of spare cells;\
    [join [lsearch -all -inline -not -glob $open_outputs spare_*] {, }])"
if {$partial > 0 || [llength $strays] > 0} {
    fail "$spef leaves [llength $strays] inner drivers and $partial partly without parasitics\
        ([join [lrange $strays 0 4] {, }])"
}
set wired_nets [expr {[llength [get_nets -quiet *]] - $unannotated}]
need_count "annotated net from $spef" [expr {max($wired_nets, 0)}]

# CONSTRAINTS
# The mode files leave the clocks ideal, so the built tree is propagated here as in sign-off.
set sdc $views/$mode.sdc
need_file $sdc
if {$mode ne "shift"} {
    need_file $views/operation.sdc
}
checked "read_sdc $sdc" {read_sdc $sdc}
set_propagated_clock [all_clocks]
set clocks [llength [all_clocks]]
need_count "clock in $sdc" $clocks

# TIMING
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        fail "no $check path is timed in mode $mode"
    }
}
puts "open views: design $corner mode $mode instances $instances ports $ports clocks $clocks unannotated_port_nets\
    $unannotated setup [format %.3f $setup] ns hold [format %.3f $hold] ns"
