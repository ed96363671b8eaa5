# Antenna diodes at the pins of hardened blocks
#
# The router's antenna check counts only the wire outside a hardened block,
# while the block's own wire charges the gates inside it as well (a bank's
# own wire up to 41% of the kit's limit), and the drivers of the block's
# outputs sit inside it, joined to the wire outside only through the block's
# pins. So each signal input of an instance of a master in
# pin_diode_masters gets a diode just outside the block's halo, in front of
# the pin, and each gate that one of its outputs drives gets a diode beside
# it. The diodes protect their gates whatever route the nets take later.
# Clock pins are left out: the clock tree drives them from a buffer nearby,
# and a load on a clock net that is no register would stay on the tree's
# root net.
#
# The diodes are placed where they belong and then legalized with the other
# cells; pin_diodes::fix reports how far legalization moved them and marks
# them fixed (FIRM), so that later legalization keeps them beside their
# pins.

namespace eval pin_diodes {
  variable created {}

  # A pin that the Liberty marks as a clock
  proc clock_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "pin $name is not known to timing"
    }
    return [get_property $pin is_clock]
  }

  proc add {block master net x y name} {
    variable created
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
      error "diode $name could not be created"
    }
    $inst setOrient R0
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      error "diode master [$master getName] has no pin A"
    }
    $iterm connect $net
    lappend created [list $inst $x $y]
  }

  # Diodes for every instance of the masters; returns the number made
  proc insert {masters diode_name halo} {
    variable created
    set created {}
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $diode_name]
    if {$master eq "NULL"} {
      error "diode master $diode_name is not loaded"
    }
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set halo_dbu [ord::microns_to_dbu $halo]
    set index 0
    set inputs 0
    set sinks 0
    set blocks 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ni $masters} continue
      incr blocks
      set box [$inst getBBox]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[clock_pin $iterm]} continue
        if {[$iterm isInputSignal]} {
          # In front of the pin, beyond the halo, on the side of the edge
          # that the pin lies on
          set pin [$iterm getBBox]
          set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
          set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
          set edges [list \
            [list [expr {$py - $y0}] $px [expr {$y0 - $halo_dbu - $row_height}]] \
            [list [expr {$y1 - $py}] $px [expr {$y1 + $halo_dbu}]] \
            [list [expr {$px - $x0}] [expr {$x0 - $halo_dbu - [$master getWidth]}] $py] \
            [list [expr {$x1 - $px}] [expr {$x1 + $halo_dbu}] $py]]
          lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
          add $block $master $net [expr {$x - [$master getWidth] / 2}] $y pin_diode_$index
          incr index
          incr inputs
        } elseif {[$iterm isOutputSignal]} {
          # Beside each gate of the net
          foreach sink [$net getITerms] {
            if {![$sink isInputSignal]} continue
            set sink_inst [$sink getInst]
            if {[[$sink_inst getMaster] isBlock]} continue
            if {[[$sink_inst getMaster] getType] eq "CORE_ANTENNACELL"} continue
            set sink_box [$sink_inst getBBox]
            add $block $master $net [$sink_box xMax] [$sink_box yMin] pin_diode_$index
            incr index
            incr sinks
          }
        }
      }
    }
    if {$blocks == 0} {
      error "no instance of [join $masters {, }] for pin diodes"
    }
    puts "Pin diodes: $inputs at the inputs of $blocks blocks, $sinks beside the gates that their outputs drive"
    return $index
  }

  # Reports how far legalization moved the diodes, then fixes them in
  # place
  proc fix {} {
    variable created
    set total 0.0
    set worst 0.0
    foreach entry $created {
      lassign $entry inst x y
      lassign [$inst getLocation] lx ly
      set moved [ord::dbu_to_microns [expr {abs($lx - $x) + abs($ly - $y)}]]
      set total [expr {$total + $moved}]
      set worst [expr {max($worst, $moved)}]
      $inst setPlacementStatus FIRM
    }
    set count [llength $created]
    if {$count} {
      puts [format "Pin diodes fixed: %d, moved by legalization %.2f um on average, %.2f um at most" \
        $count [expr {$total / $count}] $worst]
    }
  }
}
