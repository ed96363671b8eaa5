# Last fixes on the routed database, timed as sign-off's functional mode

source flow/open.tcl
set ::clock_tree_built 1
set from 5_3_eco

read_db $out/$from.odb
read_views
source $platform_dir/setRC.tcl
avoid_cells
file mkdir $out/reports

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

# Step databases for repeatability runs
# With FIX_STEPS set to a folder, the stage writes its database there after
# each step, numbered in order, so that two runs from one input show the
# first step whose output differs.
set ::fix_step_count 0
proc fix_step {name} {
  if {![info exists ::env(FIX_STEPS)]} return
  file mkdir $::env(FIX_STEPS)
  incr ::fix_step_count
  write_db [format "%s/%02d_%s.odb" $::env(FIX_STEPS) $::fix_step_count $name]
}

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

# Nets of every instance that is new, moved or resized
proc changed_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [inst_key $inst]} continue
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

# Edits are legalized with the untouched cells locked, and only the changed
# nets lose their wires and are routed again, with diode rounds.
proc start_incremental {} {
  global out eco_incremental
  if {$eco_incremental} {
    global_route -start_incremental -congestion_report_file $out/reports/congestion_fix.rpt
  }
}

proc route_changes {before extra} {
  global out antenna_diode antenna_iterations eco_incremental
  set block [ord::get_db_block]
  set after [instance_state]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  fix_step legalized
  if {$eco_incremental} {
    global_route -end_incremental -congestion_report_file $out/reports/congestion_fix.rpt
  } else {
    routing_layers
    global_route -congestion_report_file $out/reports/congestion_fix.rpt
  }
  fix_step guides

  # The trunk's wide nets are routed whole again with the changes. Left
  # alone, the router's repairs around new cells broke two of them open
  # (DRT-0206 in T17).
  set touched [dict merge [changed_nets $before] $extra]
  foreach net [$block getNets] {
    if {[string match clk_trunk_* [$net getName]]} {
      dict set touched [$net getName] $net
    }
  }
  foreach {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "ECO fix: [expr {[llength [$block getInsts]] - [dict size $before]}] new instances, [dict size $touched] nets to route again"
  fix_step unrouted
  detailed_route -output_drc $out/reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
  fix_step routed
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $antenna_iterations} {
    repair_antennas $antenna_diode
    fix_step diodes
    detailed_route -output_drc $out/reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_round
    fix_step antenna_round_$antenna_round
  }
  check_antennas -report_file $out/reports/fix_antenna.rpt
  global_connect
  save_checkpoint 5_4_fix
}

# Parasitics
# Nets named in changed take Steiner estimates at the extraction's corner
# factors, every other net the checkpoint's extracted parasitics. A net that
# the next repair changes is estimated the same way.
proc read_parasitics {checkpoint changed} {
  global out
  estimate_parasitics -placement
  read_spef -corner slow $out/${checkpoint}_slow.spef
  read_spef -corner fast $out/${checkpoint}_fast.spef
  foreach name [dict keys $changed] {
    est::estimate_parasitic_net [get_nets $name]
  }
}

# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory.
proc extract {checkpoint} {
  set ::env(CHECKPOINT) $checkpoint
  exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
}

# Guides of the routed database, kept in memory by the incremental router.
# The clock keeps the layers of the global-route stage, since the trunk's
# nets are routed again from these guides.
# Without eco_incremental (the level's ECO setting) the router starts
# afresh on every net each time the changes are routed, since the
# incremental router stopped the top's ECO of run T23 with GRT-0228.
routing_layers
global_route -congestion_report_file $out/reports/congestion_fix.rpt
# Without a report file of its own, the incremental start writes its
# congestion report to a file named after a stale argument in the folder
# where the stage runs.
start_incremental
fix_step opened
set before [instance_state]
set block [ord::get_db_block]

