# IHP SG13G2 views, read in place

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# The flow reads the same technology LEF, cell LEF and Liberty that sign-off
# takes as the kit, so that extraction and the decks see one set of views.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef

set corner_names {slow fast typ}
set cell_lib(slow) $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ) $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set sram_corner(typ) typ_1p20V_25C

set site CoreSite
set row_height 3.78
set site_width 0.48

set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Scan flops come in at the floorplan, clock gates only through the wrapper,
# and the double-drive reset flop is left out as the platform does.
set dont_use_cells {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
}

set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc sram_views {masters corner} {
  global sram_dir sram_corner
  set files {}
  foreach master $masters {
    lappend files $sram_dir/lib/${master}_$sram_corner($corner).lib
  }
  return $files
}
