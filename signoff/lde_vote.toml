# Craton-LDE voting partition, hardened on its own
include = "signoff/lde_vote.limits.toml"
design = "designs/lde_vote.json"

[files]
synth = "build/lde_vote/1_synth.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lde_vote/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lde_vote/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lde_vote/shift.sdc"]

# In shift mode test_mode routes rst_n from the pin straight to every clear,
# past the pin register, so that scan controls every reset. Its path from the
# pin is bounded by a maximum delay (3.97 ns, the partition's share of the
# top's one core period), which makes it an asynchronous input there. In func
# and mbist rst_n is sampled by the pin register against clk.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the pin register so that scan controls every reset; the path from the pin is bounded by one core period from the top's port"

# The partition's own port budgets. Every port is registered inside, and
# flat timing of the whole design shows that they add up across each boundary.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 10

# The kit's model with the BIST pin monitor bound into it
[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x16_c2_bm_bist.v", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v", "tb/bist_pin_monitor.sv"]

# Power on the virus frame, from the first vote accepted to the frame's end.
# The partition's supply pins on TopMetal1 are its feed points.
[power]
workload = "$workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

[vars]
workload = "test=virus"
layout = "build/lde_vote"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement; the RTL ties scan_out low until then"

[[coverage.exclude]]
module = "lde_rho"
text = ["saturated ? 32'hFFFF_FFFF"]
reason = "the out-of-range count saturates only after 2^32 results in one frame, and a frame of at most 1024 x 512 pixels (a height field of 0) gives at most 4,194,304 per partition"
