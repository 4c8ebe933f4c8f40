source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# RESET
set buffer_inputs [list rst_n]
set buffer_outputs {}

# LANE PORTS
foreach lane {0 1 2 3} {
    lappend buffer_inputs l${lane}_alloc_req l${lane}_free_valid l${lane}_free_bank[*]
    lappend buffer_outputs l${lane}_alloc_grant l${lane}_alloc_bank[*]

    lappend buffer_inputs l${lane}_bw_valid l${lane}_bw_bank[*] l${lane}_bw_addr[*] l${lane}_bw_data[*]

    lappend buffer_inputs l${lane}_br_valid l${lane}_br_bank[*] l${lane}_br_addr[*] l${lane}_br_rot[*]
    lappend buffer_outputs l${lane}_bd_valid l${lane}_bd_data[*]
}

# REGISTERS
lappend buffer_outputs stat_free[*]

# SCAN
lappend buffer_inputs scan_en scan_in[*]
lappend buffer_outputs scan_out[*]

# BUDGETS
# The launching partition, the top channel and the capturing partition share a period 40/20/40, so 60% of it,
# rounded up to a whole ps, lies outside the buffer at each port. Outputs hold 40 ps past the mean clock
# arrival to cover the skew between partitions in flat hold timing.
set_input_delay {*}$outside -max [expr {ceil(0.6 * $core_period)}] [get_ports $buffer_inputs]
set_input_delay {*}$outside -min 0 [get_ports $buffer_inputs]
set_output_delay {*}$outside -max [expr {ceil(0.6 * $core_period)}] [get_ports $buffer_outputs]
set_output_delay {*}$outside -min -40 [get_ports $buffer_outputs]
