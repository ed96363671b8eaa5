# lde_top: antenna ECO targets of the layouts of runs T19 and T22
#
# Kept as a record; the build does not read this file. These targets ran in
# the top's antenna ECO (flow/eco_antenna.tcl with flow/lde_top/eco_antenna.tcl)
# up to commit 78c289d, on T22's fix-stage database. A layout from another
# placement has other cells and routes, so its targets come from the
# stricter antenna probe on its own GDS. To run these on T22's layout,
# check out 78c289d, whose settings set this list.
#
# Each target is a gate's pin, named from the layout by
# scripts/antenna_gate_pins.py, with the layer J on which its net's driver
# joins it, read by scripts/antenna_join_probe.tcl on the fix stage's
# database. The first four are four of the seven gates that the stricter
# antenna probe (scripts/antenna_strict.sh) put at 95% of its limit of 200
# and above on the top's GDS of the 1.2 build (7_ir of run T19, J read on
# T19's 5_4_fix). The fifth is the one gate at or over the limit on the
# top's GDS of run T22, built with these four: hold4112/A, a hold delay
# cell on the input port net port_net_37, at 203.0 (Metal1 to Metal3),
# whose driver port_buffer_37/X joins at Metal4 with 22.08 um2 charging the
# gate below it on T22's 5_4_fix. Ratios and what the probe read follow the
# list, with the three of T19 left out, which are below the limit.
set antenna_targets {
  {{u_line_buf.u_sram.u_macro} B_DIN[2] Metal3}
  {{beat_data\[12\]$_DFF_PN0_} SCD Metal3}
  {fanout2448 A Metal5}
  {{u_conv.g_lane\[3\].u_lane.weight\[7\]$_DFF_PN0_} D Metal5}
  {hold4112 A Metal4}
}
# On T19, in the order above: 204.7 (Metal1 and Metal2; 38.1 um2 charging
# the gate below Metal3), 196.9 (Metal1 and Metal2; 44.3 um2), 194.9
# (Metal1 to Metal4; 73.6 um2), 193.8 (Metal1 to Metal4; 44.0 um2). Left
# out: fanout3142/A at 191.3 (Metal1 to Metal3; 117.3 um2 below Metal4),
# whose net runs 750 um on Metal3 to five gates: in trial T19B the rings
# did not hold it, and two of its gates kept 86 um2 joined below Metal4;
# and _25309_/A_N at 190.9 (80.6 um2) and fanout1066/A at 190.5 (52.4
# um2), both joined on TopMetal1, to which no target of either level has
# had a stack.

