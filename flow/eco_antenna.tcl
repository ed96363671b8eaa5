# Antenna ECO: metal only, on a routed database
#
# A gate collects the charge of every wire joined to it while a layer is
# etched, and its net's only diode is its driver's diffusion. Where the
# driver joins the net only on a high layer J, the lower layers that reach
# the gate before J count against it. Each target in the level's settings
# names a gate's pin and J. The ECO routes that net again so that the gate's
# wire rises from its pin to J in a via stack and meets the rest of the net
# only on J, at least two routing cells from the pin; below J the gate then
# holds its pin access and the stack alone. This is a jumper in the metal
# layers: no cell is added, removed, moved or sized, and the stage fails if
# the placed instances differ in any way afterwards.
#
# ANTENNA_FROM names the routed checkpoint (the partition's hot-spot ECO,
# 7_ir, by default; the top's fix stage, 5_4_fix), whose parasitics its
# own stage extracted (FROM_slow.spef, FROM_fast.spef), and ANTENNA_TO the
# checkpoint written (8_ant by default). It writes TO.odb, .def and .v, and
# extracts TO in a session of its own for the timing check at the end.

source flow/open.tcl
set ::clock_tree_built 1
set antenna_from [expr {[info exists ::env(ANTENNA_FROM)] ? $::env(ANTENNA_FROM) : "7_ir"}]
set antenna_to [expr {[info exists ::env(ANTENNA_TO)] ? $::env(ANTENNA_TO) : "8_ant"}]
open_checkpoint $antenna_from
source flow/$level/eco_antenna.tcl
file mkdir $out/reports
set source_def $out/reports/${antenna_from}_antenna_source.def
write_def $source_def
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc um {value} {
  return [ord::microns_to_dbu $value]
}
proc dbu {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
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

# Placed instances: name, master, location, orientation
proc placement_signature {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend lines "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]"
  }
  return [lsort $lines]
}

source flow/antenna_nets.tcl

# A level may name no target: the checkpoint is then saved under the new
# name as it is, with its DEF, netlist and extraction, and the report says
# so.
if {![llength $antenna_targets]} {
  set report [open $out/reports/eco_antenna.txt w]
  puts $report "No antenna target: $antenna_from saved as $antenna_to with no change"
  close $report
  puts "No antenna target: $antenna_from saved as $antenna_to with no change"
  save_checkpoint $antenna_to
  write_def $out/$antenna_to.def
  write_verilog $out/$antenna_to.v
  set ::env(CHECKPOINT) $antenna_to
  exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
  exit
}

# Targets
set targets {}
foreach target $antenna_targets {
  lassign $target inst_name pin_name jumper_layer
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "antenna target: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "antenna target: $inst_name has no connected pin $pin_name"
  }
  set net [$iterm getNet]
  set driver "none"
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver "[[$other getInst] getName]/[[$other getMTerm] getName] ([[[$other getInst] getMaster] getName])"
    }
  }
  layer_index $jumper_layer
  lappend targets [list $iterm $net $jumper_layer $driver]
}

# Every other gate on a target's net is routed again too, so each gets the
# same treatment: the net's topology may change, and no gate of it may end
# up with the long wire that the target had.
set named [llength $targets]
set seen [dict create]
foreach target $targets {
  dict set seen [lindex $target 0] 1
}
foreach target [lrange $targets 0 end] {
  lassign $target iterm net jumper_layer driver
  foreach other [$net getITerms] {
    if {[dict exists $seen $other] || ![$other isInputSignal]} continue
    dict set seen $other 1
    lappend targets [list $other $net $jumper_layer $driver]
  }
}

set report [open $out/reports/eco_antenna.txt w]
proc note {text} {
  global report
  puts $text
  puts $report $text
}
proc describe {title} {
  global targets
  note $title
  foreach target $targets {
    lassign $target iterm net jumper_layer driver
    set shapes [net_shapes $net]
    set gate [gate_side $shapes $iterm $jumper_layer]
    note "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] net [$net getName] driver $driver J $jumper_layer"
    note "    whole net, um2 by layer: [layer_areas $shapes]"
    note "    whole net, um of wire by layer: [layer_lengths $shapes]"
    note "    joined to the pin below J, um2 by layer: [layer_areas $gate]"
    note "    joined to the pin below J, um of wire by layer: [layer_lengths $gate]"
    lassign [charge_area $shapes $iterm $jumper_layer] charge joined_at
    note [format "    charging the gate below J: %.2f um2; driver joins at %s" $charge $joined_at]
  }
}

