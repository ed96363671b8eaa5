# Partition: banks in the corners, stream pins facing their partners, north pins clear of the banks

set north_banks 0
set south_banks 0
set bank_height 0.0
set gap_low $core_x0
set gap_high $core_x1
foreach macro $macros {
  lassign [box_of $macro] x0 y0 x1 y1
  set bank_height [expr {$y1 - $y0}]
  set orientation [$macro getOrient]
  if {abs($y1 - $core_y1) < 0.01 && $orientation eq "R0"} {
    incr north_banks
    if {$x0 < ($core_x0 + $core_x1) / 2} {
      set gap_low $x1
    } else {
      set gap_high $x0
    }
  } elseif {abs($y0 - $core_y0) < 0.01 && $orientation eq "MX"} {
    incr south_banks
  }
}
verdict [expr {$north_banks == 2 && $south_banks == 2}] \
  "$north_banks banks face south from the north edge, $south_banks face north from the south edge"

proc pin_shape {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [llength [$port getBPins]] != 1} {
    return {}
  }
  set shape [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  return [list [[$shape getTechLayer] getName] {*}[box_of $shape]]
}

set band_low [expr {$core_y0 + $bank_height + $macro_halo}]
set band_high [expr {$core_y1 - $bank_height - $macro_halo}]
set stream_failures 0
set stream_count 0
foreach port [$block getBTerms] {
  set name [$port getName]
  set east [string map $east_names $name]
  if {$east eq $name || ![string match {[vcw]*} $name]} continue
  set west_shape [pin_shape $name]
  set east_shape [pin_shape $east]
  incr stream_count
  if {$west_shape eq {} || $east_shape eq {}} {
    incr stream_failures
    continue
  }
  lassign $west_shape west_layer wx0 wy0 wx1 wy1
  lassign $east_shape east_layer ex0 ey0 ex1 ey1
  if {$west_layer ne $stream_pin_layer || $east_layer ne $stream_pin_layer || $wx0 > $die_x0 + 0.01 ||
      $ex1 < $die_x1 - 0.01 || abs($wy0 - $ey0) > 0.001 || $wy0 < $band_low || $wy1 > $band_high} {
    puts "  $name at $west_shape, $east at $east_shape"
    incr stream_failures
  }
}
verdict [expr {$stream_count > 80 && $stream_failures == 0}] \
  "$stream_count west stream pins on $stream_pin_layer in the band, each level with its east partner ($stream_failures off)"

set north_failures 0
set north_count 0
foreach pattern $north_pins {
  set pattern [string map {[ \\[ ] \\]} $pattern]
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match $pattern $name]} continue
    incr north_count
    lassign [pin_shape $name] layer x0 y0 x1 y1
    if {$layer ne $north_pin_layer || $y1 < $die_y1 - 0.01 || $x0 < $gap_low || $x1 > $gap_high} {
      puts "  $name at [pin_shape $name]"
      incr north_failures
    }
  }
}
verdict [expr {$north_count > 0 && $north_failures == 0}] \
  "$north_count control, BIST, scan and clock pins on the north edge clear of the banks ($north_failures off)"
