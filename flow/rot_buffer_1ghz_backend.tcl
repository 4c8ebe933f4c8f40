source [file join $flow_dir rot_buffer_backend.tcl]
