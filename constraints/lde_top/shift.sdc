# lde_top, scan shift

array set period {clk 50.0 aclk 50.0 tck 50.0}
array set budget {pix 20.0 line 20.0 axil 20.0 tap 20.0 test 20.0}
set crossing_bound 8.47

source constraints/lde_top/clocks.sdc

# Scan at 50 ns, shift and capture
# scan_en has no case analysis here, so that its paths from the port, after
# the port's 20 ns input budget, to every scan flop's scan enable, every
# clock gate's test enable and the partitions' scan_en pins are timed
# against the 50 ns period: scan_en must settle between the last shift edge
# and the capture edge. The shift paths and the capture paths are both
# timed at that period. The budget counts from clk, so scan_en's paths to
# the TAP's flops on tck keep instead the bound of one core period that
# clocks.sdc puts on paths between clk and tck, which they miss (listed in
# signoff/pending).
# Resets straight from the pins, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/lde_top/drivers.sdc
source constraints/lde_top/pixels.sdc
source constraints/lde_top/records.sdc
source constraints/lde_top/axil.sdc
source constraints/lde_top/tap.sdc
source constraints/lde_top/test.sdc
source constraints/lde_top/resets.sdc
