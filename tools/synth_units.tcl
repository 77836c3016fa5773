set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set_thread_count 4

# LIBRARIES
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_* sg13g2_slgcp_* sg13g2_sighold sg13g2_dfrbp_2}

# DESIGN
# The settings of the chip's synthesis, but every module is kept, with logic optimized across its borders and
# then grouped back into it, so that the netlist gives the cells of each unit.
set_flatten_separator /
set_design_rules -same_polarity -keep_macros
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across
read_rtl -top pyr_chip {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
synthesize
report_results
write_netlist $out_dir/pyr_chip_units.v
