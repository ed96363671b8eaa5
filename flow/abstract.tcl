# Abstract of a hardened block: LEF, and Liberty for one corner per session

set level $::env(LEVEL)
set out $::env(OUT)
set corner $::env(CORNER)
source flow/platform.tcl
source flow/$level/config.tcl
set_thread_count $::env(THREADS)
set source_db [expr {[info exists ::env(ABSTRACT_FROM)] ? $::env(ABSTRACT_FROM) : "4_place"}]

read_db $out/$source_db.odb
read_liberty $cell_lib($corner)
foreach lib [sram_views $sram_masters $corner] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
read_sdc constraints/$level/abstract.sdc

# Until the partition is routed the views rest on placement estimates, so
# the top's timing against them is an estimate too.
estimate_parasitics -placement

file mkdir $out/abstract
write_timing_model -library_name ${design}_$corner $out/abstract/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/abstract/$design.lef
}
