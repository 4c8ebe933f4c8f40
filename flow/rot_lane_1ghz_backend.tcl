source [file join $flow_dir rot_lane_backend.tcl]
