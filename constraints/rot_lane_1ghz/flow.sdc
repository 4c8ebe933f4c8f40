set core_period 1000
set typical_only_macro sram_1r1w_128x64
source [file join [file dirname [info script]] .. partition_clock.sdc]

# The scan shift enable is left free, so that repair also sees the shift paths.

source [file join [file dirname [info script]] .. partition_environment.sdc]
source [file join [file dirname [info script]] ports.sdc]
