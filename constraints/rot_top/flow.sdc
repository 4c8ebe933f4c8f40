set core_period 1176
set ring_period 10000
set functional_period 1176
source [file join [file dirname [info script]] clocks.sdc]

# The scan shift enable is left free, so that repair also sees the shift paths.

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports.sdc]

# SCAN ENABLE
# The tester changes scan_en only while both clocks run at the 10 ns shift period, and lets a whole shift period
# pass before the next active edge, so sign-off holds it at 0 in the functional mode and times it in the shift
# mode alone. Four core periods less the 588 ps input delay leave it 4.1 ns on chip, under the 5 ns of shift.
# scan_en settles within a shift period, so four core periods bound it tighter than the shift mode does.
set_multicycle_path -setup 4 -from [get_ports scan_en]
# The hold check of scan_en stays at the launch edge, as in the shift mode.
set_multicycle_path -hold 3 -from [get_ports scan_en]
# scan_en reaches the ring_clk registers under the same four core periods, in place of the core-to-ring crossing bound.
set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk] [expr {4 * $core_period}]
