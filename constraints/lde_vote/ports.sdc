# Every port is registered inside the partition. The budgets are our own and
# leave the top side of each boundary path at least the same share.

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]

# Output loads
# Each is the largest load that the top puts on the port in any of the four
# copies (run T10, slow extraction, wire and load pins), rounded up to
# 50 fF. The read-back and status wires run to the top's north strip, and
# a stream output drives the neighbour's input wire.
set_load 0.800 [get_ports {cfg_rdata[*]}]
set_load 0.450 [get_ports {scan_out[*]}]
set_load 0.300 [get_ports {cout_valid cout_data[*] cout_last}]
set_load 0.250 [get_ports {vote_idle wcol_out_valid wcol_out_count[*]}]
set_load 0.200 [get_ports {vin_ready cin_ready}]
set_load 0.150 [get_ports {bist_fail[*]}]
set_load 0.100 [get_ports {vout_valid vout_x[*] vout_y[*] vout_eof ecol_out_valid ecol_out_count[*]}]

# Output slew
# The top's wire to its north strip adds up to 0.94 ns of slew after the
# pin (run T10), so the outputs keep that much below the kit's 2.51 ns.
set_max_transition 1.5 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

proc budget_ports {reference budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$reference -min 0.0 [get_ports $inputs]
    set_input_delay {*}$reference -max $budget [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -min 0.0 [get_ports $outputs]
    set_output_delay {*}$reference -max $budget [get_ports $outputs]
  }
}

# West edge streams
budget_ports $clk_outside $budget(stream) \
  {vin_valid vin_x[*] vin_y[*] vin_eof cin_valid cin_data[*] cin_last wcol_in_valid wcol_in_count[*]} \
  {vin_ready cin_ready wcol_out_valid wcol_out_count[*]}

# East edge streams
budget_ports $clk_outside $budget(stream) \
  {vout_ready cout_ready ecol_in_valid ecol_in_count[*]} \
  {vout_valid vout_x[*] vout_y[*] vout_eof cout_valid cout_data[*] cout_last ecol_out_valid ecol_out_count[*]}

# Configuration and readout
budget_ports $clk_outside $budget(control) \
  {part_index[*] cfg_sel cfg_we cfg_addr[*] cfg_wdata[*] cfg_load rd_start} \
  {cfg_rdata[*] vote_idle}

# Reset, in the modes that time it as a synchronous input
if {[info exists budget(reset)]} {
  budget_ports $clk_outside $budget(reset) {rst_n} {}
}

# MBIST bus
budget_ports $clk_outside $budget(control) \
  {bist_en bist_men bist_we bist_port bist_addr[*] bist_pattern[*]} \
  {bist_fail[*]}

# Test
budget_ports $clk_outside $budget(test) \
  {scan_en test_mode scan_in[*]} \
  {scan_out[*]}
