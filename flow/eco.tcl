# Timing ECO on the routed database: repair on extracted parasitics, then
# route only what changed

source flow/open.tcl
source flow/eco_drivers.tcl
set ::clock_tree_built 1
open_checkpoint 5_2_route
file mkdir $out/reports

# A level without its ECO keeps the routed database as it is
if {!$eco_enabled} {
  save_checkpoint 5_3_eco
  exit
}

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

# Placement and connections of every instance
# An instance's state: master, location and orientation, and without
# eco_incremental also the net on each pin. The incremental router routes
# the nets whose connections the repair changed; without it only the nets
# of changed instances lose their wires, and on T23's top the ECO's pin
# swaps (A1 and A2 of _24497_, an a21oi_2) left three nets open.
proc inst_key {inst} {
  global eco_incremental
  set key [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {!$eco_incremental} {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      lappend key [[$pin getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
  }
  return $key
}

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [inst_key $inst]
  }
  return $state
}

# Guides of the routed database
# With eco_incremental, the edits and the repair below run with the global
# router in incremental mode, which keeps routes of every net in memory and
# routes the nets that change. Otherwise the router starts only after the
# repair and routes every net again, the top's way, since the incremental
# router crashed there after repair on placement estimates.
# The clock keeps the layers of the global-route stage where the level gives
# them (clock_routing_layers), so that the clock nets whose pins the ECO
# touches are routed again where the specification's Clock tree section puts
# them. With every layer open to the clock, T17's ECO stage left 22 non-leaf
# clock nets with more than 50 um on Metal2 and Metal3, the east trunk
# segment among them; keeping the layers (trial T17E) left it on Metal5.
proc route_globally {} {
  global out
  routing_layers
  global_route -congestion_report_file $out/reports/congestion_eco.rpt
}

# Nets whose pins moved or changed lose their wires and are routed again,
# and each antenna round places diodes where the routed wires break the
# ratio and routes the touched nets again.
proc route_changes {before} {
  global eco_incremental antenna_diode antenna_iterations out
  set after [instance_state]
  set touched {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  set touched [dict merge $touched [whole_route_nets]]
  foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO: [expr {[dict size $after] - [dict size $before]}] new instances, [dict size $touched] nets to route again"
  if {!$eco_incremental} {
    route_globally
  }
  detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1

  set antenna_round 0
  while {[check_antennas] && $antenna_round < $antenna_iterations} {
    repair_antennas $antenna_diode
    detailed_route -output_drc $out/reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_round
  }
  check_antennas -report_file $out/reports/eco_antenna.rpt
  global_connect
  save_checkpoint 5_3_eco
}

# Parasitics of the saved checkpoint, extracted in a session of their own
# because extraction drops the router's patches
# Diodes and routing have edited the database since the last estimate, which
# would stop the next repair with EST-0104. A new estimate clears that, and
# the extracted parasitics then replace it on every net.
proc read_extracted {} {
  global out
  set ::env(CHECKPOINT) 5_3_eco
  exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  estimate_parasitics -placement
  read_spef -corner slow $out/5_3_eco_slow.spef
  read_spef -corner fast $out/5_3_eco_fast.spef
}

if {$eco_incremental} {
  route_globally
  # Without a report file of its own, the incremental start writes its
  # congestion report in the folder where the stage runs, under a name made
  # from a stale argument.
  global_route -start_incremental -congestion_report_file $out/reports/congestion_eco.rpt
}
set before [instance_state]

# Dead tie chains
# Nets with a driver and no load, left where scan stitching took a port
# from a tied output, go with their tie cells and buffers.
set dead_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} continue
  set loads 0
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend dead_nets $net
  }
}
foreach net $dead_nets {
  remove_tie_chain $net
}
puts "ECO: [llength $dead_nets] nets without a load"

