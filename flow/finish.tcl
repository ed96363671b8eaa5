# Finishing: fill, final database, GDS

source flow/open.tcl
set ::clock_tree_built 1
if {[info exists ::env(FINISH_FROM)]} {
  set finish_from $::env(FINISH_FROM)
} elseif {![info exists finish_from]} {
  set finish_from 5_3_eco
}
open_checkpoint $finish_from
set_thread_count 4

# Fill
# Plain fill only, because the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement

save_checkpoint 6_final
save_image -width 2400 $out/final.png
write_def $out/6_final.def
write_verilog $out/6_final.v

# Stream out
# KLayout finds LEF files relative to the DEF's folder, so the technology
# file for the merge lists them by absolute path.
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set lef_files [list $tech_lef $cell_lef]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
}
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}
foreach block $hard_blocks {
  lappend lef_files [block_view $block lef]
  lappend gds_files [file dirname $out]/$block/6_final.gds
}
set source [open $klayout_dir/sg13g2.lyt]
set technology [read $source]
close $source
set lef_entries ""
foreach file $lef_files {
  append lef_entries "<lef-files>[file normalize $file]</lef-files>"
}
regsub {<lef-files></lef-files>} $technology $lef_entries technology
regsub {<map-file>[^<]*</map-file>} $technology "<map-file>$klayout_dir/sg13g2.map</map-file>" technology
set target [open $out/klayout.lyt w]
puts -nonewline $target $technology
close $target

# The kit's SRAM layouts hold their bit-cell kit as empty cells, which the
# merge would otherwise report as missing.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_2P_BITKIT_16x2_.*}
exec klayout -zz -rd design_name=$design \
  -rd in_def=[file normalize $out/6_final.def] \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=[file normalize $out/6_final.gds] \
  -rd tech_file=[file normalize $out/klayout.lyt] \
  -rd layer_map=$klayout_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
