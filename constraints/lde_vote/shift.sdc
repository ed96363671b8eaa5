# lde_vote, scan shift

array set period {clk 50.0}
array set budget {stream 20.0 control 20.0 test 20.0}

source constraints/lde_vote/clocks.sdc

# Scan chains shifting
set_case_analysis 1 [get_ports scan_en]
# Resets straight from the rst_n pin
set_case_analysis 1 [get_ports test_mode]

source constraints/lde_vote/ports.sdc
