# TAP, north edge
budget_ports [port_reference tck] $budget(tap) {tap_tms tap_tdi} {tap_tdo}
