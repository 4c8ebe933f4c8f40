source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# RESETS
# core_rst_n is asynchronous and enters a reset synchronizer, so only its wire to the first stage is bounded.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $functional_period
# core_rst_n has no hold relation to core_clk at its synchronizer.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n is asynchronous and enters a reset synchronizer, so only its wire to the first stage is bounded.
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports ring_rst_n] $functional_period
# ring_rst_n has no hold relation to ring_clk at its synchronizer.
set_false_path -hold -from [get_ports ring_rst_n]

# INPUT STREAM, WEST
set stream_in_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tdest[*]}]
set stream_in_outputs [get_ports {s_axis_tready s_axis_lane_ready[*]}]
set_input_delay {*}$core_outside -max 470 $stream_in_inputs
set_input_delay {*}$core_outside -min 0 $stream_in_inputs
set_output_delay {*}$core_outside -max 470 $stream_in_outputs
set_output_delay {*}$core_outside -min 0 $stream_in_outputs

# OUTPUT STREAM, EAST
set stream_out_inputs [get_ports m_axis_tready]
set stream_out_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tdest[*]}]
set_input_delay {*}$core_outside -max 650 $stream_out_inputs
set_input_delay {*}$core_outside -min 0 $stream_out_inputs
set_output_delay {*}$core_outside -max 650 $stream_out_outputs
set_output_delay {*}$core_outside -min 0 $stream_out_outputs

# REGISTER RING, SOUTH
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 5000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN, SOUTH
# Chains 0 to 19 hold core_clk registers and chain 20 the ring_clk registers. The tester's pins get half the
# period on each side.
set core_scan_inputs [list scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
    lappend core_scan_inputs scan_in[$chain]
    lappend core_scan_outputs scan_out[$chain]
}
set core_scan_inputs [get_ports $core_scan_inputs]
set core_scan_outputs [get_ports $core_scan_outputs]
set_input_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports scan_in[20]]
set_input_delay {*}$ring_outside -min 0 [get_ports scan_in[20]]
set_output_delay {*}$ring_outside -max [expr {0.5 * $ring_period}] [get_ports scan_out[20]]
set_output_delay {*}$ring_outside -min 0 [get_ports scan_out[20]]
