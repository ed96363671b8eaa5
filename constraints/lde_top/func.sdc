# lde_top, functional mode

array set period {clk 8.47 aclk 16.94 tck 50.0}
array set budget {pix 3.8 line 4.2 axil 7.6 tap 20.0 test 4.2}
set crossing_bound 8.47

source constraints/lde_top/clocks.sdc

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Reset synchronizers in use, not the bypass
set_case_analysis 0 [get_ports test_mode]

source constraints/lde_top/drivers.sdc
source constraints/lde_top/pixels.sdc
source constraints/lde_top/records.sdc
source constraints/lde_top/axil.sdc
source constraints/lde_top/tap.sdc
source constraints/lde_top/test.sdc
source constraints/lde_top/resets.sdc
