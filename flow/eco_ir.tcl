# Hot-spot ECO: local straps and via stacks where the drop maps peak, on the
# finished layout, with only the nets they touch routed again

source flow/open.tcl
set ::clock_tree_built 1
open_checkpoint 6_final
source flow/$level/eco_ir.tcl
file mkdir $out/reports
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [ord::microns_to_dbu $value]
}

# Worst slack of each corner and check, printed and returned
proc report_corners {title} {
  puts "$title"
  set result [dict create]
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

# Frozen layout, extracted in a session of its own
estimate_parasitics -placement
read_spef -corner slow $out/6_final_slow.spef
read_spef -corner fast $out/6_final_fast.spef
set frozen [report_corners "Frozen layout, extracted"]
source flow/electrical.tcl
set frozen_electrical [electrical_violators slow $out/reports/eco_ir_electrical_before.txt]

# Grid of the frozen layout
# Columns are the TopMetal1 straps, rails the Metal1 followpins.
foreach net {VDD VSS} {
  set columns($net) {}
  set rails($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      switch [[$box getTechLayer] getName] {
        TopMetal1 {lappend columns($net) [list [$box xMin] [$box xMax]]}
        Metal1 {lappend rails($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
      }
    }
  }
  set columns($net) [lsort -integer -index 0 $columns($net)]
}

# Windows
# A bank's pin edge is the side nearer its signal pins, and the window is
# the band of rows in front of it.
set windows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} continue
  set box [$inst getBBox]
  set pin_y 0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pin_box [$iterm getBBox]
    incr pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    incr pins
  }
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$pin_y / $pins < $centre} {
    lappend windows [list [$box xMin] [expr {[$box yMin] - [um $ir_edge_depth]}] [$box xMax] [$box yMin]]
  } else {
    lappend windows [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + [um $ir_edge_depth]}]]
  }
}
foreach window $ir_windows {
  lappend windows [lmap value $window {um $value}]
}

# Signal shapes near the windows
# Each shape is filed under every 10 um tile that it covers, by layer.
set tile [um 10]
set reach [um 4]
set shapes [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]

proc file_shape {name layer x0 y0 x1 y1} {
  global shapes tile windows reach
  set near 0
  foreach window $windows {
    lassign $window wx0 wy0 wx1 wy1
    if {$x1 > $wx0 - $reach && $x0 < $wx1 + $reach && $y1 > $wy0 - $reach && $y0 < $wy1 + $reach} {
      set near 1
      break
    }
  }
  if {!$near} return
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend shapes $layer,$tx,$ty [list $name $x0 $y0 $x1 $y1]
    }
  }
}

# A via's boxes are stored about its origin
proc file_via {name via x y} {
  foreach box [$via getBoxes] {
    file_shape $name [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
  }
}

foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          file_via $name $via {*}[$box getViaXY]
        } else {
          file_shape $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        file_shape $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      file_via $name $via {*}[$shape getViaXY]
    }
  }
}

# Nets of other owners within the spacing of a box on one layer
proc neighbours {layer x0 y0 x1 y1 spacing} {
  global shapes tile
  set found {}
  set x0 [expr {$x0 - $spacing}]
  set y0 [expr {$y0 - $spacing}]
  set x1 [expr {$x1 + $spacing}]
  set y1 [expr {$y1 + $spacing}]
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      if {![dict exists $shapes $layer,$tx,$ty]} continue
      foreach item [dict get $shapes $layer,$tx,$ty] {
        lassign $item name ax0 ay0 ax1 ay1
        if {$ax1 > $x0 && $ax0 < $x1 && $ay1 > $y0 && $ay0 < $y1} {
          lappend found $name
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Extents in x of one net's shapes within the spacing of a box
proc extents {layer name x0 y0 x1 y1 spacing} {
  global shapes tile
  set found {}
  set x0 [expr {$x0 - $spacing}]
  set y0 [expr {$y0 - $spacing}]
  set x1 [expr {$x1 + $spacing}]
  set y1 [expr {$y1 + $spacing}]
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      if {![dict exists $shapes $layer,$tx,$ty]} continue
      foreach item [dict get $shapes $layer,$tx,$ty] {
        lassign $item other ax0 ay0 ax1 ay1
        if {$other eq $name && $ax1 > $x0 && $ax0 < $x1 && $ay1 > $y0 && $ay0 < $y1} {
          lappend found [list [expr {$ax0 - $spacing}] [expr {$ax1 + $spacing}]]
        }
      }
    }
  }
  return $found
}

# Nets that stay as they are
# The reset distribution is kept whole: every net from the asynchronous
# clear and set pins back through buffers, inverters and the test-mode
# bypass muxes to a port or a flop. Its bypass is timed only in scan shift,
# which the flow's constraints leave out, so slack alone did not protect it
# (run H1 rerouted one bypass net, and flat shift timing lost 83 ps).
proc reset_distribution {} {
  set nets [dict create]
  set frontier {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
          dict set nets [$net getName] 1
          lappend frontier $net
        }
      }
    }
  }
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} continue
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} continue
          set in_net [$input getNet]
          if {$in_net eq "NULL" || [dict exists $nets [$in_net getName]]} continue
          dict set nets [$in_net getName] 1
          lappend next $in_net
        }
      }
    }
    set frontier $next
  }
  return $nets
}
set reset_nets [reset_distribution]
puts "ECO IR: [dict size $reset_nets] nets of the reset distribution kept"
if {![dict size $reset_nets]} {
  error "no reset distribution found: the guard would protect nothing"
}

