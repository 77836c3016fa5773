source flow/kit.tcl
read_db $build/scan.odb

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core_grid -voltage_domains CORE
# The ring's sides are TopMetal1 and its top and bottom TopMetal2, 10 um wide. The kit's recommended rule TM2.bR asks
# 5.0 um between TopMetal2 lines where one is wider than 5.0 um and they run side by side for more than 50 um, so the
# two TopMetal2 segments of each edge stand 5.0 um apart. TopMetal1 has no such rule and keeps 3.0 um, which leaves
# the vias of the Metal1 rails to the sides, and so every signal layer, where they were.
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings {3.0 5.0} -core_offsets 5.0 \
    -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 5.0 -pitch 75.6 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# BANK GRID
# The banks bring their supplies up on Metal4 columns, so Metal5 straps cross them and climb to TopMetal1. The
# straps are kept sparse because Metal5 also carries the signals that pass over the banks.
define_pdn_grid -name bank_grid -macro -cells RM_IHPSG13_1P_2048x64_c2_bm_bist -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}

pdngen

# SUPPLY CHECK
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            stop_flow "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -error_file $build/logs/grid_$net.rpt} message]} {
        stop_flow "the $net grid is not connected: $message"
    }
}

write_db $build/pdn.odb
