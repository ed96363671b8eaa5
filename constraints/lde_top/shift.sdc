# lde_top, scan shift

array set period {clk 50.0 aclk 50.0 tck 50.0}
array set budget {pix 20.0 line 20.0 axil 20.0 tap 20.0 test 20.0}
set crossing_bound 8.47

source constraints/lde_top/clocks.sdc

# Scan chains shifting
set_case_analysis 1 [get_ports scan_en]
# Resets straight from the pins, bypassing the synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/lde_top/drivers.sdc
source constraints/lde_top/pixels.sdc
source constraints/lde_top/records.sdc
source constraints/lde_top/axil.sdc
source constraints/lde_top/tap.sdc
source constraints/lde_top/test.sdc
source constraints/lde_top/resets.sdc
