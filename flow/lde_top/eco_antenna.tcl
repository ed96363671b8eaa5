# lde_top: antenna ECO settings
#
# The ECO runs on the fix stage's database (5_4_fix) and writes 5_5_ant,
# which the finishing stage fills and streams.
#
# Each target would be a gate's pin, named from the layout by
# scripts/antenna_gate_pins.py, with the layer J on which its net's driver
# joins it, read by scripts/antenna_join_probe.tcl on the fix stage's
# database. The top names none: its layout from placement on is new (port
# buffers beside their pins), and the targets named on the layouts of runs
# T19 and T22 belong to those layouts. They are kept, with what the probe
# read, in flow/lde_top/antenna_targets_t22.tcl, which the build does not
# read. With no target the ECO saves 5_4_fix as 5_5_ant unchanged, and the
# stricter antenna probe on the top's GDS (make signoff) is the check.
set antenna_targets {}

# The router's repairs around the new routes reach nets that the ECO did
# not touch: in T19B its violations to repair named the trunk's nets and
# the trees' root nets across the die, and clk_trunk_2_net ended over the
# router's antenna limit at two delay cells. As in the fix stage, the trunk's wide
# nets are routed whole again, and diode rounds of the router's own repair
# follow, with the fix stage's diode and number of rounds.
set antenna_reroute_nets {clk_trunk_*}
set antenna_diode_rounds $antenna_iterations

# The ring and zone settings are the partition's (flow/lde_vote/eco_antenna.tcl),
# with which the partition's ECO of release 1.0 routed 17 targets clean.
set antenna_zone 2
set antenna_gate_side_max 10.0
set antenna_inner 3.6
set antenna_ring 4.8
set antenna_keepout 0.6
set antenna_access 1.5
