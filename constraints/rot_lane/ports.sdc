source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# RESET
set lane_inputs [list rst_n]

# STREAM FROM THE DISPATCHER
lappend lane_inputs in_data[*] in_valid in_last
set lane_outputs [list in_credit]

# STREAM TO THE MERGER
lappend lane_outputs out_data[*] out_valid out_last
lappend lane_inputs out_credit

# BANK POOL
lappend lane_outputs alloc_req free_valid free_bank[*]
lappend lane_inputs alloc_grant alloc_bank[*]

# BANK WRITE
lappend lane_outputs bw_valid bw_bank[*] bw_addr[*] bw_data[*]

# BANK READ
lappend lane_outputs br_valid br_bank[*] br_addr[*] br_rot[*]
lappend lane_inputs bd_valid bd_data[*]

# REGISTERS
lappend lane_inputs cfg_invert
lappend lane_outputs stat_done stat_error

# SCAN
lappend lane_inputs scan_en scan_in[*]
lappend lane_outputs scan_out[*]

# BUDGETS
# The launching partition, the top channel and the capturing partition share a period 40/20/40, so 60% of it,
# rounded up to a whole ps, lies outside the lane at each port. Outputs hold 40 ps past the mean clock
# arrival to cover the skew between partitions in flat hold timing.
set_input_delay {*}$outside -max [expr {ceil(0.6 * $core_period)}] [get_ports $lane_inputs]
set_input_delay {*}$outside -min 0 [get_ports $lane_inputs]
set_output_delay {*}$outside -max [expr {ceil(0.6 * $core_period)}] [get_ports $lane_outputs]
set_output_delay {*}$outside -min -40 [get_ports $lane_outputs]
