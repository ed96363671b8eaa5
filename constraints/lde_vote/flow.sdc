# lde_vote, for implementation

# The functional constraints with scan_en left free, so that placement and
# repair also see the shift paths. The scan ports only matter in shift, so
# here they get the whole core period. The reset bypass stays off, since in
# shift it has 30 ns.
array set period {clk 8.47}
array set budget {stream 4.5 control 4.5 test 0.0}

source constraints/lde_vote/clocks.sdc

# Reset pin register in use, not the bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/lde_vote/ports.sdc
