# Last setup and hold fixes on the partition's routed database (5_3_eco to
# 5_4_fix)
#
# A net that the ECO's setup repair changed is timed on an estimate until it
# is routed, and a long one can come out slower than its estimate. So each
# endpoint inside the level that comes within fix_setup_margin of slow-corner
# setup on the ECO's extracted parasitics takes a buffer right after the
# slowest stage of its worst path, where that stage takes over
# fix_setup_stage: the driver then sees a stub, and the buffer drives the
# wire.
#
# A delay cell goes in front of each endpoint inside the level that misses
# hold at the fast corner, or comes within the margin, on the ECO's
# extracted parasitics. Release partition R8 ended its ECO with one such
# endpoint, a bank macro's data pin (sign-off: -0.0007 ns at the fast
# corner), after the ECO's last routing and extraction, which no repair
# followed. Paths from or to a port are left alone, so that the level's
# timing views stay as they are, and so are asynchronous clears and sets,
# which belong to the reset trees. Only the new cells move; the nets that
# they split are routed again. The stage fails when an endpoint is still
# short of hold after it, or when setup ends negative and worse than it was.

source flow/open.tcl
set ::clock_tree_built 1
open_checkpoint 5_3_eco
file mkdir $out/reports

# Settings of this stage
# The margin covers the difference between the flow's fast-corner hold and
# sign-off's on R8's routed nets (0.3 ps at the missing endpoint). An
# endpoint takes a delay cell only with this much setup slack at the slow
# corner.
set fix_hold_margin 0.010
set fix_hold_setup_keep 0.50
set fix_hold_cell sg13g2_dlygate4sd1_1
# Setup: endpoints under this slack at the slow corner, stages slower than
# this, in ns, and the buffer
set fix_setup_margin 0.10
set fix_setup_stage 0.60
set fix_setup_cell sg13g2_buf_8

proc report_corners {title} {
  puts "$title"
  set result {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach {check side} {setup max hold min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      puts [format "  %-4s %-5s WNS %7.3f ns  TNS %9.3f ns" $corner $check $worst $total]
      dict set result "$corner $check" $worst
    }
  }
  return $result
}

proc instance_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

read_spef -corner slow $out/5_3_eco_slow.spef
read_spef -corner fast $out/5_3_eco_fast.spef
set frozen [report_corners "ECO, extracted"]

# Guides of the routed database, kept in memory by the incremental router
routing_layers
global_route -congestion_report_file $out/reports/congestion_fix.rpt
global_route -start_incremental -congestion_report_file $out/reports/congestion_fix.rpt
set before [instance_state]

# Endpoints short of hold

# Setup fixes
set setup_fixed {}
set setup_skipped {}
set setup_nets {}
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 -endpoint_path_count 1 -slack_max $fix_setup_margin] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    lappend setup_skipped [format "%s to %s %.4f ns: a port path" $start $end $slack]
    continue
  }
  set previous ""
  set slowest 0.0
  set slowest_pin ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_property $pin direction] eq "output"} {
      set stage [expr {$arrival - $previous}]
      if {$stage > $slowest} {
        set slowest $stage
        set slowest_pin $pin
      }
    }
    set previous $arrival
  }
  if {$slowest_pin eq "" || $slowest < $fix_setup_stage} {
    lappend setup_skipped [format "%s to %s %.4f ns: slowest stage %.3f ns" $start $end $slack $slowest]
    continue
  }
  set net [get_nets -of_objects $slowest_pin]
  set net_name [get_full_name $net]
  if {$net_name in $setup_nets} {
    lappend setup_fixed [format "%s to %s %.4f ns: %s already buffered" $start $end $slack $net_name]
    continue
  }
  lappend setup_nets $net_name
  lassign [[sta::sta_to_db_pin $slowest_pin] getAvgXY] found x y
  set index [llength $setup_nets]
  insert_buffer -buffer_cell $fix_setup_cell -net $net \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name setup_fix_$index -net_name setup_fix_${index}_net
  lappend setup_fixed [format "%s to %s %.4f ns: %s after %s (%.3f ns)" $start $end $slack \
    setup_fix_$index [get_full_name $slowest_pin] $slowest]
}
set report [open $out/reports/fix_setup.txt w]
puts $report "Buffers ($fix_setup_cell) after the slowest stage of paths under $fix_setup_margin ns of slow-corner setup"
puts $report [join $setup_fixed \n]
puts $report "Left alone"
puts $report [join $setup_skipped \n]
close $report
puts "Setup fix: [llength $setup_nets] buffers, [llength $setup_skipped] endpoints left alone"
puts [join $setup_fixed \n]

