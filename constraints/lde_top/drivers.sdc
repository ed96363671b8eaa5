# Port drivers and loads

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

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
