# TAP, north edge
budget_ports [at_mean_arrival tck] $budget(tap) {tap_tms tap_tdi} {tap_tdo}