# Hold fixes
set fixed {}
set skipped {}
set count 0
set db [ord::get_db]
set master [$db findMaster $fix_hold_cell]
if {$master eq "NULL"} {
  error "no cell $fix_hold_cell"
}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max $fix_hold_margin] {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[string first / $start] < 0 || [string first / $end] < 0} {
    lappend skipped [format "%s to %s %.4f ns: a port path" $start $end $slack]
    continue
  }
  if {[regexp {/(RESET_B|SET_B)$} $end]} {
    lappend skipped [format "%s to %s %.4f ns: an asynchronous pin" $start $end $slack]
    continue
  }
  set pin [get_pins $end]
  set setup [get_property $pin slack_max]
  if {$setup eq "" || $setup < $fix_hold_setup_keep} {
    lappend skipped [format "%s to %s %.4f ns: setup slack %s" $start $end $slack $setup]
    continue
  }
  set net [get_nets -of_objects $pin]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  incr count
  insert_buffer -buffer_cell $fix_hold_cell -net $net -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name hold_fix_$count -net_name hold_fix_${count}_net
  lappend fixed [format "%s to %s %.4f ns, setup %.3f ns: hold_fix_%d" $start $end $slack $setup $count]
}
set report [open $out/reports/fix_hold.txt w]
puts $report "Delay cells ($fix_hold_cell) before endpoints under $fix_hold_margin ns of fast-corner hold"
puts $report [join $fixed \n]
puts $report "Left alone"
puts $report [join $skipped \n]
close $report
puts "Hold fix: [llength $fixed] delay cells, [llength $skipped] endpoints left alone"

# Only the new cells move, and only the nets that they split are routed
# again, with diode rounds.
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
global_route -end_incremental -congestion_report_file $out/reports/congestion_fix.rpt

set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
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
puts "Hold fix: [dict size $touched] nets to route again"
detailed_route -output_drc $out/reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
set antenna_round 0
while {[check_antennas] && $antenna_round < $antenna_iterations} {
  repair_antennas $antenna_diode
  detailed_route -output_drc $out/reports/fix_drc.rpt -droute_end_iter 64 -verbose 1
  incr antenna_round
}
check_antennas -report_file $out/reports/fix_antenna.rpt
global_connect
save_checkpoint 5_4_fix

# Extraction runs in a session of its own, because it drops the router's
# patches from the database in memory.
set ::env(CHECKPOINT) 5_4_fix
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner slow $out/5_4_fix_slow.spef
read_spef -corner fast $out/5_4_fix_fast.spef
set result [report_corners "Hold fix, extracted"]
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $out/reports/fix_hold_after.txt
report_stage_slack fix 5_4_fix $out/5_4_fix

set problems {}
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set end [get_full_name [get_property $path endpoint]]
  lappend problems [format "hold %.4f ns at %s" [get_property $path slack] $end]
}
foreach corner {slow fast} {
  set after [dict get $result "$corner setup"]
  if {$after < 0 && $after < [dict get $frozen "$corner setup"] - 0.001} {
    lappend problems [format "%s setup %.3f ns for %.3f" $corner $after [dict get $frozen "$corner setup"]]
  }
}
if {[llength $problems]} {
  error "the hold fix left: [join $problems {; }]"
}
