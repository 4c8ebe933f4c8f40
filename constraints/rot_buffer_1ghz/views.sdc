set core_period 1000
set typical_only_macro fakeram_256x64
source [file join [file dirname [info script]] .. partition_clock.sdc]

# The timing views are written without the environment's drivers and loads. A driver here would be counted into
# every arc of the view and then again by the parent's own driver.

source [file join [file dirname [info script]] ports.sdc]
