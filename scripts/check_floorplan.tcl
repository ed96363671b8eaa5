# Floorplan and scan targets against the placed database

set level $::env(LEVEL)
set out $::env(OUT)
source flow/platform.tcl
source flow/$level/config.tcl
set start_db [expr {[info exists ::env(START)] ? $::env(START) : "$out/2_floorplan.odb"}]
set placed_db [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$out/4_place.odb"}]
set failures 0

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# Instances and shapes by their bounding box, rectangles as they are
proc box_of {object} {
  if {[catch {$object getBBox} box]} {
    set box $object
  }
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grown {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

read_db $placed_db
set block [ord::get_db_block]
set die [box_of [$block getDieArea]]
set core [box_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1

# Starting utilization, from the floorplan before any repair. At the top the
# partitions are left out and the west zone holds the rest.
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
set start_core [$start_block getCoreArea]
set area 0.0
set zone_end [um [$start_core xMax]]
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] in $hard_blocks} {
    set zone_end [expr {min($zone_end, [um [[$inst getBBox] xMin]])}]
    continue
  }
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set zone_area [expr {($zone_end - [um [$start_core xMin]]) * [um [$start_core dy]]}]
set fraction [expr {$area / $zone_area}]
verdict [expr {abs($fraction - $utilization) <= 0.01}] [format "starting utilization %.3f against %.2f" $fraction $utilization]

# Macros: inside the core, on the grid, apart, with their orientation and keep-out
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } elseif {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    lappend cells $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [box_of $macro]
  lassign $box x0 y0 x1 y1
  verdict [expr {$x0 >= $core_x0 && $y0 >= $core_y0 && $x1 <= $core_x1 && $y1 <= $core_y1}] "$name lies inside the core"
  lassign [$macro getLocation] x y
  verdict [expr {$x % 5 == 0 && $y % 5 == 0}] "$name is on the manufacturing grid"
  verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  foreach other $macros {
    if {$other ne $macro && [overlaps $box [box_of $other]]} {
      verdict 0 "$name overlaps [$other getName]"
    }
  }
  set intruders 0
  foreach cell $cells {
    if {[overlaps [grown $box $macro_halo] [box_of $cell]]} {
      incr intruders
    }
  }
  verdict [expr {$intruders == 0}] "$name keep-out of $macro_halo um holds ($intruders cells inside)"
}

source scripts/check_$level.tcl

# Scan chains
set unstitched 0
set scan_flops 0
foreach cell $cells {
  set pin [$cell findITerm SCD]
  if {$pin eq "NULL"} continue
  incr scan_flops
  if {[$pin getNet] eq "NULL"} {
    incr unstitched
  }
}
verdict [expr {$scan_flops > 0 && $unstitched == 0}] "$scan_flops scan flops, $unstitched without a scan input"
foreach flop_master {sg13g2_dfrbpq_1 sg13g2_dfrbpq_2 sg13g2_dfrbp_1 sg13g2_dfrbp_2} {
  set plain [llength [lsearch -all [lmap cell $cells {[$cell getMaster] getName}] $flop_master]]
  verdict [expr {$plain == 0}] "$plain flops of $flop_master left without scan"
}
set lengths {}
for {set index 0} {$index < [llength $scan_chains]} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set driver ""
  if {$net ne "NULL"} {
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [[$pin getInst] getMaster]
      }
    }
  }
  verdict [expr {$driver ne "" && [$driver getName] ne "sg13g2_tielo"}] "scan_out\[$index\] is driven by a chain"
}
set report [open $out/reports/scan_chains.txt]
foreach line [split [string trim [read $report]] "\n"] {
  lappend lengths [lindex $line 1]
}
close $report
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
verdict [expr {[llength $lengths] == [llength $scan_chains] && $longest - $shortest <= 0.1 * $longest}] \
  "[llength $lengths] chains of $shortest to $longest flops"

# Routing layers and supply pins
set top_index [[[$block getTech] findLayer $top_routing_layer] getRoutingLevel]
set high_pins 0
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$port getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_index} {
        puts "  [$port getName] on [$layer getName]"
        incr high_pins
      }
    }
  }
}
verdict [expr {$high_pins == 0}] "signal pins up to $top_routing_layer ($high_pins above)"
set handle [open signoff/$level.limits.toml]
set limits [read $handle]
close $handle
regexp {top_layer\s*=\s*"([^"]+)"} $limits -> limit_layer
regexp {top_supply_layer\s*=\s*"([^"]+)"} $limits -> limit_supply_layer
verdict [expr {$top_routing_layer eq $limit_layer}] "the flow routes signals up to $top_routing_layer, the limit is $limit_layer"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$limit_supply_layer in $supply_layers}] "supply grid on [join $supply_layers {, }], up to $limit_supply_layer"
foreach net {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  verdict [expr {[lsort -unique $layers] eq $supply_pin_layer}] "$net pins on [lsort -unique $layers]"
}

if {$failures} {
  puts "$failures floorplan checks failed"
  exit 1
}
puts "All floorplan checks passed"