# The routed checkpoint's timing, extracted in its own stage
estimate_parasitics -placement
read_spef -corner slow $out/${antenna_from}_slow.spef
read_spef -corner fast $out/${antenna_from}_fast.spef
set before [report_corners "$antenna_from, extracted"]

set placed_before [placement_signature]
describe "Before the antenna ECO"

# Route again
# A level that keeps its clock on layers of its own (the top's trunk and
# tree) gives the global router those layers here too, so that no clock
# net gets guides elsewhere; only the targets' nets lose their wires.
routing_layers
global_route -congestion_report_file $out/reports/congestion_eco_antenna.rpt
global_route -start_incremental -congestion_report_file $out/reports/congestion_eco_antenna.rpt
foreach target $targets {
  set wire [[lindex $target 1] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $out/reports/congestion_eco_antenna.rpt

# Guides
# The routing cells come from the database's grid. Around the pin's cell a
# zone reaching antenna_zone cells each way loses every guide below J and
# gains one on J; the pin's cell gets guides on every layer from the pin's
# up to J, and so does each cell just outside the zone where a lower guide
# left it, so that the rest of the net climbs to J there.
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
proc cell_index {coords value} {
  set index 0
  foreach start $coords {
    if {$start > $value} break
    incr index
  }
  return [expr {$index - 1}]
}
proc cell_box {ix iy} {
  global grid_x grid_y die
  set x0 [lindex $grid_x $ix]
  set y0 [lindex $grid_y $iy]
  set x1 [expr {$ix + 1 < [llength $grid_x] ? [lindex $grid_x [expr {$ix + 1}]] : [$die xMax]}]
  set y1 [expr {$iy + 1 < [llength $grid_y] ? [lindex $grid_y [expr {$iy + 1}]] : [$die yMax]}]
  return [list $x0 $y0 $x1 $y1]
}
proc routing_layers_between {low high} {
  global layer_order tech
  set names {}
  for {set i [layer_index $low]} {$i <= [layer_index $high]} {incr i} {
    set name [lindex $layer_order $i]
    if {[[$tech findLayer $name] getType] eq "ROUTING"} {
      lappend names $name
    }
  }
  return $names
}
# A guide keeps the global router's via layer and pin flag where it has
# them; a stack's guides name the layer above as their via layer, and the
# pin's own layer is flagged as joined to the pin.
proc add_guide {net layer box {via_layer ""} {term 0}} {
  global tech guide_count
  set layer_object [$tech findLayer $layer]
  set via_object [expr {$via_layer eq "" ? $layer_object : [$tech findLayer $via_layer]}]
  set guide [odb::dbGuide_create $net $layer_object $via_object [odb::new_Rect {*}$box] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
  incr guide_count
  return $guide
}
proc add_stack {net low high box {term 0}} {
  set layers [routing_layers_between $low $high]
  foreach layer $layers next [lrange $layers 1 end] {
    add_guide $net $layer $box [expr {$next eq "" ? $layer : $next}] [expr {$term && $layer eq $low}]
  }
}

foreach target $targets {
  lassign $target iterm net jumper_layer
  set jumper_index [layer_index $jumper_layer]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set cx [cell_index $grid_x $px]
  set cy [cell_index $grid_y $py]
  set zx0 [expr {max(0, $cx - $antenna_zone)}]
  set zy0 [expr {max(0, $cy - $antenna_zone)}]
  set zx1 [expr {min([llength $grid_x] - 1, $cx + $antenna_zone)}]
  set zy1 [expr {min([llength $grid_y] - 1, $cy + $antenna_zone)}]
  set zone [list {*}[lrange [cell_box $zx0 $zy0] 0 1] {*}[lrange [cell_box $zx1 $zy1] 2 3]]
  lassign $zone zxmin zymin zxmax zymax

  set old {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via [$guide getViaLayer]
    lappend old [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [expr {$via eq "NULL" ? "" : [$via getName]}] [$guide isConnectedToTerm]]
  }
  if {![llength $old]} {
    error "antenna ECO: the global router left net [$net getName] without guides"
  }
  $net clearGuides
  set guide_count 0
  set exits {}
  foreach guide $old {
    lassign $guide layer x0 y0 x1 y1 via term
    if {[layer_index $layer] >= $jumper_index} {
      add_guide $net $layer [list $x0 $y0 $x1 $y1] $via $term
      continue
    }
    if {$x1 <= $zxmin || $x0 >= $zxmax || $y1 <= $zymin || $y0 >= $zymax} {
      add_guide $net $layer [list $x0 $y0 $x1 $y1] $via $term
      continue
    }
    # The parts of the guide outside the zone, and the cell where each
    # meets the zone's edge
    foreach piece [list \
        [list $x0 $y0 [expr {min($x1, $zxmin)}] $y1 west] \
        [list [expr {max($x0, $zxmax)}] $y0 $x1 $y1 east] \
        [list [expr {max($x0, $zxmin)}] $y0 [expr {min($x1, $zxmax)}] [expr {min($y1, $zymin)}] south] \
        [list [expr {max($x0, $zxmin)}] [expr {max($y0, $zymax)}] [expr {min($x1, $zxmax)}] $y1 north]] {
      lassign $piece qx0 qy0 qx1 qy1 side
      if {$qx1 <= $qx0 || $qy1 <= $qy0} continue
      add_guide $net $layer [list $qx0 $qy0 $qx1 $qy1]
      # The cells of the piece that touch the zone
      switch $side {
        west {set ex [cell_index $grid_x [expr {$qx1 - 1}]]; set eys [list [cell_index $grid_y $qy0] [cell_index $grid_y [expr {$qy1 - 1}]]]; set exs [list $ex $ex]}
        east {set ex [cell_index $grid_x $qx0]; set eys [list [cell_index $grid_y $qy0] [cell_index $grid_y [expr {$qy1 - 1}]]]; set exs [list $ex $ex]}
        south {set ey [cell_index $grid_y [expr {$qy1 - 1}]]; set exs [list [cell_index $grid_x $qx0] [cell_index $grid_x [expr {$qx1 - 1}]]]; set eys [list $ey $ey]}
        north {set ey [cell_index $grid_y $qy0]; set exs [list [cell_index $grid_x $qx0] [cell_index $grid_x [expr {$qx1 - 1}]]]; set eys [list $ey $ey]}
      }
      for {set ix [lindex $exs 0]} {$ix <= [lindex $exs 1]} {incr ix} {
        for {set iy [lindex $eys 0]} {$iy <= [lindex $eys 1]} {incr iy} {
          dict set exits "$ix $iy" $layer
        }
      }
    }
  }
  add_stack $net [lowest_layer [pin_layers $iterm]] $jumper_layer [cell_box $cx $cy] 1
  add_guide $net $jumper_layer $zone
  dict for {cell layer} $exits {
    add_stack $net $layer $jumper_layer [cell_box {*}$cell]
  }
  # Other pins of the net inside the zone climb to J in their own cells
  foreach other [$net getITerms] {
    if {$other eq $iterm} continue
    set box [$other getBBox]
    set ox [expr {([$box xMin] + [$box xMax]) / 2}]
    set oy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$ox >= $zxmin && $ox < $zxmax && $oy >= $zymin && $oy < $zymax} {
      add_stack $net [lowest_layer [pin_layers $other]] $jumper_layer [cell_box [cell_index $grid_x $ox] [cell_index $grid_y $oy]] 1
      note "  [[$other getInst] getName]/[[$other getMTerm] getName] of the same net lies in the zone and climbs to $jumper_layer"
    }
  }
  note "  [$net getName]: zone [dbu $zxmin] [dbu $zymin] [dbu $zxmax] [dbu $zymax] um, [llength $old] guides before, $guide_count after, [dict size $exits] exits"
}

# Rings
# Guides alone do not hold the detailed router, which crossed the zone
# below J in trials. For the route only, a ring around each pin's cell gets
# blockages on every routing layer below J wherever no other net, supply,
# macro or blockage already lies within antenna_keepout of it. That is wider
# than any spacing these layers ask for (0.6 um at most), and the gap left
# beside each other shape is too narrow for a wire with its spacing on both
# sides (0.62 um), so the target net can cross the ring only on J or above,
# while every other shape keeps its clearance. The blockages go once the
# route is done.
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}
set rings {}
set ring_nets [dict create]
# Gates of one net whose rings would meet share one ring around the box of
# their pins, so that no opening for one of them lets the net cross the
# other's ring below J.
set reach [um $antenna_inner]
set width [um $antenna_ring]
set clusters {}
foreach target $targets {
  lassign $target iterm net jumper_layer
  set box [$iterm getBBox]
  set inner [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  lappend clusters [list [$net getName] $jumper_layer $inner [list $iterm]]
}
set merged 1
while {$merged} {
  set merged 0
  set result {}
  foreach cluster $clusters {
    lassign $cluster name jumper_layer inner members
    lassign $inner ix0 iy0 ix1 iy1
    set grown [list [expr {$ix0 - 2 * $width}] [expr {$iy0 - 2 * $width}] [expr {$ix1 + 2 * $width}] [expr {$iy1 + 2 * $width}]]
    set joined 0
    for {set k 0} {$k < [llength $result]} {incr k} {
      lassign [lindex $result $k] other_name other_layer other_inner other_members
      if {$other_name eq $name && [overlaps $grown $other_inner]} {
        lassign $other_inner ox0 oy0 ox1 oy1
        set union [list [expr {min($ix0, $ox0)}] [expr {min($iy0, $oy0)}] [expr {max($ix1, $ox1)}] [expr {max($iy1, $oy1)}]]
        lset result $k [list $name $jumper_layer $union [concat $other_members $members]]
        set joined 1
        set merged 1
        break
      }
    }
    if {!$joined} {
      lappend result $cluster
    }
  }
  set clusters $result
}
foreach cluster $clusters {
  lassign $cluster name jumper_layer inner members
  lassign $inner ix0 iy0 ix1 iy1
  set outer [list [expr {max([$die xMin], $ix0 - $width)}] [expr {max([$die yMin], $iy0 - $width)}] \
    [expr {min([$die xMax], $ix1 + $width)}] [expr {min([$die yMax], $iy1 + $width)}]]
  set layers [lrange [routing_layers_between $bottom_routing_layer $jumper_layer] 0 end-1]
  lappend rings [list $name $inner $outer $layers $members]
  dict set ring_nets $name 1
}
# The pins of the other nets routed again stay open where they lie in a
# ring, antenna_access um around their shapes, so that the router can reach
# them.
set access [um $antenna_access]
set ring_list $rings
set rings {}
foreach ring $ring_list {
  lassign $ring name inner outer layers members
  set open_boxes {}
  foreach net_name [dict keys $ring_nets] {
    if {$net_name eq $name} continue
    foreach other [[$block findNet $net_name] getITerms] {
      set box [$other getBBox]
      set open [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
      if {[overlaps $open $outer]} {
        lappend open_boxes $open
      }
    }
  }
  # The net's own pins that lie in the ring but are not its gates (the
  # driver) stay open too.
  foreach other [[$block findNet $name] getITerms] {
    if {$other in $members} continue
    set box [$other getBBox]
    set open [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
      [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    if {[overlaps $open $outer]} {
      lappend open_boxes $open
    }
  }
  lappend rings [list $name $inner $outer $layers $open_boxes]
}

# Shapes of every other owner near the rings, by layer
set keepout [um $antenna_keepout]
set occupied [dict create]
proc file_occupied {layer x0 y0 x1 y1 {clearance ""}} {
  global occupied rings keepout
  if {$clearance eq ""} {
    set clearance $keepout
  }
  set box [list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]]
  foreach ring $rings {
    if {[overlaps $box [lindex $ring 2]]} {
      dict lappend occupied $layer $box
      return
    }
  }
}
foreach other [$block getNets] {
  if {[dict exists $ring_nets [$other getName]]} continue
  if {[$other isSpecial]} {
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] vx vy
          foreach part [$via getBoxes] {
            file_occupied [[$part getTechLayer] getName] [expr {[$part xMin] + $vx}] [expr {[$part yMin] + $vy}] \
              [expr {[$part xMax] + $vx}] [expr {[$part yMax] + $vy}]
          }
        } else {
          file_occupied [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
    continue
  }
  foreach shape [net_shapes $other] {
    file_occupied {*}[lrange $shape 0 4]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach layer $layer_order {
    file_occupied $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
# The router's patches for minimum area are not among a wire's path
# shapes; the routed checkpoint's DEF lists them (RECT), and the nets
# outside the targets keep them as they are. The DEF is written at the
# start of this session, before any edit (on the partition's 7_ir it reads
# as the hot-spot ECO's own 7_ir.def does, apart from its header).
set source [open $source_def]
set in_nets 0
set patch_count 0
while {[gets $source line] >= 0} {
  if {!$in_nets} {
    if {[string match "NETS *" $line]} {
      set in_nets 1
    }
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^\s*- (\S+)} $line -> current]} continue
  if {[regexp {(Metal\d) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y dx0 dy0 dx1 dy1]} {
    if {[dict exists $ring_nets $current]} continue
    file_occupied $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]
    incr patch_count
  }
}
close $source
if {!$patch_count} {
  error "antenna ECO: no patch found in $source_def"
}
note "  $patch_count patches of other nets read from [file tail $source_def]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      file_occupied [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach blockage [$block getObstructions] {
  set box [$blockage getBBox]
  file_occupied [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Free space of one rectangle on one layer, as rectangles: rows between the
# occupied boxes' edges, each row's free spans, rows with equal spans merged
proc free_rects {area boxes} {
  lassign $area x0 y0 x1 y1
  set inside {}
  set ys [list $y0 $y1]
  foreach box $boxes {
    if {![overlaps $box $area]} continue
    lassign $box bx0 by0 bx1 by1
    set clipped [list [expr {max($bx0, $x0)}] [expr {max($by0, $y0)}] [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}]]
    lappend inside $clipped
    lappend ys [lindex $clipped 1] [lindex $clipped 3]
  }
  set ys [lsort -integer -unique $ys]
  set result {}
  set open [dict create]
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set ya [lindex $ys $j]
    set yb [lindex $ys [expr {$j + 1}]]
    set spans {}
    foreach box $inside {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $yb && $by1 > $ya} {
        lappend spans [list $bx0 $bx1]
      }
    }
    set spans [lsort -integer -index 0 $spans]
    set free {}
    set cursor $x0
    foreach span $spans {
      lassign $span sa sb
      if {$sa > $cursor} {
        lappend free [list $cursor $sa]
      }
      set cursor [expr {max($cursor, $sb)}]
    }
    if {$cursor < $x1} {
      lappend free [list $cursor $x1]
    }
    # Close the open rectangles whose span this row does not continue
    set next [dict create]
    dict for {span start} $open {
      if {$span ni $free} {
        lappend result [list {*}[lindex $span 0] $start {*}[lindex $span 1] $ya]
      } else {
        dict set next $span $start
      }
    }
    foreach span $free {
      if {![dict exists $next $span]} {
        dict set next $span $ya
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend result [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return [lmap rect $result {list [lindex $rect 0] [lindex $rect 1] [lindex $rect 2] [lindex $rect 3]}]
}

set blockages {}
foreach ring $rings {
  lassign $ring name inner outer layers open_cells
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  set pieces [list [list $ox0 $oy0 $ox1 $iy0] [list $ox0 $iy1 $ox1 $oy1] [list $ox0 $iy0 $ix0 $iy1] [list $ix1 $iy0 $ox1 $iy1]]
  set count 0
  foreach layer $layers {
    set boxes [concat [expr {[dict exists $occupied $layer] ? [dict get $occupied $layer] : {}}] $open_cells]
    foreach piece $pieces {
      foreach rect [free_rects $piece $boxes] {
        lassign $rect rx0 ry0 rx1 ry1
        if {$rx1 <= $rx0 || $ry1 <= $ry0} continue
        lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] $rx0 $ry0 $rx1 $ry1]
        incr count
      }
    }
  }
  note "  $name: ring [dbu $ox0] [dbu $oy0] [dbu $ox1] [dbu $oy1] um on $layers, $count blockages"
}

# Nets that a level routes whole again with the targets
# The router's repairs reach nets that the ECO did not touch, the top's
# clock among them. The top's settings name its trunk's wide nets, which
# the fix stage routes whole again in each round for the same reason (the
# router's repairs broke two of them open in T17). Their wires go once the
# rings are laid, so that the rings keep clear of where they ran.
set rerouted 0
if {[info exists antenna_reroute_nets]} {
  foreach net [$block getNets] {
    foreach pattern $antenna_reroute_nets {
      if {[string match $pattern [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
        break
      }
    }
  }
}
note "  $rerouted more nets routed whole again"

detailed_route -output_drc $out/reports/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Diode rounds
# A level whose settings allow them (antenna_diode_rounds) gets the router's
# own antenna repair on the nets that the router's repairs rerouted, as its
# fix stage does: diodes beside the gates, and a detailed route of the
# touched nets. No other cell may be added, moved or changed.
set diode_round 0
if {[info exists antenna_diode_rounds]} {
  while {[check_antennas] && $diode_round < $antenna_diode_rounds} {
    repair_antennas $antenna_diode
    detailed_route -output_drc $out/reports/eco_antenna_drc.rpt -droute_end_iter 64 -verbose 1
    incr diode_round
  }
}
note "  $diode_round diode rounds"

describe "After the antenna ECO"

# Checks
set failures {}
foreach target $targets {
  lassign $target iterm net jumper_layer
  set area [lindex [charge_area [net_shapes $net] $iterm $jumper_layer] 0]
  if {$area > $antenna_gate_side_max} {
    lappend failures "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName] keeps [format %.2f $area] um2 of metal charging it below $jumper_layer (at most $antenna_gate_side_max)"
  }
  if {[$net getWire] eq "NULL"} {
    lappend failures "[$net getName] has no wire"
  }
}
if {[file exists $out/reports/eco_antenna_drc.rpt] && [file size $out/reports/eco_antenna_drc.rpt] > 0} {
  lappend failures "the detailed router left violations (reports/eco_antenna_drc.rpt)"
}
# Every instance placed before keeps its master, place and state; a new
# instance may only be a diode of a diode round.
set kept [dict create]
foreach line $placed_before {
  dict set kept [lindex $line 0] $line
}
set new_diodes 0
foreach line [placement_signature] {
  set name [lindex $line 0]
  if {[dict exists $kept $name]} {
    if {[dict get $kept $name] ne $line} {
      lappend failures "instance $name changed: [dict get $kept $name] -> $line"
    }
    dict unset kept $name
  } elseif {$diode_round > 0 && [lindex $line 1] eq $antenna_diode} {
    incr new_diodes
  } else {
    lappend failures "new instance $line"
  }
}
if {[dict size $kept]} {
  lappend failures "[dict size $kept] instances removed"
}
note "  $new_diodes new diodes"
if {[check_antennas -report_file $out/reports/eco_antenna_check.rpt]} {
  lappend failures "the router's antenna check finds violations"
}
close $report
if {[llength $failures]} {
  error "antenna ECO: [join $failures {; }]"
}

save_checkpoint $antenna_to
write_def $out/$antenna_to.def
write_verilog $out/$antenna_to.v

# Timing of the result against the routed checkpoint's, both extracted
set ::env(CHECKPOINT) $antenna_to
exec openroad -no_splash -exit flow/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $out/${antenna_to}_slow.spef
read_spef -corner fast $out/${antenna_to}_fast.spef
set after [report_corners "Antenna ECO, extracted"]
report_checks -path_delay max -scenes slow -group_path_count 5 -digits 3 > $out/reports/eco_antenna_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 3 > $out/reports/eco_antenna_hold.txt

# The ECO may make no slack negative that was not, and no negative slack
# worse
set worse {}
dict for {check was} $before {
  set now [dict get $after $check]
  if {$now < 0 && $now < $was - 0.001} {
    lappend worse [format "%s %.3f ns for %.3f" $check $now $was]
  }
}
if {[llength $worse]} {
  error "the antenna ECO made timing worse: [join $worse {, }]"
}
