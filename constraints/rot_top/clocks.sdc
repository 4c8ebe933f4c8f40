# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports core_clk]

# RING CLOCK
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

# UNCERTAINTY
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# CROSSINGS
# Core to ring passes a synchronizer, with the data held until the handshake ends, so one core period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $functional_period
# Core to ring has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Ring to core passes a synchronizer, with the data held until the handshake ends, so one core period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $functional_period
# Ring to core has no hold relation, since the clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
