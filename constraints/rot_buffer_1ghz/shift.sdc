set core_period 10000
set typical_only_macro fakeram_256x64
source [file join [file dirname [info script]] .. partition_clock.sdc]

# Shift mode leaves scan_en free, so that sign-off times it from its port, against the scan ports' shift budget,
# to every scan enable and clock gate test enable pin. The functional paths are timed beside the shift paths.

source [file join [file dirname [info script]] .. partition_environment.sdc]
source [file join [file dirname [info script]] ports.sdc]
