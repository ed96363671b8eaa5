rtl/common/lde_sync.sv
rtl/common/lde_reset_sync.sv
rtl/common/lde_sram_512x32.sv
rtl/top/lde_mac_lane.sv
rtl/top/lde_conv.sv
rtl/top/lde_line_buf.sv
rtl/top/lde_pix_in.sv
rtl/top/lde_vote_gen.sv
rtl/top/lde_line_out.sv
rtl/top/lde_frame_ctrl.sv
rtl/top/lde_mbist_ctrl.sv
rtl/top/lde_regs.sv
rtl/top/lde_axil.sv
rtl/top/lde_tap.sv
rtl/top/lde_tap_bridge.sv
rtl/top/lde_strip_stage.sv
rtl/top/lde_top.sv
