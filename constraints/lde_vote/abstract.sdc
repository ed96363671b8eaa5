# lde_vote, for its timing views

# Clocks only. Port drivers stay out, because write_timing_model would fold
# them into every arc. test_mode is left free, so that the setup arc on
# rst_n covers the test bypass as well as the pin register: the recovery
# check at the clears comes out as the arc's rise constraint.
array set period {clk 8.47}

source constraints/lde_vote/clocks.sdc
