# Reset inputs
# All three are asynchronous to their clocks. rst_n and aresetn only feed
# their synchronizers outside test mode, and trst_n clears the TAP directly,
# so each keeps a bound of one core period with no hold check. The zero input
# delays only tie each reset to its domain, so that its endpoints count as
# constrained, and the bound replaces the check they would give.
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival aclk] 0.0 [get_ports aresetn]
set_input_delay {*}[at_mean_arrival tck] 0.0 [get_ports trst_n]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n aresetn trst_n}]
set_false_path -hold -from [get_ports {rst_n aresetn trst_n}]
