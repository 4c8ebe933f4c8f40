set core_period 10000
set ring_period 10000
set functional_period 1176
source [file join [file dirname [info script]] clocks.sdc]

# Shift mode leaves scan_en free, so that sign-off times it from its port, against the scan ports' shift budget,
# to every scan enable and clock gate test enable pin. The functional paths are timed beside the shift paths.

source [file join [file dirname [info script]] environment.sdc]
source [file join [file dirname [info script]] ports.sdc]
