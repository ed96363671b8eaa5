# Floorplan: scan flops, outline, macros, pins

source flow/open.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
}
foreach block $hard_blocks {
  read_lef [block_view $block lef]
}
read_views
read_verilog $out/1_synth.v
link_design $design
read_constraints

# Scan flops
# The swap must come before the power grid, since scan_replace fails on a
# database that has one.
scan_replace
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] eq "NULL"} {
    $pin connect $scan_enable
    incr scan_flops
  }
}
puts "Scan flops: $scan_flops"

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
source flow/$level/outline.tcl
puts [format "Cells %.0f um2, macros %.0f um2, die %.2f x %.2f um" $cell_area $macro_area $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macros and the level's own pin plan
source flow/$level/floorplan.tcl

# One tie cell per load
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 2 $library/$cell/$port
}

report_design_area
save_checkpoint 2_floorplan
