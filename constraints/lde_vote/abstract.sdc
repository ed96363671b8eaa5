# lde_vote, for its timing views

# Clocks and the functional reset path only. Port drivers stay out, because
# write_timing_model would fold them into every arc.
array set period {clk 8.47}

source constraints/lde_vote/clocks.sdc

# Reset pin register in use, not the bypass
set_case_analysis 0 [get_ports test_mode]
