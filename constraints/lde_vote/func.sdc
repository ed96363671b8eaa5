# lde_vote, functional mode

array set period {clk 8.47}
array set budget {stream 4.5 control 4.5 reset 4.5 test 4.5}

source constraints/lde_vote/clocks.sdc

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset pin register in use, not the bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/lde_vote/ports.sdc