set slack_cache [dict create]
proc protected {name} {
  global slack_cache ir_setup_keep ir_hold_keep reset_nets ir_keep_nets
  if {[dict exists $slack_cache $name]} {
    return [dict get $slack_cache $name]
  }
  set keep 0
  set net [[ord::get_db_block] findNet $name]
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [dict exists $reset_nets $name] || $name in $ir_keep_nets} {
    set keep 1
  } else {
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name]] {
      if {[llength [get_property $pin clocks]]} {
        set keep 1
        break
      }
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {($setup ne "" && $setup < $ir_setup_keep) || ($hold ne "" && $hold < $ir_hold_keep)} {
        set keep 1
        break
      }
    }
  }
  dict set slack_cache $name $keep
  return $keep
}

# Via stacks from a rail to the strap
# Each level copies the array of the grid's own stacks at the columns, with
# fewer cuts.
set stack {}
foreach cut {1 2 3 4} {
  set template {}
  foreach via [$block getVias] {
    set rule [$via getViaGenerateRule]
    if {$rule ne "NULL" && [$rule getName] eq "via${cut}Array" && [[$via getViaParams] getNumCutRows] == 1} {
      set template $via
      break
    }
  }
  if {$template eq ""} {
    error "no single-row via${cut}Array in the grid to copy"
  }
  set params [$template getViaParams]
  $params setNumCutCols $ir_stack_cuts
  set via [odb::dbVia_create $block ir_stack_$cut]
  $via setViaGenerateRule [$template getViaGenerateRule]
  $via setViaParams $params
  lappend stack $via
}
set stack_half_width 0
set stack_boxes {}
foreach via $stack {
  foreach box [$via getBoxes] {
    set layer [[$box getTechLayer] getName]
    lappend stack_boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set stack_half_width [expr {max($stack_half_width, [$box xMax])}]
  }
}
set spacing(Metal2) [expr {[[$tech findLayer Metal2] getSpacing] + [um 0.04]}]
set spacing(Metal3) [expr {[[$tech findLayer Metal3] getSpacing] + [um 0.04]}]
set spacing(Metal4) [expr {[[$tech findLayer Metal4] getSpacing] + [um 0.04]}]
set strap_layer $ir_strap_layer
set spacing($strap_layer) [um 0.30]
foreach cut {Via1 Via2 Via3 Via4} {
  set spacing($cut) [[$tech findLayer $cut] getSpacing]
}

proc stack_fits {net x y} {
  global stack_boxes spacing
  foreach item $stack_boxes {
    lassign $item layer x0 y0 x1 y1
    if {$layer in {Metal1 Metal5}} continue
    set others [neighbours $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}] $spacing($layer)]
    if {[llength [lsearch -all -inline -not -exact $others $net]]} {
      return 0
    }
  }
  return 1
}

# Strap spans
# Over each rail in a window, from the nearest column of its net outside
# the window on either side, or to the rail's end where there is none.
set spans [dict create]
foreach net {VDD VSS} {
  set centres [lmap column $columns($net) {expr {([lindex $column 0] + [lindex $column 1]) / 2}}]
  foreach rail $rails($net) {
    lassign $rail rx0 ry0 rx1 ry1
    set y [expr {($ry0 + $ry1) / 2}]
    foreach window $windows {
      lassign $window wx0 wy0 wx1 wy1
      if {$y < $wy0 || $y > $wy1 || $rx1 <= $wx0 || $rx0 >= $wx1} continue
      set x0 [expr {max($rx0, $wx0)}]
      set x1 [expr {min($rx1, $wx1)}]
      set left {}
      set right {}
      foreach column $columns($net) centre $centres {
        if {$centre <= $x0} {
          set left $column
        }
        if {$centre >= $x1 && $right eq ""} {
          set right $column
        }
      }
      if {$left eq "" && $right eq ""} continue
      set x0 [expr {$left eq "" ? $x0 : max($rx0, [lindex $left 0])}]
      set x1 [expr {$right eq "" ? $x1 : min($rx1, [lindex $right 1])}]
      dict lappend spans $net,$y [list $x0 $x1]
    }
  }
}

