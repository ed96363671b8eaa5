# Craton-LDE top level with the partitions of the hot-spot ECO (make top-ir)
include = "signoff/lde_top.limits.toml"
design = "design.json"
# The kit's DRC and LVS decks take hours on the 7.7 mm top
patience = 4
# aclk is divided from clk outside the block, so the two keep a fixed phase
related_clocks = [["clk", "aclk"]]

[files]
synth = "$layout/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/7_ir.gds"

# The top's own layout stays as it is, and only its GDS is merged again with
# the partitions' ECO layout, whose pins and outline are those of the frozen
# one. Its database is the frozen one itself, so there is no [frozen] table:
# sign-off refuses one whose start is the final layout.

[[mode]]
name = "func"
sdc = ["constraints/lde_top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lde_top/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_top/shift.sdc"]

# The kit's models with the BIST pin monitor bound into them
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/bist_pin_monitor.sv"]

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/bist_pin_monitor.sv"]

# Views written from the partition's ECO layout (hot-spot and antenna ECOs,
# 8_ant), one corner per session
[[macro]]
name = "lde_vote"
lef = "$partition/ir/abstract/lde_vote.lef"
gds = "$partition/8_ant.gds"
lib = { slow = "$partition/ir/abstract/lde_vote_slow.lib", typical = "$partition/ir/abstract/lde_vote_typ.lib", fast = "$partition/ir/abstract/lde_vote_fast.lib" }
report = "$partition_run/report.json"

# The kit's main DRC rules. Its extra rule groups are left out, as a release
# of over 10,000 cells leaves them out: on this 7.7 x 1.1 mm top two of them
# had not finished after more than five hours (run T6).
[decks]
extra_rules = false

# The ten TopMetal2 taps where the chip's ring drops in, as the grid script
# draws them for the current outline (build/lde_top/reports/taps.txt)
[power]
# Each partition draws its own power on the virus frame, which its timing
# view does not carry: 26.34 mW in run R8 and 26.40 mW with the hot-spot
# ECO (run H5). Both configurations take the larger, and so does the MBIST
# run, whose partition draws 22.4 mW.
macro_mw.lde_vote = 26.4
workload = "$workload"
from_ns = "$workload_start"
to_ns = "$workload_end"
sources.VDD = [["TopMetal2", 771.39, 1113.88], ["TopMetal2", 2257.92, 5.00], ["TopMetal2", 3856.96, 1113.88], ["TopMetal2", 5377.92, 5.00], ["TopMetal2", 6942.53, 1113.88]]
sources.VSS = [["TopMetal2", 771.39, 5.00], ["TopMetal2", 2317.92, 1113.88], ["TopMetal2", 3856.96, 5.00], ["TopMetal2", 5437.92, 1113.88], ["TopMetal2", 6942.53, 5.00]]

[vars]
# The build folder whose layout is judged
layout = "build/lde_top"
# The build folder of the voting partition that it holds, and the sign-off
# run of its ECO layout
partition = "build/lde_vote"
partition_run = "build/signoff/lde_vote_ir"
workload = "test=virus"
workload_start = "virus_start_ns"
workload_end = "virus_end_ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low until then"

[[allow]]
what = "constant_output"
names = ["axil_bresp", "axil_rresp", "line_data[13]", "line_data[14]", "line_data[15]"]
reason = "every AXI4-Lite response is OKAY, and bits 15:13 of a line record are reserved as 0"

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte offset of an address is not decoded"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a chain passes from clk flops to aclk or tck flops"

# Resets. Outside test mode rst_n and aresetn are sampled by two-stage
# synchronizers in their own domains, and test_mode selects the pins directly.
[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func", "mbist"]
reason = "core reset, released and asserted on clk edges"

[[crossing]]
scheme = "synchroniser"
from = ["aresetn"]
to = ["u_axi_reset.stage1"]
modes = ["func", "mbist"]
reason = "AXI reset, released and asserted on aclk edges"

[[crossing]]
scheme = "other"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that scan controls every reset"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 clears the TAP asynchronously; tck is stopped or slow while trst_n rises"

# TAP and core. The start request and the status toggle are four-phase
# handshakes through two-stage synchronizers, and the status word is held
# while its toggle crosses.
[[crossing]]
scheme = "synchroniser"
from = ["tap_request"]
to = ["u_tap_bridge.u_request_sync.meta"]
reason = "MBIST start request from the TAP, held until acknowledged"

[[crossing]]
scheme = "synchroniser"
from = ["status_copied"]
to = ["u_tap_bridge.u_copied_sync.meta"]
reason = "TAP has copied the status snapshot"

[[crossing]]
scheme = "synchroniser"
from = ["tap_ack"]
to = ["u_tap.u_ack_sync.meta"]
reason = "acknowledge of the start request"

[[crossing]]
scheme = "synchroniser"
from = ["status_toggle"]
to = ["u_tap.u_toggle_sync.meta"]
reason = "a new status snapshot is held"

[[crossing]]
scheme = "qualified"
from = ["status_hold"]
to = ["u_tap.status", "u_tap.waiting", "u_tap.fall_copied"]
reason = "the snapshot stays still while its toggle crosses, and the TAP copies it, and reads its bit 19 into waiting and fall_copied, only on a copy after the toggle is synchronized"

# The partition's modules are mutated in its own run, where the bench drives
# votes at one a cycle and stalls every stream. From the top's pins a vote
# comes at most every four cycles and no partition stream stalls, so the
# forward, collision and stall logic there cannot be reached.
[[mutants.keep]]
module = "lde_vote"
reason = "mutated and caught in the lde_vote run, whose bench reaches its forwarding and stalls"

# The ECO leaves the top's own layout as it was, so its aim there is to keep
# the top's drop at most half of its 1.0% share (12 mV at 1.2 V); run T10
# read 5.32 mV on VSS
[[goal]]
figure = "ir_drop_mv"
max = 6.0
