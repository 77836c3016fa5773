set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/full"}]

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib

set_thread_count 4

# A failed check ends the stage with a non-zero exit, so that make and CI stop there.
proc stop_flow {message} {
    puts stderr "FLOW ERROR: $message"
    exit 1
}
