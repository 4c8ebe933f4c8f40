# PORTS
# The grade's ports and budgets follow the released partition's, counted from its own period.
source [file join [file dirname [info script]] .. rot_lane ports.sdc]
