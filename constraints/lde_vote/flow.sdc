# lde_vote, for implementation

# The functional constraints with scan_en and test_mode left free, so that
# placement and repair also see the shift paths and the reset bypass. The
# bypass is timed from the rst_n pin after the pin's 4.5 ns input budget,
# which leaves it the 3.97 ns of shift.sdc less the setup uncertainty.
array set period {clk 8.47}
array set budget {stream 4.5 control 4.5 reset 4.5 test 0.0}

source constraints/lde_vote/clocks.sdc
source constraints/lde_vote/ports.sdc

# Test controls
# Sign-off times scan_en in shift mode, which leaves it free: its paths to
# the scan enables and the clock gates' test enables get the 50 ns period
# less the 20 ns input budget, 30 ns. func and mbist hold it at 0.
# test_mode is constant in every mode. Both get that 30 ns bound here
# instead of the core period, so that setup repair works on the functional
# paths, and keep their hold checks.
set_max_delay 30.0 -from [get_ports {scan_en test_mode}]
