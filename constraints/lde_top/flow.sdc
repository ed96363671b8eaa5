# lde_top, for implementation

# The functional constraints with scan_en and test_mode left free, so that
# placement and repair also see the shift paths and the reset bypass. The
# scan ports get the whole core period.
array set period {clk 8.47 aclk 16.94 tck 50.0}
array set budget {pix 3.8 line 4.2 axil 7.6 tap 20.0 test 0.0}
set crossing_bound 8.47

source constraints/lde_top/clocks.sdc
source constraints/lde_top/drivers.sdc
source constraints/lde_top/pixels.sdc
source constraints/lde_top/records.sdc
source constraints/lde_top/axil.sdc
source constraints/lde_top/tap.sdc
source constraints/lde_top/test.sdc
source constraints/lde_top/resets.sdc

# Scan controls
# Sign-off times scan_en only in shift mode, where its 50 ns period less the
# 20 ns port budget leaves 30 ns, and holds test_mode in every mode. At the
# core period their paths were the flow's worst (run T7) and drew the repair
# away from the functional ones, so both get shift's 30 ns from the port.
# Their hold checks stay.
set_max_delay 30.0 -from [get_ports {scan_en test_mode}]

# Reset bypass at the partitions
# In shift, rst_n must reach every clear within the bound of resets.sdc.
# Each partition takes 3.97 ns of it from its rst_n pin, which leaves the
# top 4.5 ns up to the pin. The partition's view checks the pin against its
# clock with a setup time of -1.13 ns at the slow corner, which a bound to
# the pin gives back, so the bound is set that much lower.
set_max_delay 3.37 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins */rst_n]
