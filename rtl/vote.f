rtl/common/lde_skid.sv
rtl/common/lde_clock_gate.sv
rtl/common/lde_sram_512x16.sv
rtl/common/lde_mbist_if.sv
rtl/vote/lde_vote_cfg.sv
rtl/vote/lde_rho.sv
rtl/vote/lde_bank.sv
rtl/vote/lde_readout.sv
rtl/vote/lde_topk.sv
rtl/vote/lde_merge.sv
rtl/vote/lde_vote.sv
