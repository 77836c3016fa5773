set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

# LIBRARIES
# The slow corner sets the time unit, so it comes first and the macros last.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef

# Input pads would otherwise serve as buffers, and the kit's clock gates and probe cells are placed by hand only.
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}

# DESIGN
set_flatten_separator /
set_design_rules -same_polarity -keep_macros
# Every register stays under its own name, so that the layout, the scan swap and the equivalence check can pair it with the RTL.
set_register_policy keep
set_keep_registers
read_rtl -top pyr_chip {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cells.rpt
write_netlist $out_dir/pyr_chip.v