# Diodes on input port nets
# A port buffer that the ECO adds takes the port's loads, but the diodes
# stayed on the port's side, so test_mode ran 6 mm to the partitions' edge
# diodes behind a buf_4 (5.6 ns of slew). Diodes away from the port move to
# the buffer's output, beside the pins that they protect.
set moved_diodes 0
set diode_nets {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT"} continue
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set buffers {}
  set diodes {}
  foreach pin [$net getITerms] {
    if {[[[$pin getInst] getMaster] getName] eq $antenna_diode} {
      lappend diodes $pin
    } else {
      lappend buffers $pin
    }
  }
  if {[llength $buffers] != 1 || ![string match sg13g2_buf_* [[[[lindex $buffers 0] getInst] getMaster] getName]]} continue
  set inner [[[[lindex $buffers 0] getInst] findITerm X] getNet]
  set box [$port getBBox]
  foreach pin $diodes {
    lassign [[$pin getInst] getLocation] x y
    if {abs($x - [$box xMin]) + abs($y - [$box yMin]) < $eco_fix_port_reach * 1000} continue
    $pin disconnect
    $pin connect $inner
    incr moved_diodes
    dict set diode_nets [$net getName] $net
    dict set diode_nets [$inner getName] $inner
  }
}
puts "ECO fix: $moved_diodes diodes moved from input port nets to their buffers' outputs"

# Long clock leaves
# The tree builder clustered a few registers by the south edge with others
# along the north strip, and the clock pins at the far end of those leaves
# break the 150 ps slew limit at the typical corner. A buffer beside the far
# registers drives them. Halfway, it fell over a partition and the
# legalizer moved it back to the strip (run T8).
set split_clocks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found driver_x driver_y
  set reach 0
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    set reach [expr {max($reach, abs($x - $driver_x) + abs($y - $driver_y))}]
  }
  if {$reach <= $eco_fix_clock_reach * 1000} continue

  # Pins past half the reach go with the far ones, since in run T9 those
  # left behind on the long wire still missed the limit.
  set far {}
  set sum_x 0
  set sum_y 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    lassign [$pin getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $eco_fix_clock_reach * 500} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr {$sum_x / [llength $far] / 1000.0}]
  set y [expr {$sum_y / [llength $far] / 1000.0}]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[sta::sta_to_db_pin $pin] in $far} {
      lappend loads $pin
    }
  }
  incr split_clocks
  insert_buffer -buffer_cell $eco_fix_clock_buffer -net [get_nets [$net getName]] -load_pins $loads \
    -location [list $x $y] -buffer_name clk_split_$split_clocks -net_name clk_split_${split_clocks}_net
  puts "ECO fix: [$net getName] splits [llength $far] far pins to clk_split_$split_clocks at ($x, $y)"
}

# Clock nets below their layers
# The top's clock balance at global route ends with the incremental router,
# which routed the nets it changed without the clock's layers: in this
# layout's global route clknet_0_u_tap_bridge.hold_clk took 108 um of
# Metal3 guides there, where a fresh global route gives it Metal5, and the
# detailed route followed them (96 um on Metal3). A non-leaf clock net with
# more than clock_low_reach um of wire below the lowest of the level's
# clock_routing_layers loses its wire and is routed again from the fresh
# guides with the electrical repair's changes. The measure is
# scripts/clock_layers.tcl's: wire segments, vias left out; a net is a
# leaf when it clocks a register or a hardened block, unless that register
# is a clock gate whose output is a clock net.
set clock_low_reach 25.0
set clock_low_nets [dict create]
if {[info exists clock_routing_layers]} {
  source flow/antenna_nets.tcl
  set clock_lowest [layer_index [lindex $clock_routing_layers 0]]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        set leaf 1
        break
      }
      if {![$master isSequential]} continue
      set leaf 1
      foreach output [[$iterm getInst] getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
          set leaf 0
        }
      }
      if {$leaf} break
    }
    if {$leaf} continue
    set below 0.0
    foreach {layer length} [layer_lengths [net_shapes $net]] {
      if {[layer_index $layer] < $clock_lowest} {
        set below [expr {$below + $length}]
      }
    }
    if {$below > $clock_low_reach} {
      dict set clock_low_nets [$net getName] $net
      puts [format "ECO fix: %s has %.1f um below %s, routed again" [$net getName] $below [lindex $clock_routing_layers 0]]
    }
  }
}
puts "ECO fix: [dict size $clock_low_nets] non-leaf clock nets with more than $clock_low_reach um below their layers"

