# lde_top: the top level, with four hardened voting partitions

set design lde_top
set file_list {rtl/vote.f rtl/top.f}
set blackbox_modules {lde_vote}
set keep_modules {}
set keep_registers {g_part*.u_stage.*}
set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist}
set hard_blocks {lde_vote}
set block_masters {RM_IHPSG13_2P_512x16_c2_bm_bist}

# Synthesis
set clock_period_ps 8470

# Floorplan
# The outline follows from the partitions: a west zone for the pixel path and
# control, the row of partitions, a narrow east zone, and strips along the
# north and south edges for the supply buses and the cfg and BIST stages.
set utilization 0.52
set core_margin 7.56
set macro_halo 10.0
set east_zone_width 80.0
set north_strip_height 60.48
set bus_strip_height 45.36
set west_pins {pix_valid pix_ready pix_sof pix_eol pix_data[*]}
set east_pins {line_valid line_ready line_last line_data[*]}
set north_pins {
  tck trst_n
  axil_* tap_tms tap_tdi tap_tdo
  scan_en test_mode scan_out[*]
}
# The clocks and their resets enter at the middle of the north edge, where
# the core clock's trunk starts, so that the trunk reaches either end of the
# row in half the length it needed from the west zone.
set clock_pins {clk rst_n aclk aresetn}
set west_pin_layer Metal3
set east_pin_layer Metal3
set north_pin_layer Metal4
set pin_tracks 8
set partition_scan_inputs 2

# Power grid
set rail_width 0.44
set topmetal1_width 6.0
set topmetal1_pitch 120.0
set metal5_width 2.0
set metal5_pitch 37.8
# The north buses are wider: the north strip's cells and the clock trunk
# draw from them, and the worst VDD drop sits there.
set south_bus_width 12.0
set north_bus_width 30.0
set bus_spacing 5.0
set tap_depth 10.0
set tap_length 20.0
set tap_count 5

# Scan: every chain starts in a partition; the last two end on aclk and tck
set scan_chains {clk clk clk clk clk clk aclk tck}
set scan_fill_clock clk
set scan_chain_heads {}
foreach partition {0 1 2 3} {
  foreach chain {0 1} {
    lappend scan_chain_heads [list $partition "scan_out\[$chain\]"]
  }
}
set synchronizer_first_stage {*_sync.meta$* *_reset.stage1$*}

# Placement
# Each port's buffer goes beside its pin after global placement, so that
# the port's driver model sees only the stub, and repair buffers the wire
# from the port buffer to its loads. Left where global placement drew them,
# line_ready's buffer sat at the end of 412 fF of wire behind the port's
# buf_2 model (1.05 ns at the slow corner, run T22), which no later repair
# could change, since the fix stage keeps the port nets as they are.
set port_buffers_at_pins 1
# Repair buffers drive at least buf_2. Fanout trees of buf_1 cost 0.5 to
# 0.6 ns a stage at the slow corner on the top's long register-file nets.
set repair_dont_use {sg13g2_buf_1}
set place_density 0.60
# A partition output net longer than the reach gets a buffer beside its pin.
set partition_output_reach 1000.0
set partition_output_buffer sg13g2_buf_8
# A net with loads on both sides of the partition row gets this buffer
# beside its driver for the far side's loads, unless its driver is as strong
# (flow/lde_top/place.tcl).
set row_crossing_buffer sg13g2_buf_8
# Reset trees: each net after a test-mode mux with its reset port, the
# fanout limit of the kit's Liberty, and the buffers of the leaves, of the
# inner levels and of the root
set reset_nets {core_rst_n rst_n axi_rst_n aresetn}
set reset_tree_fanout 8
set reset_tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Routing
set top_routing_layer TopMetal1
set supply_pin_layer TopMetal2

# Clock tree
# The kit's Liberty limits every net to a fanout of 8, clock nets too, so
# leaf clusters hold at most 8 sinks. The row of partitions is 7 mm long, so
# the root is buffered every 150 um.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 150
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_tree_buffer sg13g2_buf_8
set cts_sink_buffer sg13g2_buf_4
set hold_margin 0.05
# Setup repair after the tree keeps a margin on the placement estimates,
# since routed and extracted wires came out slower on the top's long port
# and clock-gate enable paths (run T22)
set repair_setup_margin 0.1
# Setup repair works on the worst 5% of the violating endpoints. With the
# core clock's skew, repair at global route made no progress in 7 minutes
# on all 524.
set repair_tns_percent 5

