set core_period 1000
set typical_only_macro fakeram_256x64
source [file join [file dirname [info script]] .. partition_clock.sdc]

source [file join [file dirname [info script]] .. partition_environment.sdc]
source [file join [file dirname [info script]] ports.sdc]

# SCAN ENABLE
# The tester changes scan_en only while the clock runs at the 10 ns shift period, and lets a whole shift period
# pass before the next active edge, so sign-off holds it at 0 in the functional mode and times it in the shift
# mode alone. Four core periods less the 600 ps input delay leave it 3.4 ns inside the partition, under the 4 ns
# that the shift mode's 6 ns budget leaves, so the flow still repairs it for shift without trees sized for 1 GHz.
set_multicycle_path -setup 4 -from [get_ports scan_en]
# The hold check of scan_en stays at the launch edge, as in the shift mode.
set_multicycle_path -hold 3 -from [get_ports scan_en]
