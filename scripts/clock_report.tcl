# BOUNDS
# Skew and bank lead are judged at the slow corner. Each clock's skew bound is derived from the setup margin at the
# slow corner and the hold that repair may add at the fast corner (Pyrite-NUC specification, section Sizes and
# margins). A bank must lead the mean of the registers within 300 um of its clock pin by 0.6 to 1.0 ns, and each of
# them by at least 0.6 ns. The fast corner is judged on sinks and trees alone. CLOCK_BOUNDS holds name and value
# pairs that override the run's corner, and a skew_max_ns there overrides every clock's bound.
set bounds {
    slow {lead_min_ns 0.60 lead_max_ns 1.00 sinks_min 1 tree_levels_min 1}
    fast {sinks_min 1 tree_levels_min 1}
}
set skew_bounds {clk 1.10 vin_pclk 1.15 spi_sclk 1.20 vout_pclk_div 1.15}
set bank_count 12
set neighbour_radius 300.0                      ;# um from a bank's clock pin
set register_domains {
    {clk all}
    {clk free-running}
    {clk u_core/u_corr_clock_gate/u_cell}
    {clk u_core/u_solver_clock_gate/u_cell}
    {vin_pclk all}
    {spi_sclk all}
    {vout_pclk_div all}
}
set forwarded_clock vout_pclk
set forwarded_data {vout_data[*]}

# SETTINGS
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    puts "clock report: FAIL $message"
    exit 1
}

proc checked {step script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$step: [lindex [split $message \n] 0]"
    }
}

set corner [setting CLOCK_CORNER slow]
set def_file [setting CLOCK_DEF build/flow/final/pyr_chip.def]
set spef_file [setting CLOCK_SPEF ""]
set sdc_file [setting CLOCK_SDC constraints/func.sdc]
set out_dir [setting CLOCK_OUT build/clock_report]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2]

if {![dict exists $bounds $corner]} {
    fail "unknown corner $corner, expected one of [dict keys $bounds]"
}
set limits [dict get $bounds $corner]
set overrides [setting CLOCK_BOUNDS ""]
if {[llength $overrides] % 2} {
    fail "CLOCK_BOUNDS needs pairs of name and value"
}
foreach {name value} $overrides {
    if {$name ni {skew_max_ns lead_min_ns lead_max_ns sinks_min tree_levels_min}} {
        fail "unknown bound $name"
    }
    if {![string is double -strict $value]} {
        fail "bound $name has no numeric value"
    }
    dict set limits $name $value
    puts "bound $name set to $value"
}

# KIT
set libraries {
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C}
}
set lef_files [lmap name {sg13g2_tech sg13g2_stdcell sg13g2_io bondpad_70x70 RM_IHPSG13_1P_2048x64_c2_bm_bist} {
    file join $platform lef $name.lef
}]
set lib_files [lmap name [dict get $libraries $corner] {file join $platform lib $name.lib}]
set rules_file [file join $platform IHP_rcx_patterns.rules]
set inputs [concat $lef_files $lib_files [list $def_file $sdc_file [expr {$spef_file eq "" ? $rules_file : $spef_file}]]]
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} {
        fail "missing input $path"
    }
}

set_thread_count 4
checked "reading the kit" {
    foreach path $lef_files {
        read_lef $path
    }
    foreach path $lib_files {
        read_liberty $path
    }
}

# LAYOUT AND CONSTRAINTS
checked "reading the layout" {
    read_def $def_file
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
}

# PARASITICS
# Extracted parasitics reach the timer only through a SPEF, so they are written out and read back.
checked "parasitics" {
    if {$spef_file eq ""} {
        extract_parasitics -ext_model_file $rules_file
        file mkdir $out_dir
        set spef_file [file join $out_dir pyr_chip_$corner.spef]
        write_spef $spef_file
    }
    read_spef $spef_file
}

