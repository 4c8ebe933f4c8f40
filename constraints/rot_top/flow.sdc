set core_period 1176
set ring_period 10000
source [file join [file dirname [info script]] clocks.sdc]

# The scan shift enable is left free, so that repair also sees the shift paths.

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports.sdc]