# Pieces
# A span is cut at its net's columns into bays, each joined to a column at
# both ends. A Metal5 net that must not move shortens a bay to a stub from
# each column, or removes it.
set half_strap [expr {[um $ir_strap_width] / 2}]
set shortest [um $ir_shortest_piece]
set pieces {}
set skipped {}
foreach key [lsort [dict keys $spans]] {
  lassign [split $key ,] net y
  set y0 [expr {$y - $half_strap}]
  set y1 [expr {$y + $half_strap}]
  set cuts {}
  foreach span [lsort -integer -index 0 [dict get $spans $key]] {
    lassign $span x0 x1
    if {[llength $cuts] && $x0 <= [lindex $cuts end]} {
      lset cuts end [expr {max($x1, [lindex $cuts end])}]
      continue
    }
    lappend cuts $x0 $x1
  }
  foreach {x0 x1} $cuts {
    set ends [list $x0]
    foreach column $columns($net) {
      lassign $column c0 c1
      if {$c0 > $x0 && $c1 < $x1} {
        lappend ends $c0 $c1
      }
    }
    lappend ends $x1
    # Bays overlap their columns
    for {set index 0} {$index + 1 < [llength $ends]} {incr index 2} {
      set b0 [lindex $ends $index]
      set b1 [lindex $ends [expr {$index + 1}]]
      if {$index > 0} {
        set b0 [lindex $ends [expr {$index - 1}]]
      }
      if {$index + 2 < [llength $ends]} {
        set b1 [lindex $ends [expr {$index + 2}]]
      }
      set blocks {}
      foreach name [neighbours $strap_layer $b0 $y0 $b1 $y1 $spacing($strap_layer)] {
        if {$name eq $net || ![protected $name]} continue
        foreach extent [extents $strap_layer $name $b0 $y0 $b1 $y1 $spacing($strap_layer)] {
          lappend blocks $extent
        }
      }
      if {![llength $blocks]} {
        lappend pieces [list $net $y $b0 $b1]
        continue
      }
      set first [tcl::mathfunc::min {*}[lmap extent $blocks {lindex $extent 0}]]
      set last [tcl::mathfunc::max {*}[lmap extent $blocks {lindex $extent 1}]]
      foreach {s0 s1} [list $b0 $first $last $b1] {
        if {$s1 - $s0 < $shortest} continue
        lappend pieces [list $net $y $s0 $s1]
      }
      lappend skipped [format "%s %.2f %.2f %.2f shortened" $net [ord::dbu_to_microns $y] \
        [ord::dbu_to_microns $first] [ord::dbu_to_microns $last]]
    }
  }
}