# The ports reach their pad cells through the bond pads by abutment, with no wire, so these nets are the only ones
# allowed to go without parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set open_spares 0
set open_outputs {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] ||
        [llength [get_ports -quiet $name]] || [string match u_pad_*/pad $name]} {
        continue
    }
    # Spare outputs and the unloaded revision tie cells drive no load, so they have no wire to annotate.
    if {[llength [set pin [get_pins -quiet $name]]] == 1} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            if {[string match spare_*/* $name]} {
                incr open_spares
            } else {
                lappend open_outputs $name
            }
            continue
        }
    }
    lappend unannotated $name
}
puts "open spare outputs: $open_spares"
puts "other outputs without a load: [llength $open_outputs] [join $open_outputs {, }]"
if {[llength $unannotated]} {
    fail "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
checked "timing" {
    sta::find_timing_cmd 1
}

# CLOCK PATHS
proc plain {name} {
    return [string map {\\ {}} $name]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A clock net is traced back through buffers and inverters to the cell that starts its tree: the pad, a test
# multiplexer, a clock gate or the divider. Each net gives its branch (the clock gate behind it), the parity of
# the inverters from the clock's source and the tree levels from the start cell. In operation the multiplexers
# pass A0.
set traced {}
proc trace {net} {
    global traced
    set name [$net getName]
    if {[dict exists $traced $name]} {
        return [dict get $traced $name]
    }
    set output [driver $net]
    set result {free-running 0 0}
    if {$output ne "NULL"} {
        set inst [$output getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            lassign [trace [[$inst findITerm A] getNet]] branch parity levels
            set result [list $branch [expr {$parity ^ [string match *inv* $master]}] [expr {$levels + 1}]]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            lassign [trace [[$inst findITerm CLK] getNet]] branch parity
            set result [list [plain [$inst getName]] $parity 0]
        } elseif {[string match sg13g2_mux2_* $master]} {
            lassign [trace [[$inst findITerm A0] getNet]] branch parity
            set result [list $branch $parity 0]
        }
    }
    dict set traced $name $result
    return $result
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Insertion delay is counted from the rising edge at the clock's source, so a sink behind an odd count of
# inverters is read at the falling edge of its pin. Falling-edge registers are then measured on the same tree,
# and the rise and fall asymmetry of the input pads stays out of the skew.
set min_max [expr {$corner eq "slow" ? "max" : "min"}]
proc insertion {pin clock parity} {
    global min_max
    set arrival [get_property $pin arrival_${min_max}_[expr {$parity ? "fall" : "rise"}]]
    set delay [expr {$arrival - [lindex [$clock waveform] 0] * 1e9}]
    if {$delay < 0.0 || $delay >= [get_property $clock period] / 2.0} {
        fail "arrival [format %.3f $arrival] ns at [get_full_name $pin] lies outside its half period"
    }
    return $delay
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Count, inverted sinks, tree levels and insertion delay of a list of sinks.
proc summary {sinks} {
    set delays [lsort -real [lmap sink $sinks {lindex $sink 0}]]
    set levels [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
    set inverted [tcl::mathop::+ 0 {*}[lmap sink $sinks {lindex $sink 1}]]
    return [list [llength $sinks] $inverted [lindex $levels 0] [lindex $levels end] [lindex $delays 0] [mean $delays] \
        [lindex $delays end] [expr {[lindex $delays end] - [lindex $delays 0]}]]
}

# SPARE CELLS
set spare_mix {}
set spare_islands {}
set spare_cells [get_cells -quiet spare_*]
foreach cell $spare_cells {
    dict incr spare_mix [get_property $cell ref_name]
    if {[regexp {^spare_i(\d\d)_} [get_full_name $cell] -> island]} {
        dict incr spare_islands $island
    }
}
if {[llength $spare_cells]} {
    set spare_ties [expr {[dict exists $spare_mix sg13g2_tielo] ? [dict get $spare_mix sg13g2_tielo] : 0}]
    puts "spare cells: [expr {[llength $spare_cells] - $spare_ties}] gates and flops and $spare_ties tie cells in\
        [dict size $spare_islands] islands"
    puts "spare mix: [join [lmap master [lsort [dict keys $spare_mix]] {list [dict get $spare_mix $master] $master}] {, }]"
} else {
    puts "spare cells: none"
}

# SINKS
# Spare flops have their clock pins tied low, so they are left out of the sinks and must have no clock.
set registers {}
set banks {}
set unclocked {}
set spare_sinks 0
set clocked_spares {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set clocks [get_property $pin clocks]
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match spare_* [plain [[$iterm getInst] getName]]]} {
        incr spare_sinks
        if {[llength $clocks]} {
            lappend clocked_spares "[get_full_name $pin] ([get_name [lindex $clocks 0]])"
        }
        continue
    }
    if {[llength $clocks] != 1} {
        lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
        continue
    }
    lassign [trace [$iterm getNet]] branch parity levels
    set sink [list [insertion $pin $clocks $parity] $parity $levels [location $iterm] [get_full_name $pin]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
        dict set banks [plain [[$iterm getInst] getName]] $sink
        continue
    }
    # A sink counts in each listed domain that holds it, and one that fits none is reported as a domain of its own.
    set clock [get_name $clocks]
    set groups [lmap group [list all $branch] {expr {[list $clock $group] in $register_domains ? $group : [continue]}}]
    foreach group [expr {[llength $groups] ? $groups : [list $branch]}] {
        dict lappend registers [list $clock $group] $sink
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] sinks without exactly one clock, such as [lindex $unclocked 0]"
}
if {[llength $clocked_spares]} {
    fail "[llength $clocked_spares] spare flops have a clock, such as [lindex $clocked_spares 0]"
}
puts "spare flops left out of the sinks: $spare_sinks"

# REGISTER DOMAINS
set rows {}
set extra_domains [lmap domain [dict keys $registers] {expr {$domain in $register_domains ? [continue] : $domain}}]
foreach domain [concat $register_domains $extra_domains] {
    if {[dict exists $registers $domain]} {
        lappend rows [list {*}$domain registers {*}[summary [dict get $registers $domain]] - - - - -]
    } else {
        lappend rows [list {*}$domain registers 0 - - - - - - - - - - - -]
    }
}

# BANKS
# The clk registers near a bank's clock pin, on any branch, set the reference for its lead.
set core_sinks [expr {[dict exists $registers {clk all}] ? [dict get $registers {clk all}] : {}}]
foreach bank [lsort [dict keys $banks]] {
    set sink [dict get $banks $bank]
    lassign [lindex $sink 3] bank_x bank_y
    set neighbours {}
    set named {}
    foreach register $core_sinks {
        lassign [lindex $register 3] x y
        if {abs($x - $bank_x) + abs($y - $bank_y) <= $neighbour_radius} {
            lappend neighbours [lindex $register 0]
            lappend named [list [lindex $register 0] [lindex $register 4] [lindex $register 3]]
        }
    }
    set named [lsort -real -index 0 $named]
    foreach {end register} [list earliest [lindex $named 0] latest [lindex $named end]] {
        lassign $register delay name xy
        puts "$bank $end neighbour $name at [lmap value $xy {format %.0f $value}] um, [format %.3f $delay] ns"
    }
    if {![llength $neighbours]} {
        fail "no clk registers within $neighbour_radius um of $bank"
    }
    set reference [mean $neighbours]
    set neighbours [lsort -real $neighbours]
    lappend rows [list clk $bank bank {*}[summary [list $sink]] [llength $neighbours] $reference \
        [expr {$reference - [lindex $sink 0]}] [expr {[lindex $neighbours 0] - [lindex $sink 0]}] \
        [expr {[lindex $neighbours end] - [lindex $sink 0]}]]
}

# FORWARDED CLOCK
# The port is read at its pad's output, and compared with the registers that launch the data it goes with.
set port_term [[ord::get_db_block] findBTerm $forwarded_clock]
if {$port_term eq "NULL" || [set pad_pin [driver [$port_term getNet]]] eq "NULL"} {
    fail "no driver for port $forwarded_clock"
}
set pad_sta_pin [get_pins [plain "[[$pad_pin getInst] getName]/[[$pad_pin getMTerm] getName]"]]
set pad_clocks [get_property $pad_sta_pin clocks]
if {[llength $pad_clocks] != 1} {
    fail "$forwarded_clock is reached by [llength $pad_clocks] clocks"
}
lassign [trace [[[$pad_pin getInst] findITerm c2p] getNet]] branch parity levels
set port_sink [list [insertion $pad_sta_pin $pad_clocks $parity] $parity $levels]
set launching {}
foreach pin [get_fanin -to [get_ports $forwarded_data] -startpoints_only -flat] {
    set clocks [get_property $pin clocks]
    if {[get_property $pin direction] ne "input" || [llength $clocks] != 1} {
        continue
    }
    lassign [trace [[sta::sta_to_db_pin $pin] getNet]] branch parity
    lappend launching [insertion $pin $clocks $parity]
}
if {![llength $launching]} {
    fail "no registers launch $forwarded_data"
}
set reference [mean $launching]
lappend rows [list $forwarded_clock port port {*}[summary [list $port_sink]] [llength $launching] $reference \
    [expr {$reference - [lindex $port_sink 0]}] - -]

# TABLE
proc cell {value} {
    if {[string is double -strict $value] && ![string is integer -strict $value]} {
        return [format %.3f $value]
    }
    return $value
}

set columns {clock group kind sinks inverted levels_min levels_max insertion_min_ns insertion_mean_ns insertion_max_ns
    skew_ns reference_sinks reference_ns lead_ns lead_min_ns lead_max_ns}
file mkdir $out_dir
set table_file [file join $out_dir clocks_$corner.tsv]
set output [open $table_file w]
puts $output [join [concat corner $columns] \t]
puts [join $columns \t]
foreach row $rows {
    puts $output [join [lmap value [concat $corner $row] {cell $value}] \t]
    puts [join [lmap value $row {cell $value}] \t]
}
close $output
puts "clock table: $table_file"

# JUDGE
set faults {}
foreach row $rows {
    lassign $row clock group kind sinks inverted levels_min levels_max low mean high skew reference_sinks reference lead \
        lead_low lead_high
    set label "$clock $group"
    if {$kind eq "registers"} {
        if {[list $clock $group] ni $register_domains} {
            lappend faults "$label is no expected register domain"
        }
        if {$sinks == 0 || ([dict exists $limits sinks_min] && $sinks < [dict get $limits sinks_min])} {
            lappend faults "$label has $sinks sinks"
            continue
        }
        if {[dict exists $limits skew_max_ns]} {
            set skew_max [dict get $limits skew_max_ns]
        } elseif {$corner eq "slow" && [dict exists $skew_bounds $clock]} {
            set skew_max [dict get $skew_bounds $clock]
        } elseif {$corner eq "slow"} {
            lappend faults "$label has no skew bound"
            continue
        } else {
            set skew_max ""
        }
        if {$skew_max ne "" && $skew > $skew_max} {
            lappend faults "$label skew [format %.3f $skew] ns over $skew_max ns"
        }
    }
    if {$kind in {registers bank} && [dict exists $limits tree_levels_min] &&
        $levels_min < [dict get $limits tree_levels_min]} {
        lappend faults "$label has a sink $levels_min tree levels from the cell that starts its tree"
    }
    if {$kind eq "bank"} {
        if {[dict exists $limits lead_min_ns] && $lead < [dict get $limits lead_min_ns]} {
            lappend faults "$label leads by [format %.3f $lead] ns, under [dict get $limits lead_min_ns] ns"
        }
        if {[dict exists $limits lead_max_ns] && $lead > [dict get $limits lead_max_ns]} {
            lappend faults "$label leads by [format %.3f $lead] ns, over [dict get $limits lead_max_ns] ns"
        }
        # The read path needs the least lead at every neighbour, while a larger lead only adds to the read path
        # and to the bank's input hold, so the latest neighbour is reported but not judged.
        if {[dict exists $limits lead_min_ns] && $lead_low < [dict get $limits lead_min_ns]} {
            lappend faults "$label leads its earliest neighbour by [format %.3f $lead_low] ns,\
                under [dict get $limits lead_min_ns] ns"
        }
    }
}
if {[dict size $banks] != $bank_count} {
    lappend faults "[dict size $banks] banks, expected $bank_count"
}

foreach fault $faults {
    puts "FAIL: $fault"
}
if {[llength $faults]} {
    fail "$corner corner, [llength $faults] faults"
}
puts "clock report: PASS $corner corner"
