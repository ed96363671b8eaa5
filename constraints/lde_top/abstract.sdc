# lde_top, for its timing views

# Clocks and the functional reset paths only. Port drivers stay out, because
# write_timing_model would fold them into every arc. The divider's latency
# window on aclk stays out too, because the chip's own clock tree brings
# aclk to the port and is timed there.
array set period {clk 8.47 aclk 16.94 tck 50.0}
set crossing_bound 8.47

source constraints/lde_top/clocks.sdc
set_clock_latency -source 0.0 [get_clocks aclk]

# Reset synchronizers in use, not the bypass
set_case_analysis 0 [get_ports test_mode]
