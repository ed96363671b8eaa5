# Scan ports
# Every chain starts in a partition on clk. The last two end on aclk and on
# tck flops behind lockup latches, so their outputs count from those clocks.
budget_ports [port_reference clk] $budget(test) {scan_en test_mode scan_in[*]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}
budget_ports [port_reference aclk] $budget(test) {} {scan_out[6]}
budget_ports [port_reference tck] $budget(test) {} {scan_out[7]}