# Port buffers
# Scan stitching joins some scan ports straight to a flop, and every port
# must meet a buffer. A port buffer of the smallest sizes can't drive the
# wire to a far port, so it is sized up.
set port_buffers 0
set port_buffers_sized 0
set port_nets {}
set split_nets {}
foreach port [[ord::get_db_block] getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set pins {}
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] ne $antenna_diode} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 1} {
    set inst [[lindex $pins 0] getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        $inst swapMaster [[ord::get_db] findMaster $port_buffer]
        incr port_buffers_sized
      }
      lappend port_nets [$net getName]
      continue
    }
  }
  incr port_buffers
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$port_buffers]
  set inner [odb::dbNet_create $block port_net_$port_buffers]
  # The port keeps its own net, whose name the netlist gives to the port
  # bit, so the cells move to the new net on either side.
  foreach pin $pins {
    $pin disconnect
    $pin connect $inner
  }
  if {[$port getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend port_nets [[$port getNet] getName]
  lappend split_nets [$net getName] [$inner getName]
}
puts "ECO: $port_buffers port buffers added, $port_buffers_sized sized up"

# Parasitics
# The estimator marks every net that is edited after it starts, and the
# repair then stops with EST-0104, so it starts only after the edits above.
if {$eco_incremental} {
  # Nets that the repair changes take Steiner estimates, because estimates
  # from global routes stop the repair with RSZ-0074: the guides of a routed
  # database don't reach every pin. Estimates take the extraction's corner
  # factors, so that they compare with the extracted nets around them.
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scene [sta::find_scene $corner]
    set resistance [est::wire_signal_resistance $scene]
    set capacitance [expr {[est::wire_signal_capacitance $scene] * $scale}]
    est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getRoutingLevel] == 0} continue
      set resistance [est::layer_resistance $layer $scene]
      set capacitance [expr {[est::layer_capacitance $layer $scene] * $scale}]
      est::set_layer_rc_cmd $layer $scene $resistance $capacitance
    }
  }
  estimate_parasitics -placement

  # Extracted parasitics, from a session of their own, for every net that
  # the edits left as it was
  # The SPEF still lists the split nets with their old pins (STA-1651), so
  # those keep an estimate.
  read_spef -corner slow $out/5_2_route_slow.spef
  read_spef -corner fast $out/5_2_route_fast.spef
  foreach name $split_nets {
    est::estimate_parasitic_net [get_nets $name]
  }
} else {
  estimate_parasitics -$repair_parasitics
}
report_corners "Routed, extracted"
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/reports/eco_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out/reports/eco_hold_before.txt

# Repair
# Port nets are left alone, so that each port keeps its buffer beside it.
# Hold repair once hung a small delay cell on a long input wire there, and
# no diode could bring its antenna ratio down.
set_dont_touch [get_nets $port_nets]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
size_output_drivers
size_overloaded_drivers
# Setup is repaired to a margin for the difference between the estimates of
# repaired nets and their routes.
repair_timing -setup -skip_last_gasp -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent

# Buffer chains
# The setup repair can string dozens of rebuffer cells in series on a side
# path. They stand stacked while it times them, and once placed apart a
# chain of 32 cost one path 1.3 ns. Every inner cell of a chain goes, by
# hand, because remove_buffers stops with GRT-0703 when the global router
# merges the empty routes between stacked cells.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  set output [[$inst findITerm X] getNet]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set loads [lsearch -all -inline -not [$output getITerms] [$inst findITerm X]]
  if {$driver eq "NULL" || [llength $loads] != 1 || [llength [$output getBTerms]] > 0} continue
  if {[string match rebuffer* [[$driver getInst] getName]] && [string match rebuffer* [[[lindex $loads 0] getInst] getName]]} {
    lappend chained [$inst getName]
  }
}
foreach name $chained {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach pin [$output getITerms] {
    if {[$pin getInst] ne $inst} {
      $pin disconnect
      $pin connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "ECO: [llength $chained] buffers inside chains removed"

# The edits above leave the estimator with changed nets that it would not
# repair over (EST-0104), so every net is estimated again and takes the
# extracted parasitics where the edits and the repair left it as it was.
if {[llength $chained] && !$eco_incremental} {
  estimate_parasitics -$repair_parasitics
} elseif {[llength $chained]} {
  estimate_parasitics -placement
  read_spef -corner slow $out/5_2_route_slow.spef
  read_spef -corner fast $out/5_2_route_fast.spef
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [inst_key $inst]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] 1
      }
    }
  }
  foreach name [concat [dict keys $changed] $split_nets] {
    est::estimate_parasitic_net [get_nets $name]
  }
  report_corners "Buffer chains removed, extracted and estimated"
}
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch [get_nets $port_nets]
report_corners "Repaired, extracted and estimated"
detailed_placement
check_placement
if {$eco_incremental} {
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
}

route_changes $before

# Sizing on extracted parasitics
# Nets routed again in the finished layout detour, so a path through many of
# them can still miss. Cells on such paths are sized up on the extracted
# parasitics, which changes no connection, and their nets are routed again.
# On the routed database the repair estimates resized nets from global
# routes.
# Drivers over their capacitance limit on the routes are sized up the same
# way: in run R7 three drivers read under the limit on the routed database
# before the ECO and over it once their nets were routed again (331, 321
# and 313 fF at sign-off), so the sizing before the repair found none.
read_extracted
report_corners "Repaired and routed, extracted"
set setup_miss [expr {[sta::worst_slack_scene [sta::find_scene slow] max] < 0}]
set overloaded [overloaded_drivers]
puts "ECO: [llength $overloaded] drivers over their capacitance limit on the extracted routes"
if {$eco_incremental && ($setup_miss || [llength $overloaded])} {
  global_route -start_incremental -congestion_report_file $out/reports/congestion_eco.rpt
  set before [instance_state]
  if {$setup_miss} {
    repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent
  }
  size_overloaded_drivers
  detailed_placement
  check_placement
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco.rpt
  route_changes $before
  read_extracted
  report_corners "Sized and routed, extracted"
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/eco_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $out/reports/eco_hold.txt
report_stage_slack eco 5_3_eco $out/5_3_eco
