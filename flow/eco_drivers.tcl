# Driver sizing for the ECO stage, kept apart from flow/open.tcl so that
# a change here reruns only the ECO (its stamp lists this file).

# Drivers over their capacitance limit at any corner, by instance name
proc overloaded_drivers {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)/\S+\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name] && $name ni $names} {
      lappend names $name
    }
  }
  return $names
}

# Drivers over their capacitance limit
# The resizer leaves a driver alone when most of its load is a port or a
# long wire to a port buffer (run R7: a buf_1 into 1.1 mm to its port
# buffer, and two flops straight into ports), so each driver still over the
# limit steps up to the next drive strength of the same cell.
proc size_overloaded_drivers {} {
  set db [ord::get_db]
  set total 0
  for {set round 0} {$round < 4} {incr round} {
    set sized 0
    foreach name [overloaded_drivers] {
      set cells [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
      if {[llength $cells] != 1} continue
      set inst [sta::sta_to_db_inst $cells]
      if {![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> base drive]} continue
      foreach size {2 4 8 16} {
        set master [$db findMaster $base$size]
        if {$size > $drive && $master ne "NULL"} {
          $inst swapMaster $master
          incr sized
          break
        }
      }
    }
    if {!$sized} break
    incr total $sized
  }
  puts "Drivers sized up for capacitance: $total steps"
}
