set core_period 1000
set ring_period 10000
set functional_period 1000
source [file join [file dirname [info script]] .. rot_top clocks.sdc]

# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. rot_top environment.sdc]
source [file join [file dirname [info script]] .. rot_top ports.sdc]
