# Placement: global, scan stitching, repair, legalization

source flow/open.tcl
open_checkpoint 3_pdn
file mkdir $out/reports

set_routing_layers -signal Metal2-$top_routing_layer

# Sign-off wants a buffer behind every port that switches
buffer_ports
global_placement -timing_driven -skip_io -density $place_density

source flow/scan_chains.tcl

# Reset tree
if {[info exists reset_tree_pins]} {
  source flow/reset_tree.tcl
  set index 0
  foreach net [reset_tree::nets $reset_tree_pins $reset_tree_min_sinks] {
    reset_tree::build $net reset_tree_$index $reset_tree_fanout $reset_tree_cells
    incr index
  }
}

# Port buffers
if {[info exists port_buffers_at_pins] && $port_buffers_at_pins} {
  move_port_buffers
}

# Level's own placement steps
if {[file exists flow/$level/place.tcl]} {
  source flow/$level/place.tcl
}

# Repair
# Setup is repaired here already, because the fanout trees that
# repair_design builds from single-drive buffers cost several nanoseconds on
# the wide merge nets until they are sized.
estimate_parasitics -placement
repair_design
size_output_drivers
repair_timing -setup -skip_last_gasp

# Antenna diodes at the pins of the level's hardened blocks, legalized with
# the rest and then fixed beside their pins (flow/pin_diodes.tcl)
if {[info exists pin_diode_masters]} {
  source flow/pin_diodes.tcl
  pin_diodes::insert $pin_diode_masters $antenna_diode $macro_halo
}
detailed_placement
if {[info exists pin_diode_masters]} {
  pin_diodes::fix
}
optimize_mirroring
check_placement

# Flow checks
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_log [sta::redirect_string_end]
puts $setup_log
if {[string trim $setup_log] ne ""} {
  error "check_setup is not clean"
}

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
save_image -width 2400 $out/place.png

save_checkpoint 4_place
report_stage_slack place 4_place placement