# Drawing
# A stack goes where every level is clear of other nets, one per pitch.
set stack_pitch [um $ir_stack_pitch]
set clearance [um $ir_column_clearance]
set step [um 0.05]
set touched [dict create]
set drawn {}
set stack_count 0
set swires [dict create]
foreach piece $pieces {
  lassign $piece net y x0 x1
  set y0 [expr {$y - $half_strap}]
  set y1 [expr {$y + $half_strap}]
  set sites {}
  set last -1000000000
  for {set x [expr {$x0 + $stack_half_width}]} {$x <= $x1 - $stack_half_width} {incr x $step} {
    if {$x - $last < $stack_pitch} continue
    set near_column 0
    foreach column $columns($net) {
      if {$x + $stack_half_width > [lindex $column 0] - $clearance && $x - $stack_half_width < [lindex $column 1] + $clearance} {
        set near_column 1
        break
      }
    }
    if {$near_column || ![stack_fits $net $x $y]} continue
    lappend sites $x
    set last $x
  }
  if {![llength $sites]} {
    lappend skipped [format "%s %.2f %.2f %.2f no free stack site" $net [ord::dbu_to_microns $y] \
      [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
    continue
  }

  if {![dict exists $swires $net]} {
    dict set swires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
  }
  set swire [dict get $swires $net]
  odb::dbSBox_create $swire [$tech findLayer $strap_layer] $x0 $y0 $x1 $y1 STRIPE
  foreach x $sites {
    foreach via $stack {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
  incr stack_count [llength $sites]
  foreach name [neighbours $strap_layer $x0 $y0 $x1 $y1 $spacing($strap_layer)] {
    if {$name ne $net} {
      dict set touched $name 1
    }
  }
  lappend drawn [format "%s %.2f %.2f %.2f %d" $net [ord::dbu_to_microns $y] [ord::dbu_to_microns $x0] \
    [ord::dbu_to_microns $x1] [llength $sites]]
}

set report [open $out/reports/eco_ir_straps.txt w]
puts $report "# net y_um x0_um x1_um stacks"
puts $report [join $drawn \n]
puts $report "# shortened or left out: net y_um x0_um x1_um reason"
puts $report [join $skipped \n]
close $report
puts "ECO IR: [llength $drawn] straps, $stack_count stacks, [llength $skipped] pieces shortened or left out, [dict size $touched] nets to route again"

# Route again
# The nets in a strap's way lose their wires, and the global router in
# incremental mode gives them new guides around the straps. Detailed routing
# routes them and moves any neighbour that its repair needs.
routing_layers
if {[dict size $touched]} {
  global_route -congestion_report_file $out/reports/congestion_eco_ir.rpt
  global_route -start_incremental -congestion_report_file $out/reports/congestion_eco_ir.rpt
  set touched [dict merge $touched [whole_route_nets]]
  foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/congestion_eco_ir.rpt
  detailed_route -output_drc $out/reports/eco_ir_drc.rpt -droute_end_iter 64 -verbose 1
}

# Antennas
# The router's repair lengthens some neighbours' wires too. A round of
# jumpers to a higher layer comes first, since it keeps every cell. Diodes
# need free sites, so the fill goes while they are placed and comes back
# after.
if {[check_antennas]} {
  repair_antennas $antenna_diode -jumper_only
  detailed_route -output_drc $out/reports/eco_ir_drc.rpt -droute_end_iter 64 -verbose 1
}
set antenna_round 0
set diodes_before [llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $antenna_diode]]
if {[check_antennas]} {
  remove_fillers
  while {[check_antennas] && $antenna_round < $antenna_iterations} {
    repair_antennas $antenna_diode
    detailed_route -output_drc $out/reports/eco_ir_drc.rpt -droute_end_iter 64 -verbose 1
    incr antenna_round
  }
  filler_placement $fill_cells
  global_connect
  check_placement
}
set diodes [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $antenna_diode]] - $diodes_before}]
puts "ECO IR: $antenna_round rounds of diodes, $diodes diodes"
if {[check_antennas -report_file $out/reports/eco_ir_antenna.rpt]} {
  error "antenna violations remain after $antenna_round rounds of diodes"
}
set report [open $out/reports/eco_ir_nets.txt w]
puts $report [join [lsort [dict keys $touched]] \n]
close $report

save_checkpoint 7_ir
write_def $out/7_ir.def
write_verilog $out/7_ir.v

# Timing of the result
# Extraction drops the router's patches, so it runs in a session of its own.
set ::env(CHECKPOINT) 7_ir
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
estimate_parasitics -placement
read_spef -corner slow $out/7_ir_slow.spef
read_spef -corner fast $out/7_ir_fast.spef
set result [report_corners "Hot-spot ECO, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $out/reports/eco_ir_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $out/reports/eco_ir_hold.txt

# The ECO may make no slack negative that was not, and no negative slack
# worse
set worse {}
dict for {check before} $frozen {
  set after [dict get $result $check]
  if {$after < 0 && $after < $before - 0.001} {
    lappend worse [format "%s %.3f ns for %.3f" $check $after $before]
  }
}
if {[llength $worse]} {
  error "the hot-spot ECO made timing worse: [join $worse {, }]"
}

# Nor may it put a pin over its maximum capacitance or slew at the slow
# corner that was within it: the nets that it routes again can run beside
# a long net and add their coupling to its load.
set new_electrical {}
foreach item [electrical_violators slow $out/reports/eco_ir_electrical.txt] {
  if {$item ni $frozen_electrical} {
    lappend new_electrical $item
  }
}
puts "ECO IR: [llength $new_electrical] pins newly over a maximum capacitance or slew at the slow corner"
if {[llength $new_electrical]} {
  error "the hot-spot ECO put pins over their limits: [join $new_electrical {, }]"
}