# Estimates take the extraction's corner factors, so that they compare with
# the extracted nets around them.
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

# The nets that gave or took a diode count as changed, because their
# extracted wires still run to the diode. On the AXI inputs in run T10 that
# left 133 fF on each port net.
set changed [dict merge [changed_nets $before] $diode_nets]
fix_step split_clocks
read_parasitics $from $changed

# Sign-off's functional constraints
# The port budgets count from the register that sign-off picks at the fast
# corner alone, found in a session of its own on the extracted checkpoint.
# With both corners loaded and no parasitics read yet, the constraints picked
# another one, 11 ps later at the fast corner on aclk (run T10). At the slow
# corner the fast corner's register can lie up to 88 ps from sign-off's own
# pick there, which only the port paths see (0.32 ns of setup or more in
# T10). The SPEF is read again after the constraints, because their port
# loads change the nets' reduced models.
set ::env(CHECKPOINT) $from
set ::env(CORNER) fast
exec openroad -no_splash -exit flow/port_reference.tcl >@ stdout 2>@ stderr
source $out/port_reference_fast.tcl
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
read_parasitics $from $changed
report_corners "Routed, extracted, functional mode"
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/reports/fix_setup_before.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out/reports/fix_hold_before.txt
report_check_types -max_slew -max_capacitance -violators -scenes slow > $out/reports/fix_electrical_before.txt

# Electrical repair
# Port nets keep their buffers beside the ports. The repair skips nets under
# case analysis, but sign-off limits their slew too, and test_mode runs 6 mm
# to the partitions.
set port_nets {}
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend port_nets [$net getName]
  }
}
set_dont_touch [get_nets $port_nets]
set held [get_ports {scan_en test_mode}]
unset_case_analysis $held
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
set_case_analysis 0 $held
unset_dont_touch [get_nets $port_nets]
fix_step electrical

# The edits so far are routed and extracted before the timing repair, so
# that hold is repaired on the routes of every net but the repair's own.
# Estimated, the long nets of the diodes and of the slew buffers came out up
# to 0.13 ns slower than routed at the fast corner in T10, which hid hold
# misses behind them.
route_changes $before [dict merge $diode_nets $clock_low_nets]
extract 5_4_fix
read_parasitics 5_4_fix {}
report_corners "Electrical fixes routed, extracted"

# Timing repair
# Setup is repaired by sizing and by buffering; the repair's new cells and
# nets are legalized and routed with the hold buffers. In run T22 sizing
# alone left the line_ready path to u_line_out's output clock gate at
# -0.094 ns, behind an a21oi_1 that drove 105 fF. Hold buffers keep the
# setup margin.
proc repair_setup {margin} {
  repair_timing -setup -skip_last_gasp -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -setup_margin $margin -repair_tns 100
}

proc repair_hold_round {title} {
  global out port_nets eco_fix_setup_margin eco_fix_hold_margin
  start_incremental
  set before [instance_state]
  set_dont_touch [get_nets $port_nets]
  if {$title eq "first"} {
    repair_setup $eco_fix_setup_margin
  }
  repair_timing -hold -hold_margin $eco_fix_hold_margin -setup_margin $eco_fix_setup_margin
  unset_dont_touch [get_nets $port_nets]
  fix_step repaired_$title
  report_corners "Repaired ($title round), routed and estimated"
  route_changes $before {}
  extract 5_4_fix
  read_parasitics 5_4_fix {}
  report_corners "Repaired ($title round) and routed, extracted"
}

# A second round repairs what the routes of the first round's buffers left
# short of hold.
repair_hold_round first
if {[sta::worst_slack_scene [sta::find_scene fast] min] < 0 || [sta::worst_slack_scene [sta::find_scene slow] min] < 0} {
  repair_hold_round second
}

