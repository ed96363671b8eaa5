# Bad input for the electrical gate (flow/electrical_gate.tcl): the drivers
# of the longest nets (half-perimeter of their pins) whose driver is a
# buffer or an inverter of size 4 or more are swapped to size 1, whose
# Liberty limit is 300 fF, and the copy is written as bad.odb in OUT. The
# nets keep their wires, so the checkpoint's SPEF still fits them.
# Run by tests/electrical_gate/run.sh.

source flow/open.tcl
read_db $out/5_4_fix.odb
set count [expr {[info exists ::env(WEAKEN_COUNT)] ? $::env(WEAKEN_COUNT) : 5}]
set candidates {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set master [[[$driver getInst] getMaster] getName]
  if {![regexp {^(sg13g2_(?:buf|inv))_(\d+)$} $master -> base size] || $size < 4} continue
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    lassign [$pin getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend candidates [list $span [$driver getInst] $base]
}
set swapped 0
foreach candidate [lrange [lsort -integer -decreasing -index 0 $candidates] 0 [expr {$count - 1}]] {
  lassign $candidate span inst base
  set weak [[ord::get_db] findMaster ${base}_1]
  puts [format "bad input: %s %s -> %s_1, net span %.0f um" [$inst getName] [[$inst getMaster] getName] $base [expr {$span / 1000.0}]]
  $inst swapMaster $weak
  incr swapped
}
puts "swapped $swapped"
write_db $out/bad.odb
