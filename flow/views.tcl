set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build build/flow
set corner $::env(VIEW_CORNER)

# LIBRARIES
# One corner a session, because with several corners loaded a timing view takes the slow corner's delays.
set libraries [dict create \
    slow {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C} \
    typ {sg13g2_stdcell_typ_1p20V_25C sg13g2_io_typ_1p2V_3p3V_25C RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C} \
    fast {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C}]
foreach library [dict get $libraries $corner] {
    read_liberty $platform/lib/$library.lib
}
set_thread_count 4

read_db $build/final/pyr_chip.odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The pad to bond pad nets are joined by abutment and carry no wire, which extraction would take for opens.
# The kit's extraction rules are nominal, so the SPEF of every corner is the same.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules -allow_connection_faults
file mkdir $build/views
write_spef $build/views/pyr_chip_$corner.spef
read_spef $build/views/pyr_chip_$corner.spef

# TIMING VIEW
write_timing_model -library_name pyr_chip_$corner $build/views/pyr_chip_$corner.lib
if {$corner ne "slow"} {
    file delete $build/views/pyr_chip_$corner.spef
}

# ABSTRACT AND CONSTRAINTS
if {$corner eq "slow"} {
    file rename -force $build/views/pyr_chip_$corner.spef $build/views/pyr_chip.spef
    write_abstract_lef -bloat_occupied_layers $build/views/pyr_chip.lef
    write_sdc $build/views/pyr_chip_func.sdc
}
