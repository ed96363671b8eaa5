# TopMetal1 columns on the partitions' grid, TopMetal2 straps over every
# column, buses and taps along the north and south edges

set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]

# Column grid
# The partitions' TopMetal1 pins all fall on one 120 um grid, and the top's
# own columns continue it, so that every column is a straight line from the
# south buses to the north buses.
set pin_columns {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $hard_blocks [[$inst getMaster] getName]] < 0} continue
  lassign [$inst getLocation] origin_x origin_y
  foreach net {VDD VSS} {
    foreach pin [[[$inst getMaster] findMTerm $net] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1" || [ord::dbu_to_microns [$shape getDY]] < 100} continue
        lappend pin_columns [list $net [ord::dbu_to_microns [expr {$origin_x + [$shape xMin]}]]]
      }
    }
  }
}
set first_vdd [lindex [lsort -real -index 1 [lsearch -all -inline -index 0 $pin_columns VDD]] 0 1]
set column_offset [expr {fmod($first_vdd - $core_x0, $topmetal1_pitch)}]
foreach column $pin_columns {
  lassign $column net x
  set phase [expr {fmod($x - $core_x0 - $column_offset + 0.001, $topmetal1_pitch)}]
  if {($net eq "VDD" && $phase > 0.01) || ($net eq "VSS" && abs($phase - $topmetal1_pitch / 2) > 0.01)} {
    error "partition column $net at $x is off the top's grid"
  }
}

# Rails and columns
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $column_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The line buffer brings its supplies up on Metal4 only
define_pdn_grid -name line_buffer -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid line_buffer -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid line_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid line_buffer -layers {Metal5 TopMetal1}
pdngen

# Edges
# South: VSS outside, VDD inside. North: VDD outside, VSS inside. The taps
# lie between the outer bus and the die edge.
set outer_bus [expr {$tap_depth + $bus_spacing}]
set inner_bus [expr {$outer_bus + $bus_width + $bus_spacing}]
set strap_end [expr {$inner_bus + $bus_width + $bus_spacing}]
set edge(south) [dict create outer VSS inner VDD]
set edge(north) [dict create outer VDD inner VSS]
set wires [dict create]

proc from_edge {side distance} {
  global die_height
  return [expr {$side eq "south" ? $distance : $die_height - $distance}]
}

proc draw {net layer x0 y0 x1 y1} {
  global block tech wires
  if {![dict exists $wires $net]} {
    dict set wires $net [odb::dbSWire_create [$block findNet $net] ROUTED]
  }
  odb::dbSBox_create [dict get $wires $net] [$tech findLayer $layer] \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu [expr {min($y0, $y1)}]] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {max($y0, $y1)}]] STRIPE
}

foreach side {south north} {
  foreach {rail offset} [list outer $outer_bus inner $inner_bus] {
    draw [dict get $edge($side) $rail] TopMetal2 $core_x0 [from_edge $side $offset] \
      $core_x1 [from_edge $side [expr {$offset + $bus_width}]]
  }
}

# TopMetal2 straps
# Each runs north to south over one column and is joined to it along its
# length. Where its net has the inner bus it runs into that bus, otherwise it
# stops short and the column's TopMetal1 carries it under the inner bus.
set columns [dict create]
foreach net {VDD VSS} {
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "TopMetal1"} continue
      dict set columns [list $net [ord::dbu_to_microns [$shape xMin]] [ord::dbu_to_microns [$shape xMax]]] 1
    }
  }
}
foreach column $pin_columns {
  lassign $column net x
  dict set columns [list $net $x [expr {$x + $topmetal1_width}]] 1
}
foreach column [dict keys $columns] {
  lassign $column net x0 x1
  set ends {}
  foreach side {south north} {
    lappend ends [from_edge $side [expr {[dict get $edge($side) inner] eq $net ? $inner_bus : $strap_end}]]
  }
  draw $net TopMetal2 $x0 [lindex $ends 0] $x1 [lindex $ends 1]
}

# Taps
# Each rail alternates between the edges at five evenly spaced places. A tap
# of the outer bus joins it directly. A tap of the inner bus sits on the
# nearest column of its net and reaches the inner bus through a TopMetal1
# jumper under the outer bus.
proc nearest_column {net x} {
  global columns
  set best {}
  foreach column [dict keys $columns] {
    lassign $column other x0 x1
    if {$other ne $net} continue
    set center [expr {($x0 + $x1) / 2}]
    if {$best eq {} || abs($center - $x) < abs($best - $x)} {
      set best $center
    }
  }
  return $best
}

set sources {}
for {set index 0} {$index < $tap_count} {incr index} {
  set ideal [expr {$die_width * (2 * $index + 1) / (2.0 * $tap_count)}]
  foreach net {VDD VSS} side [expr {$index % 2 ? {south north} : {north south}}] {
    set rail [expr {[dict get $edge($side) outer] eq $net ? "outer" : "inner"}]
    set center [expr {$rail eq "outer" ? $ideal : [nearest_column $net $ideal]}]
    set x0 [expr {$center - $tap_length / 2}]
    set x1 [expr {$center + $tap_length / 2}]
    set reach [expr {$rail eq "outer" ? $outer_bus : $tap_depth}]
    draw $net TopMetal2 $x0 [from_edge $side 0] $x1 [from_edge $side $reach]
    if {$rail eq "inner"} {
      draw $net TopMetal1 $x0 [from_edge $side 0] $x1 [from_edge $side [expr {$inner_bus + $bus_width}]]
    }
    lappend sources [list $net $center [from_edge $side [expr {$tap_depth / 2}]]]

    set port [$block findBTerm $net]
    if {$port eq "NULL"} {
      set port [odb::dbBTerm_create [$block findNet $net] $net]
      $port setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
      $port setIoType INOUT
    }
    set pin [odb::dbBPin_create $port]
    set y0 [from_edge $side 0]
    set y1 [from_edge $side $tap_depth]
    odb::dbBox_create $pin [$tech findLayer TopMetal2] [ord::microns_to_dbu $x0] \
      [ord::microns_to_dbu [expr {min($y0, $y1)}]] [ord::microns_to_dbu $x1] [ord::microns_to_dbu [expr {max($y0, $y1)}]]
    $pin setPlacementStatus FIRM
  }
}
set handle [open $out/reports/taps.txt w]
foreach source $sources {
  puts $handle [format "%s TopMetal2 %.2f %.2f" {*}$source]
}
close $handle

# Vias between the drawn shapes, the columns and the partitions' pins
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name drawn -existing
add_pdn_connect -grid drawn -layers {TopMetal1 TopMetal2}
define_pdn_grid -name partitions -macro -cells $hard_blocks -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}
