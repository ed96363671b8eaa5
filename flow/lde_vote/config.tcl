# lde_vote: the hardened voting partition

set design lde_vote
set file_list rtl/vote.f
set blackbox_modules {}
set keep_modules {}
set keep_registers {}
set sram_masters {RM_IHPSG13_2P_512x16_c2_bm_bist}
set hard_blocks {}
set block_masters {}

# Synthesis
set clock_period_ps 8470

# Floorplan
set utilization 0.52
set aspect_ratio 1.6
set core_margin 7.56
set macro_halo 10.0
set partition_channel 24.0
set west_pins {
  vin_valid vin_ready vin_eof vin_x[*] vin_y[*]
  wcol_in_valid wcol_in_count[*] wcol_out_valid wcol_out_count[*]
  cin_valid cin_ready cin_last cin_data[*]
}
set east_names {vin_ vout_ wcol_in_ ecol_out_ wcol_out_ ecol_in_ cin_ cout_}
set stream_pin_layer Metal3
set stream_pin_tracks 8
set north_pins {
  cfg_sel cfg_we cfg_load cfg_addr[*] cfg_wdata[*] cfg_rdata[*] part_index[*]
  rst_n clk
  scan_en test_mode scan_in[*] scan_out[*]
  rd_start vote_idle bist_en bist_men bist_we bist_port bist_addr[*] bist_pattern[*] bist_fail[*]
}
set north_pin_layer Metal4
set north_pin_tracks 6

# Power grid
set rail_width 0.44
set metal5_width 2.0
set metal5_pitch 37.8
set topmetal1_width 6.0
set topmetal1_pitch 120.0
set topmetal1_offset 60.0

# Scan
set scan_chains {clk clk}
set scan_fill_clock clk
set scan_chain_heads {}
set synchronizer_first_stage {}

# Placement
# Repair may use every buffer
set repair_dont_use {}
set place_density 0.60

# Antenna diodes
# Every signal input of a bank gets a diode in front of its pin, and every
# gate that a bank's output drives one beside it, because the gates and
# wires inside the banks are seen neither by the router nor by its antenna
# repair (flow/pin_diodes.tcl).
set pin_diode_masters $sram_masters

# Reset tree
# The clears of all 3,786 flops hang on the bypass mux. Leaves drive eight
# clears each, and the levels above span ever longer wires, so they take
# larger buffers.
set reset_tree_pins {RESET_B}
set reset_tree_min_sinks 64
set reset_tree_fanout 8
set reset_tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Port buffers
# The top's wires to the read-back strip run up to 1.2 mm, so every port
# buffer sits beside its pin and drives them alone.
set port_buffers_at_pins 1

# Output drivers
# Sizes that the driver of an output port steps through until the pin
# meets the constraints' slew limit
set output_drivers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Slack reports
# Each stage also times its checkpoint in these sign-off modes.
set slack_modes {func shift}

# Routing
set top_routing_layer Metal5
set supply_pin_layer TopMetal1

# Clock tree
# The kit's Liberty limits every net to a fanout of 8, clock nets too, so
# leaf clusters hold at most 8 sinks.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set hold_margin 0.05
# Setup repair works on every violating endpoint
set repair_tns_percent 100

# No clock here is balanced to another
set balanced_clocks {}

# Global route
set bottom_routing_layer Metal2
set layer_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# Setup and hold are repaired again at global route
set grt_repair {setup hold}
# Repair after global route estimates changed nets from the routes
set repair_parasitics global_routing
set antenna_diode sg13g2_antennanp
set antenna_iterations 5

# Finishing
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# ECO
# The ECO runs
set eco_enabled 1
# Electrical repair on the routed database keeps a margin, because sign-off
# extracts its own parasitics.
set port_buffer sg13g2_buf_4
set eco_slew_margin 15
set eco_cap_margin 15
# Repaired nets are timed on estimates until they are routed again, and in
# the finished layout their routes detour. One long path came out 0.42 ns
# slower than estimated.
set eco_setup_margin 0.4
set eco_incremental 1
