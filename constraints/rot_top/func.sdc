set core_period 1176
set ring_period 10000
set functional_period 1176
source [file join [file dirname [info script]] clocks.sdc]

# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports.sdc]
