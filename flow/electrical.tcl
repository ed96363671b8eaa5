# Pins over their maximum capacitance or slew at one scene, from the timing
# of the loaded layout and parasitics: a sorted list of "check pin" items.
# A stage that edits a finished layout compares the list before and after.
# Fails when the report cannot be written or read.
proc electrical_violators {scene file} {
  report_check_types -max_slew -max_capacitance -violators -scenes $scene > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set found {}
  set check ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance)} $line -> kind]} {
      set check $kind
    } elseif {[regexp {^(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      if {$check eq ""} {
        error "electrical report $file: a violation before any check's title: $line"
      }
      lappend found "$check $pin"
    }
  }
  return [lsort -unique $found]
}
