# Core clock
create_clock -name clk -period $period(clk) [get_ports clk]

# AXI4-Lite clock
# The chip's divider makes aclk from clk, so the two are timed as synchronous
# clocks with aligned edges. The divider's own delay lets aclk reach the port
# 0 to 0.6 ns after clk, which the source latency window states so that both
# setup and hold see the worse end.
create_clock -name aclk -period $period(aclk) [get_ports aclk]
set_clock_latency -source -early 0.0 [get_clocks aclk]
set_clock_latency -source -late 0.6 [get_clocks aclk]

# JTAG clock
create_clock -name tck -period $period(tck) [get_ports tck]

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# tck is asynchronous to clk. Its crossings go through synchronizers, and the
# data beside them is held, so each keeps a bound of one core period with no
# hold check.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
