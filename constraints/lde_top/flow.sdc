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
# Sign-off times scan_en in shift mode, which leaves it free: its paths to
# the scan enables, the clock gates' test enables and the partitions'
# scan_en pins get the 50 ns period less the 20 ns port budget, 30 ns
# (those to the TAP's flops on tck the bound between clk and tck instead).
# func and mbist hold it at 0, and every mode holds test_mode. At the
# core period their paths were the flow's worst (run T7) and drew the repair
# away from the functional ones, so both get shift's 30 ns from the port.
# Their hold checks stay.
set_max_delay 30.0 -from [get_ports {scan_en test_mode}]
# In shift, scan_en's paths to the TAP's flops on tck keep the bound of one
# core period between clk and tck after the port's 20 ns budget, which they
# can't meet (signoff/pending). Here they get 7 ns, which counts from the
# port reference register's clock edge (2.9 ns after the tree) and ends
# with the flops' setup time (0.37 ns), so that repair after the tree
# keeps the wire and buffers from the port under 3.7 ns: in release 1.3's
# layout they took 5.1 ns.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks tck]

# Reset bypass at the partitions
# In shift, rst_n must reach every clear within the 8.47 ns bound of
# resets.sdc, the partitions' clears included. The partition's view is
# written with its bypass in use, so its setup time on rst_n carries the
# partition's path to its clears less its own clock insertion delay (1.93 ns
# at the slow corner in run R5), which the bound ignores. A bound of 8.47 ns
# less that insertion delay therefore holds the whole path from the port to
# the partitions' clears.
set_max_delay 6.5 -ignore_clock_latency -from [get_ports rst_n] -to [get_pins */rst_n]
