# Global route: routing, repair on routed parasitics, antenna repair

source flow/open.tcl
set ::clock_tree_built 1
open_checkpoint 5_cts
file mkdir $out/reports
set_thread_count 4

proc report_corners {title} {
  puts "$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "  %-4s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check $worst $total]
    }
  }
}

# Diodes at the partitions' edges
# A partition's abstract carries no antenna areas, so the router cannot see
# the gates behind its inputs or the drivers behind its outputs. A diode is
# placed beside every partition input and beside every gate that a partition
# output drives, on nets long enough to break the ratio. The stream nets
# from one partition to the next cross only the channel, and diodes on them
# crowded the channels (7,541 overflowing gcells against 668 without).
proc add_edge_diode {block master net x y} {
  set name "edge_diode_[incr ::edge_diode_count]"
  set diode [odb::dbInst_create $block $master $name]
  $diode setLocation [expr {int($x)}] [expr {int($y)}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
}

# Half perimeter of the pins' bounding box, in microns
proc net_span {net} {
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    set box [$pin getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns $span]
}

set ::edge_diode_count 0
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $hard_blocks} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[net_span $net] < $edge_diode_min_span} continue
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      add_edge_diode $block $diode_master $net [$box xCenter] [$box yCenter]
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {$sink eq $iterm || ![$sink isInputSignal]} continue
        set box [[$sink getInst] getBBox]
        add_edge_diode $block $diode_master $net [$box xMin] [$box yMin]
      }
    }
  }
}
puts "Edge diodes: $::edge_diode_count"
if {$::edge_diode_count > 0} {
  detailed_placement
  global_connect
  check_placement
}

# Global route
# TopMetal1 carries the partition's supply pins, so signals stop at Metal5.
routing_layers
global_route -congestion_iterations 30 -congestion_report_file $out/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners "After global route"

# Clock groups balanced again on routed parasitics
# The tree's long wires come out slower than estimated at the slow corner,
# and not evenly, so the taps and clock gates that fell behind get more
# buffers here.
if {[info exists clock_trunk] && $trunk_route_rounds} {
  source flow/clock_trunk.tcl
  trunk::recover
  global_route -start_incremental -congestion_report_file $out/reports/congestion_trunk.rpt

  # Delay cells that routing made too many come out first
  # Nets that the trim destroyed leave the incremental router's state
  # behind the netlist, and the balance's first estimate then stopped with
  # EST-0104, so the router closes its round on the trim and opens another.
  if {[trunk::trim $clock_trunk $trunk_early]} {
    global_route -end_incremental -congestion_report_file $out/reports/congestion_trunk.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental -congestion_report_file $out/reports/congestion_trunk.rpt
  }
  trunk::balance $clock_trunk $balance_buffer $trunk_route_rounds global_routing $trunk_early
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_trunk.rpt
  estimate_parasitics -global_routing
  report_corners "After clock balancing"
}

# Repair on routed parasitics
# The single-drive fanout buffers on the rho operand selects lose about
# 0.8 ns with routed wire loads, so setup is repaired again on these
# parasitics before the detailed route.
if {[llength $grt_repair]} {
  estimate_parasitics -$repair_parasitics
  repair_design
  size_output_drivers
  if {"setup" in $grt_repair} {
    set setup_margin 0.0
    if {[info exists repair_setup_margin]} {
      set setup_margin $repair_setup_margin
    }
    repair_timing -setup -skip_last_gasp -repair_tns $repair_tns_percent -setup_margin $setup_margin
  }
  if {"hold" in $grt_repair} {
    repair_timing -hold -hold_margin $hold_margin
  }
  global_route -start_incremental -congestion_report_file $out/reports/congestion_repair.rpt
  detailed_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_repair.rpt
}

estimate_parasitics -global_routing
report_corners "After repair at global route"

# Antennas
repair_antennas $antenna_diode -iterations $antenna_iterations
global_connect
check_placement

estimate_parasitics -global_routing
report_corners "After antenna repair"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/grt_setup.txt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 3 > $out/reports/grt_hold.txt
save_checkpoint 5_1_grt
report_stage_slack grt 5_1_grt global_routing
