# Reads a hand-off Liberty back in OpenSTA and times paths through its cell

set lib_file $::env(LIB)
set cell_name $::env(CELL)
set work $::env(WORK)
file mkdir $work

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Read
# A warning counts as a failure, as in the flow's own reads.
sta::redirect_string_begin
set failed [catch {read_liberty $lib_file} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed || [regexp -nocase {warning|error} $log]} {
  stop "$lib_file does not read cleanly: $message"
}
set cell [lindex [get_lib_cells -quiet */$cell_name] 0]
if {$cell eq ""} {
  stop "$lib_file has no cell $cell_name"
}

# Wrapper
# Every port of the cell becomes a port of the same name and width, so the
# paths below start and end at the wrapper's ports.
set declarations {}
set connections {}
set bits {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  set direction [sta::liberty_port_direction $port]
  set name [$port bus_name]
  if {[regexp {^([^\[]+)\[(\d+):(\d+)\]$} $name -> base high low]} {
    lappend declarations "  $direction \[$high:$low\] $base"
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend bits [list [[$members next] name] $direction]
    }
    $members finish
  } else {
    set base $name
    lappend declarations "  $direction $base"
    lappend bits [list $base $direction]
  }
  lappend connections ".$base\($base\)"
}
$ports finish

set wrapper $work/view_check.v
set file [open $wrapper w]
puts $file "module view_check ("
puts $file "[join $declarations ",\n"]\n);"
puts $file "  $cell_name u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

set file [open $work/lib_ports.txt w]
foreach bit [lsort -index 0 $bits] {
  puts $file [join $bit " "]
}
close $file

read_verilog $wrapper
link_design view_check

# Clocks
# CLOCKS gives each clock port with its period. Every other input gets a
# zero delay against every clock, and so does every output, so that each
# arc of the view is timed against whichever clock it names.
set clock_ports {}
foreach {clock period} $::env(CLOCKS) {
  if {[llength [get_ports -quiet $clock]] != 1} {
    stop "the cell has no clock port $clock"
  }
  create_clock -name $clock -period $period [get_ports $clock]
  set_propagated_clock [get_clocks $clock]
  lappend clock_ports $clock
}
# ASYNC names the clocks that no other clock is timed against
if {[info exists ::env(ASYNC)]} {
  foreach clock $::env(ASYNC) {
    set others [lsearch -all -inline -not -exact $clock_ports $clock]
    set_clock_groups -asynchronous -group [get_clocks $clock] -group [get_clocks $others]
  }
}

set data_inputs {}
set outputs {}
foreach bit $bits {
  lassign $bit name direction
  if {$name in $clock_ports} {
    continue
  }
  if {$direction eq "input"} {
    lappend data_inputs $name
  } else {
    lappend outputs $name
  }
}
foreach clock $clock_ports {
  set_input_delay 0.0 -clock $clock -add_delay [get_ports $data_inputs]
  set_output_delay 0.0 -clock $clock -add_delay [get_ports $outputs]
}

# Paths through the view
# An input port is timed when a setup and a hold check of the cell end a path
# from it; an output is timed when a clock arc of the cell starts one to it.
proc timed {side queries} {
  set found {}
  set missing {}
  foreach query $queries {
    lassign $query name options
    if {[llength [find_timing_paths -path_delay $side {*}$options -group_path_count 1]]} {
      lappend found $name
    } else {
      lappend missing $name
    }
  }
  return [list $found $missing]
}

set untimed {}
foreach side {max min} {
  set query {}
  foreach name $data_inputs {
    lappend query [list $name [list -from [get_ports $name]]]
  }
  lassign [timed $side $query] found missing
  puts [format "inputs timed (%s): %d of %d" $side [llength $found] [llength $data_inputs]]
  set input_found($side) [llength $found]
  foreach name $missing {
    dict set untimed $name input
  }

  set query {}
  foreach name $outputs {
    lappend query [list $name [list -to [get_ports $name]]]
  }
  lassign [timed $side $query] found missing
  puts [format "outputs timed (%s): %d of %d" $side [llength $found] [llength $outputs]]
  set output_found($side) [llength $found]
  foreach name $missing {
    dict set untimed $name output
  }
}

set file [open $work/untimed.txt w]
dict for {name direction} $untimed {
  puts $file "$name $direction"
}
close $file
puts "ports without a timed path: [dict size $untimed] (listed in $work/untimed.txt)"

# UNTIMED names every port that may lack a path, and no other may
set unexpected {}
foreach name [dict keys $untimed] {
  if {$name ni $::env(UNTIMED)} {
    lappend unexpected $name
  }
}
set missing {}
foreach name $::env(UNTIMED) {
  if {![dict exists $untimed $name]} {
    lappend missing $name
  }
}

# Worst paths
report_checks -path_delay max -fields {slew cap input_pins} -digits 3
report_checks -path_delay min -fields {slew cap input_pins} -digits 3
report_checks -path_delay max -to [get_ports $outputs] -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

foreach side {max min} {
  if {$input_found($side) == 0 || $output_found($side) == 0} {
    stop "no $side path into or out of $cell_name in $lib_file"
  }
}
if {[llength $unexpected] || [llength $missing]} {
  stop "untimed ports differ from UNTIMED: not expected [lrange $unexpected 0 9], timed after all [lrange $missing 0 9]"
}
puts "LIBERTY CHECK PASS $lib_file"
