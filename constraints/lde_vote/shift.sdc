# lde_vote, scan shift

array set period {clk 50.0}
array set budget {stream 20.0 control 20.0 test 20.0}

source constraints/lde_vote/clocks.sdc

# Scan at 50 ns, shift and capture
# scan_en has no case analysis here, so that its paths from the port, after
# the port's 20 ns input budget, to every scan flop's scan enable and every
# clock gate's test enable are timed against the 50 ns period: scan_en must
# settle between the last shift edge and the capture edge. The shift paths
# and the capture paths are both timed at that period.
# Resets straight from the rst_n pin
set_case_analysis 1 [get_ports test_mode]

source constraints/lde_vote/ports.sdc

# Reset bypass
# The top bounds rst_n from its own port to every clear by one core period
# (8.47 ns) with clock latency left out. The partition's share is the
# 3.97 ns that the pin's functional budget of 4.5 ns leaves, and the top's
# the 4.5 ns up to the pin. The pin's input delay would count against the
# bound, so it is zero from the ideal edge. As at the top's reset inputs,
# the bound replaces the hold check.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 3.97 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
