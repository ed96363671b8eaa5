# Shapes of one net in an area, for scripts/jumper_picture.py
#
# Usage: LEVEL=lde_vote OUT=build/lde_vote ODB=file NET=name AREA="x0 y0 x1 y1" (um)
#   SHAPES=file openroad -no_splash -exit scripts/jumper_picture.tcl
# Writes one line a shape: layer x0 y0 x1 y1 in um, the net's wire first,
# then its pins' boxes as "pin".
read_db $::env(ODB)
set block [ord::get_db_block]
source flow/antenna_nets.tcl
set net [$block findNet $::env(NET)]
if {$net eq "NULL"} {
  error "no net $::env(NET)"
}
lassign $::env(AREA) ax0 ay0 ax1 ay1
set target [open $::env(SHAPES) w]
proc um {value} {
  return [format %.3f [expr {$value / 1000.0}]]
}
set count 0
foreach shape [net_shapes $net] {
  lassign $shape layer x0 y0 x1 y1
  if {[um $x1] < $ax0 || [um $x0] > $ax1 || [um $y1] < $ay0 || [um $y0] > $ay1} continue
  puts $target "$layer [um $x0] [um $y0] [um $x1] [um $y1]"
  incr count
}
foreach iterm [$net getITerms] {
  set box [$iterm getBBox]
  puts $target "pin [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}
close $target
if {!$count} {
  error "net $::env(NET) has no shape in the area"
}
