# MODE
# The memory test runs with functional clocking and scan shift off. Its paths into and out of the banks are the
# ones that bind here, so the mode shares the operating constraints.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] operation.sdc]