# The core clock runs on a trunk of its own along the north strip, from the
# port west and east to the farthest tap, cut into equal segments of at most
# 900 um. Each segment is wide Metal5 with a buf_16 at its start, about
# 0.15 ns at the slow corner, so that the far partitions' pins see the edge
# about 0.8 ns after the port. Taps hang from the segment above them.
set clock_trunk clk
set clock_wire_layer Metal5
set clock_routing_layers {Metal4 TopMetal1}
set trunk_y 1040.0
set trunk_spacing 900.0
set trunk_wire_layers {Metal4 Metal5}
set trunk_wire_width 0.4
set trunk_wire_spacing 0.42
set trunk_buffer sg13g2_buf_16
set trunk_tap_buffer sg13g2_buf_16
set trunk_balance_rounds 4
set trunk_route_rounds 2
# The line buffer's SRAM takes its clock from the trunk with no delay
# cells, about 1.3 ns ahead of the registers at the slow corner. Its read
# data (6.2 to 6.9 ns after its clock) gains that time, its inputs meet its
# 0.75 to 0.85 ns of hold with the clock alone, and they keep about 6 ns
# for setup.
set trunk_early {}
set trunk_free {west_macro}

# aclk is timed as synchronous to clk, so its short tree is brought to the
# core registers' mean arrival
set balanced_clocks {aclk clk}
# The weakest buffer adds about as much delay as a buf_4 for half its power
set balance_buffer sg13g2_buf_1
set balance_buffer_limit 100

# Global route
set bottom_routing_layer Metal2
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# No repair at global route. With the top's long clock wires, hold moved
# by 2 ns from the tree's estimate, setup and hold repair on routed
# parasitics stalled for minutes an endpoint, and the incremental router
# crashed (GRT addDirtyNet) after repair on placement estimates.
set grt_repair {}
# Repair after global route estimates changed nets from placement. On the
# top, rerouting each changed net stalled repair for minutes an endpoint.
set repair_parasitics placement
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
# Nets shorter than this can't break the antenna ratio at a partition pin
set edge_diode_min_span 200.0

# Finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# ECO
# The top's ECO repairs hold and electrical limits, and then routes every
# net globally again, as does its fix stage each time it routes its
# changes (eco_incremental 0). In run T23 the incremental router stopped
# the ECO with GRT-0228, an edge usage of 65442 against a limit of 3400
# (just under 2^16, a count below zero), where the ECO's changes were
# routed; with no change it ended cleanly on the same database, and after
# the stop its antenna repair met another such edge.
set eco_enabled 1
# Electrical repair on the routed database keeps a margin, because sign-off
# extracts its own parasitics.
set port_buffer sg13g2_buf_4
set eco_slew_margin 15
set eco_cap_margin 15
set eco_setup_margin 0.35
set eco_incremental 0

# Last fixes, timed to the functional mode
# Diodes farther than the reach from an input port belong to its buffer's
# side. Clock leaves longer than the clock reach get a buffer by their
# registers past half of it. Hold buffers keep the setup margin, as in T9
# they took 30 ps from a setup path.
set eco_fix_port_reach 50.0
set eco_fix_clock_reach 900.0
set eco_fix_clock_buffer sg13g2_buf_8
set eco_fix_setup_margin 0.1
# The stage's setup gate: sign-off's modes that must meet setup, each with
# its floor in ns, timed at the slow corner alone; and the most setup
# rounds that the stage runs before it fails (flow/setup_gate.tcl)
set eco_fix_gate_modes {func 0.0 mbist 0.0}
set eco_fix_setup_rounds 2
# The stage's electrical gate: no pin within this percent of its maximum
# capacitance or slew in those modes at the slow corner, on the stage's
# extraction (flow/electrical_gate.tcl). The flow's extraction read 1.5%
# below sign-off's on T24's longest scan hop; the SRAMs' pins, whose
# limits are small (0.6 ns, 60 fF), come within 1.2% of them on the
# partition that signs off.
set eco_fix_electrical_margin 1
# The hold margin covers the estimates of the repair's own nets. On T10's
# routed database, with every other net extracted, estimating the nets of
# the fix's hold buffers put the fix session's hold at most 19 ps above
# sign-off's at the endpoints below 0.3 ns. One more endpoint read 0.11 ns
# above, behind a long net that a hold buffer shares, and still passed at
# 0.15 ns. The margin is twice the 19 ps, since the buffers move again in
# legalization, and a second round repairs what the routes leave short.
set eco_fix_hold_margin 0.04
# Finishing starts from the antenna ECO on the fix stage's database
set finish_from 5_5_ant
