# Partitions in a row west to east, line buffer in the west zone, pins by edge

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc box_of_inst {name} {
  set box [[[ord::get_db_block] findInst $name] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

# Partitions
set partitions {}
set line_buffers {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "lde_vote"} {
    lappend partitions [$inst getName]
  } elseif {$master in $sram_masters} {
    lappend line_buffers [$inst getName]
  }
}
set partitions [lsort -dictionary $partitions]
set partition_y [snap [expr {$core_y0 + $bus_strip_height}] $row_height]
set x [snap [expr {$core_x0 + $west_zone_width}] $site_width]
foreach name $partitions {
  place_macro -macro_name $name -location [list $x $partition_y] -orientation R0 -exact
  set x [snap [expr {$x + $partition_width + $partition_channel}] $site_width]
}

# Line buffer, in the south of the west zone with its pins facing north to
# the convolution
if {[llength $line_buffers] != 1} {
  error "expected one line buffer, found [llength $line_buffers]"
}
set buffer_master [[$block findInst [lindex $line_buffers 0]] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_x [snap [expr {$core_x0 + ($west_zone_width - $buffer_width) / 2}] $site_width]
place_macro -macro_name [lindex $line_buffers 0] -location [list $buffer_x $core_y0] -orientation MX -exact

# Rows left in the channels between partitions would be too narrow to use
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {3 * $macro_halo}]

# Stream pins, level with the partitions' own stream pins
set first [$block findInst [lindex $partitions 0]]
set last [$block findInst [lindex $partitions end]]
set stream_y {}
foreach pin [[$first findITerm vin_valid] getMTerm] {
  foreach shape [[lindex [$pin getMPins] 0] getGeometry] {
    lappend stream_y [expr {$partition_y + [ord::dbu_to_microns [$shape yMin]]}]
  }
}
set center_y [lindex $stream_y 0]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set pitch [expr {$pin_tracks * 0.42}]
foreach {patterns edge_x layer} [list $west_pins 0 $west_pin_layer $east_pins $die_width $east_pin_layer] {
  set names {}
  foreach pattern $patterns {
    set names [concat $names [port_names $pattern]]
  }
  set y [snap [expr {$center_y - ([llength $names] - 1) * $pitch / 2}] 0.42]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $edge_x $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# North pins over the control logic in the west zone
set names {}
foreach pattern $north_pins {
  set names [concat $names [port_names $pattern]]
}
set pitch [expr {$pin_tracks * 0.48}]
set x [snap [expr {$core_x0 + ($west_zone_width - ([llength $names] - 1) * $pitch) / 2}] 0.48]
foreach name $names {
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Clock and reset pins at the middle of the north edge
set x [snap [expr {($die_width - ([llength $clock_pins] - 1) * $pitch) / 2}] 0.48]
foreach name $clock_pins {
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Scan inputs above the partitions that they feed
set pitch [expr {$pin_tracks * 0.48}]
set index 0
foreach name $partitions {
  lassign [box_of_inst $name] x0 y0 x1 y1
  set x [snap [expr {($x0 + $x1) / 2 - $pitch}] 0.48]
  for {set chain 0} {$chain < $partition_scan_inputs} {incr chain} {
    set port "scan_in\[[expr {$index * $partition_scan_inputs + $chain}]\]"
    place_pin -pin_name $port -layer $north_pin_layer -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + 2 * $pitch}]
  }
  incr index
}