# Setup gate
# The stage passes on no layout with a setup violation in a mode that
# sign-off holds to setup: each mode of eco_fix_gate_modes is timed at the
# slow corner with that corner alone loaded, as sign-off does
# (flow/setup_gate.tcl), on the stage's extraction. Where one falls short,
# a setup round repairs with the margin raised by the shortfall, routes and
# extracts, and the modes are timed again, up to eco_fix_setup_rounds
# rounds. A database that still fails is kept as 5_4_fix_failed.odb, so
# that make does not take it for the stage's output.
proc setup_gate {} {
  global out eco_fix_gate_modes
  set worst {}
  foreach {mode floor} $eco_fix_gate_modes {
    set ::env(CHECKPOINT) 5_4_fix
    set ::env(MODE) $mode
    set ::env(GATE_FLOOR) $floor
    if {[catch {exec openroad -no_splash -exit flow/setup_gate.tcl >@ stdout 2>@ stderr}]} {
      set file [open $out/reports/gate_5_4_fix_$mode.txt]
      set text [read $file]
      close $file
      if {![regexp {Setup gate \S+ \S+ slow: WNS (\S+) ns} $text -> slack]} {
        error "setup gate for $mode wrote no figures"
      }
      lappend worst [expr {$slack - $floor}]
    }
  }
  if {![llength $worst]} {
    return 0.0
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc repair_setup_round {round shortfall} {
  global out port_nets eco_fix_setup_margin
  start_incremental
  set before [instance_state]
  set_dont_touch [get_nets $port_nets]
  repair_setup [expr {$eco_fix_setup_margin - $shortfall}]
  unset_dont_touch [get_nets $port_nets]
  fix_step setup_$round
  report_corners "Setup round $round, routed and estimated"
  route_changes $before {}
  extract 5_4_fix
  read_parasitics 5_4_fix {}
  report_corners "Setup round $round and routed, extracted"
}

# Electrical gate
# Nor does the stage pass on a pin over its maximum capacitance or slew in a
# mode of eco_fix_gate_modes: each is timed at the slow corner alone, as
# sign-off's electrical check does, on the stage's extraction, and a pin
# within eco_fix_electrical_margin percent of its limit fails the stage
# (flow/electrical_gate.tcl). T24's top passed this stage with two tie nets
# and one scan hop over the limits, which sign-off's electrical check failed.
proc electrical_gate {} {
  global out eco_fix_gate_modes eco_fix_electrical_margin
  set failed {}
  foreach mode [dict keys $eco_fix_gate_modes] {
    set ::env(CHECKPOINT) 5_4_fix
    set ::env(MODE) $mode
    set ::env(GATE_MARGIN) $eco_fix_electrical_margin
    if {[catch {exec openroad -no_splash -exit flow/electrical_gate.tcl >@ stdout 2>@ stderr}]} {
      set report $out/reports/electrical_gate_5_4_fix_$mode.txt
      if {![file exists $report]} {
        error "electrical gate for $mode wrote no report"
      }
      set file [open $report]
      set text [read $file]
      close $file
      if {![regexp {Electrical gate \S+ \S+ slow: } $text]} {
        error "electrical gate for $mode wrote no figures"
      }
      lappend failed $mode
    }
  }
  return $failed
}

set shortfall [setup_gate]
for {set round 1} {$shortfall < 0 && $round <= $eco_fix_setup_rounds} {incr round} {
  puts [format "ECO fix: setup gate short by %.3f ns, setup round %d" [expr {-$shortfall}] $round]
  repair_setup_round $round $shortfall
  set shortfall [setup_gate]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $out/reports/fix_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out/reports/fix_hold.txt
set electrical_failed [electrical_gate]
set failures {}
if {$shortfall < 0} {
  lappend failures [format "setup gate failed by %.3f ns after %d setup rounds: see reports/gate_5_4_fix_*.txt" [expr {-$shortfall}] $eco_fix_setup_rounds]
}
if {[llength $electrical_failed]} {
  lappend failures "electrical gate failed in [join $electrical_failed {, }]: see reports/electrical_gate_5_4_fix_*.txt"
}
if {[llength $failures]} {
  file rename -force $out/5_4_fix.odb $out/5_4_fix_failed.odb
  error [join $failures "; "]
}
puts "ECO fix: setup and electrical gates passed in every mode of [dict keys $eco_fix_gate_modes]"
