# Reads a hand-off LEF in OpenROAD and lists its pins by side and layer

source flow/platform.tcl
set lef_file $::env(LEF)
set cell_name $::env(CELL)
set work $::env(WORK)
file mkdir $work

proc stop {message} {
  puts "FAIL $message"
  exit 1
}

# Read
# A warning counts as a failure, as in the flow's own reads.
read_lef $tech_lef
utl::redirectStringBegin
set failed [catch {read_lef $lef_file} message]
set log [utl::redirectStringEnd]
puts -nonewline $log
if {$failed || [regexp -nocase {warning|error} $log]} {
  stop "$lef_file does not read cleanly: $message"
}
set master [[ord::get_db] findMaster $cell_name]
if {$master eq "NULL"} {
  stop "$lef_file has no macro $cell_name"
}
if {[$master getType] ne "BLOCK"} {
  stop "$cell_name is of class [$master getType], not BLOCK"
}
set width [$master getWidth]
set height [$master getHeight]
puts [format "macro %s %.2f x %.2f um" $cell_name [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]

# Pins
# A pin's side is the edge that its shape touches. Supply pins are straps or
# taps and are listed by layer alone.
set signals {}
set groups {}
set file [open $work/lef_pins.txt w]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set sides {}
      if {[$box yMax] == $height} { lappend sides north }
      if {[$box yMin] == 0} { lappend sides south }
      if {[$box xMin] == 0} { lappend sides west }
      if {[$box xMax] == $width} { lappend sides east }
      if {![llength $sides]} { set sides inside }
      puts $file [format "%s %s %s %s %s %.3f %.3f" $name $type [$mterm getIoType] [join $sides ,] $layer \
        [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
      if {$type eq "SIGNAL" || $type eq "CLOCK"} {
        if {[llength $sides] != 1 || $sides eq "inside"} {
          stop "signal pin $name has a shape on $layer that touches [join $sides ,]"
        }
        dict incr groups [list [regsub {\[\d+\]$} $name {}] $sides $layer]
      }
    }
  }
  if {$type eq "SIGNAL" || $type eq "CLOCK"} {
    lappend signals $name
  }
}
close $file

set file [open $work/lef_groups.txt w]
dict for {key count} $groups {
  puts $file [format "%-16s %-6s %-10s %d" {*}$key $count]
}
close $file
puts "signal pins: [llength $signals] (by group in $work/lef_groups.txt)"

# Same ports as the Liberty
# PORTS names the Liberty check's port list, whose supply ports are left out.
if {[info exists ::env(PORTS)]} {
  set ports {}
  set file [open $::env(PORTS)]
  foreach line [split [string trim [read $file]] \n] {
    set port [lindex $line 0]
    if {$port ni {VDD VSS}} {
      lappend ports $port
    }
  }
  close $file
  set only_lef {}
  foreach name $signals {
    if {$name ni $ports} { lappend only_lef $name }
  }
  set only_lib {}
  foreach name $ports {
    if {$name ni $signals} { lappend only_lib $name }
  }
  if {[llength $only_lef] || [llength $only_lib]} {
    stop "LEF and Liberty differ: only in the LEF [lrange $only_lef 0 9], only in the Liberty [lrange $only_lib 0 9]"
  }
  puts "the LEF's signal pins are the Liberty's ports"
}
puts "LEF CHECK PASS $lef_file"
