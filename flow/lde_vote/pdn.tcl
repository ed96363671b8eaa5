# Metal1 rails and TopMetal1 straps; TopMetal1 carries the supply pins

# Metal1 and Metal5 both run east to west, so the rails drop straight from
# TopMetal1 through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal1_width -pitch $topmetal1_pitch -offset $topmetal1_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Banks
# The SRAMs bring their supplies up on Metal4 only, so Metal5 straps are laid
# across each bank to reach them and are joined to TopMetal1 above.
define_pdn_grid -name banks -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}
