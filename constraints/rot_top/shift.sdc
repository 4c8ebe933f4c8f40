set core_period 10000
set ring_period 10000
set functional_period 1176
source [file join [file dirname [info script]] clocks.sdc]

# Shift mode leaves scan_en free, so that sign-off times it from its port, against the scan ports' shift budget,
# to every scan enable and clock gate test enable pin. The functional paths are timed beside the shift paths.

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports.sdc]

# SCAN ENABLE TO THE RING CLOCK
# scan_en also reaches the scan enables of the ring_clk registers of chain 20. Its delay is given against core_clk,
# and the tester holds it for whole shift periods of both clocks, so from its port to those pins the bound is the
# shift period, not the crossing bound of one core period. A netlist before scan insertion has no such pin.
set ring_scan_enables [get_pins -quiet -of_objects [all_registers -clock ring_clk] -filter "lib_pin_name == SE"]
if {[llength $ring_scan_enables]} {
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] -to $ring_scan_enables $ring_period
}
