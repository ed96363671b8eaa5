# Reference registers of the port budgets, picked with one corner loaded

source flow/open.tcl
set checkpoint $::env(CHECKPOINT)
set corner $::env(CORNER)

# Views, layout and parasitics in sign-off's order
read_liberty $cell_lib($corner)
foreach lib [sram_views $sram_masters $corner] {
  read_liberty $lib
}
foreach block $hard_blocks {
  read_liberty [block_view $block lib $corner]
}
read_db $out/$checkpoint.odb
read_spef $out/${checkpoint}_$corner.spef
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc

if {![array exists ::clock_arrival::chosen] || ![array size ::clock_arrival::chosen]} {
  error "the constraints picked no reference register at $corner"
}
set result [open $out/port_reference_$corner.tcl w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]*),(.*)$} $key -> clock pin
  puts $result [list set ::port_reference($clock) $pin]
  puts "Port reference at $corner: $clock from $pin"
}
close $result
