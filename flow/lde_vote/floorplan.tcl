# Banks in the corners, logic band between, streams west to east

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

# Banks
# The first two face south from the north edge, the other two are mirrored
# to face north from the south edge, so every bank has its pins on the band.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four banks, found [llength $banks]"
}
set bank_master [[[$block findInst [lindex $banks 0]] getMaster] getName]
set bank_width [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[$block findInst [lindex $banks 0]] getMaster] getHeight]]
set west_x $core_x0
set east_x [expr {floor(($core_x1 - $bank_width) / $site_width) * $site_width}]
set north_y [expr {$core_y1 - $bank_height}]
set south_y $core_y0
foreach name $banks location [list [list $west_x $north_y] [list $east_x $north_y] [list $west_x $south_y] [list $east_x $south_y]] \
    orientation {R0 R0 MX MX} {
  place_macro -macro_name $name -location $location -orientation $orientation -exact
}

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Stream pins
# Each west pin and its east partner share one height, so that neighbouring
# partitions line up across the channel.
set band_low [expr {$core_y0 + $bank_height + $macro_halo}]
set band_high [expr {$core_y1 - $bank_height - $macro_halo}]
set west_names {}
foreach pattern $west_pins {
  set west_names [concat $west_names [port_names $pattern]]
}
set pitch [expr {$stream_pin_tracks * 0.42}]
set span [expr {([llength $west_names] - 1) * $pitch}]
if {$span > $band_high - $band_low} {
  error "stream pins need $span um, the band has [expr {$band_high - $band_low}]"
}
set first_y [expr {round(($band_low + $band_high - $span) / 2 / 0.42) * 0.42}]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set y $first_y
foreach west $west_names {
  set east [string map $east_names $west]
  place_pin -pin_name $west -layer $stream_pin_layer -location [list 0 $y] -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name $east -layer $stream_pin_layer -location [list $die_width $y] -pin_size {1.0 0.2} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

# North pins, between the north banks
set north_names {}
foreach pattern $north_pins {
  set north_names [concat $north_names [port_names $pattern]]
}
set pitch [expr {$north_pin_tracks * 0.48}]
set span [expr {([llength $north_names] - 1) * $pitch}]
set gap_low [expr {$west_x + $bank_width + $macro_halo}]
set gap_high [expr {$east_x - $macro_halo}]
if {$span > $gap_high - $gap_low} {
  error "north pins need $span um, the gap between the banks has [expr {$gap_high - $gap_low}]"
}
set x [expr {round(($gap_low + $gap_high - $span) / 2 / 0.48) * 0.48}]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach name $north_names {
  place_pin -pin_name $name -layer $north_pin_layer -location [list $x $die_height] -pin_size {0.2 1.0} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
