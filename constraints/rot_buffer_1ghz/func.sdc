set core_period 1000
set typical_only_macro fakeram_256x64
source [file join [file dirname [info script]] .. partition_clock.sdc]

# Functional mode holds the scan shift enable low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] .. partition_environment.sdc]
source [file join [file dirname [info script]] ports.sdc]
