# MODE
# In operation the test clock multiplexers pass the functional clocks and scan shift is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] operation.sdc]
