# Helpers of the antenna ECO and its probe: a net's wire shapes and the
# part of them joined to one pin below a given layer
#
# Needs an open database; sets tech and layer_order.

set tech [ord::get_db_tech]

# Layers in the stack's order, and the index of each
set layer_order {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "Cont"} {
    lappend layer_order [$layer getName]
  }
}
proc layer_index {name} {
  global layer_order
  set index [lsearch -exact $layer_order $name]
  if {$index < 0} {
    error "layer $name is not in the routing stack"
  }
  return $index
}

# Shapes of a net's wire as {layer x0 y0 x1 y1 group}; a via's boxes share
# one group, a wire segment has its own.
proc net_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set group 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr group
      if {![$shape isVia]} {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $group]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] $group]
      }
    }
  }
  return $shapes
}

# Area of each layer of a net's wire, in um2, over all of it or over the
# part joined to a pin through layers below J
proc layer_areas {shapes} {
  set areas [dict create]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    dict incr areas $layer [expr {($x1 - $x0) * ($y1 - $y0)}]
  }
  set result {}
  foreach layer [lsort [dict keys $areas]] {
    lappend result $layer [format %.2f [expr {[dict get $areas $layer] / 1.0e6}]]
  }
  return $result
}

# Length of each metal layer's wire segments, in um: each segment's long
# side (vias left out)
proc layer_lengths {shapes} {
  set lengths [dict create]
  set groups [dict create]
  foreach shape $shapes {
    dict incr groups [lindex $shape 5]
  }
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1 group
    if {[dict get $groups $group] > 1 || ![string match *Metal* $layer]} continue
    dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  set result {}
  foreach layer [lsort [dict keys $lengths]] {
    lappend result $layer [format %.1f [expr {[dict get $lengths $layer] / 1000.0}]]
  }
  return $result
}

proc find_root {array_name i} {
  upvar 1 $array_name parent
  while {$parent($i) != $i} {
    set parent($i) $parent($parent($i))
    set i $parent($i)
  }
  return $i
}

# Lowest routing layer of a pin, and every layer that it has
proc pin_layers {iterm} {
  set names {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach geometry [$mpin getGeometry] {
      set layer [$geometry getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
        lappend names [$layer getName]
      }
    }
  }
  if {![llength $names]} {
    error "pin [[$iterm getMTerm] getName] has no routing layer"
  }
  return [lsort -unique $names]
}
proc lowest_layer {names} {
  set lowest [lindex $names 0]
  foreach name $names {
    if {[layer_index $name] < [layer_index $lowest]} {
      set lowest $name
    }
  }
  return $lowest
}

proc gate_side {shapes iterm jumper_layer} {
  set limit [expr {[layer_index $jumper_layer] - 1}]
  # Only the layers below J's own cut layer
  set kept {}
  foreach shape $shapes {
    if {[layer_index [lindex $shape 0]] < $limit} {
      lappend kept $shape
    }
  }
  set count [llength $kept]
  for {set i 0} {$i < $count} {incr i} {
    set parent($i) $i
  }
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $kept $i] layer ax0 ay0 ax1 ay1 agroup
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $kept $j] other bx0 by0 bx1 by1 bgroup
      if {($agroup == $bgroup) || ($layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1)} {
        set parent([find_root parent $i]) [find_root parent $j]
      }
    }
  }
  # Seeds: shapes on a pin layer over the pin's box
  set box [$iterm getBBox]
  set pin_layers [pin_layers $iterm]
  set roots {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $kept $i] layer x0 y0 x1 y1
    if {$layer in $pin_layers && $x0 <= [$box xMax] && [$box xMin] <= $x1 && $y0 <= [$box yMax] && [$box yMin] <= $y1} {
      lappend roots [find_root parent $i]
    }
  }
  set joined {}
  for {set i 0} {$i < $count} {incr i} {
    if {[find_root parent $i] in $roots} {
      lappend joined [lindex $kept $i]
    }
  }
  return $joined
}

# True when any of the shapes lies on a pin layer of an iterm over its box
proc touches_pin {shapes iterm} {
  set box [$iterm getBBox]
  set layers [pin_layers $iterm]
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {$layer in $layers && $x0 <= [$box xMax] && [$box xMin] <= $x1 && $y0 <= [$box yMax] && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

# Metal that charges a gate while the layers below J are etched, as the
# stricter antenna deck counts it: for each metal layer in turn, the area on
# that layer of the wire joined to the pin through that layer and those
# below it, until a driver of the net (its diffusion is the net's diode)
# joins. Returns {area_um2 layer_at_which_the_driver_joins_or_none}.
proc charge_area {shapes iterm jumper_layer} {
  global layer_order
  set drivers {}
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      lappend drivers $other
    }
  }
  set sum 0.0
  for {set index 0} {$index < [layer_index $jumper_layer]} {incr index 2} {
    set layer [lindex $layer_order $index]
    # The layer above this one bounds the connectivity
    set joined [gate_side $shapes $iterm [lindex $layer_order [expr {$index + 2}]]]
    foreach driver $drivers {
      if {[touches_pin $joined $driver]} {
        return [list $sum $layer]
      }
    }
    foreach shape $joined {
      lassign $shape name x0 y0 x1 y1
      if {$name eq $layer} {
        set sum [expr {$sum + ($x1 - $x0) * ($y1 - $y0) / 1.0e6}]
      }
    }
  }
  return [list $sum none]
}

proc total_area {areas} {
  set sum 0.0
  foreach {layer area} $areas {
    if {[string match Metal* $layer]} {
      set sum [expr {$sum + $area}]
    }
  }
  return $sum
}

