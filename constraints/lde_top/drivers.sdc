# Port drivers and loads

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# The budgets count from the register nearest the mean clock arrival. With
# both corners loaded, at_mean_arrival ranks the registers by their worse
# corner and can pick another one than sign-off does at one corner, so the
# flow may name the register that a session with one corner found.
proc port_reference {clock} {
  if {[info exists ::port_reference($clock)]} {
    return [list -clock $clock -reference_pin [get_pins $::port_reference($clock)]]
  }
  return [at_mean_arrival $clock]
}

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
