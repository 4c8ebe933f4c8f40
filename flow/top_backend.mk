# TOP BACK END
# The top's placement builds the scan enable tree by a script of its own.
build/rot_top/place.odb: flow/rot_top/scan_enable_tree.tcl
