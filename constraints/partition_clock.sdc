# CORE CLOCK
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its delays and checks carry 10% at every corner against slack. Early
# checks are hold checks on positive hold times, so these grow by 10% as the late setup times do.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$typical_only_macro]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$typical_only_macro]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */$typical_only_macro]
set_timing_derate -late -cell_check 1.10 [get_lib_cells */$typical_only_macro]
