set core_period 10000
set ring_period 10000
set functional_period 1000
source [file join [file dirname [info script]] .. rot_top clocks.sdc]

# Shift mode holds the scan shift enable high.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] .. rot_top environment.sdc]
source [file join [file dirname [info script]] .. rot_top ports.sdc]
