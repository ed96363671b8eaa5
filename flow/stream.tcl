# GDS of a finished checkpoint's DEF, with the kit's cells, the SRAMs and the
# hardened blocks merged in

set level $::env(LEVEL)
set out $::env(OUT)
set checkpoint $::env(CHECKPOINT)
set gds_name $::env(GDS)
set block_gds $::env(BLOCK_GDS)
set block_views $::env(BLOCK_VIEWS)
source flow/platform.tcl
source flow/$level/config.tcl

# KLayout finds LEF files relative to the DEF's folder, so the technology
# file for the merge lists them by absolute path.
set klayout_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
set lef_files [list $tech_lef $cell_lef]
set gds_files [list $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend gds_files $sram_dir/gds/$master.gds
}
foreach block $hard_blocks {
  lappend lef_files [file dirname $out]/$block/$block_views/$block.lef
  lappend gds_files [file dirname $out]/$block/$block_gds.gds
}
foreach file $gds_files {
  if {![file exists $file]} {
    error "$file is missing"
  }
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
set target [open $out/klayout_$gds_name.lyt w]
puts -nonewline $target $technology
close $target

# The kit's SRAM layouts hold their bit-cell kit as empty cells, which the
# merge would otherwise report as missing.
set ::env(GDS_ALLOW_EMPTY) {RM_IHPSG13_2P_BITKIT_16x2_.*}
exec klayout -zz -rd design_name=$design \
  -rd in_def=[file normalize $out/$checkpoint.def] \
  -rd in_files=$gds_files \
  -rd seal_file= \
  -rd out_file=[file normalize $out/$gds_name.gds] \
  -rd tech_file=[file normalize $out/klayout_$gds_name.lyt] \
  -rd layer_map=$klayout_dir/sg13g2.map \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
